grade140-trial-1: the 140 MHz grade with the flow as it is
==========================================================

We built the 140 MHz grade (core_clk 7.142 ns, csr_clk 14.284 ns) with
``make edca140``: synthesis of the revision 1 RTL, floorplan on release
1.2's outline, placement, clock trees, repair, routing, the ECO stage and
fill, with every setting as the 120 MHz part has it and only the period
changed. The stages' inputs are those of commit 5fc9845, which the later
commits up to this record leave as they are. The build took 31 minutes on
8 threads. Sign-off's timing group then ran on the routed layout
(``signoff run signoff/edca140.toml --only timing -j 8``, 17 minutes), and
its power check on the same layout (9 minutes). Nothing was changed for speed.

Sign-off's timing
-----------------

::

   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   19 of 19 items passed, 460 s
   FAIL  slack        38 of 39 items passed, 462 s
           fail setup/func/slow_1p08V_125C: -0.37549 ns (at least 0), u_pbuf3.u_sram.u_macro/B_DOUT[23]
           to u_pbuf3.u_sram.rd_data[23]$_DFF_P_/D; 128 of 21017 endpoints miss, by 20.2 ns in all
   PASS  corners      12 of 12 items passed, 462 s
   PASS  exceptions   3 of 3 items passed, 1000 s
   PASS  clocks       28 of 28 items passed, 1000 s
   PASS  constrained  19 of 19 items passed, 1000 s
   PASS  sdc          23 of 23 items passed, 1000 s
   figures: period_ns=7.142 setup_slack_ns=-0.37549 hold_slack_ns=0.09602 ... clock_latency_ns=2.6456
            clock_skew_ns=0.456572 port_skew_ns=0.21500 clock_slew_ps=119.8

===== ====== ============== ============= ============== =============
mode  corner setup, flow    setup,        hold, flow     hold,
             (final stage)  sign-off      (final stage)  sign-off
===== ====== ============== ============= ============== =============
func  slow   -0.377         -0.375        +0.306         +0.310
func  typ    +1.520         +1.495        +0.185         +0.185
func  fast   +2.263         +2.231        +0.096         +0.096
shift slow   +2.315         +2.374        +0.306         +0.310
shift typ    +4.738         +4.770        +0.185         +0.185
shift fast   +6.048         +6.065        +0.092         +0.096
===== ====== ============== ============= ============== =============

Worst slacks in ns. The flow's shift figures are the ECO stage's last
report. The flow and sign-off agree within 59 ps everywhere, and the flow
is the more cautious but for setup in func at typical and fast, where it
reads 25 and 32 ps more.

Paths by class
--------------

``make edca140-path-classes SIGNOFF_OUT=build/signoff/edca140-trial-timing``
times the routed layout on sign-off's parasitics, setup at slow and hold at
fast in func, and reports each class's worst path and failing endpoints. A
path counts in every class that it fits.

========================================= ========= ======= ========= ========= =======
class                                     endpoints failing setup,    endpoints hold,
                                          (setup)           slow                fast
========================================= ========= ======= ========= ========= =======
payload buffer read                       128       128     -0.375    128       +2.137
other SRAM read                           77        0       +0.695    77        +1.665
payload buffer read data onward           640       0       +2.519    640       +0.196
payload buffer inputs                     216       0       +1.643    216       +0.192
other SRAM inputs                         99        0       +1.398    99        +0.237
clock-gate enable                         164       0       +0.221    164       +0.261
VIF gate enable from u_txop.active_engine 54        0       +0.559    54        +0.825
engine configuration to expire            24        0       +0.638    24        +0.393
AXI4-Lite input port                      510       0       +0.900    510       +0.121
AXI4-Lite output port                     37        0       +3.563    37        +0.245
csr_clk to core_clk                       3,590     0       +0.403    3,590     +0.180
core_clk to csr_clk                       110       0       +2.283    110       +0.184
core_clk to phy_clk (bounded)             78        0       +4.498
phy_clk to core_clk (bounded)             9         0       +4.221
core_clk to dma_clk (bounded)             134       0       +5.322
dma_clk to core_clk (bounded)             125       0       +3.535
every endpoint                            28,088    128     -0.375    27,729    +0.096
========================================= ========= ======= ========= ========= =======

