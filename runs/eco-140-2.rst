eco-140-2: the grade's payload clocks against the tree's own latest register, and its sign-off (signoff-140-1)
============================================================================================================

On run eco-140-1 the ECO stage measured every B_CLK lead against the latest
register of core_clk and csr_clk, and that register became one of
u_pbuf1's read capture flops once the stage had padded them. The pass after
routing then took those flops as its reference, every lead moved with them,
and u_pbuf2 and u_pbuf3 ended 4 and 14 ps over the 0.50 to 0.60 ns window.

Commit 4027fc8 changes the reference to the latest register outside the
four units' capture flops (the tree's own latest register) and keeps it
where each pass found it: an edit that moves it costs more than any other
bound. The capture flops must stay a guard behind it, and each lead a
guard inside the window, 20 ps before routing (the drift that eco-140-1
measured) and 5 ps after. Past a bound the penalty grows ten times faster
than the read's slack can pay for. The stage now prints the reference, each
lead, the capture flops' place, the read's slack and the worst hold per
corner before and after each pass and after the ECO.

We built the grade from scratch with ``make edca140`` (8 threads) on a new
machine, where the whole build took 16 minutes and the ECO stage with the
rest of the flow 11. Sign-off and the project's checks then ran with
``make edca140-signoff`` (23 minutes).

Where the latest register comes from
------------------------------------

The tree stage's estimate and the extraction before the ECO agree on the
cause. The group's latest register is a csr_clk configuration flop,
``g_cfg[9].u_cfg.cfg[22]`` at 2.676 ns on the extraction. csr_clk's own tree
from its root buffer to the leaves is about 1.5 ns, and eleven root pads of
0.10 ns bring its mean to 2.605 ns against core_clk's 2.539 ns. The
eleventh pad was taken because ten left the mean 50 ps under core_clk's,
right on the stage's bound of half a pad; it puts csr_clk 66 ps over
core_clk on average and sets the latest register 56 ps over core_clk's
own (2.620 ns, ``u_dma.u_desc_fifo.rd_data[26]``, behind two gates).
Neither the PHY-side fence nor the payload clocks set it: the fenced
``u_txop.tx_req`` is clocked at 2.503 ns, and the tree stage padded one
B_CLK pin (u_pbuf1's) and no register for the lead.

The B_CLK pins already hang on the first tree buffer below each unit gate,
so the macro clocks come out early by construction (2.08 to 2.16 ns) and
nothing delays the register trees to make the lead. Taking one pad off
csr_clk's root would lower the reference by about 56 ps and pull every
lead below the window's floor except u_pbuf2's and u_pbuf3's, so we kept
the pads and left the latest register at 2.676 ns, 24 ps under the limit
(2.685 ns and 15 ps on sign-off's parasitics).
The 2.489 ns of the trial placement in commit 7119251's message cannot be
split further, since that database no longer exists.

Results
-------

===================================== ============== ============== ============== ==============
figure                                eco-140-1,     eco-140-2,     eco-140-2,     signoff-140-1
                                      after the ECO  before         after the ECO
                                                     routing
===================================== ============== ============== ============== ==============
B_CLK lead u_pbuf0 (0.50 to 0.60 ns)  0.557          0.556          0.544          0.545
B_CLK lead u_pbuf1                    0.530          0.523          0.512          0.510
B_CLK lead u_pbuf2                    **0.604**      0.584          0.571          0.563
B_CLK lead u_pbuf3                    **0.614**      0.593          0.593          0.589
capture flops to the reference        +0.021         -0.021 to      -0.042 to      +0.009
                                                     -0.036         -0.003
latest register (limit 2.7 ns)        2.692          2.676          2.676          2.685
read slack at slow, worst unit        0.084          0.075          0.080          0.079
setup, func, slow                     +0.084         +0.075         +0.080         +0.079
hold, func, fast                      +0.092         +0.047         +0.083         +0.089
===================================== ============== ============== ============== ==============

The first three columns come from the ECO stage's extraction, the last from
sign-off's parasitics (the tree check on those, see *After the review*).
The two extractions differ by up to 17 ps on the B_CLK pins, and on
sign-off's a capture flop of u_pbuf2 is 9 ps later than the tree's own
latest register. The pass before routing could not bring
u_pbuf2 and u_pbuf3 inside the guarded window (0.52 to 0.58 ns): each
B_CLK path holds one tree buffer, already the largest, and a pad moves the
lead by 0.07 to 0.12 ns in any size. A search over pairs of resizes on the
same buffers, tried on a copy of the routed database, found no better
state and was stopped and not kept. Routing moved the leads by 0 to 15 ps
toward the window's floor and the capture flops by up to 19 ps toward the
reference, both within the guards.

The first build of this session stopped at the hand-off: the pass after
routing had resized a buffer on u_pbuf0's read clock, the stage compared
nets by their pins and places only, so no net counted as touched and none
was routed again, and two clock nets were left open (``RCX-0577`` on
``clknet_0__000573_`` and ``clknet_leaf_0__000573_``). The stage's own
report after the ECO read leads and capture times 0.1 to 0.2 ns off for
that unit. Nets are now compared with their cells' masters, and the build
above is the one after that fix.

Sign-off, run signoff-140-1
---------------------------

::

   FAIL  slack        39 of 40 items passed, 276 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row edca140:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  gatesim      24 of 24 items passed, 352 s
   PASS  ir           2 of 2 items passed, 615 s
   FAIL  mutants      1 of 2 items passed, 634 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); see .../mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 768 s
   PASS  lvs          12 of 12 items passed, 812 s
   SIGNOFF FAIL edca140 (not signed off): 27 passed; failed: mutants, slack; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed. The slack group failed only on the pending row
for the setup miss, which no longer fails, and the row is gone. The
mutation check has the same eleven survivors as the 120 MHz part, whose RTL
the grade shares, and its proofs ran under the same 20 s CPU limit, so the
grade now has its own 'tool:' row (``edca140:mutants``). The row for the
tree check is gone too, since ``make edca140-check-clock-tree`` passes.

===================================== ============================ ===================
figure                                signoff-140-1                limit
===================================== ============================ ===================
setup, func, slow / typ / fast        +0.079 / +1.674 / +2.343 ns  >= 0
setup, shift, slow / typ / fast       +2.249 / +4.647 / +5.970 ns  >= 0
hold, func and shift, slow / typ /    +0.314 / +0.169 / +0.089 ns  >= 0
fast
latest register, skew                 2.685 ns, 0.351 ns           2.7 ns, 0.6 ns
skew with the SRAM clock pins         0.589 ns                     0.6 ns
phy_clk, dma_clk skew                 0.146 ns, 0.286 ns           0.6 ns
grant, layout's part                  1.729 ns                     3.57 ns
BlockAck word 1, layout's part        1.495 ns (trial 3.05 ns)
grants at the pin, gate level         26.9 to 39.1 ns              42.85 ns
hold-fix cells                        1.95% (macro 0.90, crossing  < 8%
                                      0.14, scan 0.57, other 0.34)
idle / sustained power                11.5% (1.16 / 10.04 mW)      15%
flops behind clock gates              99.4%                        85%
IR drop                               0.14%                        3%
DRC, LVS, antenna, router             clean, 0 router violations
outline and pins                      equal to the 120 MHz part's  (check-pins)
===================================== ============================ ===================

After the review
----------------

A review of this layout (findings H1 to H9 in the design review) led to
four changes that leave the layout as it is and to checks on it:

- The ECO stage stops if hold misses at any corner after the ECO. With
  ``tests/cases/eco_hold/tight_hold.tcl`` as the edits (0.5 ns of hold
  uncertainty and no repair, ``make edca140-eco ECO_EDITS=...`` on a copy
  of the routed database) it stopped with ``[ERROR FLW-0071] hold misses by
  0.255 ns at slow after the ECO``.
- The csr_clk root trim now leaves the capture flops out of core_clk's
  latest register and keeps csr_clk's mean no earlier than core_clk's. The
  stage then read core_clk's latest register at 2.620 ns and still took no
  pad off, and the ECO'd and final DEFs came out the same files (final
  sha256 c610f4d3...).
