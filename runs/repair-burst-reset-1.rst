repair-burst-reset-1: a reset between the PPDUs of a burst
==========================================================

The interface's reset table says, for ``rst_phy_n`` and ``rst_dma_n``,
that a reset between the PPDUs of a burst ends the TXOP with the outcome of
the PPDU before it. The RTL of release 1.6 (commit 2d878f7) ended the TXOP
only when the reset was still in force on the edge that claims the
continuation. A reset pulse that had ended by then let the continuation go
out SIFS after the BlockAck's ``phy_rx_end``, with the next aggregate's
TXVECTOR and its payload, at both grades.

Cause and repair
----------------

``txop_ctrl`` looked at ``in_reset`` (``phy_in_reset`` or
``dma_in_reset``, from the hub's synchronizers) in ``S_BURST`` alone, in
the two cycles of the claim and the request. ``S_WAIT_BA`` and
``S_RESOLVE`` did not look at it, and nothing kept a reset that had ended.
The shortest legal reset, 4 cycles of its own clock and 4 of core_clk at
the pin, shows in ``in_reset`` for a few core cycles, while the gap from
the PPDU's last beat to the claim is about 76 us in the case below.

``reset_between`` is now set in ``S_WAIT_BA`` and ``S_RESOLVE`` by any
cycle of ``in_reset`` and cleared in every other state. ``S_RESOLVE`` goes
to ``S_BURST`` only if it is clear and no reset is in force, so the TXOP
ends there with the PPDU's outcome (``txop_ok`` as resolved). In
``S_BURST`` a cycle of ``in_reset`` ends the TXOP in that cycle as a
success, ahead of the claim, which no longer needs its own ``in_reset``
terms. ``S_TX`` already aborts on either reset and ``S_ABORT`` ends as a
failure, so every point from the last beat to the continuation's request is
covered. The flag lives on ``u_gate_main``'s clock, which runs in every
state but ``S_IDLE``. No port, crossing or register changed.

The reference model needed no change: the case ends each TXOP in the model
after the resolution, as a TXOP without a continuation ends.

Results
-------

Case ``rst_burst`` (seed 47) plays in the rst_dma run after its own case.
Engine 5 (AIFSN 2, ECWmin and ECWmax 0, retry limit 6, TXOP limit 255,
registers at their reset values with US_DIV 119) has seven one-MPDU
aggregates of 100 to 1,500 bytes at MCS 7 in its ring. Six TXOPs each get
one pulse, ``rst_dma_n`` and then ``rst_phy_n`` at each point: 2 us after
the PPDU's last beat, 300 to 1,000 ns after the BlockAck's records (which
come 2 us before its ``phy_rx_end``), and 3 to 8 us after that
``phy_rx_end``. The pulse lasts 5 to 40 cycles of the slower of its clock
and core_clk and ends at least 7 us before SIFS after ``phy_rx_end``. The
peer's carrier rises SIFS after the last beat, stays up 44 us and falls
with ``phy_rx_end``; it rises again 4 us after the SIFS point, before AIFS
has passed. After each TXOP ``ENG_STAT`` must show CW 0 and retry 0, and
the seventh MPDU goes alone in a TXOP of its own. Microseconds are the
block's, so at 140 MHz they are 857 ns.

On the RTL of commit ad30166 at 120 MHz the case gives 12 errors, the
first three::

   ERROR 140093.000 ns [rst_burst]: unexpected PPDU, vector 0x001700ec
   ERROR ... grant expected at boundary 2 ...: phy_tx_req rose ... after it (near boundary 6)
   ERROR ... unexpected PPDU, vector ...

The first is the continuation; the rest follow from the TXOPs that it
shifted. The 140 MHz grade's first error is the same line at 121,430.5 ns.
Scratch copies of the case with one reset and point pair each (a TXOP with
the pulse, then the next MPDU alone) isolate the six pairs:

============================== ==================================== ==============
pair played alone              ad30166, 120 and 140 MHz             after repair
============================== ==================================== ==============
``rst_dma_n``, BlockAck wait   3 errors, first ``unexpected PPDU``  pass, pass
``rst_dma_n``, after records   3 errors, first ``unexpected PPDU``  pass, pass
``rst_dma_n``, after rx_end    3 errors, first ``unexpected PPDU``  pass, pass
``rst_phy_n``, BlockAck wait   3 errors, first ``unexpected PPDU``  pass, pass
``rst_phy_n``, after records   3 errors, first ``unexpected PPDU``  pass, pass
``rst_phy_n``, after rx_end    3 errors, first ``unexpected PPDU``  pass, pass
============================== ==================================== ==============

Each pair's first error comes at 139,993 ns at 120 MHz and 121,355.5 ns at
140 MHz, SIFS after the first BlockAck's ``phy_rx_end``.

========================================= ======================= ====================
run                                       ad30166                 after the repair
========================================= ======================= ====================
rst_dma with ``rst_burst``, 120 MHz       12 errors               pass
rst_dma with ``rst_burst``, 140 MHz       12 errors               pass
bench, 120 MHz, 12 runs                   not run                 12 passed, 33.1 s
bench, 140 MHz, 12 runs                   not run                 12 passed, 32.1 s
rst_dma from random starts, seeds 1 to 3  not run                 3 passed at each grade
rst_dma with unit rules and probes        not run                 pass, 120 MHz
rst_dma in the simulator hook             not run                 pass at each grade
model tests                               not run                 20 passed
========================================= ======================= ====================

The case adds about 3 s of Verilator time to each grade's bench. The bench
totals vary with the machine's load: the same 120 MHz bench took 40.3 s on
its first pass after the build and 33.1 s on the next, on an idle machine.

Not checked
-----------

The bench runs the block at NUM_VIF 6 only. The case covers one engine,
one station and MCS 7; a reset while a BlockAck response of our own is owed
during the burst, and a reset in the cycle between the claim and the
continuation's request, are reasoned above and not played.
