release-1.7: both levels laid out again with the burst reset repair
===================================================================

Release 1.7 carries the repair of run repair-burst-reset-1, which changes
``txop_ctrl`` and with it the base layers, so both levels are laid out
again from the checkout. We cloned commit 6ecb009 into an empty folder,
linked ``build/`` to an empty cache folder and ran ``make signoff``, then
``make edca140-signoff`` in the same clone, with ``make edca140`` building
the grade beside the first. Both ran on the flow's 8 threads; ``make
signoff`` took 47 minutes, the grade's sign-off and checks 25 more. ``make
edca140-path-classes SIGNOFF_OUT=build/signoff/edca140`` then gave the
payload read figure. No constraint, flow script or flow setting changed
since release 1.6, and no layout was made before this one.

An earlier start of the same run, on a commit whose ``rst_burst`` case was
twice as long, was stopped after two minutes to shorten the case, since
sign-off's bench note asks for all runs within 40 s together; it left no
figure.

Sign-off, 120 MHz part
----------------------

=============================== ============================== =================
figure                          edca, release-1.7              limit
=============================== ============================== =================
verdict                         SIGNOFF OPEN, 27 passed,
                                mutants open
setup, func, slow/typ/fast      +0.696 / +2.405 / +3.194 ns    >= 0
setup, shift, slow              +1.751 ns                      >= 0
hold, fast/typ/slow             +0.097 / +0.165 / +0.280 ns    >= 0
static IR drop                  0.081%                         3%
DRC, LVS, router, antenna       0, clean, 0, 0                 clean
power in the workload           11.61 mW
coverage, lines and branches    99.2%, 95.0%                   90%, 90%
mutants                         23 of 30, 18 of 20             26 of 30, 14 of 20
cells, utilization              51,469 synthesized, 58.0%
=============================== ============================== =================

Sign-off noted that the bench's runs took 44 s in all, over the 40 s that
keeps its gate-level and mutant runs short, while the grade's layout ran
beside it on the machine; the same bench took 33.1 s alone before the run
(run repair-burst-reset-1). The grade's sign-off, with nothing beside it,
read 31.0 s.

Every proof of the mutation check again ran under ``--cpu=20`` (51 proofs)
or ``--cpu=29`` (11 spreads) with ``patience = 3``, so the 'tool:' rows
stand. The survivors are those of releases 1.5 and 1.6 (0, 3, 11, 15, 16,
23 and 27 in the whole draw). The control draw numbers its two survivors
107 and 109 (106 and 108 in release 1.6) and the refusal mutant 103 (102),
and one of its mutants (94, caught as a hang) falls on the changed
``txop_ctrl`` line. Mutant 22 is proved equivalent.

Every own check passed, and each of the 22 bad-input cases failed as it
should.

============================== =============================================== =========
check                          edca, release-1.7                               limit
============================== =============================================== =========
clock trees (sign-off's        latest register 2.641 ns, skew 0.378 ns,        2.7, 0.6
parasitics)                    0.403 ns with the SRAM clock pins
hold-fix cells                 2.61%                                           8%
idle / sustained power         1.08 / 9.38 mW, 11.5%                           15%
flops behind clock gates       99.4%                                           85%
synchronizer stages apart      36.5 um                                         50 um
spare cells                    80 groups, every spare tied and open            own
BlockAck on the routed         19 BlockAcks of 8 words, the last by core       8 cycles
netlist                        cycle 8
============================== =============================================== =========

Synthesis inferred 76 clock gates (``clockgate$N``, 56 of them on
``dma_desc_valid``) at both grades, as for release 1.5, where release
1.6's netlist had 13. Nothing in the flow changed, so the change follows
the RTL; its cause was not found.

The 140 MHz grade
-----------------

Sign-off ended OPEN on mutants alone with 27 checks passing, with the same
survivors, and every own check passed.

::

   core_clk+csr_clk   registers          9080    2.146    2.368    2.509    0.363  pass
                      with SRAM pins     9088    1.924    2.368    2.509    0.585  pass
       latest register    u_pbuf1.queue[0][0]$_DFFE_PP_/CLK
   payload buffer read      128        0     0.052  u_pbuf3.u_sram.u_macro/B_DOUT[19] to u_pbuf3.u_sram.rd_data[19]$_DFF_P_/D

=============================== ============================================ ==============
figure                          edca140, release-1.7                         limit
=============================== ============================================ ==============
setup, func, slow/typ/fast      +0.052 / +1.658 / +2.325 ns (u_pbuf3's read) >= 0
setup, shift, slow              +2.475 ns                                    >= 0
hold, fast/typ/slow             +0.098 / +0.166 / +0.276 ns                  >= 0
payload read at slow            +0.052 ns                                    0.05 (own)
latest register                 2.509 ns                                     2.7
skew, registers / SRAM pins     0.363 / 0.585 ns                             0.6
B_CLK leads                     0.574, 0.564, 0.585, 0.519 ns                0.50 to 0.60
hold-fix cells                  2.09%                                        8%
idle / sustained power          1.21 / 10.44 mW, 11.6%                       15%
synchronizer stages apart       27.2 um                                      50 um
BlockAck on the routed netlist  19 of 8 words by core cycle 8                8 cycles
static IR drop                  0.093%                                       3%
DRC, LVS, router, antenna       0, clean, 0, 0                               clean
power in the workload           13.01 mW (14.39 mW in release 1.6)
coverage, lines and branches    99.2%, 95.0%                                 90%, 90%
mutants                         23 of 30, 18 of 20                           26, 14
cells, utilization              51,582 synthesized, 57.8%
=============================== ============================================ ==============

The grade's ECO stage read the payload read at +0.054 ns on the flow's
extraction after its last pass; sign-off's parasitics give +0.052 ns, 2 ps
over the own bound.

Layouts
-------

=========================== =======================
file                        sha256 (first 16)
=========================== =======================
edca ``final/edca.def``     6b546fae81f3cb23
edca ``final/edca.v``       4d2d3a64bc97c8e9
edca140 ``final/edca.def``  86e24c98358468f6
edca140 ``final/edca.v``    102e14be60c4ce9d
=========================== =======================

CI (``.ci/run``) in a clean clone of 6ecb009 with an empty ``HOME``: 11
passed, 0 failed, 629 s.

Not checked
-----------

``make timing-model-compare``, the insertion-delay tables and ``make
phy-latency`` and ``make edca140-phy-latency`` were not run on release 1.7,
so the integration notes keep the figures of releases 1.2 to 1.4, and the
phy-side latency figures that release 1.6's new reset net makes owed are
still owed. The metal-only change of release 1.3 was not run.
