bench140-1: the bench at 120 and 140 MHz
========================================

The block gets a 140 MHz grade (core_clk 7.142 ns, csr_clk 14.284 ns,
phy_clk and dma_clk as before) beside the 120 MHz part. This run makes the
bench right at both clocks before the bench is locked for timing closure at
140 MHz. Nothing in ``rtl/`` changed. The work started on commit c48e86f;
commits of the grade's set-up that landed meanwhile (up to 69348fd) change
no RTL, bench, model or program, and the runs below are of the working tree
with the changes below.

What failed at 7.142 ns
-----------------------

With the design's clocks at 7.142 ns and ``+period_ns=7.142``, the
current RTL failed two of the twelve runs:

- idle: ``read 0x11c gave 0x000001e0, expected 0x000101e0`` (engine 3's
  backoff at 0 where 2 is expected), and seven more reads like it.
- txop: ``read 0x104 gave 0x260200e2, expected 0x00000060``, then payload
  requests and PPDUs of the wrong descriptors.

Both causes were in the programs, not in the block. The case generator
worked out every time at 8.333 ns. The idle program writes ``US_DIV`` 119,
which at 140 MHz makes the block's microsecond 0.857 us, while its quiet
window of SIFS + 10.5 slots was worked out in real time: the block counted
12 boundaries where the model counted 10. In txop, the BlockAck that the
program sends 8 us before the response timeout came after the timeout,
since the program's wait was worked out from 12 core cycles of 8.333 ns a
microsecond and the block's microsecond of 12 cycles is 0.086 us at
140 MHz. The first two reads of engine 0 after a timeout passed, and the
read after the early BlockAck found a failure (retry count 3) where a
success was expected.

What changed
------------

- The case generator takes the grade's core period (``--core-ns``,
  default 8.333) and derives ``US_DIV`` from it: 119 and 139 where a
  microsecond of real time is needed (idle and latency runs), 11 and 13
  for the short microsecond of 0.1 us in the other runs. Every time it
  writes follows the period through these microseconds or through core and
  csr_clk cycles. Four waits of the programs were written in ns for
  120 MHz and now follow the cycles that they stand for, with the same
  values at 120 MHz: ``SB_CMD`` idle 48 csr_clk cycles after a command
  (800 and 686 ns), ``SB_CMD`` idle 360 core cycles after a core reset
  (3,000 and 2,572 ns), the core reset 51 core cycles into the walk of six
  (425 and 365 ns) and the configuration writes 0.1 ns after core_clk edges
  0, 1 and 2 of a grant's boundary.
- Each program states its core period in a new first command, ``PERIOD``,
  and the bench fails a program of another period, or one that states
  none.
- The 120 MHz programs stay in ``tests/cases`` (one word added, the
  period); the 140 MHz programs are in ``tests/cases/edca140``, written by
  ``python3 model/gen_cases.py --core-ns 7.142 tests/cases/edca140``. The
  bench picks the folder with ``+cases`` (default ``tests/cases``).
- The grant check's bound and the lone summary's limit were 50.0 ns; both
  are now 6 core cycles (``GRANT_CYCLES``): 49.998 ns at 120 MHz,
  42.852 ns at 140 MHz.
- ``tb/run.sh`` reads the design file named by ``EDCA_DESIGN`` (default
  ``design.json``) and fails a filter that selects no run. The bench
  section of ``designs/edca140.json`` points every run at the 140 MHz
  programs.
- The model tests check that the 140 MHz programs write ``US_DIV`` 139 (and
  13, nothing else) and that regenerating both grades gives the committed
  files byte for byte.
- The plan has a new subsection, *Bench constants at both clocks*, with
  every ns constant of the bench and its value at each grade.

A scratch probe (not kept) showed where two placed stimuli land in the
queue manager. With the old 425 ns at 140 MHz the core reset of rst_core
came after the walk's ring reads (divider state, nothing in flight); with
365 ns it lands on the walk's last read in flight, as 425 ns does at
120 MHz. The configuration writes of the txop run land in the same walk
states at both clocks. The one that the txop case calls a write while the
summary is being computed finds the walk idle, just after the walk of
engine 2's six descriptors, at 120 MHz as at 140 MHz; we left it as it
is.

Planted faults at 7.142 ns
--------------------------

