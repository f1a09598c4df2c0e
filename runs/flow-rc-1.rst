flow-rc-1: the flow's timing on sign-off's wire RC
==================================================

From the clock tree on, the flow timed the block with the platform's RC
settings, which give each via a tenth of the technology LEF's resistance,
and with the kit's nominal extraction at all three corners. Sign-off
extracts with the LEF's via resistance and takes the slow corner's wire
capacitance at 1.12 times the extracted value and the fast corner's at
0.88. On release 1.2 the final stage read +0.934 ns of setup at slow where
sign-off read +0.625 ns, and the ECO stage repaired setup to 0.50 ns, a
margin taken from the gaps of two earlier runs.

The routed stages (detailed routing, ECO and final) now call
``read_signoff_parasitics`` in place of their own extraction. It extracts
once with the LEF's via resistance, writes the result as SPEF and reads it
for each corner with sign-off's factor in the capacitance unit, as the
hand-off views already did (run timing-model-3). The clock tree, repair and
global-route stages estimate their wires with the platform's fitted values
per corner, with the same factor on capacitance and the LEF's vias. The
clock tree stage has the slow libraries only and takes the slow factor.
The estimates are not matched to sign-off's extraction beyond that, since
the platform's values are fitted and not the kit's rules.

Measurement
-----------

