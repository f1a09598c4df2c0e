repair-phy-reset-1: a grant just after a PHY reset
==================================================

A grant whose boundary came in the first core cycles after ``rst_phy_n``
rose raised ``phy_tx_req`` with an empty TXVECTOR (0x00000000). The PHY,
asked for 0 bytes, never took the first delimiter word, so the request
stayed up and ``tx_done`` never came. The interface lets only an engine
that wins a boundary while ``rst_phy_n`` is low send nothing, so this grant
had to go whole within 6 core cycles of the boundary.

Cause and repair
----------------

``tx_armed`` in ``phy_if`` was cleared by ``core_cross_rst_n``, which
includes the PHY reset, and rose again only on the first core edge after
the synchronized release. A grant registered on that edge or the next had
the flag up for none or one of the eight cycles that the PHY side needs.
``u_armed_sync``, cleared by the same reset, then rose on the phy_clk edge
that raised ``phy_tx_req``, so the vector register, which the PHY reset
had cleared, never loaded. We now clear ``tx_armed``, ``arm_hold`` and the
arm gate's reset term with the core reset alone, and ``u_armed_sync`` with
``core_rst_in_phy_n`` alone. ``tx_pending`` stays high through a PHY reset
while a ring holds a descriptor or a TXOP runs, so the flag leads every
grant, continuation and BlockAck response by eight cycles after every reset.
The eight-cycle assertion is disabled only by the core reset now, so it
judges requests across a PHY reset as well.

With the flag alone, the request still reached the pin one phy_clk edge
late whenever the PHY side left its reset after the request register,
because the synchronizer's first flop was held in reset with the second.
That missed the second-edge rule at 120 MHz and, at 140 MHz, the 42.852 ns
bound (below). The first flop is now cleared by the core reset alone and
follows ``tx_req`` through a PHY reset. The core drops ``tx_req`` three
core edges after the pin falls, well inside the shortest legal PHY reset,
so no request from before the reset survives it. The flops keep the names
``u_req_sync.stages[0]`` and ``[1]``.

The DMA reset does not touch the flag, the request flops or the rings, and
a grant released 0.5 ns to 5 cycles before its boundary by ``rst_dma_n``
goes whole on the old and the new RTL (a scratch copy of the new case with
the DMA domain). A core reset clears the rings and the TXOP together with
the flag, so the first request after it waits for a new descriptor and its
summary, or a BlockAck response for its eighth word.

Tests
-----

The case file ``rst_phy_grant`` (played by the ``rst_phy`` run) holds
``rst_phy_n`` low for 40 core cycles and releases it 2, 0.5, 4 and 6 ns
before the edge of boundary 1, 1, 4 and 9 ns before the edge one cycle
earlier, and 2 ns before the edges 3, 4 and 5 cycles earlier. Engine 3
(AIFSN 1, ECW 0, one 300-byte MPDU at MCS 7) wins the boundary each time.
The bench gained one reset mode (``RESET_RISE``) to place the release.

On the RTL of commit 5d8ea7d the run fails at the first release at both
grades::

    120 MHz: [376598000] %Error: phy_if.sv:369: Assertion failed in tb_edca.dut.u_phy: 'assert' failed.
    140 MHz: [369604000] %Error: phy_if.sv:369: Assertion failed in tb_edca.dut.u_phy: 'assert' failed.

Built with ``--no-assert``, the case alone at 120 MHz gives::

    ERROR 46102.300 ns [rst_phy_grant]: PSDU length 0 not a positive multiple of 4
    ERROR 47227.300 ns [rst_phy_grant]: phy_tx_req still high 100 ns after the last beat
    ERROR 2000001.000 ns [rst_phy_grant]: watchdog: case not finished after 2000.0 us

The grade gives the same lines at 39627.300 and 40752.300 ns.

================================= ============================ ============================
RTL                               120 MHz                      140 MHz
================================= ============================ ============================
5d8ea7d                           assertion at the first       assertion at the first
                                  release, empty TXVECTOR      release, empty TXVECTOR
armed flag alone (not committed)  release 0.5 ns before:       2 ns before: 45.126 ns after
                                  request not on the second    the boundary (limit
                                  phy_clk edge                 42.852 ns), two more off the
                                                               second edge
commit of this repair             10 of 10 whole, 29.5 to      10 of 10 whole, 26.9 to
                                  41.4 ns                      39.2 ns
================================= ============================ ============================

The first phy_clk edge after the ten releases fell 1.3 to 12.3 ns after
the release at 120 MHz and 0.01 to 11.5 ns after it at 140 MHz.

With the repair all twelve bench runs pass at both grades in Verilator:
25.1 s at 8.333 ns and 28.0 s at 7.142 ns in a first pass, and 35.1 s and
30.7 s in the final pass beside other jobs. The ``rst_phy`` run also passes
from random starts (seeds 1 and 2, 120 MHz). The model tests pass, with 22
case files per grade.

Continuation after a PHY reset
------------------------------

A scratch case outside the bench pulsed ``rst_phy_n`` in the SIFS gap
after a BlockAck, with the carrier low, and released it 1 to 7 ns after
the third core edge before the continuation's claim. On 5d8ea7d the first
one fails the same assertion at both grades (66711000 at 120 MHz,
57927000 at 140 MHz), and without assertions it goes out with length 0.
With the repair each continuation that the RTL claims goes out whole, with
its request SIFS to SIFS + 1 us after ``phy_rx_end``. This case is not in
the bench, because the interface says that a PHY reset between the PPDUs
of a burst ends the TXOP, while the RTL checks the reset only on the claim
edge and sends the continuation when the reset is over by then. That
difference is older than this repair and is left open.

Not checked
-----------

Synthesis, layout, the equivalence proof, the ``sim`` hook and the
assertions of ``tb/bind`` were not run. The request's first flop has a new
reset net, so the placed netlist and the PHY-side latency figures of the
integration notes must be made again before a release, and
``scripts/phy_latency.tcl`` still finds the two stages by name but was not
run. The sixth release at 140 MHz comes 12 ps before a phy_clk edge and relies
on the simulator's zero-delay capture.
