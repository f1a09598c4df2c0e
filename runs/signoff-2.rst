signoff-2: full sign-off after the crossing, structure and reset fixes
======================================================================

The layout of commit bea1d15 (RTL frozen there, see below) was rebuilt from
synthesis to GDS in the project's build and signed off whole, in modes func
and shift at the slow, typical and fast corners, with ``--record``. The
kit's extra DRC rules were left out, as at a release of over 10,000 cells.
It took 29 minutes::

   SIGNOFF FAIL edca (not signed off): 28 passed; failed: record; open: mutants
   FAIL  record   nothing fails under the pending row edca:record: remove the row
   OPEN  mutants  76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The record row was only waiting for this run's figures, which went into
``runs/signoff.csv``, and has been removed, so the run stands as OPEN with
mutants alone. The structure, crossings and gate-level items that failed in
signoff-1 all passed.

======================================== =====================================
figure                                   signoff-1 -> signoff-2
======================================== =====================================
setup slack, func, slow                  +0.658 -> +0.685 ns
setup slack, shift, slow                 +1.169 -> +1.160 ns
hold slack, worst (fast)                 +0.059 -> +0.063 ns
gate-level runs (synthesized and final)  0 of 24 -> 24 of 24
crossings                                32,025 unlisted -> all listed
power, workload, typical                 10.93 -> 11.36 mW
static IR drop                           0.055% -> 0.053%
DRC, LVS, router                         0 / 0 / 0 -> 0 / 0 / 0
die                                      2,363.5 x 1,685.4 -> 2,359.7 x 1,689.2 um
utilization with repair cells            56.3% -> 56.3%
control mutants                          80% -> 85%
======================================== =====================================

The project's own checks on the same layout:

============================== ======================================== ======
check                          result                                   limit
============================== ======================================== ======
clock trees, slow corner       core+csr 1.65 to 2.11 ns, skew 0.461 ns;  2.7 / 0.6 ns
                               phy 0.066 ns; dma 0.182 ns
hold-fix cells by cause        macro 1.21%, scan 0.10%, crossing 0%,    8%
                               other 0.07%, 1.38% in all (1,216 cells)
idle / sustained power         27.4% (2.47 / 9.01 mW)                   15%
flops behind clock gates       99.4%                                    85%
scan shift                     26 chains, 522 shift cycles, all pass
four-state reset check         RTL and netlist pass
cross-sampled resets (R10)     pass
utilization                    53.00% after the scan swap, 53.91%
                               placed, 55.79% after the trees
============================== ======================================== ======

The idle power misses its target. Of the idle 2.47 mW, 1.96 mW is clock
power: the 169 clock gates are the register-bank gates that synthesis and
the RTL put at the leaves, so the trees from the roots down to them, about
2,900 clock buffers in all, toggle every cycle in idle. The plan's intent,
unit gates in the first levels of each tree with the bank gates below them,
would stop those trunks; that is an RTL change with this run as its reason.
The idle run also counts its microsecond every 12 core cycles instead of
120, so the engines wake ten times as often as in use; that makes the idle
figure somewhat pessimistic but does not explain the clock power.

RTL freeze is declared at commit bea1d15: the RTL that this layout was
built from. Later RTL changes need a reason from a report, a review or a
failing test.
