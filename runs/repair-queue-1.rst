repair-queue-1: refusals no longer hold the ring reads
======================================================

A descriptor that the queue manager refuses needs the completion output
register, and while the host holds ``dma_cpl_ready`` low that register and
the six places of the completion path fill up. The refusal then waited in
the enqueue register with ``enq_valid`` high, and ``enq_blocks`` stopped
every fetch, drop and summary read of its ring memory for as long as it
waited. A PPDU granted to an engine of that memory fetched nothing, so no
payload request went out, and after the preamble the PHY found
``phy_tx_valid`` low at the first beat. Every kind of refusal took this
path: an engine number of ``NE`` or above, a disabled engine (every engine
while ``CTRL.enable`` is 0) and a full ring. Completions of status 0 and 1
wait for the register too, but in their own state machines, which hold no
ring memory, so they stop no read.

The fix is in ``rtl/queue_mgr.sv``. A new flop, ``enq_refused`` (reset to
0), marks a refusal that could not take the register in its first cycle.
``enq_blocks`` now leaves out a marked refusal, so a read waits only for an
enqueue's first cycle, where whether it writes is still being worked out.
The mark also keeps the descriptor refused until its completion goes out.
Without it, enabling the engine or draining its ring would turn the waiting
refusal into a write in a cycle where a read already has the port. The
stalled completion port now holds only the descriptor port. No signal that
crosses clocks was added.

We also found that the reference model took descriptors for an engine
enabled in ``ENG_CFG`` while ``CTRL.enable`` was 0, which the RTL refuses.
The model now refuses them too. Its tests enable the block before they post,
and a new test checks the refusal. Regenerating both grades' cases left
every existing file unchanged.

The new bench run ``refusals`` grants a PPDU of two 1,500-byte MPDUs (TXVECTOR
of 3,016 bytes) while the host holds its completions and offers 40 refused
descriptors in the granted engine's ring memory. This is done three times:
for even engine numbers of ``NE`` or above, for the disabled engine 7 and
for engine 6's full ring. The PHY takes its first beat right after a 36 us
preamble and fails the run if it is not valid (setting ``KNOB_FIRST_BEAT``).
A last part makes seven refusals for engine 5 with ``CTRL.enable`` at 0, so
that the seventh waits in the enqueue register, and enables the block again
before the grant.

Results
-------

The old RTL is commit c595c0a's ``queue_mgr.sv`` with the new bench and
cases. The parts were also run one at a time from scratch cases, since the
whole run stops at its watchdog after the first part.

========================================= ============================================================= ===============
run                                       c595c0a                                                       after the fix
========================================= ============================================================= ===============
``refusals``, 120 MHz, Verilator          ``phy_tx_valid low at the first beat after a preamble of      pass, 1.2-1.7 s
                                          2880 phy_clk cycles`` at 45,204 ns, watchdog at 1,500 us
``refusals``, 140 MHz, Verilator          the same at 44,817 ns                                         pass, 1.2-1.4 s
``refusals``, 120 MHz, simulator hook     the same at 45,204 ns                                         pass
part alone: engine numbers of ``NE`` up   ``phy_tx_valid low at the first beat``                        pass
part alone: disabled engine               ``phy_tx_valid low at the first beat``                        pass
part alone: full ring                     ``phy_tx_valid low at the first beat``                        pass
part alone: ``CTRL.enable`` 0             ``1 completions missing, first 0x00000685``, then             pass
                                          ``TXVECTOR 0x001700d0, expected 0x001706c0`` (the waiting
                                          refusal went into engine 5's ring)
bench, 120 MHz, 13 runs                   (12 runs passed before the new one)                           13 passed
bench, 140 MHz, 13 runs                   (12 runs passed before the new one)                           13 passed
========================================= ============================================================= ===============

The ``refusals`` run also passed from random starts with seeds 1 to 3 and on
the simulator hook at 140 MHz. The model's 19 tests pass.

Synthesis at 7.142 ns gives these estimates, with ideal clocks and wires by
fan-out, before any repair. Neither worst path goes through the enqueue
logic. The walk's multiplier (``walk_scaled`` to ``walk_product``) and the
hold path from ``u_txop.active_engine`` lead both runs, and their order
changes with the netlist's structure. Timing both netlists without wires
gives the enqueue and read-port endpoints more than 3 ns of slack.

=============================================== ============ ============
figure at 7.142 ns, slow corner                 c595c0a      after
=============================================== ============ ============
worst slack (synthesis estimate)                -0.580 ns    -0.652 ns
total negative slack                            -38.67 ns    -32.53 ns
cells                                           51,372       51,222
``ring_men`` / ``ring_addr``, no wires          3.88 / 3.24  3.78 / 3.37
``walk_issue`` / ``tag_kind``, no wires         3.94 / 5.03  3.69 / 4.72
``enq_refused``, no wires                       none         4.25
=============================================== ============ ============

Open
----

Timing after layout is in run release-1.5, which lays out both grades with
this repair.

A head drop that waits for the completion register does not stop the reads,
but its engine keeps its old summary until the drop completes. A scratch
case (retry limit 0, completion path full, a timeout, then a second grant)
showed that the engine is granted again and sends the dropped MPDU. When the
port frees, the drop takes the next descriptor (``completion 0x00000142
(engine 2 status 1 seq 1), expected 0x00000102``). c595c0a fails the
same way. This is a separate defect and is not fixed here.
