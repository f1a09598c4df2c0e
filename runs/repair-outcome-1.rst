repair-outcome-1: the outcome of every PPDU, success from any acknowledged MPDU, and the TXOP limit from the first request
==========================================================================================================================

Three faults in how a TXOP's outcome reaches its engine were repaired on
the RTL of c595c0a, each with a bench run of its own at both grades. All
three new runs fail on c595c0a and pass after the repair, and the twelve
runs from before pass unchanged at both grades.

Outcome of every PPDU
---------------------

After a successful PPDU with a non-zero TXOP limit, ``txop_ctrl`` went from
``S_RESOLVE`` to ``S_BURST`` without a word to the engine, and the engine
applied only the outcome that ``txop_done`` carried at the TXOP's end, to
the CW and retry count from before the TXOP. A continuation that failed
after an acknowledged first PPDU therefore doubled the old CW, and with a
retry limit of 1 the MPDU was dropped after a single transmission.

We now set ``txop_ok`` to the PPDU's outcome on the edge that ends the hold,
in both branches of ``S_RESOLVE``. The engine already sees the hold fall
(``hold_seen && !holding``), and there it loads CWmin and clears the retry
count if ``txop_ok`` is high (``ppdu_ok`` in ``cw_next`` and
``retry_next``), without a draw. ``txop_done`` keeps the failure, the drop
at the retry limit and the post-backoff draw. No new register and no new
port was needed, so ``rtl/edca.sv`` is unchanged. Run ``burst_fail`` has a
failed TXOP (CW 3, retry 1), then a TXOP whose first PPDU is acknowledged
and whose continuation times out, and reads ``ENG_STAT`` between the two
PPDUs and after each TXOP. On c595c0a, at 120 MHz::

   ERROR 37586.930 ns [burst_fail]: read 0x104 gave 0x22000061, expected 0x00000021 under mask 0x1e007fe0
   ERROR 53419.630 ns [burst_fail]: read 0x104 gave 0x00008020, expected 0x22018061 under mask 0xffffffff

The first read shows CW 3 and retry 1 between the PPDUs instead of CW 1 and
retry 0. The second shows the ring empty at CW 1 and retry 0, so SN 101 was
dropped, where CW 3, retry 1 and SN 101 still queued were expected. The
140 MHz grade fails on the same two reads.

Success from any acknowledged MPDU
----------------------------------

``resolved_ok`` tested ``resolve_acked``, which the queue manager set to
the length of the acknowledged run at the head. A BlockAck that
acknowledged only MPDUs behind an unacknowledged head counted as a failure.
``txop_ctrl`` cannot tell this alone, as it does not hold the aggregate's
sequence numbers, so the repair is in the queue manager's resolve walk. It
no longer stops at the first gap. ``resolve_hole`` marks the gap, after
which nothing is completed, and ``resolve_count`` counts every acknowledged
MPDU, which ``resolve_acked`` now carries. ``resolved_ok`` reads it as
before. The walk takes two more cycles for each MPDU behind a gap. Run
``ba_hole`` acknowledges only SN 201 of SN 200 to 202, once at a TXOP limit
of 0 and once in a burst, where the same aggregate goes again SIFS later.
On c595c0a::

   ERROR 44086.670 ns [ba_hole]: read 0x114 gave 0x240280e3, expected 0x20008023 under mask 0xffffffff
   ERROR 103884.278 ns [ba_hole]: read 0x134 gave 0x240000e3, expected 0x00000023 under mask 0x1e007fe0

These are CW 7 and retry 2 where CW 1 and retry 0 were expected, for the
single engine and for the burst engine. With only this repair (8a61807),
the first part passes and the burst part still fails on the read between
the PPDUs (CW 3, retry 1), which the first repair mends.

TXOP limit from the first request
---------------------------------

``next_fits`` compared ``elapsed_us``, a count of the slot timer's ticks
since the request. The tick has no fixed phase to the request, so the count
could be up to 1 us short of the time. ``elapsed_us`` now has a prescaler of
its own. The request edge sets it to 1 and ``elapsed_cycles`` to 0, and
``elapsed_cycles`` wraps after ``US_DIV``, so on the edge that would
register the next request ``elapsed_us`` is the time since the first
request rounded up to whole microseconds. That holds at every ``US_DIV``
and phase, and a ``US_DIV`` written in a TXOP only rounds further up. The
reference model rounds the same way, and the generator now gives it the
time to the continuation's request (SIFS to SIFS + 1 us after
``phy_rx_end``) instead of the time to ``phy_rx_end`` plus SIFS.

