mutants-3: the six survivors against random starts, bound assertions and exact checks
=====================================================================================

The sign-off command's mutation check caught 24 of 30 mutants in run
signoff-4, where 26 are needed. The survivors are 0 (``u_qmgr.tag_kind``
never reset), 3 (``u_sb.cache_dirty`` forced set by any record), 15 (the
read-side unit gate of ``u_pbuf0`` held open), 22 (``u_txop.hold_valid``
forced low when a grant meets a PHY or DMA reset), 24 (``u_asm.out_take``
ignoring ``drain``) and 28 (engine 13 a walk candidate in the cycle of its
own configuration event). Each already had a directed case. Before the
arguments for them were kept, we tried three other kinds of test, all in
``tb/``. The design and the draw are unchanged. The count is still 24 of 30
on the RTL of the release. On the RTL of 9f9668a, whose unit clock requests
came in during this work, the draw moved and the check caught 22 of 30.

Method
------

Each survivor was applied by hand to a scratch copy of the RTL outside the
repository, as the mutant list describes it, and the 12 bench runs were
built with the assertions of ``tb/bind`` (``tb/run.sh`` with
``EDCA_TB_EXTRA``). The copies were taken from the working tree, which
moved from the release's RTL to 9f9668a during the work. The survivors'
code is the same in both, and the last runs of 3, 15 and every bad input
were on 9f9668a.

Random starts. ``tb/run.sh random`` builds the bench with
``--x-initial unique`` and runs each run from every flop and memory at
random values, for seeds 1 to 3 (``+verilator+rand+reset+2``). This was run
for the survivors that touch reset or first-cycle state (0, 22, 24).

Bound assertions. ``tb/bind/unit_rules.sv`` binds one rule of the plan into
each unit that a survivor touches: the payload buffer's read-side gate is
closed while that side has no work (15), the scoreboard never writes back a
pair without a valid agreement (3), a summary computation never starts in
the cycle of its engine's configuration event (28), and three rules that
are the premises of the other arguments: the read tags are empty when the
core reset ends (0), ``hold_valid`` is low whenever the TXOP controller is
idle (22), and the drain pulse meets a PHY FIFO that refuses writes (24).
They reach inside the block, which the sign-off bench may not, and the
sign-off command mutates a flattened netlist, so they count only in our own
runs.

Exact outcomes. The bench now checks three outcomes that the interface
fixes exactly: ``phy_tx_req`` rises on the second phy_clk edge after the
request register's core_clk edge (it only checked 50 ns before), AXI4-Lite
read data comes on the first csr_clk edge after the address is taken, and
word 1 of a BlockAck reaches the PHY pins within five phy_clk edges of
cycle 1. The reference model works at the level of slot boundaries and
PPDUs and is not cycle-exact anywhere, so nothing was compared with it
cycle by cycle. Where the interface gave a bound that the design meets with
a fixed value, the interface now says which it is: the AXI4-Lite read
latency is fixed, also while the scoreboard works or writes a pair back,
and the ``SB_CMD`` busy time and the summary latency with several engines
waiting stay free within their bounds.

Results
-------

========= ============== ============================== =======================
survivor  random starts  bound assertion                sign-off mutation check
========= ============== ============================== =======================
0         not caught     premise holds                  survives
3         (not tried)    caught, blockack run           survives
15        (not tried)    caught, every run              survives
22        not caught     premise holds                  survives
24        not caught     premise holds                  survives
28        (not tried)    not reached by any run         survives
========= ============== ============================== =======================

Sign-off's mutation check on the new bench, each in its own output folder,
first on a clone with the release's RTL and then on one of 9f9668a::

   PASS  bench        18 of 18 items passed, 67 s
   OPEN  mutants      1 of 2 items passed, 680 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

   PASS  bench        18 of 18 items passed, 63 s
   OPEN  mutants      1 of 2 items passed, 712 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

========================== =========== ================ ================
figure                     signoff-4   mutants-3,       mutants-3,
                                       release RTL      9f9668a