We timed the routed layout of release 1.2 (commit ea52090, the final
stage's database, read only) in the corner session of the flow, set up as
the ECO stage sets it up: the extra hold uncertainty at the SRAM clock pins,
``scan_en`` and ``test_mode`` left free, and shift mode by taking the
crossing cuts off and reading the shift constraints over the functional
ones. Column a is the extraction that the stages used until now, b is the
new one, and c is sign-off's own run on the same layout. Each session took
4 to 8 minutes on 4 threads beside other jobs, of which the new parasitics
took 8 s (69,403 nets).

===== ====== ======== ======== ======== ======== ======== ========
mode  corner setup a  setup b  setup c  hold a   hold b   hold c
===== ====== ======== ======== ======== ======== ======== ========
func  slow   +0.934   +0.571   +0.625   +0.292   +0.322   +0.322
func  typ    +2.387   +2.369   +2.432   +0.179   +0.162   +0.162
func  fast   +3.173   +3.192   +3.212   +0.101   +0.077   +0.077
shift slow   +1.170   +0.849   +0.859   +0.292   +0.311   +0.322
shift typ    +3.908   +3.877   +3.882   +0.166   +0.162   +0.162
shift fast   +5.425   +5.513   +5.525   +0.091   +0.077   +0.077
===== ====== ======== ======== ======== ======== ======== ========

Worst slacks in ns. The flow now reads less setup than sign-off at every
corner and mode, by 5 to 63 ps, and the same hold to the picosecond but
for shift at slow. Its worst paths are sign-off's but for two, where the
flow's is given first and sign-off's below it:

===== ====== ===== ========================================= ========================================== ====== ========
mode  corner check start                                     end                                        flow   sign-off
===== ====== ===== ========================================= ========================================== ====== ========
func  slow   setup ``g_cfg[5].u_cfg.cfg[31]``                ``g_eng[5].u_eng.expire``                  +0.571 +0.625
func  typ    setup ``dma_desc_valid``                        ``u_dma.u_desc_fifo.u_gate_wr.u_icg/GATE`` +2.369 +2.432
func  fast   setup ``dma_desc_valid``                        ``u_dma.u_desc_fifo.u_gate_wr.u_icg/GATE`` +3.192 +3.212
shift slow   setup ``rst_dma_n``                             ``u_qmgr.fetch_head[3]``                   +0.849 +0.859
shift typ    setup ``rst_dma_n``                             ``u_qmgr.fetch_head[3]``                   +3.877 +3.882
shift fast   setup ``rst_core_n``                            ``u_pbuf0.rd_bin[4]``                      +5.513
shift fast   setup ``rst_dma_n``                             ``u_qmgr.fetch_head[3]``                          +5.525
func  slow   hold  ``g_eng[3].u_eng.lfsr[9]``                ``g_eng[1].u_eng.lfsr[0]/SCD``             +0.322 +0.322
func  typ    hold  ``u_pbuf3.g_wr_sync[5].u_sync.stages[0]`` ``u_pbuf3.u_sram.rd_data[30]/SCD``         +0.162 +0.162
func  fast   hold  ``u_pbuf3.g_wr_sync[5].u_sync.stages[0]`` ``u_pbuf3.u_sram.rd_data[30]/SCD``         +0.077 +0.077
shift slow   hold  ``u_phy.phy_tx_vector[8]``                ``phy_tx_vector[8]`` (output port)         +0.311
shift slow   hold  ``g_eng[3].u_eng.lfsr[9]``                ``g_eng[1].u_eng.lfsr[0]/SCD``                    +0.322
shift typ    hold  ``u_pbuf3.g_wr_sync[5].u_sync.stages[0]`` ``u_pbuf3.u_sram.rd_data[30]/SCD``         +0.162 +0.162
shift fast   hold  ``u_pbuf3.g_wr_sync[5].u_sync.stages[0]`` ``u_pbuf3.u_sram.rd_data[30]/SCD``         +0.077 +0.077
===== ====== ===== ========================================= ========================================== ====== ========

Register names are given without the synthesis suffix (``$_DFF_PN0_`` and
the like), and a register endpoint is its D pin unless the table names
another.

The residual
------------

Timed on sign-off's own SPEFs in the same session, the flow read +0.624 ns
at slow (func), +0.857 ns at slow (shift) and every hold figure within
1 ps of sign-off's. What is left on internal paths is therefore our
extraction, whose capacitance is 1.8% above sign-off's at every corner
(run timing-model-3), and not the timer. On ports the budgets count from a
reference register that the flow picks when it reads the constraints,
before the wires are read and over all three corners at once, where
sign-off picks it per corner with the wires in place. That moves port paths
by tens of ps either way: reading the functional constraints again after
the SPEFs took the typical figure on ``dma_desc_valid`` from +2.369 to
+2.416 ns, and the shift hold at slow on ``phy_tx_vector[8]`` is an output
port's.

The worst figures alone hide paths on which the flow is the more
optimistic, so we matched every setup endpoint of sign-off's timing to the
flow's (27,871 in func, 27,863 in shift, none missing) and took the flow's
slack minus sign-off's over the endpoints within 1 ns of sign-off's worst:

===== ====== ========= ======== ============= =========================================
mode  corner endpoints median   most above    at
===== ====== ========= ======== ============= =========================================
func  slow   376       -0.013   +0.050        ``u_qmgr.enq_to_empty[21]``
func  typ    120       -0.051   +0.045        ``dma_cpl_data[10]`` (output port)
func  fast   515       -0.012   +0.015        ``dma_cpl_data[14]`` (output port)
shift slow   250       -0.038   0.000         ``u_qmgr.fetch_head[2]``
shift typ    1,102     -0.014   +0.011        ``g_eng[15].u_eng.u_gate_state.u_icg/GATE``
shift fast   4,102     -0.004   +0.015        ``unit_idle[14]``
===== ====== ========= ======== ============= =========================================

Within 0.5 ns of the worst the flow is at most 9 ps above sign-off. The
residual is taken as 0.05 ns, from ``u_qmgr.enq_to_empty[21]`` at slow
(+1.514 ns in the flow, +1.465 ns in sign-off). Both timers already take
the specification's clock uncertainty off every path, since the
constraints hold it, so the ECO stage now repairs setup to this residual
alone, 0.05 ns, in place of 0.50 ns. Its margin against sign-off is then
the uncertainty and the residual. On hold the flow read at most 0.017 ns more than sign-off
at a register endpoint at fast and 0.052 ns at slow (a removal check behind
core_clk's reset synchronizer), within the flow's hold margin at fast, and
up to 0.126 ns more on paths from scan input ports, whose budgets count
from the reference register as above.

The new parasitics on the detailed-routing database of release 1.2, the
ECO stage's input, with a trial repair to 0.70 ns::

   # before, sign-off RC
   slow  setup_wns    0.571 setup_tns      0.000 hold_wns    0.117 hold_tns      0.000
   # after repair to 0.7, repair's own view
   slow  setup_wns    0.734 setup_tns      0.000 hold_wns    0.117 hold_tns      0.000
   cells 65470 -> 65470, area 10.9 um2 more

So repair works on the per-corner SPEFs, here by resizing alone. At the
new margin of 0.05 ns it has nothing to do on this layout.

The estimates scale as they should, with signal wire capacitance of 0.1938,
0.1731 and 0.1523 fF per um at slow, typical and fast. They cost more than
the routed wires do. On the stitched placement of release 1.2, in the
clock tree stage's session before the tree, setup at slow went from
+0.336 to -0.210 ns, so the repair stages will spend more area than they
did. On the routed database above, the placement estimate read -0.137 ns
and the global-route estimate +0.448 ns at slow, against +0.571 ns
extracted.

Trial build
-----------

We then ran the stages from the clock tree to the final database with the
change, from release 1.2's stitched database, in a scratch folder on 4
threads (28 minutes). Setup at slow and hold at fast in each stage's own
timing, against release 1.2's build:

================================= ============ ============ ============ ============
stage                             setup, trial setup, 1.2   hold, trial  hold, 1.2
================================= ============ ============ ============ ============
clock tree, before repair         -1.487       -1.247       -0.239       -0.208
repair, legal placement           +0.942       +0.459       +0.051       +0.050
global route, after antennas      +0.695       +0.958       +0.067       +0.064
detailed route, extracted         +0.963       +0.934       +0.055       +0.038
ECO, after                        +0.963       +0.934       +0.091       +0.091
final                             +0.963       +0.934       +0.098       +0.101
================================= ============ ============ ============ ============

The trial's figures are on the new RC throughout, those of release 1.2 on
the old. The clock tree stage now sees the slow
corner's wires at sign-off's capacitance, so the mean clock arrival at
the core_clk and csr_clk registers came out at 2.66 ns against 2.49 ns in
its own estimate, and repair closed setup further for
about 1,000 um2 more cell area (2,138,821 against 2,137,856 um2), with
857 hold cells (0.97% of cell area) against 874. The ECO stage had no
setup to repair at the 0.30 ns margin that the trial used, nor would it
have at 0.05 ns.

Sign-off's slack check on the trial layout (``--only slack``, 4 cores,
627 s) passed and read within 4 ps of the final stage at slow and fast
in func::

   PASS  slack        39 of 39 items passed, 627 s
   figures: period_ns=8.333 setup_slack_ns=0.95879 hold_slack_ns=0.097289

===== ====== =========== =============== ========== ==============
mode  corner setup, flow setup, sign-off hold, flow hold, sign-off
===== ====== =========== =============== ========== ==============
func  slow   +0.963      +0.959          +0.195     +0.195
func  typ    +2.477      +2.488          +0.156     +0.157
func  fast   +3.251      +3.248          +0.098     +0.097
shift slow   +1.471      +1.533          +0.195     +0.195
shift typ    +4.188      +4.223          +0.156     +0.157
shift fast   +5.666      +5.678          +0.091     +0.097
===== ====== =========== =============== ========== ==============

The flow's figures are the final stage's in func and the ECO stage's last
report in shift.

Not run or open
---------------

The trial started from release 1.2's stitched database, so synthesis,
the floorplan and placement were not run again, and of sign-off only the
slack check ran on it. The repair's own view after the trial repair was not
checked by a new extraction, since the resized cells were not routed
again. Port budgets still differ from sign-off's as described above.
