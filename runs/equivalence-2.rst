equivalence-2: the placed netlist of the frozen RTL proved in two steps
=======================================================================

The placed netlist of the frozen RTL (bea1d15) ended without a verdict in
CI, and the step is now split in two. The RTL is proved against the
synthesized netlist, guided by a chosen part of the stages that synthesis
writes. The synthesized netlist is then proved against the placed one
register by register. On 8 threads the two steps take 16 s and 2 s.

Cause
-----

We ran the old job again on the frozen placed netlist. After 948 s it
stopped without an answer (exit 2). The search first follows synthesis
through every one of its stages. There it left 2,895 compare points open,
starting at ``u_qmgr.ring_wdata``, and fell back to the data paths with the
three middle stages that synthesis names. The point left undecided was the
data input of ``u_asm.fcs_rest[25]``, a cone of 945 gates over 79 inputs and
registers. The earlier record named ``u_asm.s1_data``, so the open point
moves from run to run, but it always lies in the assembler's CRC-32 output
stage. The walk through the stages did not serve on the netlist of 5578bfe
either (2,719 points open). There the fallback proved the rest in 30 s.

Registers, x and retiming are not the cause. Every register of ``u_asm``
keeps its name, ``u_asm.crc`` is held inverted (it resets to ones) as it was
before, and the only register without a partner is bit 0 of
``u_qmgr.walk_product``, which synthesis removes because nothing reads it.
Taking the inferred clock gates as enables did not help (table below), and
the handling of x is unchanged. The cone itself is what changed. In the
frozen netlist ``fcs_rest[25]`` is built from 143 gates over 73 leaves,
although it depends on only 43 of them (the 4-byte CRC step). Synthesis
shares XOR terms between the four byte counts, and the extra terms cancel.
The netlist of 5578bfe has 46 gates there and two other synthesis draws of
the frozen RTL (seeds 1 and 2) have 66 and 68, all over the 43 leaves. The
RTL of the CRC did not change, so a different draw of synthesis was enough.
Such a cone is a hard SAT problem when it has to be matched in one piece.
With the word-level and the sum stages of synthesis as further middle steps,
the same cone was decided at once.

The equivalence tool's log lines are kept with the tool notes in ``tools/``.

Fix
---

Step one proves the RTL against the synthesized netlist with a smaller
guide: the register list of synthesis and its named middle stages, with the
word-level and the sum stages added before them. The other stages are left
out, so the search does not walk through all of them. Step two proves the
synthesized netlist against the placed one with every register paired by
name, scan_en and test_mode held at 0. Placement adds only buffers, sizes and
scan muxes, so this step is a structural match and takes 2 s. Together they
prove the placed netlist equal to the RTL, and a layout change can no longer
make the RTL proof harder. Synthesis itself is unchanged.

========================================= ======================== ================
netlist and guide                         result                   wall time
========================================= ======================== ================
frozen, placed, old job (8 threads)       no answer (exit 2)       948 s
frozen, synthesized, old guide            no answer                stopped at 480 s
frozen, old guide, clock gates as enables no answer                stopped at 6 min
frozen, synthesized, no guide             proved                   20 s
frozen, placed, no guide                  proved                   24 s
5578bfe, placed, no guide                 proved                   20 s
seeds 1 and 2, old guide                  no answer (exit 2)       300 s budget
seeds 1 and 2, no guide                   proved                   21 s, 20 s
9fc1760, synthesized, no guide (8)        no answer (exit 2)       556 s
9fc1760, synthesized, old guide           no answer (exit 2)       600 s budget
frozen, synthesized, new guide            proved                   21 s
seeds 1 and 2, new guide                  proved                   26 s, 26 s
9fc1760, synthesized, new guide           proved                   14 s
========================================= ======================== ================

Runs without a thread count in brackets used 4 threads beside other jobs.
Leaving the guide out altogether proved the frozen netlists, but the next
RTL (9fc1760, with the unit clock gates) then stopped on ``u_csr.rdata``,
the register read mux that reads past the end of its tables. The new guide
proved every netlist we tried.

``make equivalence`` on 8 threads, before and after:

=========================== ========================= ======================
netlists                    before                    after
=========================== ========================= ======================
frozen RTL (bea1d15)        no answer after 948 s     16.2 s and 1.7 s
RTL of 9fc1760              not run                   11.4 s and 1.7 s
=========================== ========================= ======================

The whole target took 22 s on the frozen netlists and 18 s on those of
9fc1760, reference included. Both steps keep their claim: the RTL step
still starts from any power-up state, with don't-care x and glitches on
clocks and resets not looked for, and the layout step is strict, register
by register.

Planted fault
-------------

``make equivalence-cases`` inverts the XOR gate nearest to the data input of
``u_asm.crc[5]`` (an XNOR made an XOR) in copies of the synthesized and the
placed netlist and runs each step on its copy. It picks the gate by the
register's name, so it needs no change for a new synthesis. On the frozen
netlists:

========= ====================================================== ========
step      result                                                 time
========= ====================================================== ========
RTL       no answer (exit 2), data inputs of ``u_asm.crc[5]``     142 s
          and ``u_asm.fcs_rest[5]`` named as points that differ
layout    not equal (exit 1) at ``u_asm.fcs_rest[5]`` and         3 s
          ``u_asm.crc[5]``, with waves, the inverted gate named
          as the suspect
========= ====================================================== ========

The target fails unless the layout step gives exit 1 with its waves and the
RTL step gives either that or exit 2 with the differing points named. It
took 2.5 minutes, and it gave the same two results on the netlists of
9fc1760.

Not checked
-----------

The RTL step finds the planted fault but gives no trace for it within
150 s, because its registers are free and no run from power-up that shows
the difference turned up. That step therefore fails on such a fault without
pointing at an output. The faults of the previous record were not planted
again. Glitches on clocks and resets are still unchecked in both steps. A
layout that renamed, merged or re-encoded registers would fail the layout
step rather than pass it.
