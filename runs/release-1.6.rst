release-1.6: both levels laid out again with the PHY reset and head drop repairs
===============================================================================

Release 1.6 carries the repairs of runs repair-phy-reset-1 and
repair-drop-1 and lays out both levels from the checkout, since both change
the base layers. We cloned commit 2d878f7 into an empty folder, linked
``build/`` to an empty cache folder and ran ``make signoff``, then ``make
edca140-signoff`` in the same clone, with ``make edca140`` building the
grade beside the first. Both ran on the flow's 8 threads; ``make signoff``
took 54 minutes, the grade's sign-off and checks 31 more.

Before the release run
----------------------

The first layouts of the repaired RTL failed the own tree check at both
grades. The 120 MHz part read 2.704 ns at sign-off, with every register
above 2.66 ns on csr_clk: the ECO stage kept csr_clk's root pad because a
single core_clk hub flop, which the next step brings in, sat within half a
pad of csr_clk's latest register. The grade came out far deeper: an extra
level of sg13g2_buf_8 under the core gate put core_clk's mean insertion at
2.83 ns on the estimate (2.55 ns on release 1.5) and the latest register at
2.91 ns after the ECO stage, on a netlist in which synthesis now infers 13
clock gates where release 1.5 had 76.

::

   FAIL clock tree: core_clk+csr_clk insertion 2.704 ns over 2.7 ns at u_csr.eng_wr_data[15]$_DFFE_PN0P_/CLK
   eco: core_clk mean 2.744 ns, latest 2.967 ns; csr_clk mean 2.852 ns, latest 2.899 ns

The changes of commit 2d878f7 follow from these layouts. The grade's trunk
buffers take sg13g2_buf_16, which took core_clk's mean to 2.63 ns on the
estimate. Each SRAM read gate hangs on its unit gate through a driver of its
own, so a resize moves B_CLK alone. The ECO stage takes csr_clk's root pad
off while its latest register is past the aim of 2.675 ns, trims by the
register it aims at, judges payload edits over all four units and sets the
payload clocks twice after routing. Three trials were not kept: the capture
gates on drivers of their own, once on the unit gate (which loaded the unit
gate and made u_pbuf2's other registers the latest at 2.768 ns) and once
behind the first tree buffer (a lead of 0.483 ns and a read of -0.013 ns
before routing), and synthesis with a floor of four bits per inferred gate
(62 gates, a shallow tree, but u_pbuf2's lead at 0.108 ns).

Sign-off, 120 MHz part
----------------------

=============================== ============================== =================
figure                          edca, release-1.6              limit
=============================== ============================== =================
verdict                         SIGNOFF OPEN, 27 passed,
                                mutants open
setup, func, slow/typ/fast      +0.879 / +2.452 / +3.205 ns    >= 0
setup, shift, slow              +1.656 ns                      >= 0
hold, fast/typ/slow             +0.094 / +0.173 / +0.296 ns    >= 0
static IR drop                  0.056%                         3%
DRC, LVS, router, antenna       0, clean, 0, 0                 clean
power in the workload           11.22 mW
coverage, lines and branches    98.7%, 94.5%                   90%, 90%
mutants                         23 of 30, 18 of 20             26 of 30, 14 of 20
=============================== ============================== =================

Every proof of the mutation check again ran under ``--cpu=20`` (51 proofs)
or ``--cpu=29`` (11 spreads) with ``patience = 3``, so the 'tool:' row
stands. The survivors are those of release 1.5 (0, 3, 11, 15, 16, 23, 27,
106 and 108); mutant 22 is proved equivalent.

Every own check passed, and each bad-input case failed as it should.

============================== =============================================== =========
check                          edca, release-1.6                               limit
============================== =============================================== =========
clock trees (sign-off's        latest register 2.646 ns, skew 0.452 ns,        2.7, 0.6
parasitics)                    0.481 ns with the SRAM clock pins
hold-fix cells                 2.50%                                           8%
idle / sustained power         1.05 / 9.04 mW, 11.6%                           15%
flops behind clock gates       99.4%                                           85%
synchronizer stages apart      29.7 um                                         50 um
spare cells                    80 groups, every spare tied and open            own
BlockAck on the routed         19 BlockAcks of 8 words, the last by core       8 cycles
netlist                        cycle 8
============================== =============================================== =========

The 140 MHz grade
-----------------

Sign-off ended OPEN on mutants alone with 27 checks passing, with the same
survivors, and every own check passed, among them the clock-tree bounds
that release 1.5 missed.

::

   core_clk+csr_clk   registers          9078    2.388    2.572    2.696    0.307  pass
                      with SRAM pins     9086    2.141    2.572    2.696    0.555  pass
       latest register    u_pbuf0.u_sram.rd_data[24]$_DFF_P_/CLK
   payload buffer read      128        0     0.075  u_pbuf2.u_sram.u_macro/B_DOUT[0] to u_pbuf2.u_sram.rd_data[0]$_DFF_P_/D

=============================== ============================================ ==============
figure                          edca140, release-1.6                         limit
=============================== ============================================ ==============
setup, func, slow/typ/fast      +0.075 / +1.651 / +2.315 ns (u_pbuf2's read) >= 0
setup, shift, slow              +2.158 ns                                    >= 0
hold, fast/typ/slow             +0.084 / +0.158 / +0.291 ns                  >= 0
payload read at slow            +0.075 ns                                    0.05 (own)
latest register                 2.696 ns, a capture flop of u_pbuf0          2.7
skew, registers / SRAM pins     0.307 / 0.555 ns                             0.6
B_CLK leads                     0.526, 0.555, 0.522, 0.547 ns                0.50 to 0.60
hold-fix cells                  2.58%                                        8%
idle / sustained power          1.44 / 11.54 mW, 12.5%                       15%
synchronizer stages apart       36.5 um                                      50 um
BlockAck on the routed netlist  19 of 8 words by core cycle 8                8 cycles
static IR drop                  0.051%                                       3%
DRC, LVS, router, antenna       0, clean, 0, 0                               clean
power in the workload           14.39 mW (12.9 mW in release 1.5)
mutants                         23 of 30, 18 of 20                           26, 14
=============================== ============================================ ==============

The payload read figure is from ``make edca140-path-classes`` on the same
sign-off run. The grade's latest register has 4 ps left: routing the nets
that the ECO stage touched moved the capture flops up to 50 ps later than
the pass before routing had left them.

Layouts
-------

=========================== =======================
file                        sha256 (first 16)
=========================== =======================
edca ``final/edca.def``     53dbd585d6b3fc7e
edca ``final/edca.v``       9d5edd2314e077ea
edca140 ``final/edca.def``  230a53d6f98f405e
edca140 ``final/edca.v``    2fc12dc496518022
=========================== =======================

CI (``.ci/run``) in a clean clone of 2d878f7 with an empty ``HOME``: 11
passed, 0 failed, 695 s.

Not checked
-----------

``make timing-model-compare``, the insertion-delay tables and ``make
phy-latency`` and ``make edca140-phy-latency`` were not run on release 1.6,
so the integration notes keep the figures of releases 1.2 to 1.4. The
request synchronizer's first flop has a new reset net, so the phy-side
latency figures are owed before a chip uses this release.