Run ``txop_limit`` runs at a microsecond of real time (``US_DIV`` 119, and
139 at 140 MHz) with a TXOP limit of 5 and 68 us aggregates, and places
``phy_rx_end`` 76.1 us and then 74.9 us after the first request register
with the bench's new ``RXEND_AT`` command. On c595c0a::

   RXEND 76108.363 ns after the TXOP's first request register
   ERROR 158110.800 ns [txop_limit]: unexpected PPDU, vector 0x001700d0

After the repair a probe of our own (not committed) saw the decision
92,146 ns after the first request with ``elapsed_us`` at 93, so no
continuation, and for the second TXOP 90,938 ns with ``elapsed_us`` at 91,
so the aggregate went. ``txop_elapsed_rule`` in ``tb/bind/unit_rules.sv``
checks the rounding on every continuation of every run. On c595c0a it fails
in workload, contention, txop, engines, burst_fail and txop_limit, for
example::

   Assertion failed in tb_edca.dut.u_txop.u_elapsed_rule.a_elapsed_rounded_up: continuation 11058 core cycles after the first request judged at 92 us of 120 cycles

Results
-------

=========================== ============================ ============================
run                         c595c0a                      repaired
=========================== ============================ ============================
``burst_fail``, 120 MHz     FAIL, CW 3 retry 1 between   pass, 0.3 s
                            PPDUs, SN 101 dropped
``burst_fail``, 140 MHz     FAIL, the same reads         pass, 0.3 s
``ba_hole``, 120 MHz        FAIL, CW 7 retry 2           pass, 0.4 s
``ba_hole``, 140 MHz        FAIL, CW 7 retry 2           pass, 0.4 s
``txop_limit``, 120 MHz     FAIL, continuation at        pass, 1.3 s
                            76.1 us
``txop_limit``, 140 MHz     FAIL, continuation at        pass, 1.3 s
                            76.1 us
other 12 runs, each grade   pass                         pass
``txop_elapsed_rule``       fails in 6 of 15 runs        passes in 15 of 15 runs
=========================== ============================ ============================

====================================== ================ ================
bench of the repaired RTL              120 MHz          140 MHz
====================================== ================ ================
Verilator, 15 runs                     15 pass, 26.5 s  15 pass, 30.6 s
Verilator with every file of tb/bind   15 pass          15 pass
random starts, seeds 1 to 3, 45 runs   45 pass          45 pass
simulator, 15 runs                     15 pass          15 pass
====================================== ================ ================

No existing case file changed. The model already resolved every PPDU on
its own and took success from any acknowledged MPDU, and the new rounding
and SIFS window leave every continuation of the existing cases on the same
side of its limit, so both grades regenerate byte for byte.

Synthesis at the 140 MHz grade's period (7.142 ns, slow corner, the
synthesis tool's own estimates before layout) gives these worst slacks at
the endpoints the repair touches. The design's worst path stays the queue
manager's walk state from ``u_txop.active_engine``, and none of the new
logic is among the 20 worst endpoints. The flop count rises by 14
(``elapsed_cycles``, ``resolve_count`` and ``resolve_hole``), all reset and
behind the gates of their units.

=========================== ========= =========
endpoints                   c595c0a   repaired
=========================== ========= =========
``u_txop.tx_req``           2.46 ns   1.20 ns
``u_txop.elapsed_*``        2.14 ns   1.53 ns
``u_txop.txop_ok``          1.40 ns   2.96 ns
engines' ``cw``             0.61 ns   1.07 ns
engines' ``retry``          1.31 ns   1.74 ns
engines' ``backoff``        0.05 ns   0.53 ns
engines' ``expire``         -0.48 ns  -0.04 ns
``u_qmgr.resolve_*``        0.15 ns   0.19 ns
design                      -0.58 ns  -0.48 ns
=========================== ========= =========

The request's worst path now runs from ``next_airtime`` and ``elapsed_us``
through the fit compare, whose RTL is unchanged. After the compare the
synthesized path is about 1.4 ns longer than on c595c0a, which we did not
trace further. The grant's cycle count is unchanged, as the request
assertion and every grant timed by the bench show.

Open
----

Timing after layout and the mutation check are in run release-1.5, which
lays out both grades with these repairs.
