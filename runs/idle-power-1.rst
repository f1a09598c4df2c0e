idle-power-1: unit gates, the vector register and the clock trunks
===================================================================

Run signoff-2 missed the idle power target by far: 27.4% of sustained
(2.47 of 9.01 mW) against 15%. We split its idle figure by instance with the
idle run's activity on the routed netlist::

   trunk buffers above the 169 gates (114 cells)   1.65 mW
   the 169 gates themselves                        0.17 mW
   flops (47 of the PHY vector register: 0.13)     0.48 mW
   buffers below gates (vector register: 0.10)     0.14 mW

So the trunks were the cause, and the PHY-side vector register, which was
clocked on every phy_clk edge while no request was up, came second. The
idle run already counted a microsecond in 120 core cycles (the reset value
of ``US_DIV``), so the remark in signoff-2 that it counted in 12 was wrong.
The run now writes the timing registers itself.

Changes
-------

1. Unit gates (05ceeb7). Each VIF's engines, the engine configuration, the
   register file, the DMA side, each single-port SRAM and each side of the
   payload buffers and DMA FIFOs got one gate above their bank gates. The
   trunks then reach 39 gates and 58 flops instead of 169 gates and 64 flops.
2. Vector register (9fc1760). A core-side ``tx_armed`` flag, synchronized to
   phy_clk, opens the vector gate only while work is queued. Two assertions
   hold its lead over ``tx_req``.
3. Trunk cells (b9e3458). The trunks are built from buf_8 and buf_4 only,
   with sink clusters up to 150 um, and early register groups get a buffer.

Layout runs
-----------

Both runs are full layouts of 9fc1760 in scratch folders (global routing
left 31 and 25 congested gcells, detailed routing ended with no violation),
measured with
``make check-power-ratio``, ``check-clock-tree`` and ``check-hold-area``.
``pd-unit-gates-1`` kept the clock-tree settings of signoff-2, and
``pd-unit-gates-2`` used those of change 3 without the early-group buffers.

================================ =========== =============== ===============
figure                           signoff-2   pd-unit-gates-1 pd-unit-gates-2
================================ =========== =============== ===============
idle / sustained                 27.4%       19.3%           17.6%
idle, standard cells             2.47 mW     1.59 mW         1.34 mW
of which clock                   1.96 mW     1.24 mW         1.00 mW
sustained, standard cells        9.01 mW     8.21 mW         7.59 mW
trunk buffers above the gates    1.65 mW     1.15 mW         not split
core+csr skew (limit 0.6 ns)     0.461 ns    0.578 ns        0.626 ns (fail)
largest insertion (limit 2.7 ns) 2.11 ns     2.62 ns         2.61 ns
setup, slow                      +0.685 ns   +0.912 ns       +0.980 ns
hold, fast                       +0.063 ns   +0.059 ns       +0.021 ns
hold-fix cells                   1.38%       1.72%           not run
================================ =========== =============== ===============

The unit gates and the vector register took a third off the idle figure,
and the lighter trunks another sixth, but the trunks still reach the 31
core_clk flops that must run in idle (prescaler, reset synchronizers, busy
synchronizers of the payload buffers and the descriptor FIFO, PHY status
synchronizers) and the unit gates, which sit all over the die.

Clock hubs, tried at the clock-tree stage
-----------------------------------------

We then tried to gather the root's own sinks next to the clock pins, so that
every long wire of the tree would lie behind a gate. These trials (runs
cts-trial-v0 to cts-trial-h4 in the run table) were judged
at the clock-tree stage by the power of the trunk cells with every clock net
toggling, which put pd-unit-gates-1's trunks at 1.21 mW against 1.15 mW
routed with the idle activity.

====== ========================================================= ======== ==========
trial  trunks                                                    trunk mW slack, ns
====== ========================================================= ======== ==========
v0     settings of signoff-2                                     1.21     -0.36
v1     buf_8 and buf_4 only                                      0.98     -0.44
v2     v0 with a slew aim of 0.35 ns                             1.20     -0.32
v3     v1 with clusters up to 150 um (change 3)                  0.97     -0.22
v6     buf_4 and buf_2 only (insertion 3.6 ns, over the limit)   0.95     -0.65
h1     v3, gates and free-running flops moved beside the pins    1.31     -2.69
h2     v3, only the gates moved beside the pins                  1.02     -0.34
h3     v3, hubs at the core's middle, flops behind delay cells   1.14     -1.54
h4     v3, hubs at the pins, no insertion balancing by the        1.02     -7.67
       builder, our own buffers below early gates
====== ========================================================= ======== ==========

Slack is before repair. Moving the gates alone saved little, because the
free-running flops stay spread. Moving the flops as well made the builder
delay them by about 2 ns to meet the gated branches, with 60 to 70 more
buffers that run in idle, and the gate enables then crossed up to 1.7 mm
(slack -2.69 ns at the queue manager's gate). Delay cells placed in front of
the moved flops were not counted by the builder, which added its own delay
on top (skew 1.67 ns). In h4 the builder balanced nothing across gates, and
our loop buffered the output of every gate whose registers were early. The
registers then spread from 1.63 to 2.99 ns, over the 2.7 ns limit, the gate
enables failed by up to 7.7 ns, and the hub flops' delay cells cost as much
as the builder's trunk. None of the hubs was kept.

A third layout, ``pd-unit-gates-3``, routed the upper half of the tree's
levels with double spacing (``CTS_NDR = half``) to cut the trunk wires'
coupling. Idle clock power moved from 1.00 to 0.99 mW and the ratio stayed
at 17.6%, so the setting was not kept.

What is left
------------

The idle figure is still above the limit. Cutting the trunks further needs a
trunk that the builder does not balance: the unit gates and the free-running
flops gathered in hubs, the hubs' flops delayed by cells that we place and
size ourselves, and only the branches behind the gates left to the builder
with their skew balanced by hand. That is a tree built by our own script,
which we have not written. The run that measured the final figure is
signoff-3.
