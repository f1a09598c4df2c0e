mutants-6: the ten survivors of the mutation check on 28317ef
==============================================================

On 28317ef the mutation check catches 23 of 30 mutants over all modules (26
needed) and 17 of 20 in control logic (14 needed). We applied each of the
ten survivors by hand to a scratch copy of the RTL and asked whether it can
change anything at the block's ports. One can, and the rings run now fails
on it. The others change no port under the interface's rules, or change only
what the interface leaves free. Those verdicts are reasoned and not proved.

Mutant 102
----------

The mutant fills the queue manager's completion slot only while the
completion FIFO has room, so the block keeps five completions where the
interface promises six. The rings run already stalled the host with six
refusals for the disabled engine 7, 200 ns apart, but since the refusal
repair the sixth stays refused while it waits in the enqueue stage, so both
designs return six completions with status 2. The case now sends a seventh.
The clean design keeps six completions and takes the seventh into its
enqueue stage, where it stays refused when ``ENG_CFG`` 7 enables the engine.
The mutant still holds the sixth there, so the seventh reaches the queue
manager only after the host takes its completions again, finds engine 7
enabled and goes into the ring. With the mutation applied to a copy of the
RTL, the rings run fails at both grades::

   ERROR 55496.230 ns [rings]: 1 completions missing, first 0x00000b87     (120 MHz)
   ERROR 55096.230 ns [rings]: 1 completions missing, first 0x00000b87     (140 MHz)

and it passes on the clean RTL at both grades, in the random start (seeds 1
to 3) and in the simulator (``tb/run.sh sim rings``).

Probes
------

To see which conditions the runs reach, we added displays to a scratch copy
of the clean RTL and ran all twelve runs at both grades. No run has a drain
pulse with ``fifo_wr_ready`` high (23), a configuration event on a pending,
unheld engine while the walk is idle (27, any engine), or a record that
arrives while the scoreboard FIFO is read (106). The blockack run has three
pair changes away from a clean pair, which mutant 3 writes back, and the
slot that mutant 102 takes away is filled 12 to 14 times in the rings run
and a few times in workload, txop and latency. With mutant 0 or 108 applied
to a copy of the RTL as a flop without reset, all twelve runs still pass at
120 MHz from random starts (``tb/run.sh random``, seeds 1 to 3).

Results
-------

========= ============================================ ==================== =====================================================
survivor  change                                       verdict              test or argument
========= ============================================ ==================== =====================================================
23        ``u_asm.out_take`` ignores ``drain``         no port change       drain is set only on the first edge of a PHY reset in
                                                                            ``S_TX``, and the reset holds ``wr_ready`` at 0 through
                                                                            the pulse
27        engine 13 a walk candidate in its event's    timing inside the    the walk reads the new limit already, and only the
          cycle                                        interface's freedom  edge and order of summaries change, within the bounds
102       ``cpl_free`` ignores ``cpl_valid``           caught               rings run, seventh refusal behind a stalled
                                                                            completion port
106       ``u_sb.fifo_wr`` stays on a record taken     no port change       needs a record within 4 cycles of a pair change,
          with the FIFO read                           under the interface  which the interface forbids
3         every record sets ``u_sb.cache_dirty``       no port change       a clean cache equals its SRAM entry, so the extra
                                                                            write-back stores the same bits
0         ``u_qmgr.tag_kind`` never reset              no port change       the 4-cycle reset clocks ``READ_NONE`` through all
                                                                            three tags
108       ``pending_seen`` of engine 14 never reset    no port change       ``fresh`` keeps the gate open until the first edge,
                                                                            which loads ``pending_seen`` in both designs
11        ``u_csr.sb_en`` stuck at 1 in ``core_wake``  power only           core gate always open, every unit keeps its own gate
15        ``~rst_n`` stuck at 1 in ``u_seqno``'s       power only           core gate always open, the memory unit's flops hold
          request
16        ``u_pbuf0.u_gate_rd`` enable stuck at 1      power only           AC 0 words seen up to two cycles sooner after idle,
                                                                            beats paced by the PHY
========= ============================================ ==================== =====================================================

Every run passes on the changed cases at both grades. The bench took 23.5 s
at 120 MHz and 23.2 s at 140 MHz in Verilator, and ``tests/test_model.py``
passes.

Not checked
-----------

The sign-off command was not run, so the counts it will report are
expected, not seen: 102 caught gives 18 of 20 in control logic, and the
count over all modules stays at 23 of 30, three short of 26. Mutants 23, 0,
3 and 108 rest on short hand arguments without an open case, and 106 on the
record spacing rule of the interface, but none of them is proved. Mutant 27
can move the edge at which engine 13's summary becomes valid, and a test that
pins that edge would test more than the interface promises, so we added
none. For 11, 15 and 16 no port shows a clock gate, so only a power figure
or a probe inside the block can tell them apart.
