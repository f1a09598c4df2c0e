equivalence-3: planted faults refuted on both sides, and spare cells in the layout step
======================================================================================

The planted-fault case of the equivalence step now passes only when a step
finds the designs different at the planted point. The new fault drives the
port ``axil_bvalid`` through an added inverter. The RTL step refutes it in 70
to 90 s and the layout step in 3 s, each naming ``axil_bvalid`` and nothing
else. The layout step also proves the placed netlist equal once spare cells
are added to it, with its settings unchanged. All runs used the synthesized
and stitched netlists of release 1.1 (e3b360b) on 4 threads.

Cause
-----

The old case inverted the XOR gate nearest to the data input of
``u_asm.crc[5]``. On the RTL side the step ended without an answer (exit 2)
after its budget of 150 s. It had named the data inputs of ``u_asm.crc[5]``
and ``u_asm.fcs_rest[5]`` as points that differ, but it found no run from
power-up to a port. The RTL step leaves the registers free, so a difference
at a register's input is no refutation until such a run is found. The case
counted the named point as the fault found. An undecided proof is not a
refutation, so that rule was wrong.

Fix
---

The fault is now an inverter between the ``u_csr.bvalid`` flop and the port
``axil_bvalid``. The logic that reads the flop keeps its net, so only the port
changes. Any run that holds ``rst_csr_n`` low shows the difference, and the
RTL step found one of four frames (the reset held low over two edges of
csr_clk). The fault is a sed script on a copy of each netlist, in
``tests/cases/equivalence/``, and works on both netlist formats.

A fault case now passes only with all of these:

* the exit status that means "not equivalent" (1),
* waves of the difference,
* every difference in the step's report at the planted point.

No answer (exit 2) fails the case, also when the diagnosis already names the
point, and so does a difference at any other point. The rule was seen to
fail on these inputs:

============================================== ==========================================
input                                          case result
============================================== ==========================================
stitched netlist without the fault             fails, equal (exit 0)
the fault, case expecting ``axil_wready``      fails, differs at ``axil_bvalid`` only
the fault, RTL step with a 30 s budget         fails, no answer (exit 2)
the fault, RTL step with a 60 s budget         report refused, no answer (exit 2) with
                                               ``axil_bvalid`` named, which the old rule
                                               passed
============================================== ==========================================

The RTL step is slow to refute, and its time does not follow its budget. Its
guided search rejects the last step from synthesis to the netlist within 4 s
but is retried until 16 s, and the unguided search then takes a few rounds
of about 15 s before it finds the run that shows the port.

======= ============================ ========
budget  result                       time
======= ============================ ========
60 s    no answer (exit 2)           55 s
90 s    not equivalent (exit 1)      70 s
100 s   not equivalent (exit 1)      88 s, 86 s
120 s   not equivalent (exit 1)      88 s
150 s   not equivalent (exit 1)      114 s
240 s   not equivalent (exit 1)      90 s, 72 s, 70 s
600 s   not equivalent (exit 1)      76 s
======= ============================ ========

The case gets 240 s, about twice the longest time seen. Without the
synthesis hints the same job refuted the fault in 41 s, but the case runs the
step as CI does. An inverted constant output (``axil_bresp[0]``) was tried
first and was no quicker (93 s at 150 s, no answer at 60 s).

``make equivalence-cases``, before and after:

=========== ============================================ ==================================
case        before                                       after
=========== ============================================ ==================================
RTL         no answer (exit 2) after 150 s, counted      not equivalent (exit 1) at
            as found                                     ``axil_bvalid``, frame 4, 90 s,
                                                         72 s and 70 s
layout      not equivalent (exit 1) at                   not equivalent (exit 1) at
            ``u_asm.fcs_rest[5]`` and ``u_asm.crc[5]``,  ``axil_bvalid``, frame 1, 3 s
            3 s
spare cells not run                                      equal (exit 0), 2 s
whole       155 s                                        106 s and 83 s
=========== ============================================ ==================================

``make equivalence`` itself is unchanged: 22 s on these netlists (17.6 s and
1.9 s for the two steps). Both targets together took 107 s in the last run.

Spare cells
-----------

``tests/cases/equivalence/add_spares.py`` adds to a copy of the stitched
netlist one each of ``sg13g2_nand2_1``, ``nor2_1``, ``a21oi_1``,
``o21ai_1``, ``inv_2``, ``buf_4``, ``mux2_1``, ``xor2_1`` and
``dlygate4sd3_1``, named ``spare_added_0`` to ``spare_added_8``, each with
its own ``sg13g2_tielo`` and ``sg13g2_tiehi`` and its output open.
``spare_added_9`` is a ``sg13g2_sdfrbp_1`` with D, SCE, SCD and RESET_B on
its own tie-low cell, its clock on the gated clock of the first
``sg13g2_slgcp_1`` (``clockgate$_1``), and Q and Q_N open. The layout step
proves this netlist equal in 2 s, with the spare flop as the one register of
the placed netlist that has no partner. The step needed no new setting.

We also tried the spare cells with their outputs on nets that nothing reads,
and with a second spare flop on another gated clock, and the routed netlist
of release 1.1 with and without the spare cells: all equal, in 2 to 4 s. A
register without a partner passes only while nothing reads it. A real flop
renamed ``spare_99``, and the spare flop stitched into the scan chain in
front of ``u_csr.bvalid``, both ended without an answer (exit 2, registers
that do not pair), although scan_en is held at 0.

Not checked
-----------

The RTL step's time to refute varied from 70 to 114 s over nine runs and
was not tried on 8 threads as CI runs it. Only one fault is planted, at a
port. The old CRC fault, in a register's next-state logic, still ends
without an answer on the RTL side (exit 2 after 150 s in this run). The spare cells were added by a text edit, not by the layout, whose
netlist writer may name them differently. Spare flops that the scan
stitching puts into a chain fail the layout step, so they must be kept out of
the chains or the step given another way to take them.