The worst path of each class at slow:

========================================= ========================================== ==========================================
class                                     from                                       to
========================================= ========================================== ==========================================
payload buffer read                       ``u_pbuf3.u_sram.u_macro/B_DOUT[23]``      ``u_pbuf3.u_sram.rd_data[23]``
other SRAM read                           ``u_bitmap.u_macro/A_DOUT[63]``            ``u_bitmap.rdata[63]``
clock-gate enable                         ``rxs_valid``                              ``u_gate_core.u_icg/GATE``
VIF gate enable                           ``u_txop.active_engine[2]``                ``g_vif_gate[4].u_gate.u_icg/GATE``
configuration to expire                   ``g_cfg[11].u_cfg.cfg[31]``                ``g_eng[11].u_eng.expire``
AXI4-Lite input port                      ``axil_araddr[4]``                         ``u_csr.rdata[6]``
csr_clk to core_clk                       ``g_cfg[20].u_cfg.cfg[31]``                ``u_dma.u_desc_fifo.rd_data[65]``
========================================= ========================================== ==========================================

Only the payload buffers' reads fail, all 128 of them (four buffers of 32
bits), from -0.375 ns (``u_pbuf3``) up. Every other class keeps at least
0.22 ns at slow, and every hold check at fast keeps at least 0.096 ns. The
asynchronous crossings keep more than 3.5 ns of their one-core-period
bound.

The payload buffer read
-----------------------

Sign-off's worst path, shortened (slow corner, late derate on the launch
side, early on the capture side)::

   2.5342 ^ u_pbuf3.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.4992 ^ u_pbuf3.u_sram.u_macro/B_DOUT[23]       6.9651 clock to output, 14.0 fF
   9.5000 ^ u_pbuf3.u_sram.rd_data[23]$_DFF_P_/D    (sg13g2_sdfrbp_2)
   9.4885 ^ u_pbuf3.u_sram.rd_data[23]$_DFF_P_/CLK  capture edge at 7.142 + 2.3465
  -0.2150   clock uncertainty
   0.1788   clock reconvergence pessimism
  -0.3278   library setup time
  -0.3755   slack (VIOLATED)

The macro's clock-to-output with the 5% derate (6.965 ns) and the
uncertainty leave no room for the scan flop's setup of 0.328 ns. The macro
clock and its capture flops share the tree down to the buffer's unit gate
(``u_pbuf3.u_gate_rd``), and after the common-path credit the macro pin is
clocked about as late as its capture flops, so the tree gives this path
nothing. The sign-off RC makes no difference here: the wire from the macro
pin to the flop adds 1 ps.

Clock trees
-----------

``make edca140-check-clock-tree``, on sign-off's slow SPEF, against release
1.3's run of the same check (run release-1.3):

=================================== ================ =====================
slow corner                         trial            release 1.3
=================================== ================ =====================
core_clk and csr_clk registers      2.371 to 2.854   2.189 to 2.648
mean                                2.655            2.482
skew (limit 0.6)                    0.484            0.458
latest (limit 2.7)                  **2.854**        2.648
payload buffer clock pins (B_CLK)   2.348 to 2.534   2.117 to 2.261
other SRAM clock pins               2.381 to 2.450   2.203 to 2.228
phy_clk registers                   1.425 to 1.461   0.847 to 0.914
dma_clk registers                   1.250 to 1.729   1.353 to 1.862
=================================== ================ =====================

