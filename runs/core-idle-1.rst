core-idle-1: wake events on an idle core, the core gate's idle duty and armed RTL checks
=========================================================================================

The core gate ``u_gate_core`` sits above every core unit gate. Its enable is
``~&unit_idle | hub_wake | csr_wake | rxs_valid``, and ``a_core_gate`` checks
on every core_clk edge that no unit gate enable is high while it is closed.
Until now no bench run had the core idle when most of the wake terms fired,
so the assertion could not show that those terms are needed (design review
C3 and C7). This run adds such events to the idle run, measures how often
the gate opens in idle, tries three sign-off mutants against that figure,
and arms the RTL assertions at the first reset so that random starts pass.

Wake events
-----------

With ``+core_idle`` (now in the bench's idle entry) the idle run ends with
eleven port events, one at a time, after its own checks. At that point every
engine waits at zero with an empty ring and the carrier is busy, so only the
microsecond tick opens the core gate, on two edges of every 120. Each event
is placed in the middle of a microsecond, reckoned from the last idle edge,
and is followed by a quiet span of 5 to 20 us that starts 3 us after it.
The activity file of the power check is made with ``+test=idle`` alone, so
the power figures do not change.

==== =========================================================== ======================================
#    event                                                        term it needs
==== =========================================================== ======================================
1    ``phy_cca`` low for four core cycles, medium busy by CCA     CCA compare of the slot timer and of
                                                                  the TXOP controller
2    ``ENG_CFG`` of engine 0 rewritten, AXI4-Lite inputs in the   ``csr_core_wake``
     first core_clk cycle of the csr_clk cycle
3    the same, inputs in the second core_clk cycle                ``csr_core_wake``
4    NAV record (3,000 us) in the cycle after the last edge that  ``rxs_valid``
     the tick opens
5    NAV record in the cycle after the first closed edge          ``rxs_valid``
6    ``phy_cca`` falls while the NAV holds the medium busy        CCA compare of the TXOP controller
7    ``rst_phy_n`` alone for 4 phy_clk cycles, CCA idle           ``~phy_rst_in_core_n``
8    ``rst_dma_n`` alone for 4 dma_clk cycles                     ``~dma_rst_in_core_n``
9    ``phy_cca`` rises under the NAV                              CCA compare of the TXOP controller
10   ``rst_csr_n`` alone for 4 csr_clk cycles, engines enabled    ``~csr_rst_n``
11   ``phy_rx_end`` pulse                                         receive end (``phy_wake`` and
                                                                  ``txop_wake`` both hold it)
==== =========================================================== ======================================

The sign-off bench may not look inside the block, so the gate is watched by
``tb/bind/core_idle.sv`` in our own runs (``EDCA_TB_EXTRA``). It fails an
event that comes with the gate open on any of the last 8 edges, and it
checks events 4 and 5 exactly: with ``rxs_valid`` taken out, the enable is
low on the edge that samples the record, and the two edges before were
closed then open (4) or open then closed (5). On the unchanged design every
event met this, with the gate closed for 39 to 59 edges before it::

   CORE_GATE event 4: rxs_valid alone opens the gate, last two edges closed then open
   CORE_GATE event 5: rxs_valid alone opens the gate, last two edges open then closed
   CORE_GATE event 7 (rst_phy_n alone): gate closed for 39 edges before it
   CORE_GATE event 10 (rst_csr_n alone): gate closed for 39 edges before it

A transmit-done toggle cannot reach an idle core. The TXOP controller waits
for it in its transmit state, whose gate is open, and a reset of either side
clears the toggle and its synchronizer together.

Dropping one term
-----------------

Each term was removed from a scratch copy of the RTL outside the repository
and the 12 bench runs were built and run as in ``tb/run.sh verilator``. The
second column lists the runs that stop on ``a_core_gate``. The third comes
from the idle run once more, with ``+verilator+error+limit`` raised so that
it goes on after a failure, and gives the events after which it fired.

=============================== ============================= ==========================
term removed                    runs failing on a_core_gate   idle run, events
=============================== ============================= ==========================
``slot_wake``                   idle, rst_core, contention,   ticks in the case part
                                blockack, engines
CCA compare of the slot timer   none                          none
``txop_wake``                   idle                          6, 9
CCA compare of the TXOP         idle                          6, 9
controller
``phy_wake``                    none                          none
``dma_wake``                    rst_core, contention, txop,   none
                                engines
``pbuf_wake[0]`` to ``[3]``,    none                          none
each alone
``~csr_rst_n``                  idle                          10
``~phy_rst_in_core_n``          idle                          7
``~dma_rst_in_core_n``          idle                          8
``csr_core_wake``               all 12                        case part, 2, 3
``rxs_valid``                   idle, blockack                4, 5
=============================== ============================= ==========================

Three kinds of term are caught by no run:

- ``phy_wake`` is ``tx_done | rx_end``, and ``txop_wake`` holds the same two
  signals, so removing it alone changes no enable. Event 11 needs one of the
  two.
- The slot timer's CCA compare fires only on a CCA change with the NAV clear
  and no transmission, where the TXOP controller's compare fires in the same
  cycle. A NAV that runs out changes ``busy_now`` on a tick edge, and the
  slot timer's own ``unit_idle`` bit keeps the gate open for the next edge.
  Only the tick in ``slot_wake`` is needed alone.
- A payload buffer's busy bit rises only when payload words arrive, and the
  host sends them only for a request of a PPDU under way. From the grant to
  the resolve the TXOP controller is out of its idle state, so its gate and
  the core gate are open. After a PHY reset the assembler drains up to the
  last word requested before the PPDU is resolved, and a DMA reset makes the
  host cancel the rest. So no legal run raises a busy bit while the core is
  idle. An unsolicited payload beat would, but the interface does not allow
  one, and it was not tried.

Idle duty of the core gate
--------------------------

The probe counts the core_clk edges that the gate lets through in the quiet
spans and fails a span in which more than 2.5% pass. The tick opens two of
every 120 edges, and on the unchanged design each of the 11 spans shows
exactly that::

   CORE_GATE quiet span 11: open on 20 of 1200 core_clk edges (1.67%), 220 of 13200 (1.67%) so far

The plan's 2.7% is taken over the whole idle run, which also has the
register accesses and the boundaries of its two idle spells.

The three mutants of the sign-off draw that came with the unit clock
requests were applied by hand to scratch copies and run with every file of
``tb/bind``:

======= ================================================= ===================================
mutant  change                                            result
======= ================================================= ===================================
11      ``u_csr.sb_en`` stuck at 1 in ``core_wake``       idle run fails, span 1 open on
                                                          2,400 of 2,400 edges (100%)
15      ``~rst_n`` stuck at 1 in ``u_seqno``'s clock      idle run fails, span 1 open on
        request                                           2,400 of 2,400 edges (100%)
108     ``g_eng[14].u_eng.pending_seen`` never reset      all 12 runs pass, span 1 at 1.67%
======= ================================================= ===================================

Mutant 108 changes no output and no other flop. ``pending_seen`` is read
only by the state gate's enable and the engine's clock request. The same
core reset that would clear it sets ``fresh``, so ``pending`` is high from
the reset until the first edge after it, and that edge loads
``pending_seen`` from ``pending`` in both designs. While the flops differ
the enable is already high, and from that edge on they are equal. No port
and no rule of the plan can see it; it is a survivor only because the
proof did not finish in time.

Random starts
-------------

``tb/run.sh random`` failed at seed 2 in all 12 runs, on ``a_fifo_room`` at
the first core_clk edge, because the RTL assertions were disabled only while
the synchronized reset was low. Each module with assertions now holds a flag
that is cleared at time zero and set on the first edge that sees its reset
low, and the assertions are disabled until then. Synthesis drops the flag,
which has no load once the assertions are removed. That the armed
assertions still fire is shown by every failing entry of the drop table
(with ``csr_core_wake`` removed, ``a_core_gate`` fires at 2,513 ns in 11
of the 12 runs, at the first register write after the reset).

==================================== ========================= ===============
runs of the design of this record    Verilator                 simulator
==================================== ========================= ===============
bench, 12 runs                       12 pass, 29.1 s           12 pass
bench with ``tb/bind``, 12 runs      12 pass, 29.2 s           12 pass
random starts, seeds 1 to 3, 36 runs 36 pass (24 before)       not run
==================================== ========================= ===============

The sign-off command's design, bench and coverage checks pass on this
design, in an output folder of their own::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 73 s

Its mutation check gives the same draw and count as before the armed flags,
so the flags moved nothing. Mutants 11, 15 and 108 stay survivors there,
because the duty probe reaches inside the block::

   OPEN  mutants      1 of 2 items passed, 673 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Not checked
-----------

No run raises a payload buffer's busy bit on an idle core, so the four
``pbuf_wake`` terms are argued and not shown. The sign-off mutation check
still counts mutants 11 and 15 as survivors, because the duty probe
reaches inside the block and runs only in our own builds.
The mutant 108 argument is not backed by a proof. The events run on the RTL
only, not on a netlist, and only at the phy_clk phase of the idle run.
