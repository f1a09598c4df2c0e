Integrating edca
================

``edca`` is one flat hard block, 2,367.8 x 1,689.2 um, with eight SRAMs
inside. The chip places it, brings four clocks and four resets to it, joins
its supply grid from TopMetal2 and hooks its 26 scan chains into the chip's
test controller. This page says what the chip must give the block and what
the block's views rest on. Release 1.5 (run release-1.5, commit 8164902)
lays out both levels again from the same RTL, on release 1.2's outline and
pins, so the chip can take either part. Its sign-off and clock-tree figures
are in the README and the run record. The timing models, insertion delays
and latency figures below were not made again for release 1.5: each row
names the release it comes from, and they must be remeasured on release
1.5's views before the chip relies on them. The block is not signed off:
sign-off ends OPEN on mutants alone at both levels (see the README).

The 140 MHz grade (``edca140``) is the same block with core_clk at
7.142 ns and csr_clk at 14.284 ns.

Views
-----

``make handoff`` writes these into ``build/edca/handoff/`` from a clean
checkout, and ``make edca140-handoff`` (part of ``make edca140``) writes the
grade's into ``build/edca140/handoff/``. None of them is committed.

============================= =================================================
file                          contents
============================= =================================================
``edca.gds``                  the block merged with the kit's cells and SRAMs
``edca.lef``                  outline, every signal pin on its edge and layer,
                              obstructions on Metal1 to Metal5 and TopMetal1,
                              the grid's VDD and VSS pins on TopMetal1
``edca.v``                    the routed netlist with the scan chains, fill
                              cells removed
``edca_func.sdc``,            the block's constraints by mode, with the
``edca_shift.sdc``            part's clock periods written in as numbers and
                              without the driving cells of the slow library
``edca_slow.lib`` and the     timing model of each corner, with the ports'
typical and fast ones         timing, the clock pins' insertion delay as
                              clock-tree paths, written from that corner's
                              extracted parasitics in a session of its own,
                              from the constraints without driving cells;
                              its comment names the clock periods
``edca_slow.spef`` and the    extracted parasitics of each corner, with the
typical and fast ones         wire capacitance that sign-off takes there
                              (1.12, 1 and 0.88 times the kit's nominal
                              rules) and the technology LEF's via resistance
============================= =================================================

The two parts' views differ where the period reaches them. The grade's
``edca_func.sdc`` sets core_clk to 7.142 ns, and the 120 MHz part's to
8.333 ns, so neither depends on the environment it is read in. A timing
model holds no clock period, which is why its comment names the periods it
was written with (``core_clk 7.142 ns, csr_clk 14.284 ns`` in the grade's).
The model's minimum period on core_clk is the block's own limit: 7.062 ns
at slow on the grade's closed layout, where the payload buffers' reads are
the tightest paths. ``make edca140-check-pins`` finds the grade's outline,
pin names, layers, shapes and places equal to the 120 MHz part's.

Timing models
-------------

The timing models rest on the SRAMs' own Liberty views at each corner and
on parasitics extracted from the routed block. Every arc is referenced to
the block's clock pins. A clock-to-output arc runs from the edge at the
clock pin, so it contains the block's own clock tree. The setup and hold
arcs of an input are taken against the edge at the clock pin as well, so
the register's insertion delay is already taken off them. The clock-tree
paths of each clock pin give the earliest and latest insertion delay of its
registers, for the chip's tree builder to balance against.

The block's port budgets, on the other hand, count from the mean clock
arrival at its own registers (see Clocks below). To compare the two, ``make
timing-model-compare`` times the flat block (``edca.v`` with the SPEF of
the corner) against ``edca_func.sdc``, and then the model of the same
corner in a top with the block's ports. The top gets the same budgets,
moved to the clock pins by the arrival of each budget's reference register
(early for hold checks, late for setup checks). In run timing-model-2 the
models of all three corners matched the flat block within 2 ps at the
inputs and outputs of every interface, and in run release-1.1 within 4 ps
at slow and 2 ps at typical and fast. With each corner's own wire RC they
matched within 5 ps at slow and 1 ps at typical and fast in run timing-
model-3, and within 5 ps at slow, 7 ps at typical and 6 ps at fast in run
release-1.2, the largest on the AXI4-Lite rows. The 140 MHz grade's
models of its closed layout matched within 4 ps at slow and typical and
2 ps at fast (``make edca140-timing-model-compare``, run release-1.4).
The check allows 10 ps,
which is less than both the smallest error it must catch (24 ps, when the
budgets were moved by the plain mean) and the block's worst hold slack at
sign-off (77 ps in release-1.2).

Two kinds of input are not held to that tolerance, because they carry a
bound from the pin instead of a budget: ``phy_cca`` and the four resets.
The block bounds each of them to one core_clk period from the pin to the
first synchronizer stage (8.333 ns, and 7.142 ns in the 140 MHz grade),
without regard to the clocks, and closes that bound itself. Their arcs in the model are referenced to the clock pin like all
others, so they read optimistic by the synchronizer's insertion delay (2.2
ns for ``phy_cca`` at the slow corner in run release-1.2). The chip must
treat these five pins as asynchronous and must not time them through the
model.

