tx-hold-bench-1: the bench learns TX_HOLD and the revision
==========================================================

The bench stays at its twelve runs. The contention run gained the checks of
``CTRL.TX_HOLD`` and the idle run's ``STATUS`` compare now expects the
revision, and the reference model keeps ``CTRL`` bit 1 (no grant and no
collision at a held boundary, counting goes on) and reads ``STATUS`` with
``REVISION`` in bits 31:24. A new case command, ``WR_AT``, places a
register write so that it commits on a chosen slot boundary's edge, and
fails the run if that boundary is not a csr_clk edge or the write lands on
another edge. ``CCA`` bit 1 puts the idle edge on a csr_clk edge, so that
boundaries can meet csr writes.

All twelve runs passed on the revision 1 RTL (43a9c70 with the bench of
3da39a1) in Verilator in 30.6 s, the contention run in about 2 s for
354 us of simulated time (298 us before). The contention run also passed
from random starts with seeds 1 and 2, and the model's 16 tests passed.
Sign-off's gate-level check ran the same bench on the ECO'd netlist (run
eco-1).

New checks and how each failed
-------------------------------

Each check was run against the release 1.2 RTL (commit ea52090 with this
bench). Checks that release 1.2 cannot fail by nature were run against a
scratch copy of the revision 1 RTL with one fault planted. The first error
of each is given; errors after it cascade.

======================================= =======================================================
check                                   first error
======================================= =======================================================
``CTRL`` reads 3 with the hold set      1.2: ``read 0x004 gave 0x00000001, expected 0x00000003``
``STATUS[31:24]`` = 1 (idle run, during 1.2: ``read 0x018 gave 0x00000000, expected 0x01000000``;
a TXOP, with a response pending)        in contention ``gave 0x00000003, expected 0x01000003``
no ``phy_tx_req`` at held boundaries 2  1.2: ``phy_tx_req where no transmission is due`` at
to 8 while engines wait at zero         boundary 2, then ``unexpected PPDU``
no internal collision while held        1.2: ``read 0x014 gave 0x00010000, expected
(``COUNTERS`` unchanged)                0x00000000``; collisions counted while held (planted):
                                        ``gave 0x000c0000``
engines count while held (engine 5      1.2: ``read 0x12c gave 0x200281e1, expected
from 4 to 0, CW and retry unchanged)    0x200201e1``; counting stopped while held (planted):
                                        the same error
a clear committed on boundary 9's edge  1.2: ``grant expected at boundary 9 ... near boundary
grants there within 0 to 50 ns, and     15``; hold seen one cycle late (planted): ``near
the losers double their CW              boundary 10``
a TXOP under way finishes (PPDU,        hold blocks the continuation (planted): ``expected
BlockAck, continuation, completions)    PPDU did not come within 3000 us``
a pending BlockAck response is sent     hold blocks the response (planted): ``expected PPDU
                                        did not come within 200 us``
a set committed on the edge where an    1.2, case with this part alone: ``phy_tx_req where no
engine's backoff reaches 0 holds that   transmission is due`` at boundary 7
boundary and the next two
======================================= =======================================================

The bench's own placement of writes fails on a bad input too: without the
csr alignment, ``boundary 3 ... is no csr_clk edge, so no write can commit
on it``, and with the write one csr cycle late, ``write to 0x004 committed
at 327375.238 ns, not on the edge of boundary 9``.

Found on the way
----------------

The interface did not say which edge commits a write, that a TXOP under way
still sends its continuation aggregates after the hold is set, or what
``STATUS`` bits 6:1 hold after a TXOP; it now does. A BlockAck response is
timed from the earlier ``phy_rx_end`` when ``phy_cca`` stays high from the
peer's BlockAck straight into a received aggregate, so ``phy_tx_req`` rose
21.75 us after that earlier end and before the aggregate's own
``phy_rx_end``. This is release 1.2's behaviour with or without the hold;
the interface says SIFS after ``phy_rx_end`` and only a comment in
``txop_ctrl`` asks for the carrier to fall between received PPDUs. The
case drops the carrier for 200 ns before the aggregate, and the behaviour
stays open as a weakness in the README.