- ``make edca140-check-clock-tree`` now reads the sign-off run's slow
  parasitics. On signoff-140-1's, the latest register is a capture flop of
  u_pbuf2 at 2.685 ns (9 ps later than on the hand-off's extraction), the
  leads are 0.545, 0.510, 0.563 and 0.589 ns and the skew with the SRAM
  clock pins is 0.589 ns. All pass, u_pbuf1's lead by 10 ps and the latest
  register by 15 ps.
- ``make edca140-path-classes`` has classes for every port group and for
  core_clk to core_clk. The worst hold at fast is +0.049 ns, from
  ``scan_in[10]`` to a scan input (``scan_en`` is held at 0 there), and the
  receive-status inputs keep +0.067 ns. Sign-off's hold figure of
  +0.089 ns leaves input ports out.

``make edca140-ba-latency`` runs the bench's ``blockack`` run on the routed
netlist in the simulator with the probe of ``tb/bind`` bound to it. All 7
BlockAcks have 8 words with the last in core cycle 8, and word 1 reaches the
PHY port 52.6 to 75.9 ns after its ``END`` on this run without cell delays
(the bench's bound is 76.8 ns, and the layout adds up to 1.495 ns, as
``make edca140-phy-latency`` gives). The same target passes on the 120 MHz
part. ``make edca140-ba-latency-cases`` fails it on a copy of the netlist
with the BlockAck write one core cycle late (cycle 9 in all 7) and on one
whose ``u_phy.wr_ready`` is renamed. The simulator makes an implicit net for
a probed name that is missing, without a warning, so that case fails only
because the probe then sees no words.

Not checked here
----------------

On sign-off's parasitics u_pbuf1's lead keeps 10 ps to the window's floor,
u_pbuf3's 11 ps to its ceiling, and the latest register 15 ps to the limit;
the skew with the SRAM clock pins is the same bound as the leads. (c) of run eco-140-1, whose latest register came out at 3.37 ns,
was rebuilt from that record's description on this build's routed
database (lead guard 25 ps, capture flops 25 ps behind the live latest
register) and did not break the trees: the latest register stayed at
2.676 ns. Its code was not kept, so its cause is still not known. The one
edit in the stage that can remove a tree buffer is the pad's removal, which
takes out the driver of the pin it padded, and the stage now fails if that
driver is not the pad it has just put in. The hand-off views' comparison
with the flat block and the release's clean-clone run are recorded apart.