Clocks
------

============ ======== ======== ================================================
pin          120 MHz  140 MHz  what the chip must give
             part     grade
============ ======== ======== ================================================
``core_clk`` 120 MHz  140 MHz  the chip's clock generator, the master
``csr_clk``  60 MHz   70 MHz   divided from core_clk by 2, with rising edges
                               aligned at the two pins; the block times the
                               two as one group
``phy_clk``  80 MHz   80 MHz   the baseband clock, asynchronous to the others
``dma_clk``  100 MHz  100 MHz  the host fabric's clock, asynchronous
all four     20 MHz   20 MHz   in scan shift
============ ======== ======== ================================================

The block's own trees start at the pins. core_clk runs from its pin to a
hub in the middle of the block, where a clock gate stops the rest of the
tree while every core unit is idle (see the plan's idle clock hub). The
table gives the insertion delay from each clock pin to its registers, as
the earliest and latest clock edge at their clock pins. These are late
arrivals, with the constraints' driving cell on the pin and their 5% late
derate, and the SRAM clock pins are left out, as in the clock-tree check.
``make insertion-delays`` (``make edca140-insertion-delays`` for the
grade) measures them on the hand-off's parasitics of each corner.

=========== ============== ============== ============== ==============
clock pin   120 MHz, slow  140 MHz, slow  140 MHz,       140 MHz, fast
                                          typical
=========== ============== ============== ============== ==============
core_clk    2.11 to 2.63   2.328 to 2.672 1.465 to 1.700 0.957 to 1.152
            with csr_clk
csr_clk     with core_clk  2.352 to 2.676 1.474 to 1.695 1.007 to 1.151
phy_clk     1.40 to 1.52   0.758 to 0.908 0.478 to 0.574 0.328 to 0.384
dma_clk     1.41 to 1.84   1.893 to 2.179 1.199 to 1.409 0.775 to 0.952
=========== ============== ============== ============== ==============

All figures are in ns. The 120 MHz part's come from the clock-tree check
of run release-1.1, which gave core_clk and csr_clk as one group. Release
1.2's trees, which release 1.3 keeps, read 2.19 to 2.65 ns for that group
(run release-1.2). The grade's are from run release-1.4. On the sign-off
run's own parasitics the grade's latest register reads 2.685 ns at slow,
9 ps later than on the hand-off's, and the clock-tree check uses those.

The chip must keep csr_clk's and core_clk's edges aligned at the pins,
since the block balances its two trees against each other and not against
anything outside. Port budgets are the specification's: PHY inputs 5.0 ns and
outputs 5.6 ns on phy_clk, DMA 5.0 ns in and out on dma_clk, AXI4-Lite
8.3 ns in and out on csr_clk, receive status 3.3 ns in on core_clk.

Each budget counts from the mean clock arrival at the block's registers of
that clock, not from the clock pin. The chip's registers on the other end
of an interface must therefore see the clock edge later than the block's
clock pin by that mean arrival. In other words, the chip's tree must reach
the block's clock pin earlier than its own interface registers, by the
amount in the table. It gives the mean arrival of each corner as the flat
side of ``make timing-model-compare`` reports it, from run release-1.2 for
the 120 MHz part and from run release-1.4 for the grade.

=========== ======== ======== ======== ======== ======== ========
\           120 MHz part               140 MHz grade
----------- -------------------------- --------------------------
clock       slow     typical  fast     slow     typical  fast
=========== ======== ======== ======== ======== ======== ========
core_clk    2.251 ns 1.443 ns 0.969 ns 2.329 ns 1.480 ns 0.988 ns
csr_clk     2.427 ns 1.537 ns 1.037 ns 2.440 ns 1.550 ns 1.054 ns
phy_clk     0.758 ns 0.488 ns 0.335 ns 0.749 ns 0.479 ns 0.326 ns
dma_clk     1.438 ns 0.924 ns 0.623 ns 1.815 ns 1.173 ns 0.797 ns
=========== ======== ======== ======== ======== ======== ========

With the chip's registers clocked at the same time as the block's pins,
the inputs would see the whole insertion delay as lost hold time and the
outputs as lost setup time. At the slow corner that is a hold miss of up
to 2.0 ns at the AXI4-Lite inputs (run timing-model-1). The model still
times such a chip correctly, but the block's budgets no longer hold.

Resets
------

Every reset is active low, asynchronous at the pin and synchronized inside
to each clock that it clears. ``doc/interface.rst`` gives the full rules.

============== ============================================================
reset          what it does alone
============== ============================================================
``rst_core_n`` clears the engines, rings, TXOP, assembler and scoreboard;
               the agreements are cleared 256 cycles after it ends, and the
               DMA side drops beats owed to the core
``rst_csr_n``  clears the register file to its reset values
``rst_phy_n``  clears the PHY side; the assembler drains the failed PPDU's
               payload, engines keep counting and a grant in that time
               sends nothing
``rst_dma_n``  clears the DMA side; the host fabric must cancel its
               accepted requests with the same reset
============== ============================================================

No port accepts a transfer while the logic behind it is in reset, and the
port readies fall within three edges of the reset pin.

Pins and power
--------------

The PHY interface is on the east edge with ``phy_clk`` in its middle, the
DMA and AXI4-Lite interfaces on the west edge (``dma_clk`` between the
second and third payload SRAMs), ``core_clk``, ``csr_clk`` and receive
status on the north edge, and the test pins on the south edge. Signals use
Metal2 (north and south) and Metal3 (east and west).

The PHY pins carry what the interface specifies in core and phy_clk cycles,
and the layout adds its own delay on top. The bench counts the grant from
the core_clk edge at the ``slot_en`` register to ``phy_tx_req`` at the pin,
and a BlockAck's first word from the core_clk edge that samples its
``END`` record to the rise of ``phy_tx_valid``, both on runs without cell
delays. On the layout the clock skew between the counting register and
the one that crosses into phy_clk, the crossing's wire and setup, and the
path from the synchronizer's phy_clk edge to the pin come on top of that
count. At the slow corner:

================================ ============= ==========================
figure                           120 MHz part  140 MHz grade
================================ ============= ==========================
grant, bound (6 core cycles)     50.0 ns       42.85 ns
grant, the cycles alone (2 core  41.7 ns       39.3 ns
and 2 phy_clk)
grant, the layout's part         not timed     1.729 ns (release-1.4)
grant, worst case at the pin     not timed     40.87 ns (release-1.4)
BlockAck word 1, the bench's     79.2 ns       76.8 ns
bound (2 core and 5 phy_clk
cycles)
BlockAck word 1, the layout's    not timed     1.495 ns (release-1.4)
part
BlockAck word 1, worst case at   not timed     77.4 ns (release-1.4)
the pins
================================ ============= ==========================

On the grade's layout the request register and both synchronizer flops
are fenced at the east edge, and the grant's part is -0.032 ns of skew,
0.544 ns to the synchronizer, 0.425 ns of its setup and 0.793 ns from the
second flop's clock to the pin. The worst grant at the pin adds that to the
slowest gate-level grant (39.14 ns). BlockAck word 1 can still reach the
pins 0.6 ns past the bench's bound, which is a cycle count on runs without
cell delays, and the chip must allow for the worst case at the pins. The specification's own bound, the
last word in the PHY FIFO within 8 core cycles of the receive status, is
a cycle count inside the block and holds exactly.

The block's grid uses Metal5 and TopMetal1, and the chip joins its
TopMetal1 straps from TopMetal2. The static IR drop inside the block is
0.064% of the supply at the workload's power (11.22 mW at the typical
corner), which is what the block takes of the chip's drop budget.

