release-1.1: clean sign-off of commit e3b360b
==============================================

Release 1.1 is commit e3b360b. One ``make signoff`` ran in a
clean clone of that commit with an empty ``build/`` (63 minutes on 8
threads, 08:14 to 09:17): synthesis, every layout stage to GDS, the hand-off
views, the pictures, the sign-off command in modes func and shift at the
slow, typical and fast corners, and the project's own checks with their bad
inputs. ``make timing-model-compare`` then ran on the same layout's views.
The sign-off command ended::

   SIGNOFF OPEN edca (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  placement    3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        39 of 39 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  goals        2 of 2 items passed

``lock`` was not applicable because the clone has no locked limits beside
it; CI compares them. The kit's extra DRC rules were left out, as before.

The clean run of the commit before it, 1ef5366 (run release-1.1-a), failed
sign-off's placement check on two repair buffers that had joined a
synchronizer's fence and were legalized outside it. Commit e3b360b takes
the fences off once the tree is built. On that earlier layout the power
check also stopped before its figures: the timer's VCD reader takes an
identifier that begins with ``#`` for a time stamp, and the simulator had
given one to a real variable of the bench. The run of e3b360b did not meet
that case. The check is not mended yet: renaming such identifiers after
each netlist run let the timer read that file, but the change is not in the
flow, so the power check can stop the same way on another layout.

============================================ =============== ===============
figure                                       signoff-4       release-1.1
============================================ =============== ===============
setup slack, func, slow                      +0.980 ns       +0.601 ns
setup slack, shift, slow                     +1.168 ns       +0.909 ns
hold slack, worst (fast)                     +0.025 ns       +0.050 ns
power, workload, typical                     9.58 mW         11.22 mW
static IR drop                               0.061%          0.064%
DRC, LVS, router                             0 / 0 / 0       0 / 0 / 0
die                                          2,360.2 x       2,366.4 x
                                             1,689.2 um      1,689.2 um
utilization with repair cells                56.4%           56.6%
line and branch coverage                     97.2%, 92.9%    97.2%, 92.9%
mutants, all and control                     24 and 17       22 and 16
============================================ =============== ===============

The project's own checks in the same run:

============================== ========================================== =======
check                          result                                     limit
============================== ========================================== =======
clock trees, slow corner       core+csr 2.11 to 2.63 ns, skew 0.517 ns;   2.7 /
                               phy 0.123 ns; dma 0.431 ns                 0.6 ns
hold-fix cells by cause        macro 0.96%, crossing 0.15%, scan 0.26%,   8%
                               other 0.58%, 1.95% in all (2,078 cells)
idle / sustained power         11.7% (1.04 / 8.90 mW)                     15%
flops behind clock gates       99.4% (58 of 10,156 run in idle)           85%
synchronizer stages            36.9 um apart at most                      50 um
scan shift                     26 chains, all pass
four-state reset check         RTL and netlist pass
cross-sampled resets           pass
every bad input                fails as it should (9 cases)
============================== ========================================== =======

``make timing-model-compare`` on this layout's views (16 minutes) passed at
every corner: the model of each corner matched the flat block at the 14
interface rows within 4 ps at slow and 2 ps at typical and fast, against
10 ps allowed. ``phy_cca`` and the resets carry bounds and are not compared.
From its slow report::

   compare slow  dma      out  max  model   2.673 flat   2.677 difference -0.004 ok
   compare slow  axil     out  max  model   5.508 flat   5.511 difference -0.003 ok
   clock  slow  core_clk mean 2.156 reference 2.156 early 2.048 late 2.264

The routed picture is ``runs/edca_routed.png`` and the clock nets,
red where they toggle on every edge, ``runs/edca_clock.png``, both from this
layout.
