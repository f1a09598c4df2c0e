equivalence-1: proofs of the placed netlist against the RTL
===========================================================

The first attempts ended without a verdict because the reference holds x
where the RTL reads past the end of a vector under a guard (the queue
manager's walk index into its 24-entry vectors, the register read mux), and
the job asked the netlist to match every value of that x. With don't-care x
and the synthesis hints, the synthesized and stitched netlists of commit
5578bfe proved equal in about 30 s on 8 threads, and two faults planted in a
copy of the netlist were each found with a trace.

On the netlist of the frozen RTL (bea1d15), rebuilt in a clean clone as CI
does, the same job ran its whole budget::

   diagnosis: not decided (no-proof): _16985_[6]:data (437 gates over 57 inputs and registers), ... and 85 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

``_16985_`` is ``u_asm.s1_data``, the assembler's output stage behind the
CRC-32 step, whose XOR cones the tool could not decide. Sign-off's own
``equiv`` and ``rtl`` checks passed on the routed layout of run signoff-2;
its ``rtl`` check noted 22 CRC points resting on 20,000 random cycles, the
same datapath. The step stays in CI as a listed miss in
``signoff/pending`` until it proves again; proving the assembler on its own
is the next thing to try.