Scan
----

``scan_en`` high selects the scan input of every flop and opens every clock
gate; ``test_mode`` high takes the reset synchronizers out of the reset
paths, so that the tester drives the resets directly. Both are held low in
functional mode. There are 26 chains, ``scan_in[25:0]`` to
``scan_out[25:0]``, shifted at 20 MHz on all four clock pins: 18 on
core_clk, 4 on csr_clk, 3 on dma_clk and 1 on phy_clk, none longer than 422
flops. No chain crosses clock domains, and none ends on a synchronizer's
first stage.

Timing exceptions
-----------------

Each exception has its reason in the SDC. Functional mode cuts hold
between core_clk and phy_clk and between core_clk and dma_clk, which are
asynchronous there. In shift mode the tester drives one clock on all four
pins, so every path between the trees is timed like a path inside one, and
the flow repairs shift hold as well.

========================================= ======= ===================================
exception                                 mode    reason
========================================= ======= ===================================
``scan_en`` and ``test_mode`` held by     both    the mode's setting of the scan
case analysis (0 in func, 1 in shift)             muxes, clock gates and reset bypass
max delay of one core_clk period          func    an asynchronous input into a
(8.333 ns, 7.142 ns at 140 MHz) from              two-flop synchronizer
``phy_cca``, no hold check
max delay 8.333 ns from ``phy_cca``,      shift   it reaches only the D input of its
no hold check                                     synchronizer's first stage, which
                                                  the scan mux leaves unread while
                                                  shifting
