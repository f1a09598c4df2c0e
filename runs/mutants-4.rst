mutants-4: own proofs of the mutation survivors, the patience trial and a completion test
=========================================================================================

Sign-off's mutation check catches 22 of 30 mutants over all modules and 16
of 20 in control logic on release 1.1. It counts a mutant as a survivor when
its proof is still undecided after a fixed CPU limit, and the proof logs of
its twelve survivors were empty. This run first tried a longer limit through
the configuration's ``patience``, then proved each survivor with our own
tools, and answered the one difference found with a bench case. Mutant 102
is now caught. The other eleven stay undecided, and their arguments in the
pending list still stand without a proof.

Patience
--------

The help of the sign-off command says that ``patience = N`` multiplies every
tool's time-out. On a clone of 262374f (the RTL and bench of release 1.1)
with ``patience = 30`` in ``signoff/edca.toml``, the mutation check
(``--only mutants -j 3``, 1,187 s) gave the same result as with 3::

   OPEN  mutants      1 of 2 items passed, 1187 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Every proof command beside its log still carries a CPU limit of 20 s, for
example ``proofs/proof95.log.cmd``::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof95.blif; strash; miter proof.aig;
   scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

All 51 proof commands of that run have ``--cpu=20`` and all 14 set-aside
checks ``--cpu=29``. The run with the committed ``patience = 3`` at the end
of this record has the same limits (51 at 20 s, 13 at 29 s). The survivors'
proof logs are empty in both runs, because ABC is stopped at the limit
before it writes anything. Sampled every 0.2 s in that second run, each
survivor's second proof (``dprove``) ran for 19.8 to 20.0 s of CPU before it
was stopped, after a first one (``dsat``) of 7 to 15 s.

========= ============== ============== ============= ========================
mutant    draw           verdict        proof limit   proof log
========= ============== ============== ============= ========================
0, 3, 11  all            survived       20 s CPU      empty
15, 16    all            survived       20 s CPU      empty
22, 24    all            survived       20 s CPU      empty
28        all            survived       20 s CPU      empty
95, 102   control        survived       20 s CPU      empty
106, 108  control        survived       20 s CPU      empty
========= ============== ============== ============= ========================

So the proof's limit does not follow ``patience``. A longer proof has to
come from our own check until that is mended, and the pending list gets a
``tool:`` row for it.

Own proof
---------

``scripts/mutant_proof.py`` takes the mutated netlist that the sign-off run
leaves in its mutants folder (``mutated.v``, all mutants behind one select
bus) and ties the select to one mutant for one side and to none for the
other. Both sides are the netlist that sign-off simulates, so each mutant is
exactly the one that ``mutants.csv`` describes. The model is the one of
sign-off's proof where that is stated: every flop starts at 0, the SRAM
macros are cut out and the clock gates stay in. We made these choices
ourselves:

* Each clock is a tick, high in a step with a rising edge of that clock.
  core_clk ticks in every step, csr_clk in every other, and phy_clk and
  dma_clk wherever the prover chooses. A clock gate passes the tick where its
  enable is high, and an asynchronous reset acts in the step it is low.
* Both sides read the same free data from a macro as long as their accesses
  to it have been the same. After that the mutant reads data of its own.
* Two rules of the interface hold for the inputs. A reset pin is held low
  for 4 edges of its own clock and 4 of core_clk, from the start. After a
  good ``MPDU`` record that changes the pair, the next record comes 4 cycles
  later. Sign-off's proof holds none of these.
* Scan inputs and ``test_mode`` are 0 and ``scan_out`` is not compared.

The miter has 21,023 flops, about 298,000 AND gates and 1,144 inputs. ABC
spends half of the budget on a bounded check (``bmc3``), then merges the
equal flops (``&scorr``) and runs PDR on the rest. A trace counts as a
difference only when Verilator, replaying its inputs on the netlist with the
kit's SRAM models, shows an output that differs. Anything else is
undecided. The script exits with 1 unless every mutant is proved to change
no output. ``make mutant-proofs`` runs it on the survivors of a sign-off
folder (``MUTANTS_DIR``), and ``make mutant-proofs-case`` checks that
mutant 6, which the bench catches, comes out as a difference::

   case mutant_proof: fails as it should: mutant 6: differs, step 19 after 3 CPU s
   (step 19 dma_cpl_valid 0x0 0x1; trace in .../mutant6/trace.txt)

Each survivor had 1,800 CPU s, four at a time, on the netlist of the
patience trial:

