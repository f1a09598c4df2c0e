signoff-5: synchronizer stages side by side (not kept)
=====================================================

After signoff-4 showed synchronizers whose two stages lay up to 817 um
apart, a trial moved each first stage beside its second stage after global
placement, and left them to the scan stage's legalization. In a clean clone
of commit 7158eb7 with that change alone, every one of the 129 pairs came
within 34 um of each other, and the sign-off command ended as signoff-4
did::

   SIGNOFF OPEN edca (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

============================== =============== ===============
figure                         signoff-4       signoff-5
============================== =============== ===============
largest stage distance         817 um          34 um
setup slack, func, slow        +0.980 ns       +0.845 ns
setup slack, shift, slow       +1.168 ns       +0.810 ns
hold slack, worst (fast)       +0.025 ns       +0.024 ns
static IR drop                 0.061%          0.110%
hold-fix cells                 2.08%           1.72%
core_clk+csr_clk insertion     2.06 to 2.61 ns 1.95 to 2.68 ns
core_clk+csr_clk skew          0.550 ns        0.726 ns (fail)
============================== =============== ===============

The project's clock-tree check failed: the tree built on the new placement
spread the core_clk and csr_clk registers over 0.726 ns against the 0.6 ns
limit. The change was therefore not kept, the flow stays as in signoff-4,
and the far-apart stages stay listed as a weakness in the README. The idle
power check of this run was not waited for.