max delay of one core_clk period from     func    asynchronous reset pins into their
the four reset pins, no hold check                synchronizers
max delay 8.333 ns from the four reset    shift   under ``test_mode`` they drive the
pins, no hold (removal) check                     flops' clears directly, and the
                                                  tester holds them deasserted while
                                                  it shifts
max delay of one core_clk period          func    Gray-coded pointers, toggles and
between core_clk and phy_clk and                  data held under a synchronized
between core_clk and dma_clk, both                flag; the bound keeps the bits of
ways, no hold check                               one word within one sample
========================================= ======= ===================================

``rxs_valid`` opens the core clock gate in its own cycle (see the plan's
idle clock hub), so it must be driven low, never left unknown or floating,
while the receive MAC is in reset.

Hold-fix cells
--------------

Hold-fix cells take 1.95% of the standard-cell area of the final layout
(limit 8%), by cause. They include the hold repair of shift mode between
the clock trees, on estimated wires and again on the routed ones.

================= ======= ========== =======
cause             cells   area um2   share
================= ======= ========== =======
macro (SRAM pins)     817     11,398   0.92%
crossing              140      2,110   0.17%
scan                  636      4,886   0.39%
other                 654      5,781   0.47%
total               2,247     24,175   1.95%
================= ======= ========== =======

Spare cells
-----------