========================== =========== ================ ================
caught over all modules    24 of 30    24 of 30         22 of 30
caught in control logic    17 of 20    17 of 20         16 of 20
bench runs passing         12 of 12    12 of 12         12 of 12
========================== =========== ================ ================

On 9f9668a the six survivors stay (15 is now numbered 16), and three new
ones come from the unit clock requests: 11 (``u_csr.sb_en`` stuck at 1 in
``core_wake``), 15 (``~rst_n`` stuck at 1 in ``u_seqno``'s clock request)
and, in control logic, 108 (``g_eng[14].u_eng.pending_seen`` never reset).
The first two hold a clock request high and only cost power. They were not
tried here.

The bound assertions catch 3 and 15 in our own runs. Mutant 3 trips
``a_write_back_valid`` in the ``blockack`` run, where a pair without an
agreement becomes dirty on a later record and is written back. Mutant 15
trips ``a_read_gate_idle`` right after reset in every run. Neither shows at
a port, so the sign-off count does not move. The random starts do not
separate 0, 22 or 24 from the design, because the reset is held for more
than three clock edges with every unit gate open, which flushes
``tag_kind`` and clears ``hold_valid`` and ``wr_ready`` whatever they
started at. The premise assertions of 0, 22 and 24 hold in every run of
the unchanged design and of the mutants, so those arguments are now checked
in our runs rather than only stated. No run reaches the condition of 28 (a
configuration event of engine 13 while its summary is pending and the walk
unit idle), so its assertion does not fire.

Each new assertion and check was seen to fail on a bad input, a scratch
copy of the RTL:

================================== ==================================== ==============
check                              bad input                            run that fails
================================== ==================================== ==============
``a_read_gate_idle``               mutant 15                            every run
``a_write_back_valid``             mutant 3                             blockack
``a_tags_flushed``                 tag_kind neither reset nor clocked   seeds 1 and 3
                                   in reset, random start
``a_idle_unheld``                  hold kept after resolve              txop
``a_drain_refused``                PHY FIFO write side ready in reset   rst_phy
``a_walk_after_event``             each engine's event starts its walk  every run
                                   in the same cycle
pin edge of ``phy_tx_req``         one more phy_clk flop                contention
AXI4-Lite read latency             one more read wait state             idle
BlockAck word 1 at the pin, probe  BlockAck started one cycle late      blockack
================================== ==================================== ==============

Random starts of the unchanged design fail at seed 2 in all 12 runs, on the
first core_clk edge (5 ns), in the RTL assertion ``a_fifo_room`` of
``ba_scoreboard``. The core reset synchronizer starts released at that seed,
and the RTL assertions are disabled only while ``rst_n`` is low, so they
judge the random state before the first reset. Seeds 1 and 3 pass all 12
runs. The miss goes in the pending list as ``tb:random-start`` until the
RTL's assertions wait for a first reset. A separate ``tb/pending`` cannot
hold it, because the sign-off command refuses a second list of open items.
The tag assertion of ``tb/bind`` was written the same way at first and
failed on the unchanged design at seed 2, so it is now armed only by a
reset seen low. In the simulator of ``tb/run.sh sim`` the read-gate
assertion first failed on the unchanged design on the edge where the reset
synchronizer releases, because that simulator evaluates ``disable iff``
after the release against values sampled before it. Every antecedent now
takes the sampled reset, and the bound assertions pass in both simulators.

================================ ========================= ===============
runs of the unchanged design     Verilator                 simulator
================================ ========================= ===============
bench, 12 runs                   12 pass                   12 pass
bench with ``tb/bind``, 12 runs  12 pass                   12 pass
random starts, 3 seeds, 36 runs  24 pass, 12 fail (seed 2) not run
================================ ========================= ===============

Not checked
-----------

The summary latency with several engines waiting is still untested: it
needs a case from the case generator with engines queued behind each other,
and the case files are not part of the bench. The random starts cover
Verilator's initialization only. Mutants 3, 15 and 28 were not run from
random starts, and the new survivors 11, 15 and 108 of 9f9668a were not
tried at all.
