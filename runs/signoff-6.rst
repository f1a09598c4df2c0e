signoff-6: full sign-off with the core gate and the idle hub
=============================================================

``make signoff`` in the working tree of commit f6acc7a rebuilt the layout
with the core gate above the unit gates, the hub in the middle of the core,
the fenced synchronizers and the shift-mode hold pass, and signed it off in
modes func and shift at the slow, typical and fast corners::

   SIGNOFF OPEN edca (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants  73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   PASS  slack    39 of 39 items passed
   PASS  crossings 7 of 7 items passed

The mutants check lost two of 24: three new survivors (11, 15 and 108) sit
in the clock requests of the core gate, and old survivor 15 is now 16.
The project's own checks ran on the same layout by hand, since the make
call that ran them after the sign-off command was stopped when the RTL
changed under it (assertion code only).

============================================ =============== ===============
figure                                       signoff-4       signoff-6
============================================ =============== ===============
setup slack, func, slow                      +0.980 ns       +0.428 ns
setup slack, shift, slow                     +1.168 ns       +0.685 ns
hold slack, worst (fast)                     +0.025 ns       +0.034 ns
power, workload, typical                     9.58 mW         11.17 mW
static IR drop                               0.061%          0.073%
DRC, LVS, router                             0 / 0 / 0       0 / 0 / 0
die                                          2,360.2 x       2,366.4 x
                                             1,689.2 um      1,689.2 um
utilization with repair cells                56.4%           56.3%
line and branch coverage                     97.2%, 92.9%    97.2%, 92.9%
mutants, all and control                     24 and 17       22 and 16
============================================ =============== ===============

============================== ========================================== =======
check                          result                                     limit
============================== ========================================== =======
clock trees, slow corner       core+csr 2.05 to 2.59 ns, skew 0.539 ns;   2.7 /
                               phy 0.063 ns; dma 0.365 ns                 0.6 ns
hold-fix cells by cause        macro 0.90%, crossing 0.15%, scan 0.18%,   8%
                               other 0.25%, 1.47% in all (1,442 cells)
idle / sustained power         11.5% (1.02 / 8.86 mW)                     15%
flops behind clock gates       99.4% (58 of 10,156 run in idle)           85%
synchronizer stages            39.3 um apart at most                      50 um
============================== ========================================== =======

The worst setup path is now the queue manager's count update
(``u_qmgr.resolve_offset`` to ``u_qmgr.count``), met by 0.43 ns. The cause
of the drop from 0.98 ns was not traced.
