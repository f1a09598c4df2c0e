idle-power-2: a core gate above the unit gates, and synchronizers kept together
==============================================================================

After run signoff-4 the idle block still burned 17.7% of its sustained
standard-cell power against the 15% limit. Split by instance with the idle
run's activity on that routed netlist, 0.62 mW of the 1.35 mW went to the
core_clk trunk above the 28 core unit gates, which runs on every edge to
reach the gates and the 31 flops that run in idle, spread over the die.

Change
------

The plan's section on the idle clock hub gives the design and the review
(findings C1 to C12 in the design review) broke it before it was built:

1. RTL (3629bc1, bf75258). A core gate ``u_gate_core`` sits above every core
   unit gate. Its enable starts at flops or pins only: one flop behind the
   core gate beside each unit gate that holds the gate's last enable, the
   unit enable terms that read the 31 hub flops, a csr_clk flop that sees
   register writes the core reads, the csr_clk reset, and ``rxs_valid``.
   ``a_core_gate`` checks in every bench run that no unit gate opens while
   the core gate is closed. The first version registered all unit enables
   in one flop at the hub and missed timing by 1.15 ns at placement (C1).
2. Placement (b2da6c2, f6acc7a). The core gate, its enable logic and the 31
   hub flops go into a fence in the middle of the core. Every other
   synchronizer is fenced around its second stage after a first global
   placement, and its first stage is set beside the second.
3. Clock tree (b2da6c2, f6acc7a). The hub flops are taken off the root while
   the builder builds the tree below the core gate, then hung back behind
   leaf buffers, a hub root buffer and a chain of ``sg13g2_buf_2`` sized to
   the mean arrival of the other core_clk and csr_clk registers. The trunks
   use buf_8 and buf_16, with a skew bound of 0.5 ns for the builder.

Trials at the clock-tree stage
------------------------------

Each trial was judged by the insertion of the core_clk registers and by
idle power with the activity of the idle run on that stage's netlist
(estimated parasitics).

======= ============================================= ========= ======== ========
trial   structure                                     mean ns   latest   idle mW
======= ============================================= ========= ======== ========
b2      hub below the pin, signoff-4 trunk cells      2.968     3.04     0.83
tA      hub below the pin, signoff-2 trunk cells      2.831     not read not run
tB      hub below the pin, buf_8 and buf_16, 150 um   2.743     not read not run
b3      tB with the hub in the middle of the core     2.473     2.58     0.94
======= ============================================= ========= ======== ========

With the hub at the pin the tree below the core gate had five more levels
than before and missed the 2.7 ns insertion limit. In the middle of the core
it spans half the die, and the trunk from the pin to the hub is one wire of
about 0.8 mm. b3 was routed and signed off as run signoff-6.

Routed result
-------------

``make signoff`` on commit f6acc7a (run signoff-6) ended OPEN on mutants
alone. From its power-ratio check::

   group               idle mW  workload mW
   Clock                0.6690       3.8900
   standard cells       1.0177       8.8616
   ratio 0.115 (limit 0.15)
   power ratio: pass

================================= ============= ==============
figure                            signoff-4     signoff-6
================================= ============= ==============
idle / sustained (limit 15%)      17.7%         11.5%
idle, standard cells              1.35 mW       1.02 mW
sustained, standard cells         7.60 mW       8.86 mW
core_clk trunk in idle            0.619 mW      0.115 mW
csr, phy, dma trunks in idle      0.30 mW       0.47 mW
flops behind gates (limit 85%)    99.4%         99.4%
latest register (limit 2.7 ns)    2.61 ns       2.59 ns
core+csr skew (limit 0.6 ns)      0.550 ns      0.539 ns
hold-fix cells (limit 8%)         2.08%         1.47%
setup, slow, func                 +0.980 ns     +0.428 ns
hold, fast                        +0.025 ns     +0.034 ns
largest synchronizer distance     839 um        39.3 um (limit 50)
die area (limit 4,000,000 um2)    3,986,735     3,997,276
================================= ============= ==============

The hold-fix cells split into macro 0.90%, crossing 0.15%, scan 0.18% and
other 0.25%. They include the shift-mode hold pass of run shift-timing-1.
The hub flops arrive with the other registers: the earliest register of the
group is a clock request flop at 2.05 ns and the latest a csr_clk
configuration word at 2.59 ns.

The stronger trunk cells raised sustained power by 1.3 mW and the idle
trunks of csr_clk, phy_clk and dma_clk by 0.17 mW, since the settings apply
to every tree. Keeping those three trees on the lighter cells would take
the idle figure lower still; it was not tried.

Synchronizers
-------------

Every synchronizer's two stages now lie within 39.3 um of each other on the
routed layout (``make check-sync-distance``), against 839 um in signoff-4.
The resolution time left at the slow corner, as the setup slack from the
first stage to the second, is at least 7.24 ns on core_clk, 8.61 ns on
dma_clk, 11.34 ns on phy_clk and 15.48 ns on csr_clk.

Not checked
-----------

The estimates at the clock-tree stage used placement parasitics; only b3
was routed. The hub's arrival was not read at the typical and fast corners
apart from sign-off's hold checks, which pass.
