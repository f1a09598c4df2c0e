release-1.5: both levels laid out again with the port repairs
=============================================================

Release 1.5 carries the nine repairs at the ports (runs repair-ba-1,
repair-outcome-1 and repair-queue-1) and lays out both levels from the
checkout, since the repairs change the base layers. We cloned commit
8164902 into an empty folder, linked ``build/`` to an empty cache folder
and ran ``make signoff``, which builds the 120 MHz part, runs the sign-off
command with ``--record`` and then the project's own checks with their bad
inputs. It took 41 minutes on the flow's 8 threads. ``make
edca140-signoff`` ran in the same clone after it (below).

Before the release run
----------------------

The first layout of the 120 MHz part from the checkout (the stages that
the grade uses, at 8.333 ns) passed sign-off but failed the tree check:

::

   FAIL clock tree: core_clk+csr_clk insertion 2.831 ns over 2.7 ns at u_csr.wdata_held[5]$_DFFE_PN0P_/CLK
   FAIL clock tree: core_clk+csr_clk with SRAM pins skew 0.706 ns over 0.6 ns

csr_clk came out about one root pad behind core_clk, as the grade's trees
did before its ECO trimmed them. The ECO stage now takes pads off csr_clk's
root and resizes the buffers on the path to the latest register at both
grades. In the release run it removed one pad and resized five buffers:

::

   eco: core_clk mean 2.483 ns, latest 2.728 ns; csr_clk mean 2.761 ns, latest 2.832 ns
   eco: a pad comes off csr_clk's root
   eco: clock_pad_csr_clk_015443 to sg13g2_buf_16, tree's latest register 2.685 ns, was 2.726 (u_csr.wdata_held[5]$_DFFE_PN0P_/CLK)
   eco: hub_root15459 to sg13g2_buf_8, tree's latest register 2.677 ns, was 2.683 (u_pbuf0.u_busy_sync.stages[0]$_DFF_PN0_/CLK)

The resize step had been tried on the droute database of a trial grade
build whose latest register read 2.702 ns, where it reached 2.651 ns in two
resizes.

The grade's first layout of the repaired RTL read its payload read at
+0.029 ns on the extraction, u_pbuf3's read data into capture flops on an
early leaf while its latest capture flop sat 0.09 ns under the reference.
Each leaf of the capture flops is now resized on its own, which took the
read to +0.041 ns after the ECO (+0.061 ns before routing). The sign-off
of that layout then failed the tree check by 1 ps (u_pbuf1's lead 0.601 ns,
0.591 ns on the extraction), so the pass after routing keeps 15 ps inside
the window instead of 5 ps; it found no resize that shortens the lead, and
the lead read 0.602 ns again. A trial that held the window's top 20 ps
further in before routing padded u_pbuf1's B_CLK to 0.501 ns, which read
0.480 ns after routing with the read at +0.020 ns, and was taken back.

Sign-off
--------

=============================== ======================== =========================
figure                          edca, release-1.5        limit
=============================== ======================== =========================
verdict                         SIGNOFF OPEN, 27 passed, mutants open
                                (lock not applicable in a clone without the
                                locked files' folder; ``signoff lock`` in the
                                working checkout passes)
setup, func, slow/typ/fast      +0.498 / +2.517 / +3.264 ns   >= 0
setup, shift, slow              +1.525 ns                >= 0
hold, fast/typ/slow             +0.092 / +0.169 / +0.289 ns   >= 0
static IR drop                  0.065%                   3%
DRC, LVS, router, antenna       0, clean, 0, 0           clean
power in the workload           11.76 mW
coverage, lines and branches    98.6%, 94.1%             90%, 90%
mutants                         23 of 30, 18 of 20       26 of 30, 14 of 20
=============================== ======================== =========================

Every proof of the mutation check again ran under ``--cpu=20`` (51 proofs)
or ``--cpu=29`` (12 spreads) with ``patience = 3``, so the 'tool:' row
stands. Mutant 102 is caught by the rings run's seventh refusal (run
mutants-6); the survivors are argued in ``signoff/pending``.

Own checks of the 120 MHz part
------------------------------

Every own check passed, and each of the 24 bad-input cases failed as it
should.

============================== =============================================== =========
check                          edca, release-1.5                               limit
============================== =============================================== =========
clock trees (sign-off's        latest register 2.677 ns, skew 0.427 ns,        2.7, 0.6
parasitics)                    0.553 ns with the SRAM clock pins
hold-fix cells                 2.13%                                           8%
idle / sustained power         1.23 / 9.49 mW, 12.9%                           15%
flops behind clock gates       99.4%                                           85%
synchronizer stages apart      36.5 um                                         50 um
spare cells                    80 groups, every spare tied and open            own
BlockAck on the routed         19 BlockAcks of 8 words, the last by core       8 cycles
netlist                        cycle 8
============================== =============================================== =========

Layouts
-------

=========================== ======================= ===============================
file                        sha256 (first 16)       same as
=========================== ======================= ===============================
edca ``final/edca.def``     c6f675953b10d43e        the working checkout's build
edca ``final/edca.v``       1ecaf293abd44813
edca ``eco/edca.def``       7903551543583806
=========================== ======================= ===============================

The 140 MHz grade
-----------------

``make edca140-signoff`` in the same clone took 24 minutes (its first
stages had been built by a start that was stopped). Sign-off ended OPEN on
mutants alone with 27 checks passing, as for the 120 MHz part; every own
check passed but the clock-tree check, and each of the 24 bad-input cases
failed as it should.

::

   FAIL clock tree: core_clk+csr_clk with SRAM pins skew 0.602 ns over 0.6 ns, u_pbuf1.u_sram.u_macro/B_CLK to g_eng[23].u_eng.lfsr[9]$_DFFE_PN1P_/CLK
   FAIL clock tree: u_pbuf1.u_sram.u_macro/B_CLK leads the latest register by 0.602 ns, outside 0.50 to 0.60 ns

=============================== ============================================ =============
figure                          edca140, release-1.5                         limit
=============================== ============================================ =============
setup, func, slow/typ/fast      +0.042 / +1.666 / +2.329 ns (u_pbuf3's read) >= 0
setup, shift, slow              +2.167 ns                                    >= 0
hold, fast/typ/slow             +0.094 / +0.169 / +0.281 ns                  >= 0
payload read at slow            +0.042 ns                                    0.05 (own)
latest register                 2.646 ns                                     2.7
skew, registers / SRAM pins     0.357 / 0.602 ns                             0.6
B_CLK leads                     0.560, 0.602, 0.543, 0.541 ns                0.50 to 0.60
hold-fix cells                  2.38%                                        8%
idle / sustained power          1.26 / 10.34 mW, 12.2%                       15%
synchronizer stages apart       29.6 um                                      50 um
BlockAck on the routed netlist  19 of 8 words by core cycle 8                8 cycles
static IR drop                  0.054%                                       3%
DRC, LVS, router, antenna       0, clean, 0, 0                               clean
mutants                         23 of 30, 18 of 20                           26, 14
=============================== ============================================ =============

The grade's ``final/edca.def`` has sha256 7af651e0982af10e... and its
netlist bb1eef49f39e0a96.... The lead and skew misses and the read under
its own bound stand in ``signoff/pending`` with their cause.

Not checked
-----------

The hand-off views were built by both sign-off targets, but ``make
timing-model-compare``, the insertion-delay tables and ``make
edca140-phy-latency`` were not run on release 1.5, so the integration
notes keep the figures of releases 1.2 to 1.4 for them and say so. CI's
early sign-off and equivalence run on every landing.