Each changed check was run at 7.142 ns against a scratch copy of the RTL
with one fault, switched on by a plusarg of the scratch copy, with the
140 MHz programs. Where a fault was sized between the old and the new
bound, the 140 MHz programs with the old waits of 800 and 3,000 ns were
run too, and passed. Without a fault the scratch copy passed.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - check
     - fault
     - first failure line
   * - grant at the pin within 6 core cycles
     - a third phy_clk flop on ``phy_tx_req``
     - contention: ``grant expected at boundary 2 (32951.046 ns): phy_tx_req
       rose 45.354 ns after it (near boundary 2), limit 42.852 ns (6 core
       cycles)``; the old 50.0 ns would have passed that grant
   * - lone summary due by its boundary plus 6 core cycles
     - the same
     - txop: ``summary late: no request by boundary 3, the first 64 core
       cycles after the ENG_CFG write at 8675.388 ns``; the request came
       45.298 ns after the boundary
   * - ``SB_CMD`` idle 48 csr_clk cycles after a command
     - host commands served 100 core cycles late
     - blockack: ``read 0x400 gave 0xc0000028, expected 0x00000000 under
       mask 0x40000000``; passes with the old 800 ns
   * - ``SB_CMD`` idle 360 core cycles after a core reset
     - the agreements' clear 130 cycles longer (386 cycles)
     - rst_core: ``ERROR 53812.928 ns [rst_core]: read 0x400 gave
       0x40000000, expected 0x00000000 under mask 0x40000000``; passes with
       the old 3,000 ns
   * - program of the other period
     - 120 MHz programs at 7.142 ns; 140 MHz programs at 8.333 ns
     - ``case file tests/cases/idle.hex written for a core_clk period of
       8333 ps, the bench runs at 7142 ps``, and the converse
   * - program that states no period
     - the committed idle program of c48e86f
     - ``case file .../idle.hex states no core_clk period``
   * - missing folder
     - ``+cases=tests/cases/edca150``
     - ``case file tests/cases/edca150/idle.hex missing or not a case``
   * - ``tb/run.sh`` filter that selects nothing
     - ``tb/run.sh verilator NO_SUCH_RUN``
     - ``no run of design.json matches 'NO_SUCH_RUN'``, ``0 passed, 1
       failed``
   * - model test: committed programs equal the generator's
     - a word appended to ``tests/cases/edca140/idle.hex`` (scratch copy)
     - ``AssertionError: .../tests/cases/edca140/idle.hex differs from its
       generator``
   * - model test: 140 MHz programs write 139
     - the idle case writing 119 (scratch copy of the generator)
     - ``assert 139 in [119]``

The fault with 90 core cycles instead of 100 passed the ``SB_CMD`` check:
the check allows 48 csr_clk cycles and the read, not the interface's 40,
at both clocks, as it allowed 800 ns at 120 MHz.

120 MHz before and after
------------------------

We saved the logs of all twelve runs at 8.333 ns before the change and
compared them with the logs after it. Every RESULT and FIGURE line is the
same in all twelve runs (21 lines), and so is every other line of the
logs, the simulator's closing report aside. The programs at 120 MHz differ
only by the added period word.

Runs
----

.. list-table::
   :header-rows: 1

   * - grade
     - ``tb/run.sh`` (12 runs, Verilator)
     - sign-off bench check
   * - 120 MHz
     - 12 passed; 33.3 to 34.6 s, 45.1 s once with the machine loaded
     - ``--only design,bench``: PASS, 18 of 18 items, runs 32.5 s, check
       40.8 s
   * - 140 MHz
     - 12 passed; 33.2 to 35.8 s
     - ``--only lock,design,bench``: lock PASS, design PASS, bench PASS,
       18 of 18 items, runs 33.7 s, check 38.7 s

At 140 MHz every grant took 26.9 to 39.1 ns (29.4 to 41.5 ns at
120 MHz), the BlockAck word 1 reached the PHY port 52.6 to 75.9 ns after
its ``END``, ``phy_util_pct`` is 100, and the summary watches stay within
their bounds (the worst 1,123 of 1,214 core cycles). The probes of
``tb/bind`` passed in all twelve runs at both clocks as well; the core
gate was open on 1.45% of core_clk edges in the quiet spans at 140 MHz.
From random starts (``tb/run.sh random``, seed 1) all twelve runs passed
at 140 MHz in 37.8 s. The model's 18 tests pass.

Design findings
---------------

No run failed at 7.142 ns for a reason in the design. The PHY FIFO fill
rate, the crossings' FIFOs and the csr_clk-to-core_clk read of
``ENG_STAT`` showed nothing in these runs; the last is a timing path,
which an RTL simulation does not judge. Two points stand for the
timing job:

- The grant bound at 140 MHz is 42.852 ns, the 6 core cycles that the
  interface's *TXOP* section gives at the pin (its text gave 50.0 ns, the
  figure at 120 MHz, and now gives both). The worst case at the pin adds up to about 40.1 ns (2 core
  cycles, 2 phy_clk cycles, 0.8 ns of clock-to-output), which leaves about
  2.8 ns for core_clk insertion delay, against up to 2.7 ns today.
- In sign-off the 140 MHz runs are named with ``cases=edca140`` (for
  example ``test=workload,cases=edca140``), and the grade's power setting
  names its workload run so.