======= ================================================= ====================== ============ ==========
mutant  change                                            verdict                CPU s        steps
======= ================================================= ====================== ============ ==========
0       ``u_qmgr.tag_kind`` never reset                   undecided              1,799        23 / 8
3       any record sets ``u_sb.cache_dirty``              undecided              1,799        23 / 10
11      ``u_csr.sb_en`` stuck at 1 in ``core_wake``       undecided              1,800        23 / 15
15      ``~rst_n`` stuck at 1 in ``u_seqno``'s request    undecided              1,800        23 / 10
16      ``u_pbuf0.u_gate_rd`` enable stuck at 1           undecided              1,800        23 / 17
22      ``u_txop.hold_valid`` cleared by a grant in reset undecided              1,800        23 / 15
24      ``u_asm.out_take`` ignores ``drain``              undecided              1,800        23 / 16
28      engine 13 a walk candidate in its event's cycle   undecided              1,800        23 / 13
95      ``u_txop.fetch_count`` condition inverted         undecided              1,800        23 / 11
102     ``u_qmgr.cpl_free`` ignores ``cpl_valid``         differs, step 21       23           21
106     ``u_sb.fifo_wr`` moves on a record from the FIFO  undecided              1,800        23 / 9
108     ``pending_seen`` of engine 14 never reset         undecided              1,800        23 / 11
======= ================================================= ====================== ============ ==========

For an undecided mutant the steps are those that the bounded check cleared
and the last frame that PDR reached. The merge took out only the flops that
never leave 0 and paired none of the two sides (18,675 flops were left of
21,023), so PDR worked on both whole designs. The whole run took 102
minutes.

Mutant 102
----------

``cpl_free`` lets the queue manager fill its completion slot. The mutant
waits for room in the completion FIFO even when the slot is empty. In the
trace the host takes no completions, and four descriptors for disabled
engines are taken at steps 8 to 14, the third for engine 1. A write to
``ENG_CFG`` 1 at step 14 enables engine 1, and a DMA reset follows at step
16. When the descriptor for engine 1 is to be rejected, the FIFO refuses
writes. The design rejects it into the slot at once. The mutant holds it in
the queue manager until engine 1 is enabled and then puts it in the ring.
``ENG_STAT`` 1, read at step 18, returns a ring occupancy of 0 from the
design and 1 from the mutant at step 21. The interface says that such a
descriptor is taken at once and returned with status 2.

The rings run now does the same without a reset. The host holds its
completions while six descriptors for the disabled engine 7 arrive, 200 ns
apart. Five of them fill the completion FIFO and its output register, so
the sixth meets a full FIFO with the slot empty and waits in the slot. Then ``ENG_CFG`` 7 enables the engine, the host takes its
completions again, and all six must come back with status 2. With the new
case all 12 runs pass in Verilator (``tb/run.sh``, 42.7 s on a busy machine)
and the rings run passes in the simulator (``tb/run.sh sim rings``). The
rings run grows from 693 to 695 us of simulated time. The sign-off bench
binary with ``+signoff_mutant=102`` fails::

   ERROR 55296.230 ns [rings]: 1 completions missing, first 0x00000a87

Sign-off's mutation check, before on the clone of the patience trial and
after on 7393d39 with ``patience = 3``::

   OPEN  mutants      1 of 2 items passed, 893 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

=========================== ======================= ========================
figure                      262374f, patience 30    7393d39, patience 3
=========================== ======================= ========================
caught over all modules     22 of 30                22 of 30
caught in control logic     16 of 20                17 of 20
mutant 102                  survived                caught, rings run
mutation check time         1,187 s                 893 s
=========================== ======================= ========================

7393d39 also carries the latency run's check of many waiting engines and a
change to the summary walk in ``queue_mgr``. The draw is the same mutant for
mutant, with line numbers moved, and no other verdict changed.

Not checked
-----------

Eleven survivors are still undecided. The bounded check clears 23 steps,
which is 190 ns of core_clk, while the bench starts its cases 270 core
cycles after reset and the scoreboard ignores records for 256 cycles after
every core reset. So the bounded check cannot find a difference that needs
a record, and it reaches little of the bench's traffic. No proof finished. Of the control
survivors, 95 and 106 need a broken interface rule to show. Mutant 95 keeps
the old ``fetch_count`` only when a deferred grant may start in its first
cycle. That needs a pending BlockAck response to be dropped by a PHY reset
in the cycle before the grant, and that reset, held for 4 core cycles, then
fails the grant instead. Mutant 106 loses a FIFO word only when a record
arrives while the FIFO is read. Only a pair change puts a record in the
FIFO, and the interface then allows no record for 4 cycles. Both rules are
in the proof, but neither argument was proved in the budget.

The proofs ran on the netlist of 262374f. On 7393d39 the summary walk of
``queue_mgr`` has changed, where 0 and 28 sit, and no proof was run again
there.

The merge pairs no flops of the two sides, for two reasons that we found
after the run. ABC's newer merge (``&lcorr`` and ``&scorr``) pairs none even
when both sides are the unchanged design, where the older ``lcorr`` pairs
all of them within seconds. With a mutant in one side the older ``lcorr``
pairs none either (tried on 11, 15, 16 and 108). Its random simulation from
the start state leaves about 289,000 of the miter's nodes looking constant,
so the older ``scorr`` refines them a few thousand at a time, at up to two
minutes a round, and it had not settled after 2 to 4 rounds with 2, 4 and 8
frames of induction (108 and 16). A merge that pairs the two sides would
leave PDR only the logic near each mutant. We did not try the proofs on each
unit alone with its inputs free, which would be sound for a proof but not for
a trace.