The check fails: the latest core_clk and csr_clk register, a configuration
word behind the configuration gate (``g_cfg[19].u_cfg.cfg[13]``), arrives
at 2.854 ns, over the specification's 2.7 ns. Sign-off's own clock
figures (mean arrival 2.646 ns at csr_clk's registers, skew 0.457 ns) pass,
since its latency is a mean.

The tree builder made core_clk's tree deeper at 140 MHz. To tell the
period from the grade's netlist and placement, we ran the tree stage in
scratch folders on two stitched placements, each at both periods: a
scratch build of this checkout at 8.333 ns up to the stitched placement,
and the trial's. Mean insertion of core_clk in the tree stage's own
estimate, and its path depth in buffers:

==================== ================== ==================
tree stage at        120 MHz placement  trial's placement
==================== ================== ==================
8.333 ns             2.641 ns, 7 to 11  2.767 ns, 8 to 11
7.142 ns             2.665 ns, 7 to 12  2.858 ns, 9 to 12
==================== ================== ==================

The grade's netlist and placement account for 0.13 to 0.19 ns of the
0.22 ns, the period at the tree stage for 0.02 to 0.09 ns. phy_clk's tree,
whose period did not change, also comes out about 0.13 ns later on the
trial's placement at either period (1.48 against 1.36 ns), so the sinks'
spread after the timing-driven placement at 7.142 ns is the larger part.
csr_clk's root is then padded to core_clk's mean (ten steps of 0.1 ns) and
the idle clock hub follows it (21 delay cells), so both come out late as
well. The builder reported no skew spent on timing in any of these runs.
A further run of the tree stage with the clock wires' estimate set to the
extraction's values of run estimate-rc-1 (1.597 ohm and 0.1539 fF per um)
built the same tree to the picosecond, so the clock-wire estimate is not
the cause either.

Release 1.3's trees put the payload buffers' clock pins 0.22 to 0.37 ns
ahead of the registers' mean. Counted as sinks under the 0.6 ns bound,
they may come as early as 0.6 ns before the latest register (2.048 ns in
release 1.3), which leaves 0.07 to 0.21 ns of further advance there, and
0.09 to 0.28 ns in this trial (2.254 ns). What the read path gains is the
macro pin's advance on its own capture flops, not on the mean, and that is
about zero today (above).

Area, power and pins
--------------------

=================================== =========================== ==========================
figure                              trial                       release 1.3
=================================== =========================== ==========================
synthesized cells                   51,372 (48,551 without      51,117 (47,699 without)
                                    buffers, ties and macros)
standard-cell area, final           1,258,482 um2               1,240,059 um2
utilization, final                  58%                         57%
clock buffers                       2,106                       2,188
hold-fix cells (limit 8%)           2.19%: macro 0.95,          1.95%: macro 0.92,
                                    crossing 0.23, scan 0.49,   crossing 0.17, scan 0.39,
                                    other 0.53                  other 0.47
global route                        294 gcell edges over the    217 edges over by 285
                                    adjusted capacity by 407    tracks, all with free
                                    tracks, all with free       tracks (release 1.2)
                                    tracks
router DRC, antennas                0, 0                        0, 0
power in the workload               12.516 mW                   11.144 mW
idle / sustained standard-cell      11.9% (1.198 / 10.043 mW)   11.4% (1.03 / 8.98 mW)
power (limit 15%)
outline and pins                    equal (check-pins, 451      
                                    pins)
=================================== =========================== ==========================

The grade keeps the 120 MHz part's abstract: ``make edca140-check-pins``
compared the trial's final DEF with release 1.3's and found the outline,
all 451 pin names, directions, layers, shapes and places equal. The
abstract that the hand-off stage wrote from the trial's layout is release
1.3's hand-off LEF line for line, but for the pins' antenna figures
(partial metal and gate areas), which follow the wiring inside the block
and which the chip's antenna check reads from whichever part it takes.

.. image:: edca140_routed.png
   :width: 600

Not run
-------

Of sign-off only the timing group and the power check ran. Gate-level
simulation, equivalence, the RTL match, structure, crossings, DRC, LVS, IR
drop and the goals were not run on the trial, nor were the own checks of
gated flops, synchronizer distance and spare cells. The idle power ratio
comes from ``make edca140-check-power-ratio`` on sign-off's slow SPEF, with
the idle and workload runs of the 140 MHz programs on the final netlist.
The trial's layout is not a release and is not kept in the repository.
