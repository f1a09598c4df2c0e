Synthesis of the partial RTL at NUM_VIF = 8
===========================================

The first synthesis of the RTL as committed so far, at the slow corner with
the SRAM views, registers kept and clock gating on.

====================================== ========
figure                                 value
====================================== ========
cells without buffers, ties and macros 37,947
flops                                  7,950
buffers                                2,263
macros                                 2
cell area at scan size (um2)           845,133
====================================== ========

``ampdu_asm``, ``ba_scoreboard`` and ``phy_if`` were still empty and the
payload buffers had no memory yet, so only ``u_ring0`` and ``u_ring1`` were
in the netlist. The floorplan sized for 53% came out at 1,720.8 x 1,231.8 um
and stopped, as it must, because the payload column and the stores were
missing. This count is not the basis for NUM_VIF yet. The flop count is
already above the 6,300 of the plan.
