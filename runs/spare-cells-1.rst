spare-cells-1 and spare-cells-2: spare cells in the layout
==========================================================

We added 80 groups of spare cells (see the plan's section on spare cells)
and took the block to a routed layout twice in scratch clones, on 8 and 6
threads: spare-cells-1 with the first spare design, and spare-cells-2 with
the design that the spare-cell review led to (findings P1 to P7 in the
design review). Both start from the RTL and constraints of release 1.1.
The release figures, against release 1.1, are in runs/release-1.2.rst.

spare-cells-1
-------------

Every group, unit groups included, went to the nearest spot within 400 um
where the first placement had left the cells at 45% density or less in a
30 um window. Fixed at their exact spots, with no density rule, the groups
had cost 1.1 ns of setup at stitching in an earlier try, because the
incremental placement dragged cells across them (an ``a22oi`` moved
480 um). With the density rule the layout closed with margin::

   stage        slow setup  fast hold
   placement    +0.27 ns
   stitching    +0.251 ns
   clock tree   -0.457 ns   (before repair)
   routed       +0.774 ns   +0.064 ns   typical setup +2.432 ns

Sign-off's logic, layout, timing and deck checks and its gate-level
simulation were run on that layout (``--only
logic,timing,layout,decks,gatesim``, 4 jobs, 80 minutes beside other
runs). All 23 passed, with the spare flops unpaired, the spare outputs
open and no entry for them in the configuration::

   SIGNOFF PARTIAL edca (not signed off): 23 passed; not applicable: frozen; not run: lock, design, bench, coverage, mutants, rebuilt, levels, goals, faults, record
   figures: ... power_mw=11.198 ... setup_slack_ns=0.53965 hold_slack_ns=0.000435

Hold was nearly gone in shift mode at fast, 0.4 ps on the crossing from
``u_pbuf1.wr_busy`` to the first stage of its synchronizer, where the flow
had read +0.064 ns at fast in the functional mode. The repair stage repairs
shift hold on estimated wires only, and sign-off extracts the fast corner
at 0.88 times the nominal capacitance. The ECO stage now repairs shift hold
once more on the routed wires (see run spare-cells-2). Power was
11.20 mW and the static drop 0.115%. The review then found
that the placed design check failed on the 80 spare flops off the chains
(P1), that 13 of 41 unit gates had no spare flop (P2), that the density
rule pushed unit groups up to 255 um out of their units (P3), and that a
group could spread over six rows after repair (P7).

spare-cells-2
-------------

Changes: the unit and clock-gate groups take the least dense spot within
60 um of their target, the SRAM halos count as full, every unit gate with
16 or more registers gets a spare flop, the groups are fixed after the
first legalization, and the placed design check leaves spare flops off the
chains but fails one whose scan pins are not on a tie.

The worst slack at stitching dropped to -0.172 ns, on the long path from
``u_qmgr.enq_engine[0]`` to ``u_dma.u_desc_fifo.rd_data[45]``, whose cells
lie 400 um apart around the middle of the core and near no spare group.
Repair took it to +0.843 ns and routing to +0.933 ns::

   final, extracted
   slow  setup_wns    0.933 setup_tns      0.000 hold_wns    0.198 hold_tns      0.000
   typ   setup_wns    2.431 setup_tns      0.000 hold_wns    0.107 hold_tns      0.000
   fast  setup_wns    3.207 setup_tns      0.000 hold_wns    0.058 hold_tns      0.000

In shift mode the flow read -0.001 ns of hold at fast on the routed
wires, where the repair stage had left +0.05 ns on estimated ones. The ECO
stage, which now runs in every build, repaired setup and hold in the
functional mode and then shift hold (577 and 94 hold buffers, 1,268 nets
routed again)::

   # shift, before the ECO
   fast  setup_wns    5.475 setup_tns      0.000 hold_wns   -0.001 hold_tns     -0.001
   # after the ECO, extracted
   slow  setup_wns    0.933 setup_tns      0.000 hold_wns    0.291 hold_tns      0.000
   fast  setup_wns    3.192 setup_tns      0.000 hold_wns    0.088 hold_tns      0.000
   # shift, after the ECO, extracted
   fast  setup_wns    5.471 setup_tns      0.000 hold_wns    0.088 hold_tns      0.000

The own checks of the routed layout, before the ECO::

   group                 sinks    min ns   mean ns    max ns   skew ns  result
   core_clk+csr_clk       9049     2.048     2.312     2.508     0.460  pass
   total        1645      19332   1.57%  (limit 8%)
   PASS largest distance between stages 36.5 um
   group spread: widest spare_g19 44.6 um, tallest spare_g1 15.1 um
   spare cells: pass

Registers to the nearest group, Manhattan distance between cell origins
and group centres, from ``make check-spare-cells``:

=================== ========== ================ ======== =======
unit                registers  within 150 um    median   worst
=================== ========== ================ ======== =======
``u_csr``           576        98.1%            65 um    177 um
``u_sb``            668        92.1%            77 um    194 um
``u_arb``           71         90.1%            64 um    220 um
``u_txop``          223        80.7%            94 um    251 um
``u_phy``           671        70.9%            116 um   270 um
engines             2,712      50.3%            149 um   307 um
every register      10,156     61.9%            126 um   499 um
=================== ========== ================ ======== =======

The farthest registers are in the payload buffers' read side beside the
SRAMs on the west edge (up to 499 um). The channel between the first two
payload buffers kept four grid groups, since it still had room at the
first placement. Hold repair fits there all the same: the hold-fix cells
take 1.57% of cell area, against 1.95% in release 1.1.

=========================== ============= ============= =============
figure                      release-1.1   spare-cells-1 spare-cells-2
=========================== ============= ============= =============
setup, slow (func)          +0.601 ns     +0.774 ns     +0.933 ns
hold, fast (func)           +0.054 ns     +0.064 ns     +0.058 ns
core_clk+csr_clk skew       0.517 ns      not measured  0.460 ns
hold-fix cells              1.95%         0.91% (at     1.57%
                                          repair)
synchronizer stages apart   36.9 um       not measured  36.5 um
=========================== ============= ============= =============

Not run on these layouts: the power check, and any sign-off check on
spare-cells-2. The release run makes all of them.
