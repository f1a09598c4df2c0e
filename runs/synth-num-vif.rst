Choice of NUM_VIF from the first complete synthesis
===================================================

Both runs synthesized the complete RTL of commit 265f02f at the slow corner
with the SRAM views, registers kept and clock gates inferred, and counted
cells without buffers, ties and macros.

======== ======== ======== ========= ================= ===============
NUM_VIF  engines  cells    flops     cell area (um2)   estimated WNS
======== ======== ======== ========= ================= ===============
8        32       54,852   11,421    1,036,812         -0.71 ns
6        24       47,509   10,037      907,068         -1.66 ns
======== ======== ======== ========= ================= ===============

The plan expected about 31,000 cells and 6,300 flops. The block came out
larger because every engine keeps its own copy of its configuration (17
flops) beside the csr_clk registers, the queue manager holds head, tail,
count and the walk and fetch state of every engine, and each crossing has
its own flop FIFO. Nothing was added to reach a size and nothing was cut.
NUM_VIF = 6 comes nearest 31,000 within the allowed 6 to 10, so it is set
once, here, and the outline, chains and budgets follow from it. Both counts
stay under the specification's ceiling of 62,000 cells.

The estimated slack is synthesis' own, with ideal clocks and fan-out wires.
Its worst paths at NUM_VIF = 6 ended in the assembler's output register and
the queue manager's MPDU-list count; they are taken up before placement.
