repair-drop-1: a head drop that waits for the completion slot is not sent again
================================================================================

A head drop at the retry limit reads the ring's head and then waits in
``D_COMPLETE`` until the completion output register is free. The head
leaves the ring only at ``drop_go``. While the host held ``dma_cpl_ready``
low with six completions already kept, the drop waited there, and the
summary walk that follows the failed PPDU read the dropped MPDU as the head
and wrote its summary. The engine was granted at the next boundary and
fetched SN 100's payload again, and when the port freed the drop took
whatever was at the head by then. In the case below that would have been
SN 101, completed with status 1 after it had gone out.

We keep the dropped MPDU in the ring until its completion takes the output
register, and hide the engine meanwhile. In ``queue_mgr`` a drop is owed
from ``drop_head`` until ``drop_go`` (``drop_owed``, from ``drop_head``,
``drop_req`` and the drop machine). A ring with a drop owed is not picked
for a walk, and a walk of it that ends in that time is discarded and leaves
the engine pending. ``backoff_engine`` clears ``sum_present`` on
``drop_now``, which the plan already asked of a collision's loser. After
``drop_go`` the dequeue clears the summary and marks the engine pending, and
the next walk starts at SN 101. The other choice was to take the head off
at once and hold the drop's completion aside. That needs a second place for
the completion, and the resolution of a later PPDU of the same engine would
have to wait behind it, because resolutions take the output register ahead
of drops. It would also break the interface's rule that a head leaves a
full ring on the edge that writes its completion. Keeping the head costs
the engine its turn while the host stalls, which the interface already
accepts for a resolution that waits for room. No port and no crossing
changed.

Other paths checked
-------------------

A loser of a collision whose retry count passes its limit drops its head
with its summary still set, since no hold ends for it. The queue manager
change alone leaves that summary valid until ``drop_go``, so the engine
change is needed there. The second part of ``drop_wait`` shows it. A grant
in a PHY or DMA reset fails without a hold and takes the same ``drop_now``
path. A drop also waits in ``D_IDLE`` while another engine's fetch or
resolution runs (``drop_start``), and ``drop_owed`` covers that through
``drop_req``. A resolution that waits for room holds its engine
(``hold_valid`` until ``resolve_done``), and the TXOP keeps the medium busy,
so no walk, grant or fetch of that engine happens meanwhile. The fetch reads
the head only at a grant or a continuation, and continuations follow a
success, which never drops. There is no ring clear other than
``rst_core_n``, which resets the drop machine, the requests and the engines
together.

The reference model dropped the head at once. It now counts the
completions that the host stalls, and a drop that finds six keeps its head
in the ring and the engine's summary invalid until the host takes
completions again. Every existing case file regenerates unchanged.

Results
-------

The new case ``drop_wait`` plays in the rings run after ``refusals``. Its
first part is the timeout drop of SN 100 on engine 2 (AIFSN 1, CW 0, retry
limit 0) behind six refusals for engine numbers of ``NE`` and above. Its
second part makes the same drop at a collision that engine 1 wins, and then
engine 1's own drop after a timeout. On the RTL of 5d8ea7d at 120 MHz::

   ERROR 1145692.604 ns [drop_wait]: read 0x114 gave 0x20000002, expected 0x00000002 under mask 0xffffffff
   ERROR 1170768.700 ns [drop_wait]: phy_tx_req where no transmission is due
   ERROR 1170824.932 ns [drop_wait]: read 0x114 gave 0x20000002, expected 0x00000002 under mask 0xffffffff
   ERROR 1173243.800 ns [drop_wait]: unexpected PPDU, vector 0x00170134
   ERROR 1189975.066 ns [drop_wait]: payload request ac 2 addr 0x2e100000 len 300, expected addr 0x2e100170 len 300
   ERROR 4000001.000 ns [drop_wait]: watchdog: case not finished after 2000.0 us

The engine shows a valid summary with the dropped MPDU still counted, is
granted in the idle time, and asks for SN 100's payload (``0x2e100000``)
where SN 101's (``0x2e100170``) was due. The case then stalls until its
watchdog, so the wrong completion itself is not reached. The 140 MHz grade
gives the same lines at 1,129,484, 1,150,981, 1,151,024, 1,153,456 and
1,167,580 ns.

========================================= ============================================= ====================
run                                       5d8ea7d                                       after the repair
========================================= ============================================= ====================
rings with ``drop_wait``, 120 MHz         6 errors, the lines above                     pass, 4.4 s
rings with ``drop_wait``, 140 MHz         6 errors, the same lines                      pass, 4.3 s
rings, queue manager alone, 120 MHz       first part passes, then ``read 0x114 gave     pass
                                          0x20000002`` and ``payload request ac 2 addr
                                          0x2e100940``, expected ``0x2e100ab0`` (SN 200
                                          where SN 201 was due)
rings from random starts, seeds 1 to 3    not run                                       3 passed
bench, 120 MHz, 12 runs                   12 passed before the case, 24.0 s             12 passed, 24.1 s
bench, 140 MHz, 12 runs                   not run                                       12 passed, 24.6 s
bench with unit rules and probes, 120 MHz not run                                       12 passed, 29.8 s
model tests                               19 passed                                     20 passed
========================================= ============================================= ====================

The bench's totals are from the first pass after the repair. Later passes
of the same commit took 27.5 to 36.1 s at 120 MHz and 31.4 s at 140 MHz
while other jobs ran on the machine (load average about 4.6), still under
sign-off's 40 s.

A scratch probe bound into the block timed the summary after the host
takes the completion that makes room for the drop: it was valid 33 core_clk
edges later in the first part and 34 in the second, at both grades. The
interface now counts the summary bounds of such an engine from that
dma_clk edge.

Not checked
-----------

No synthesis or layout was run. ``drop_owed`` adds a mux of flops to
``walk_write_ok``, which already takes ``cfg_event`` of the walked engine,
and to the walk's pick. The simulator hook, the netlist and the mutation
check were not run. The bench matches completions by engine number, so it
checks that SN 100's drop comes before SN 101's completion but not the
order of the refusals against the drop. The 33 and 34 cycles were measured
only in this case, and the bench's summary watch does not cover a change
of this kind.