The layout carries 80 groups of spare cells for fixes in metal only (see
the plan's section on spare cells). Their names begin with ``spare_``, their
inputs are tied low inside the group, their outputs are open, and the
flops sit behind unit clock gates, off the scan chains. The chip needs to
do nothing for them: the netlist, LEF and timing models include them, and
they add no port, no timing arc and no scan cell. Every group holds the
same cells:

=================== ========= ====== ==========
cell                per group total  area um2
=================== ========= ====== ==========
``nand2_1``         2         160    1,161
``nor2_1``          2         160    1,161
``a21oi_1``         1         80     726
``o21ai_1``         1         80     726
``inv_2``           2         160    1,161
``buf_4``           1         80     1,161
``mux2_1``          1         80     1,452
``xor2_1``          1         80     1,161
``dlygate4sd3_1``   1         80     1,306
``sdfrbp_1``        1         80     5,516
``tiehi``           1         80     581
``tielo``           4         320    2,322
total               18        1,440  18,434
=================== ========= ====== ==========

By region, in run release-1.2 (the clock gate behind which each group's
flop sits is given by the unit that owns it):

============================ ====== ====== ==============================================
region                       groups cells  spare flops behind the gates of
============================ ====== ====== ==============================================
grid over the core (8 x 5)   40     720    ``dma_if`` 9 (dma_clk 6), payload buffers 7
                                           (dma_clk 4), ``sb`` 5, ``qmgr`` 3, rings 3,
                                           engine groups 4, ``phy_if`` 3 (phy_clk 1),
                                           ``asm`` 2, ``txop`` 2, and one each for
                                           ``csr`` (csr_clk) and ``bitmap``
``csr_regs``                 8      144    ``csr`` 6 and the configuration gate 1
                                           (csr_clk), ``slot`` 1
``ba_scoreboard``            8      144    ``sb`` 7, ``seqno`` 1
``phy_if``                   8      144    ``phy_if`` core side 7, PHY side 1 (phy_clk)
``txop_ctrl``                6      108    ``txop`` 5, engine group 1
``contention_arbiter``       6      108    ``arb`` 4, engine groups 2
clock gates (hub and gates)  4      72     ``qmgr`` 1, ``dma_if`` 1 (dma_clk), payload
                                           buffer 2 1, engine group 1
total                        80     1,440  80
============================ ====== ====== ==============================================

Release 1.3 (revision 1, ``CTRL.TX_HOLD``) used 12 of them in metal only
on release 1.2's layout, four groups beside ``csr_regs``' read decode and
the arbiter (see the plan's section on revision 1). Release 1.5 carries the
change in its RTL, and every spare of its layouts is tied and open. What
release 1.3 left, by kind and region, as ``make check-spare-cells``
reported it with that release's edits:

=================== ====== ==== ===== ===================================
cell                placed used  left used in
=================== ====== ==== ===== ===================================
``nor2_1``          160    3     157  ``csr_regs`` g46, arbiter g74 (2)
``nand2_1``         160    2     158  ``csr_regs`` g40, g46
``inv_2``           160    2     158  arbiter g70, g74
``buf_4``           80     2     78   ``csr_regs`` g40, g46
``mux2_1``          80     1     79   ``csr_regs`` g40
``o21ai_1``         80     1     79   arbiter g70
``sdfrbp_1``        80     1     79   ``csr_regs`` g40 (``csr`` unit gate)
``a21oi_1``         80     0     80
``xor2_1``          80     0     80
``dlygate4sd3_1``   80     0     80
``tiehi``           80     0     80
``tielo``           320    0     320
total               1,440  12   1,428
=================== ====== ==== ===== ===================================

The ``csr_regs`` region keeps 137 of its 144 cells and 5 of its 6 spare
flops on the ``csr`` unit gate, and the arbiter's region 103 of 108. No
unit gate lost its last spare flop. The used spares keep their names
(``spare_g40_sdfrbp_1_0`` is the ``TX_HOLD`` register), so a netlist of
release 1.3 reads them as spares that are wired.

