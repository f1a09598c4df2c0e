repair-ba-1: the BlockAck response path
=======================================

Five defects of the transmit and BlockAck response path are repaired in ``txop_ctrl``, ``ba_scoreboard``, ``slot_timer``
and the wiring of ``edca``; ``phy_if`` changes only in the comment above
``tx_armed``. Each defect has a case file of its own, written by
``model/gen_cases.py`` for both grades. Sign-off's design check allows at
most twelve bench runs, so the five case files are played by the
``blockack`` run after its own case (``+then=``, each from the resets of
all four domains); each also runs alone with ``+test=NAME``.

Defects, causes and repairs
---------------------------

1, a late ``END`` leaves the transmitter stuck. A response raised
``tx_pending`` only through ``ba_resp_pending``, on the edge before its own
request, so ``tx_armed`` rose with ``tx_req`` and the PHY side's vector
register never loaded (length 0, no beats, no ``tx_done``). The request of
a response now waits until the builder has written its eighth word
(``ba_building`` from the scoreboard), so it is registered no earlier than
the tenth core_clk edge after its ``END`` and eight cycles after
``tx_armed`` rose. Grants and continuations already had that lead; the
ordering now holds for every request, and the crossing waiver of
``u_txop.vector`` states it.

2, an ``END`` around the start of a transmission. The scoreboard decided
send or drop in cycle 0 from ``fifo_empty``, ``asm_busy`` and
``ba_resp_pending``, none of which shows a grant or continuation before the
assembler starts, while ``txop_ctrl`` saw the response a cycle late. Now
``txop_ctrl`` drives ``tx_claim`` (``grant_valid``, a one-cycle
``cont_claim`` that a continuation registers before its request, the data
request) and ``edca`` ORs in ``slot_en``; the scoreboard
sends only while it is low. The scoreboard's send (``ba_start``) keeps the
slot timer from registering a boundary on the next edge. A continuation
checks ``ba_busy`` in its claim cycle and again in its request cycle, so a
response owed by then goes first and the TXOP ends as a success. No grant
meets a pending response any more (new assertion in ``txop_ctrl``), so
``S_DEFER`` is not reached.

3, a PHY reset during the BlockAck's words. The scoreboard did not see the
PHY side in reset and its builder wrote all eight words whatever happened
to the response, so words written after the FIFO's core side left reset
stayed in the FIFO. ``ba_send`` now also needs ``phy_in_reset`` low (the
same synchronized reset that holds the FIFO's write side), and the builder
stops at once when it rises. ``g_ba_on_time[k].a_ba_word`` allows a PHY
reset in cycles 1 to k, and the latency probe of ``tb/bind/ba_latency.sv``
drops a response whose FIFO write side goes into reset.

8 and 9, which ``phy_rx_end`` times a response. Responses used
``rx_fresh``, which a carrier's rise clears and any ``phy_rx_end`` sets, and
nothing bounded a pending response. A response is now timed from the last
``phy_rx_end`` after its aggregate's ``OPEN_RA_LO`` record (``resp_rx`` in
``txop_ctrl``, cleared by the scoreboard's new one-cycle pulse
``agg_open``), whatever the carrier does after it, and goes
``RESP_TIMEOUT`` after its ``END`` when no such ``phy_rx_end`` has come
(``resp_us``). Continuations keep ``rx_fresh``.

New state: ``cont_claim`` (1 flop) and ``resp_us`` (10) behind
``txop_ctrl``'s main gate, which ``state``, ``ba_resp_pending`` and
``ba_resp_sent`` open whenever they change; ``resp_rx`` (1) behind its
receive gate, which ``agg_open`` now also opens; ``agg_open`` (1) behind the
scoreboard's gate, which it opens for its own clearing edge. All are reset.
No new signal crosses clocks. New cross-unit logic: ``ba_start`` (the
scoreboard's cycle-0 send) into ``slot_en``'s data input, and
``tx_claim | slot_en`` (registers, a few gates) into ``ba_send``.

Tests, on the RTL before (c595c0a) and after
--------------------------------------------

First error of each case run alone (``+test=NAME``) at 120 MHz with the
bench's assertions, and with ``--no-assert`` where an assertion fired
first; errors after the first cascade. The 140 MHz grade fails on the same
first lines.

================ ===================================================== ========
case             before                                                after
================ ===================================================== ========
``ba_late_end``  ``phy_if.sv:366`` assertion (``tx_armed`` for eight   pass
                 cycles); without it ``PSDU length 0 not a positive
                 multiple of 4``, ``phy_tx_req still high 100 ns
                 after the last beat``, no grant, watchdog
``ba_race``      END on B - 2: request 38.2 ns after the END, not on   pass
                 edge 10; B - 1: ``unexpected PPDU, vector
                 0x00170134`` and ``grant ... rose 44247.860 ns after
                 it``; B + 1, B + 2: ``subframe 0: bad delimiter
                 0x00fc0094``; continuation, END on R - 2:
                 ``TXVECTOR 0x00170134, expected 0x00240020``, on
                 R - 1: ``bad delimiter 0x00fc0094``
``ba_rst_phy``   ``g_ba_on_time[2].a_ba_word`` assertion; without it   pass
                 ``expected PPDU did not come within 200 us`` (the
                 next BlockAck dropped) and ``bad delimiter
                 0xfe00aabb`` (stray words ahead of the next PPDU)
``ba_carrier``   ``expected PPDU did not come within 200 us``, then    pass
                 ``within 20 us`` and no grant (watchdog)
``ba_rx_order``  ``BlockAck response: phy_tx_req rose 50.202 us ...    pass
                 after phy_rx_end, expected 16 to 17 us``
================ ===================================================== ========

After the repair all twelve runs pass at 8.333 ns and at 7.142 ns in
Verilator, the five cases pass alone at their own phases and chained at
8,900 ps, ``ba_race`` passes at nine phy_clk phases (five at 7.142 ns),
the five pass from random starts (seeds 1 and 2), with the assertions of
``tb/bind``, and in the simulator hook (``tb/run.sh sim``) at both grades.

The model's test of the committed programs now expects 17 case files per
grade, and its 18 tests pass.

Open
----

Timing after layout is in run release-1.5, which lays out both grades
with these repairs.
