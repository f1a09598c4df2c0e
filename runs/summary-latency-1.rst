summary-latency-1: summary latency with many engines waiting, on the RTL and the routed netlist
===============================================================================================

The interface bounds the time from a change to an engine's valid summary:
64 core cycles while no other engine waits, and 50 more for each other
engine that waits, so 1,214 cycles with all 24 engines waiting. Until now
the bench tested only the lone engine, through the grant at the first
boundary after its summary is due. This run adds six cases with several
engines waiting to the latency run. With all 24 engines waiting and two of
them filling their rings meanwhile, one summary came a cycle late, on the
RTL and on the routed netlist of the current layout. The queue manager now
issues a walk's ring reads earlier, and every case passes with at least 34
cycles to spare.

Method
------

Each case is a watch on an idle medium: ``phy_cca`` falls, the case makes
its changes back to back, and the carrier rises again once every summary is
valid, long before the first slot boundary, so no engine is granted. Every
engine is enabled without a TXOP limit, so a walk reads the whole ring, and
the timing is the one in use (120 core cycles a microsecond, SIFS 16 us).
An engine's first change is a descriptor for an empty ring or a rewrite of
its ``ENG_CFG`` over a ring that is not empty, so bit 29 of ``ENG_STAT`` is
low from shortly after the change until the summary that the change requires
is written.

The bench reads ``ENG_STAT`` of the waiting engines in turn on the AXI4-Lite
read channel, one read every three csr_clk cycles, beside the writes of the
case. Each read shows the core state after a known core_clk edge, so each
summary is bracketed between two edges. An engine's bound is 64 cycles plus
50 for every other engine that waits at its change or changes before its
summary is seen valid. An engine still waiting near its due edge is read so
that the read shows the state after that edge, or after the edge before
where the due edge is a csr_clk edge. A summary seen invalid there is late,
and one that the reads cannot show within its bound fails too. Both checks
are in ``tb/tb_edca.sv`` and reach no further than the ports, so the
sign-off command's gate-level check runs them.

For the exact edge we bind ``tb/bind/summary_latency.sv`` in our own runs.
It takes the changes from the ports and the valid summaries from each
engine's ``sum_present`` flop, which keeps its name in the netlist, as
``blockack-latency-1`` did for the scoreboard. In all 107 timed changes of
the three probe runs below, the bench's bracket held the probe's edge.

===== ========================================================= =========
case  changes, in order                                         engines
===== ========================================================= =========
1     descriptors for all 24 engines (12, 11, then 13 to 10)    24
2     ``ENG_CFG`` rewrites of 6, 5, 7, 15 and 20, full rings    5
3     ``ENG_CFG`` rewrites of all 24 engines (18, 17, then 19   24
      to 16), full rings
4     rewrites of engines 0 to 11 (full rings) alternating      24
      with descriptors for engines 12 to 23 (empty rings)
5     rewrites of engines 0 to 21 (full rings), descriptors for 24
      22 and 23, then 15 more for each of them 200 ns later
6     descriptors for engines 9, 8, 10, 13, 17 and 21           6
===== ========================================================= =========

The second change of each case goes to the engine just before the first in
the walk's round-robin order, so it is walked after every other engine.

Results
-------

Latest summary of each case against its bound, as the core_clk edge after
the change. Before the fix the RTL and the routed netlist gave the same
edges. After it, the RTL and its synthesized netlist did.

===== ======= ================ =============== ============ ===========
case  bound   before the fix   after the fix   bench,       lone
              (engine)         (engine)        after        engine
===== ======= ================ =============== ============ ===========
1     1,214   703 (11)         703 (11)        by 705       36
2     264     250 (5)          230 (5)         by 235       54, now 50
3     1,214   1,200 (17)       1,104 (17)      by 1,105     54, now 50
4     1,214   951 (5)          903 (5)         by 907       57, now 53
5     1,214   **1,215** (11)   1,117 (11)      by 1,117     54, now 51
6     314     180 (8)          180 (8)         by 184       36
===== ======= ================ =============== ============ ===========

The last column is the first change of the case, which had no other engine
waiting, against the bound of 64. From the probe on the routed netlist::

   SUMMARY_PROBE engine 11, ENG_CFG write at 620030.198 ns: valid on core edge 1215, bound 1214 for 23 others waiting (1 at the change, 23 taken first)
   ERROR: tb/bind/summary_latency.sv:152: summary of engine 11 valid on core edge 1215 after its change, bound 1214

