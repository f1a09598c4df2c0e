blockack-latency-1: receive status to BlockAck on the RTL and the routed netlist
==============================================================================

The BlockAck's last word must be in the PHY FIFO at most 8 core cycles after
its ``END`` record is registered. Until now only an assertion in
``ba_scoreboard`` held this, and assertions do not reach the netlist, so the
gate-level runs never checked it. The slot-to-request latency was already
timed at the pin in every RTL and gate-level run. This run adds the BlockAck
latency in two forms, and both pass on the RTL and on the routed netlist of
run signoff-4 (release 1.0, commit 7e0d658).

Method
------

The PHY FIFO has no port, so the bench measures what the PHY sees. It takes
the core_clk edge that samples an ``END`` with bit 0 on ``rxs_*`` as cycle 0
and times the rise of ``phy_tx_valid`` that carries word 1 (0x0094 on
``phy_tx_data``). Word 1 is taken at the end of cycle 1, and an idle PHY
side shows it at most five phy_clk edges later: two stages of the busy
synchronizer, which open the gated read side, two stages of the pointer
synchronizer and the output register. The bench fails a BlockAck whose word
1 arrives later than 2 x 8.333 + 5 x 12.5 = 79.2 ns. The interface now
gives that bound. It runs in every bench run, so the sign-off command's
gate-level check runs it on both netlists from four starts.

The port cannot show the last word, because the PHY takes the words only
after the request and its preamble. For that we bind a probe from
``tb/bind/ba_latency.sv`` to the scoreboard's input register
(``u_sb.in_valid``, ``u_sb.in_data``) and to the PHY FIFO's write side
(``u_sb.ba_wr_valid``, ``u_phy.wr_ready``, ``u_phy.wr_bin``). These flops and
nets keep their RTL names in the routed netlist, so the same probe runs on
both, with ``EDCA_NETLIST`` selecting the escaped names. A word counts once
the write pointer has moved, and the probe prints the cycle of the eighth.
The sign-off bench may not reach inside the block, so the probe runs only
in our own builds. On the netlist we compiled ``build/edca/final/edca.v`` of
signoff-4 with cell models that Yosys wrote from the typical Liberty
view, the bench's clock gate and mux models and the kit's memory models, in
Verilator from random starts.

Results
-------

Only the ``blockack`` run sends BlockAck requests. It has 7 responses.

================================ ============= ========================= ===========
design                           starts        last word, core cycle     word 1 at
                                                                         the pin
================================ ============= ========================= ===========
RTL                              zeros         8 in all 7                55.7 to
                                                                         78.0 ns
synthesized netlist (signoff)    seeds 1 to 3, not visible               55.7 to
                                 ones                                    78.0 ns
routed netlist (signoff)         seeds 1 to 3, not visible               55.7 to
                                 ones                                    78.0 ns
routed netlist, own build        seeds 1 to 3  8 in all 7                55.7 to
                                                                         78.0 ns
================================ ============= ========================= ===========

From the probe on the routed netlist, seed 1::

   BLOCKACK END at 5829.767 ns: 8 words, the last in cycle 8
   BLOCKACK END at 113900.444 ns: 8 words, the last in cycle 8
   RESULT blockack: 7 BlockAcks timed, END to word 1 at the PHY port 55.679 to 77.956 ns
   BENCH PASS

The sign-off command's gate-level check, with the bench of this run, which
also holds the exact checks of the request's phy_clk edge and of the
AXI4-Lite read latency::

   PASS  gatesim      24 of 24 items passed, 376 s

The latency is 8 cycles in every response, as the plan's table has it, so
the measured range is 8..8. At the pin, word 1 arrives 55.7 to 78.0 ns after
cycle 0 against a limit of 79.2 ns. The largest figure is the case where the
busy bit just misses a phy_clk edge, so the margin at the pin is 1.2 ns of
phase and not of design.

The sign-off command's runs used the RTL of the release and its netlists.
The unit clock gates changed in the RTL during this work, and our RTL runs
on commit 9f9668a, in Verilator and in the simulator of ``tb/run.sh sim``,
gave the same figures.

Both checks were seen to fail on a scratch copy of the RTL that starts the
BlockAck one cycle late. The probe reported the last word in cycle 9 for
all 7 responses, and the pin check failed 4 of them (80.7 to 86.1 ns). A
slip of one core cycle passes the pin check in the phases where word 1 then
still meets the fifth phy_clk edge.

Not checked
-----------

The probe ran on the routed netlist in our own Verilator build, not inside
the sign-off command, whose flattened netlist renames every net. The pin
check bounds word 1 only, and it misses a one-cycle slip in some phases.
The netlist of the RTL with the new unit gates has not been built, so the
gate-level figures are those of the release. A BlockAck dropped because the FIFO was busy is not timed,
and the run has no ``END`` that meets a pair change in its last cycles.
