signoff-4: full sign-off with unit clock gates
===============================================

Run signoff-3 rebuilt the layout of commit b9e3458 (unit gates, the armed
vector register and the lighter clock trunks) from a clean clone with
``make signoff`` and signed it off whole, in modes func and shift at the
slow, typical and fast corners::

   SIGNOFF FAIL edca (not signed off): 26 passed; failed: crossings, record; open: mutants
   FAIL  crossings  1 crossings with no [[crossing]] entry: u_phy.tx_armed (core_clk)
                    to u_phy.u_armed_sync.stages[0] (phy_clk)
   FAIL  record     setup_slack_ns: 0.98042, recorded as 0.68465 (within 0.167)

The armed flag's synchronizer had not been named among the crossings, and
the recorded figures were still those of signoff-2. Commit 8d7d587 listed the
crossing, and ``make signoff`` now passes ``--record``. Run signoff-4 is the
same clone moved to commit 7e0d658, whose flow inputs are unchanged, so
``make signoff`` reused every stage and ran the sign-off command and the
project's checks again::

   SIGNOFF OPEN edca (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  mutants  80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

``lock`` was not applicable because the clone has no locked limits beside
it; CI compares them. The kit's extra DRC rules were left out, as before.

============================================ =============== ===============
figure                                       signoff-2       signoff-4
============================================ =============== ===============
setup slack, func, slow                      +0.685 ns       +0.980 ns
setup slack, shift, slow                     +1.160 ns       +1.168 ns
hold slack, worst (fast)                     +0.063 ns       +0.025 ns
power, workload, typical                     11.36 mW        9.58 mW
static IR drop                               0.053%          0.061%
DRC, LVS, router                             0 / 0 / 0       0 / 0 / 0
die                                          2,359.7 x       2,360.2 x
                                             1,689.2 um      1,689.2 um
utilization with repair cells                56.3%           56.4%
line and branch coverage                     96.8%, 92.6%    97.2%, 92.9%
mutants, all and control                     23 and 17       24 and 17
============================================ =============== ===============

The project's own checks on the same layout:

============================== ========================================== =======
check                          result                                     limit
============================== ========================================== =======
clock trees, slow corner       core+csr 2.06 to 2.61 ns, skew 0.550 ns;   2.7 /
                               phy 0.062 ns; dma 0.269 ns                 0.6 ns
hold-fix cells by cause        macro 1.19%, scan 0.32%, crossing 0%,      8%
                               other 0.57%, 2.08% in all (2,021 cells)
idle / sustained power         17.7% (1.35 / 7.60 mW)                     15%
flops behind clock gates       99.4% (58 of 10,133 run in idle)           85%
scan shift                     26 chains, all pass
four-state reset check         RTL and netlist pass
cross-sampled resets (R10)     pass
utilization                    53.00% after the scan swap, 55.36% after
                               the trees
============================== ========================================== =======

Hold at the fast corner fell from +0.063 to +0.025 ns, and hold-fix cells
rose from 1.38% to 2.08%, nearly all of it in scan paths (0.10 to 0.32%)
and between branches (0.07 to 0.57%), because the registers behind two
gates now come later than those behind one. Every path still meets hold
without an ECO. The
idle power stays above its limit: the record idle-power-1 gives the split
and what was tried.

A look at the placed synchronizers after this run found some whose two
stages lie far apart: 817 um for the transmit-done synchronizer, 519 um for
``phy_tx_req``'s and 498 um for the core reset's. The wire between the
stages eats into the first stage's resolution time. No check of the
sign-off command or of the project looks at that distance. Run signoff-5
tried keeping the stages together and was not kept.