and from the bench on the same netlist, whose reads show the state after
edge 1213 and then after edge 1219::

   ERROR 630179.792 ns [latency]: summary of engine 11 valid on core_clk edge 1214 to 1219 after its change, bound 1214: not shown within it

Cause and fix
-------------

A walk reads the ring head, waits for it, works out the airtime limit for
the head's MCS in four cycles, and only then reads the rest of the ring.
A walk of a full ring took 50 cycles from start to start, exactly the step
of the bound, and the lone engine's own walk left 10 of its 64 cycles. An
enqueue takes the ring memory for a cycle and holds up a read of a walk on
the same memory. In case 5 the 32 descriptors for engines 22 and 23 came
while the full rings were walked, and their enqueues cost more than those
spare cycles.

The reads after the head now go out while the limit is worked out. None of
them returns before the walk compares descriptors, so the summaries do not
change, and a walk of a full ring takes 46 cycles. Case 3, all 24 engines
with nothing else going on, now ends 110 cycles inside its bound in place of
14. Synthesis of the fixed RTL gives 51,448 cells against 51,206 and
1,827,869 um2 against 1,825,191 (0.15%), with a worst slack before repair of
-0.612 ns against -0.553 ns, on a scoreboard path that the change does not
touch.

Which engines count
-------------------

The walks take the waiting engines in round-robin order, so an engine whose
change comes later can be walked first. In every case the second change was
walked last, with one engine waiting at its change and all others taken
first. Counted at the change, its bound would be 114 cycles, and it was
valid 66 (case 6) to 1,003 cycles (case 5) after that. The interface said
that each other engine that waits adds at most 50 cycles, and the design
meets that only if the engines that start to wait before the summary is
valid count too. The interface now says so. Meeting the count at the change
would need the walks in order of arrival.

Runs
----

The RTL before the fix is that of 262374f, after it that of 36d5ba4. The
routed netlist is the one of the current layout, built from the RTL of
262374f with the layout scripts then in the work tree (``final/edca.v``,
SHA-256 ``aa66d406f40f...``). We ran the bench on it as the activity target
of ``scripts/checks.mk`` does, with ``POWER_NETLIST`` pointing at a copy and
the simulator on three threads, and the probe with the same file list,
``+define+EDCA_NETLIST`` and ``tb/bind/summary_latency.sv``. That target
gives no ``+phy_phase_ps``, which moves no summary.

=========================================== ================= ===============
run                                         before the fix    after the fix
=========================================== ================= ===============
``tb/run.sh verilator``, 12 runs            latency alone,    12 pass
                                            fails (case 5)
bench with ``tb/bind`` and the probe,       latency alone,    12 pass
12 runs                                     fails (case 5)
``tb/run.sh random latency``, seeds 1 to 3  not run           3 pass
``tb/run.sh sim latency``                   not run           pass
routed netlist, bench and probe             fails (case 5)    not built
synthesized netlist, bench and probe        not run           pass
=========================================== ================= ===============

The sign-off command's function group on a2fff0b (the fix and the new bench), in an
output folder of its own::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        18 of 18 items passed, 204 s
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 209 s
   OPEN  mutants      1 of 2 items passed, 1406 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The mutant draw and its survivors are those of ``signoff/pending``, so the
fix moved none. The latency run now takes 5.5 to 6.0 s in Verilator, 1.5 s
more than before, and the 12 runs were already close to the 40 s that the
sign-off command asks for.

Not checked
-----------

- The routed netlist of the fixed RTL has not been built, and the layout
  changes with it.
- A stream of rejected descriptors also holds up the reads, since a read
  waits for an enqueue that is to be rejected. On a scratch case outside
  the repository, 100 descriptors for engine 41 during a repeat of case 3
  made engine 17 late before the fix (seen invalid after edge 1219, bound
  1214) and left 76 cycles after it, and 300 made it late after the fix as
  well (edge 1223). The interface does not say whether its bounds hold
  while descriptors are rejected, and no case has such a stream.
- Every watch ends before the first slot boundary, so no configuration
  event waits for a boundary, and no engine is held by a TXOP.
- The probe is written for 24 engines, and only 6 VIFs ran.
- The sign-off command's gate-level check, and random starts on the
  netlists, were not run.
