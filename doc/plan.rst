SARAYA-EDCA plan
================

``edca`` is the transmit scheduler of a 2x2 802.11n access-point MAC with up
to ten virtual interfaces (VIFs). It decides which of its backoff engines may
use the medium, runs the winner's TXOP, frames the winner's MPDUs into an
A-MPDU in the PHY FIFO, and answers received aggregates with a compressed
BlockAck. It is one flat block on IHP SG13G2 with ``4 x NUM_VIF`` engines,
eight SRAMs and four clocks, and it runs at 120 MHz at the slow corner
(1.08 V, 125 C). What the block shows at its ports and registers is given in
*SARAYA-EDCA interface*. This plan says how the block gets there and derives
its main sizes and margins.

``NUM_VIF`` is 6, which gives 24 engines and a ring depth of 16. It was set
once after the first complete synthesis, as the value within 6 to 10 whose
cell count came nearest 31,000. We had expected about 31,000 cells and
6,300 flops at 8 VIFs, but synthesis gave 54,852 cells at 8 VIFs and 47,509
cells with 10,037 flops at 6. The block is larger than estimated because
every engine keeps its own copy of its configuration, the queue manager
holds the ring, walk and fetch state of every engine, and each crossing has
its own flop FIFO. Nothing was added or cut to reach a count, and every
unit is still written for any value from 6 to 10. Layout figures below are
those of the first complete placement, before the clock trees are built.

Data flow
---------

Descriptors come from the host DMA on the west edge and are written into one
ring per engine. The engines count down on idle slot boundaries, which the
slot timer counts from the edge where the medium becomes idle by restarting
its microsecond prescaler there. The arbiter picks one winner per boundary,
and the TXOP controller raises the transmit request with the winner's
TXVECTOR. The queue manager then asks the host for the winner's payload,
which lands in the payload buffer of the winner's access category. The
assembler reads it, adds delimiters, FCS and padding, and writes the PHY
FIFO, which the PHY drains on the east edge.

Receive status from the receive MAC enters on the north edge. It updates the
block-ack scoreboard, resolves our own PPDUs through the BlockAcks we
receive, loads the NAV, and starts the BlockAck responses, which go into the
same PHY FIFO.

======================== ========================== =========== ==============================================
unit                     module (instances)         clock       job
======================== ========================== =========== ==============================================
register file            ``csr_regs``               csr         AXI4-Lite slave, global registers, BSSIDs,
                                                                counters, status readback, scoreboard window
engine configuration     ``engine_cfg`` (NE)        csr         ``ENG_CFG`` word of one engine, beside it
slot timer               ``slot_timer``             core        microsecond tick, medium busy, NAV, boundaries
backoff engines          ``backoff_engine`` (NE)    core        CW, backoff, AIFS and retry counts, LFSR,
                                                                summary, expiry flag
arbiter                  ``contention_arbiter``     core        one grant per boundary, internal collisions
TXOP controller          ``txop_ctrl``              core        request and TXVECTOR, response timeout, SIFS
                                                                bursts, BlockAck response timing
queue manager            ``queue_mgr``              core        rings, summaries, payload fetch, completions
DMA interface            ``dma_if``                 dma, core   descriptor, request and completion FIFOs,
                                                                payload write side, owed payload words
payload buffers          ``payload_buf`` (4)        dma, core   one 512-word FIFO per access category
assembler                ``ampdu_asm``              core        delimiters, FCS, padding, a word per cycle
PHY interface            ``phy_if``                 phy, core   PHY FIFO, request and TXVECTOR crossing, CCA
                                                                and receive-end inputs
scoreboard               ``ba_scoreboard``          core        status records, bitmap and SSN per station and
                                                                TID, BlockAck builder
wrappers                 ``sram_*``, ``sync_bit``   any         the only modules that instantiate kit cells or
                         ``clock_gate``                         macros
                         ``reset_sync``
======================== ========================== =========== ==============================================

Pipelines and latencies
-----------------------

Slot boundary to transmit request
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit request must reach the ``phy_tx_req`` pin at most 6 core
cycles (50.0 ns) after the slot boundary, and nothing is added for the
crossing into phy_clk. The boundary is the core_clk edge that registers the
slot enable high, and we call it edge 0.

======== ================ ===================================================
edge     time             registered on this edge
======== ================ ===================================================
core 0   0                ``slot_en`` (boundary k), with every expiry flag
                          already registered in the cycle before
core 1   8.3 ns           one-hot ``grant``, ``grant_valid``, ``collide``,
                          and the engine counters for boundary k
core 2   16.7 ns          ``tx_req`` and ``tx_vector`` (selected by the
                          grant from the summaries), hold, fetch and
                          assembler start
phy a    at most 12.5 ns  first synchronizer flop samples the request high
         after core 2
phy b    phy a + 12.5 ns  second flop drives ``phy_tx_req``, and the
                          phy-side TXVECTOR register loads
======== ================ ===================================================

The TXVECTOR is built from the summary registers of the granted engine by a
one-hot AND-OR, so it never waits for an SRAM read. The worst case at the
pin adds up as follows.

============= ===============================================================
slow corner   part
============= ===============================================================
16.7 ns       two core cycles to the request register
12.5 ns       wait until a phy_clk edge samples the request, at most one
              period
12.5 ns       second synchronizer flop
about 0.8 ns  clock-to-output of the request flop and of the second flop,
              short wires
about 42.5 ns worst case at the pin
about 7.5 ns  margin to 50.0 ns
============= ===============================================================

The margin also covers the core_clk insertion delay (at most 2.7 ns) when
the boundary is taken at the clock pin rather than at the register. The
0.8 ns for flops and wire is an estimate: on the 140 MHz grade's trial
layout the part after the cycles came to 2.92 ns, since the synchronizer
sat about 510 um from the pin (see *The 140 MHz grade*), which at 120 MHz
would still leave 5.4 ns. It holds
only if the request register and both synchronizer flops sit beside the PHY
pins and the second flop drives the pin with no logic after it. The
TXVECTOR is held from edge core 2 until the PHY has taken it, and the phy
side loads it one phy_clk period after the first flop saw the request, so
its paths are bounded by a maximum delay of 10 ns. On the RTL the
testbench measures 29.4 to 41.5 ns at the pin over the 129 grants of its runs.

Receive status to BlockAck
~~~~~~~~~~~~~~~~~~~~~~~~~~

The BlockAck's last word must be in the PHY FIFO at most 8 core cycles after
the ``END`` record is registered. The scoreboard registers ``rxs_valid`` and
``rxs_data`` at the input, and that edge is cycle 0. The eight words are
written one per cycle on the BlockAck port of the PHY FIFO, which wins any
cycle it shares with the assembler.

===== =======================================================================
cycle word written (taken at the end of the cycle)
===== =======================================================================
0     ``END`` registered, then the agreement of the cached pair,
      ``fifo_empty``, an idle assembler, no other response pending
      or being built, the PHY side out of reset, and no PPDU claimed
      (``tx_claim``) decide between send and drop
1     word 1, frame control 0x0094 and duration
2     word 2, RA bytes 0 to 3
3     word 3, RA bytes 4 and 5, TA bytes 0 and 1
4     word 4, TA bytes 2 to 5
5     word 5, BA control with the TID, starting sequence control
6     word 6, bitmap bits 31:0
7     word 7, bitmap bits 63:32
8     word 8, FCS over words 1 to 7
===== =======================================================================

Nothing in this sequence waits for an SRAM. The duration is computed when
``OPEN_INFO`` arrives (the field minus SIFS and ``BA_DUR``, floored at 0), RA
is held from the two ``OPEN_RA`` records, and TA is the BSSID register of the
aggregate's VIF. SSN and bitmap come from the cached pair, which the last
``MPDU`` record may update as late as cycle -1. The FCS register takes one
32-bit CRC step per word in cycles 1 to 7, which is about six levels of XOR.
An assertion in ``ba_scoreboard`` checks that every accepted ``END`` leads to
eight writes within 8 cycles, unless a PHY reset abandons the response.

Payload rate
~~~~~~~~~~~~

The assembler writes one 32-bit word per core cycle, 480 MB/s, against the
PHY's peak of 16 bits at 80 MHz, 160 MB/s. The host side peaks at 400 MB/s.
The PHY FIFO holds 16 words, and the assembler keeps it topped up from the
payload buffer, so once a PPDU has started the PHY must never find it empty.
The workload run prints ``FIGURE phy_util_pct N``, the share of phy_clk
cycles between the first and last data beat of each PPDU in which a beat is
taken while ``phy_tx_ready`` is high. It must be 100, and it is 100 on the RTL.

Backoff engines
---------------

Every engine follows the counting, expiry, collision and draw rules of the
interface's *Transmit scheduling* section. Each holds this state.

============= ===== ========================================================
state         bits  use
============= ===== ========================================================
``cw``        10    contention window, ``2^ECW - 1`` with ECW clamped at 10
``backoff``   10    backoff counter
``k``         4     AIFS count since the medium became idle, saturating at
                    15
``retry``     4     retry count
``lfsr``      16    draw source, steps only on draws
``summary``   43    station, TID, MCS, MPDU count, PSDU length, airtime
``sum_valid`` 1     summary valid
``in_txop``   1     from grant until ``txop_done``
``expire``    1     expires at the next boundary
``cfg``       17    AIFSN, ECWmin, ECWmax, retry limit and enable, copied
                    at the configuration event
``cfg_seen``  1     copy of the configuration toggle
============= ===== ========================================================

The one-cycle decision at a boundary (decrement, zero detect, grant over all
engines) would be too deep if it started from the counters. Boundaries are at
least 9 us apart, so each engine registers one cycle ahead whether it will
expire at the next boundary::

   expire = enabled & sum_valid & !in_txop & !event_pending
            & (k + 1 >= AIFSN)
            & (backoff == 0 | (k + 1 > AIFSN & backoff == 1))

The arbiter then starts from flops (``expire`` and ``slot_en``) and takes
the first set bit in priority order, so engine 0 (VIF 0, VO) is ahead of
engine 4 (VIF 1, VO), which is ahead of engine 1 (VIF 0, VI). It counts one
collision per boundary with at least one loser.

On the edge after a boundary the winner sets ``in_txop``, and each loser
doubles its CW, counts a retry and draws. A loser whose retry count passes
its retry limit drops its head MPDU, clears its own ``sum_valid`` in the same
cycle, goes back to CWmin with retry 0, and draws. In the cycle after its
hold ends, an engine that sees ``txop_ok`` high goes back to CWmin with retry
0 without a draw, so each successful PPDU of a burst counts at once. When
``txop_done`` names the engine it clears ``in_txop``, doubles CW and counts a
retry if the last PPDU failed (with the same drop at the limit), and draws
again (post-backoff), whether or not its ring holds anything.

Every enabled engine counts on every idle boundary, with or without a
summary, and the summary gates only the expiry. An engine at zero without a
summary therefore expires at the first boundary after its summary becomes
valid. One case needs care. When a descriptor arrives for an engine whose
ring is empty, whose backoff is 0, which has no summary and no TXOP, while
the medium is busy, the engine draws a new backoff from its current CW (the
802.11 rule for a frame that arrives on a busy medium). The queue manager
signals this with ``enq_to_empty``.

Configuration writes and the summary freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``ENG_CFG`` write lands in the engine's ``engine_cfg`` on csr_clk and flips
its ``cfg_toggle``. The engine sees the toggle differ from ``cfg_seen`` and
takes the write as a configuration event, which copies the new fields, clears
its summary and its expiry flag, pulses ``cfg_event`` to the queue manager
and, if enable went from 0 to 1, loads CWmin, clears the retry count and
draws. The queue manager marks the engine's summary pending, so a new summary
is computed with the new TXOP limit. These rules decide when the event may
happen.

* The event never fires in a cycle with ``slot_en`` high. The grant at a
  boundary uses the state from before the write, and a write that becomes
  visible on a boundary takes effect one cycle later.
* From its grant until its PPDU is resolved (BlockAck or timeout) the engine
  is held, and its summary is frozen. Its event waits until the hold ends.
  The TXVECTOR captured on core edge 2 therefore always matches the summary
  that won, and a later write or enqueue applies to the next aggregate.
* An event cancels any summary computation in flight for that engine. A
  computation that finishes in the cycle of the event is dropped too. Only a
  computation started after the event may set the summary valid, so an old
  computation can never restore the old TXOP limit.
* When the hold ends the engine clears its own ``sum_valid``. The ring has
  just been dequeued, and the summary of the aggregate just sent must not be
  taken for the next one.

Between the PPDUs of a burst the engine is not held, so a write there clears
the summary, and the burst continues only with a summary computed under the
new limit.

TXOP control
------------

In the cycle after a boundary ``txop_ctrl`` sees ``grant_valid`` and, on
edge 2, raises ``tx_req``, registers the TXVECTOR (length, MCS, aggregate
bit), captures the summary, the engine and the TXOP start time, sets the
hold, and pulses ``fetch_start`` to the queue manager and ``asm_start`` to
the assembler. An assertion checks that the request is registered exactly
one cycle after ``grant_valid``.

When the PHY has taken the last beat (``tx_done``) the request falls and the
response timer starts (``RESP_TIMEOUT``). A received BlockAck with the
aggregate's TID resolves the PPDU with its SSN and bitmap, and the timeout
resolves it with nothing acknowledged. The queue manager completes the
acknowledged run at the head, goes on through the rest of the aggregate
without completing anything, and answers with the number of acknowledged
MPDUs, which ends the hold. At least one acknowledged MPDU, wherever it
stands, is a success. On the edge that ends the hold ``txop_ctrl`` sets
``txop_ok`` to the PPDU's outcome, which the engine takes at once.

The gap before a continuation or a BlockAck response is timed from
``phy_rx_end``. The slot timer's microsecond tick has no fixed phase to
that pulse, so ``txop_ctrl`` keeps a microsecond prescaler of its own that
each ``phy_rx_end`` restarts, and the request rises between SIFS and
SIFS + 1 us after it. Which ``phy_rx_end`` counts is the interface's rule
(*TXOP*). For a continuation ``rx_fresh`` marks one that came after the
carrier last rose and after our own last transmission. For a response
``resp_rx`` marks one that came after the last ``OPEN_RA_LO`` record, which
the scoreboard reports with the one-cycle pulse ``agg_open``; the carrier
does not clear it, since a response is sent whatever the medium shows, and
a carrier that joins another PPDU to the aggregate must not let that PPDU's
``phy_rx_end`` time the response.

After a success with a non-zero TXOP limit, ``txop_ctrl`` takes the engine's
new summary (trusted from the second cycle after the hold ends) and sends
the next PPDU SIFS after the BlockAck's ``phy_rx_end`` if the elapsed time
plus the new airtime is within ``limit x 32`` us. Otherwise it ends the
TXOP, and it also ends it when that ``phy_rx_end`` does not come within
``RESP_TIMEOUT``. A failure ends it at once. A PHY or DMA reset between
the PPDUs ends it too: ``txop_ctrl`` keeps ``reset_between`` from the first
cycle of a reset that it sees while the PPDU waits for its BlockAck or its
outcome, however short the reset, and takes no continuation after a PPDU
whose wait saw one; a reset seen after the outcome, up to the
continuation's request, ends the TXOP in that cycle. ``txop_done`` then
tells the engine the outcome of the last PPDU.

The elapsed time has a prescaler of its own, because the slot timer's tick
has no fixed phase to the request and a count of ticks can be up to 1 us
short. The edge that registers the first request sets ``elapsed_us`` to 1
and ``elapsed_cycles`` to 0. From then on ``elapsed_cycles`` counts to
``US_DIV`` and wraps, and each wrap adds a microsecond. On the edge that
would register the next request, ``elapsed_us`` is therefore the time since
the first request rounded up to whole microseconds, never less. A
``US_DIV`` written during a TXOP takes effect at once and can only round the
time up further.

``tx_busy`` is high while a TXOP runs, while a BlockAck response is pending
or being sent, and while the assembler is busy. It keeps the slot timer from
making boundaries from the cycle after it rises.

A PPDU and a response never share the PHY FIFO. Each side decides from
registers and sees the other's decision from the next cycle, so each one
that can decide in a cycle is told about the other in that cycle:

* The scoreboard sends only while ``tx_claim`` is low. ``txop_ctrl`` raises
  it from the cycle that decides a PPDU: ``grant_valid``, the one-cycle
  ``cont_claim`` that a continuation registers before its request, and the
  data request itself until it falls after the last beat.
  ``edca`` adds ``slot_en``, so an ``END`` on a boundary's own edge is
  dropped before the arbiter has registered a winner.
* The scoreboard's send (``ba_start``) keeps the slot timer from
  registering a boundary on the next edge, so an ``END`` one cycle before a
  boundary takes the medium as one sent earlier does through ``tx_busy``.
* A grant therefore never meets a pending response, which an assertion
  checks. A continuation checks ``ba_busy``
  both in the cycle that claims it and in the next, which registers its
  request, so a response owed by then goes first and the TXOP ends as a
  success.

A pending BlockAck response is sent when no PPDU is in progress, from its
aggregate's ``phy_rx_end`` as above, or ``RESP_TIMEOUT`` after its ``END``
(``resp_us``, counted on the microsecond tick while it is pending) when no
such ``phy_rx_end`` has come. Its request also waits until the builder has
written the eighth word (``ba_building`` low), which is what keeps
``tx_armed`` eight cycles ahead of it (see *Clock gating and idle power*).
It carries a legacy TXVECTOR of 32 bytes at ``BA_VECTOR``'s rate. Its
``tx_done`` pulses ``ba_resp_sent`` to the scoreboard.

Aggregates and summaries
------------------------

The queue manager keeps a pending bit per engine and computes summaries one
engine at a time, round-robin. An enqueue, a dequeue, a drop and a
configuration event set the bit. A held engine is skipped and stays pending.
An enqueue during an engine's own computation sets the bit again, so the
summary is computed once more.

A computation walks the ring from the head and takes the longest run with
the head's station, TID and MCS, within the limits of the interface's
*Aggregates* section. The first descriptor is always taken. Each MPDU adds a
subframe of ``4 + roundup4(length + 4)`` bytes. The airtime limit is tested
without a divider, because the first line holds exactly when the second
does::

   40 + 4 x ceil((22 + 8 x PSDU) / NDBPS) <= L
   22 + 8 x PSDU <= floor((L - 40) / 4) x NDBPS

The right side is computed once per walk (with 0 for a limit under 44 us),
and each step adds one subframe and compares. The airtime of the final PSDU
is then computed by a small iterative divider and written with the summary.
The longest airtime that can occur is a single 4,091-byte MPDU at MCS 0, a
subframe of 4,100 bytes and ``40 + 4 x ceil(32,822 / 26) = 5,092`` us, which
fits the 13-bit field. The queue manager rejects longer descriptors and
those of length 0 as they arrive, with status 2.

For example, take a VI engine with twelve 1,500-byte MPDUs at MCS 7
(NDBPS 260). Each subframe is 1,508 bytes. With a limit of 0 (5,484 us) all
twelve fit, a PSDU of 18,096 bytes and 2,268 us. When the host lowers the
limit to 47 (1,504 us), the right side becomes ``366 x 260 = 95,160``, so
the PSDU may not pass 11,892 bytes. The new summary holds seven MPDUs,
10,556 bytes and 1,340 us.

At the end of a walk the queue manager writes the summary, valid if the ring
is not empty. ``fetch_start`` reads the granted count of descriptors from the
head. For each one it issues one payload request (``ceil(length / 4)``
words) and, on the same handshake, one entry on the assembler's MPDU list,
with ``mpdu_last`` on the final one. On resolve it completes the leading
acknowledged MPDUs in order with status 0, counts the acknowledged MPDUs
behind them, and marks the engine pending.

Completions from the resolution, from head drops and from refused
descriptors share one output register in front of the completion FIFO, in
that order of priority. A descriptor is decided in its first cycle in the
enqueue register. A write goes to the ring memory at once, and the memory's
reads wait that one cycle. A refusal takes the output register if it is
free. Otherwise it stays in the enqueue register, marked refused, until the
register frees. Only the first cycle holds the ring memory, so a stalled
completion port holds the descriptor port but never the fetch, drop or
summary reads. The mark keeps a waiting refusal from turning into a write
when its engine is enabled or its ring drains, since such a write would meet
the reads that go on meanwhile.

A head drop is owed from the engine's ``drop_head`` until its completion
takes the output register (``drop_go``), and the dropped MPDU stays at the
head of the ring until then. The queue manager starts no walk of a ring with
a drop owed and discards one that finishes meanwhile. The engine cleared its
own ``sum_valid`` at the drop, so it is not granted until the drop has
completed, and the dequeue then marks it pending for a walk that starts
behind the dropped MPDU. With a stalled completion port this can take as
long as the host waits. We keep the head in the ring rather than take it
off at once, since that would need a second place for the drop's
completion, and the completions of the engine's later MPDUs would have to
wait behind it to stay in descriptor order.

A-MPDU assembly
---------------

For each list entry the assembler writes the delimiter word, then
``ceil(L / 4)`` payload words from its access category's buffer, with the
FCS inserted right after byte ``L``, then zero padding to a word boundary.
The delimiter's CRC-8 and the FCS follow the interface's *Aggregates*
section. The FCS is updated four bytes per cycle on the payload as it
passes, and a last word that holds both payload and FCS bytes is merged in
a one-word holding register. The assembler pops at most one payload word and
writes at most one FIFO word per cycle, and stalls only on an empty buffer
or a full FIFO. ``done`` pulses when the last word of the last subframe is
written.

On ``drain`` (PHY reset) it stops writing the FIFO but keeps taking list
entries and popping their payload words until the entry with ``mpdu_last``
has been consumed. On ``flush`` (DMA reset) it goes idle at once, since its
buffers and list are cleared.

Block-ack scoreboard
--------------------

The scoreboard works one registered record per cycle. It keeps the active
station/TID pair in registers (index, SSN, valid, bitmap, dirty) and applies
the window rule of the interface's *BlockAck responses* section to the cached
copy. The window shift moves the bitmap down by up to 63 places in one
cycle.

When a good ``MPDU`` record names another pair, the scoreboard reads the new
pair in cycle c, writes the cached entry back to ``u_seqno`` and
``u_bitmap`` in c+1 if it is dirty, and applies the waiting record to the
read data in c+2, three cycles in all. Later records wait in a four-entry
record FIFO with a bypass. The interface asks for 4 cycles after every pair
change, the first MPDU of an aggregate included, which leaves one cycle of
margin. Records with a bad FCS change nothing, not even the pair. ``END``
answers for the pair of the last good ``MPDU``, and an aggregate without a
good ``MPDU`` gets no BlockAck and is not counted as dropped. ``NAV``
records load the slot timer's NAV, and the ``BA_INFO`` and ``BA_BM`` records
give ``txop_ctrl`` the received SSN and bitmap.

The host sets up agreements through ``SB_CMD``. The command enters the
pipeline as a request on the same SRAM port and is served in the first cycle
with nothing in the input register or the record FIFO and no pair change
running. The scoreboard copies the command when it takes it. A write sets
SSN and valid and clears the bitmap in the SRAMs, and if the index is the
cached pair it does the same to the cache in that cycle and marks it clean,
so the next record of that pair sees the new SSN with a cleared bitmap. The
longest wait is a pair change with a full record FIFO, well inside the 40
csr_clk cycles that ``SB_CMD`` may stay busy.

After a core reset the scoreboard writes every entry of ``u_seqno`` invalid,
one per cycle over 256 cycles, and meanwhile drops status records and holds
``SB_CMD`` busy. The bitmaps are left as they are, because an agreement only
becomes valid through a host write, which clears its bitmap.

Memories
--------

======================== ==================================== ========== ==========================
instance                 macro                                clock      contents
======================== ==================================== ========== ==========================
``u_pbuf0..3``           ``RM_IHPSG13_2P_512x32_c2_bm_bist``  write dma, payload of VO, VI, BE, BK
                                                              read core
``u_ring0``, ``u_ring1`` ``RM_IHPSG13_1P_256x64_c2_bm_bist``  core       descriptor rings
``u_bitmap``             ``RM_IHPSG13_1P_256x64_c2_bm_bist``  core       bitmap per station and TID
``u_seqno``              ``RM_IHPSG13_1P_256x16_c2_bm_bist``  core       SSN (11:0) and agreement
                                                                         valid (12) per pair
======================== ==================================== ========== ==========================

The ring depth ``RD`` is the largest power of two not above
``512 / (4 x NUM_VIF)``, so 16 for 6 to 8 VIFs and 8 for 9 or 10. Engine
``e`` lives in ring memory ``e mod 2`` at address ``(e / 2) x RD + slot``.
With 6 VIFs each memory holds 12 engines of 16 entries, 192 of 256 words.
For example, engine 13 (VIF 3, VI) uses ``u_ring1`` at addresses 96 to 111. With
10 VIFs each memory holds 20 engines of 8 entries, 160 of 256 words. The
scoreboard stores are indexed by ``station x 8 + TID``.

Each SRAM output is registered by a flop at its pins with no logic between,
so a read issued on edge N is usable in the cycle after edge N+1. Masks are
tied high, BIST ports tied off, and the ``*_DLY`` pins tied to 1. The two
ports of a payload buffer never touch one address in the same cycle, because
the write side writes only words that the read side has freed and the read
side reads only words that the write side has published, both through Gray
pointers. In a ring memory an enqueue wins the port in its first cycle, and
a summary, fetch or drop read waits that cycle.

The read path leaves little room at the slow corner.

========================================== ==========
item                                       slow corner
========================================== ==========
core_clk period                            8.333 ns
SRAM clock-to-output                       6.60 ns
with the 5% derate                         6.93 ns
setup uncertainty                          0.25 ns
output flop setup and pin wire             about 0.2 ns
left                                       about 0.9 ns
========================================== ==========

The SRAM inputs need up to 1.38 ns of hold on addresses and 1.20 ns on data
at the slow corner, and 0.64 ns at the fast corner, at the largest slews.
Against a driver with about 0.4 ns clock-to-output at the slow corner, an
address pin needs about 1.0 ns of delay, one or two delay cells. About 480
input pins are affected, which costs about 16,000 um2 or 1.5% of cell area.
Their drivers sit at the pins with sharp edges, and SRAM clock pins may
arrive up to 0.3 ns early, which helps both the read and the hold. The kit's
fast view of the macros is characterized at 1.32 V and -55 C, the nearest it
has to the fast corner (-40 C).

Registers
---------

The register map, reset values and access rules are in the interface's
*Registers* section. ``csr_regs`` holds the global registers, the BSSIDs, the
scoreboard window and the AXI4-Lite slave. Each ``ENG_CFG`` word sits in its
own ``engine_cfg`` beside its engine. The engine sees a write within 3 core
cycles and copies its fields on core_clk at its configuration event, and the
queue manager and ``txop_ctrl`` read the TXOP limit directly. ``ENG_STAT`` is read
through a mux in the core domain that ``csr_regs`` samples on a later csr_clk
edge, with the ring occupancy filled in from the queue manager. A write to
``COUNTERS`` clears both counters through a pulse of one csr_clk cycle.

Clocks and modes
----------------

============= ====================== =========== ============ =============
clock         source                 func period shift period flops
                                                              (placed)
============= ====================== =========== ============ =============
``core_clk``  chip clock generator   8.333 ns    50 ns        7,586
``csr_clk``   chip divider, 1:2,     16.667 ns   50 ns        1,369
              rising edges aligned
``phy_clk``   baseband, async        12.5 ns     50 ns        126
``dma_clk``   host fabric, async     10.0 ns     50 ns        1,045
============= ====================== =========== ============ =============

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5%
OCV on cells and nets. core_clk and csr_clk are timed together as
synchronous clocks, so every path between them is an ordinary one-period path
of 8.333 ns with no synchronizer and no exception. The AXI4-Lite ports are
timed against csr_clk at the boundary. A signal that crosses between
csr_clk and core_clk is still registered on the receiving side before it is
used (configuration toggle, scoreboard toggles), which keeps the crossing
paths short.

Every other crossing is asynchronous and uses a two-flop ``sync_bit`` (the
request's two flops sit in ``phy_if`` itself, with their own resets), a
Gray-coded pointer through one ``sync_bit`` per bit, or held data qualified by
a synchronized toggle or request. These paths are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, never
by clock groups. Gray pointers are bounded by the shorter of the two periods,
and the TXVECTOR by 10 ns.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1 by case analysis, all four clock pins carry the
20 MHz test clock, every clock gate is open through its test enable, and
``test_mode`` hands the reset pins straight to the logic past the reset
synchronizers. Both modes use the same trees with no clock muxes and are
timed on them.

Resets
------

Each domain has its own active-low reset port. Both edges of every reset are
synchronized by a ``reset_sync`` in its domain, so no flop ever sees an
asynchronous assertion in functional use. Each side of a crossing is also
cleared by the other domain's reset, which reaches it only through a
``reset_sync`` on the local clock (``core_rst_in_dma_n``,
``dma_rst_in_core_n``, ``phy_rst_in_core_n``, ``core_rst_in_phy_n``).
Crossing logic therefore never changes asynchronously to its own clock. A
port that feeds a crossing holds its ready low while either side is in
reset, and the ready falls within the 3 edges that the interface allows.

The host is not reset with the block. ``dma_if`` counts, per access
category, the payload words still owed for requests that the host has
accepted, and only ``rst_dma_n`` clears that count. Each payload beat is
registered at the port before it is counted and written or dropped, so the
count and the drop decision see only flops. ``rst_dma_n`` comes from
the host fabric's own reset source, and the host cancels its accepted
requests with it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset alone
     - effect on traffic in flight
   * - ``rst_core_n``
     - Engines, rings, summaries, TXOP state, scoreboard cache and assembler
       are cleared, every agreement is cleared in the next 256 cycles, and
       descriptors in the rings are lost without completion. Both sides of the
       descriptor, request, completion, payload and PHY crossings are cleared,
       so ``phy_tx_req`` falls and the PHY aborts the PPDU. In the DMA domain
       each owed count is copied to a stale count. After the reset
       ``dma_pl_ready`` is high for those beats, which are taken and dropped
       until the count reaches 0. Only then is new payload written, and requests issued after
       the reset start clean. After the reset every enabled engine draws once.
   * - ``rst_csr_n``
     - Registers return to their reset values, so every engine sees itself
       disabled and stops counting. AXI transfers in flight are lost. A TXOP
       in progress runs to its end, because its engine is held. A scoreboard
       command in flight either completes or is lost, and at worst the
       scoreboard performs one extra read of pair 0 whose result is
       discarded. It never replays a write.
   * - ``rst_phy_n``
     - The PHY FIFO and the PHY side of every crossing are cleared, except
       the request synchronizer's first flop and the ``tx_armed``
       synchronizer, which only the core reset clears.
       ``txop_ctrl`` drops the request, fails the PPDU as a timeout and
       tells the assembler to drain. ``dma_if`` is not touched, so owed
       beats keep arriving and are written into the payload buffer as usual.
       The queue manager finishes issuing the PPDU's requests, and the
       assembler pops and discards its payload up to the last word
       requested. A pending BlockAck response is abandoned, and the
       scoreboard stops writing one it is building and sends none while
       the FIFO's core side is in reset. The retry starts
       from clean buffers, because ``tx_busy`` holds off the next boundary
       until the drain ends.
   * - ``rst_dma_n``
     - The DMA side of every crossing, the owed counts and both sides of the
       payload buffers are cleared, and descriptors and completions in the
       crossing FIFOs are lost. The host cancels the requests it had
       accepted. The queue manager stops fetching at once, ``txop_ctrl``
       drops the request and fails the PPDU, and the assembler flushes.

Some rules follow from the table. A register that another domain samples
directly is never cleared asynchronously. The csr_clk registers that the
engines read are cleared on a csr_clk edge by a reset whose assertion is
synchronized, so the clear is an ordinary timed change. After a core reset
the scoreboard takes the csr side's request toggle as already answered on
its first cycle, so the last command is never replayed. After a PHY reset
``txop_ctrl`` pulses ``ba_resp_sent`` for an abandoned response, so the
pending flag and ``tx_busy`` do not stay high, and the builder, which sees
the same synchronized reset as the FIFO's write side, writes none of its
remaining words, so none lands in the FIFO after the reset.

Clock gating and idle power
---------------------------

At least 85% of flops must sit behind clock gates, and the idle block (rings
empty, medium idle, timers running) may burn at most 15% of its sustained
standard-cell power. Gating 85% of the flops is not enough by itself,
because in idle the trunks and every ungated flop still toggle at full rate.

Gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en`` on the
test enable. A gate's enable means that some flop behind it may change in
this cycle. The trees have two levels of gates. A unit gate sits in the
first levels of each tree, and the register-bank gates of the RTL and of
synthesis hang below it. A unit gate's enable is the OR of the enables of
every gate below it, so it never holds back a bank that needs its edge.

============================== ========= ===================================
unit gate                      clock     banks below it
============================== ========= ===================================
one for each VIF               core      state and summary gates of its four
                                         engines
queue manager (main gate)      core      enqueue, write, read-tag, sequence
                                         and resolve gates, both small FIFOs
each single-port SRAM          core      macro clock, read-done flop, output
                                         register
payload buffer, read side      core      SRAM read port, landing queue
payload buffer, write side     dma       SRAM write port, write data
each DMA FIFO side             core, dma storage or output register
DMA side of ``dma_if``         dma       event, count and beat gates
register file                  csr       front end, registers, pulses,
                                         scoreboard window
engine configuration           csr       the 24 configuration words
PHY FIFO, core side            core      FIFO storage
============================== ========= ===================================

The arbiter, the TXOP controller, the slot timer, the assembler and the
scoreboard have one or two gates each, which serve as their unit gates.
The timers sit behind a gate that the microsecond tick opens, and the
engine groups open once per slot boundary. The pointer synchronizers and
control of each crossing are gated while the crossing is idle and are woken
by one synchronized busy bit per crossing, which is high while either side
has words or pointer changes in flight. The register file is gated except
for its AXI4-Lite front end. Every gate also opens while its unit's reset is
low. A reset held low from time zero has no falling edge, so in simulation
the flops behind a closed gate would otherwise keep unknown or zero values
(an engine then came out of reset with a zero LFSR).

The PHY-side TXVECTOR register follows the core's vector while no request
is up, so that it holds the new vector on the edge where ``phy_tx_req``
rises. ``txop_ctrl`` changes its vector only on the core edge that raises
``tx_req``, and holds it until the next request, so on that phy_clk edge
the vector has been steady since before the first synchronizer flop saw
the request. The register is clocked only while the core side is armed:
``tx_armed`` is high while a ring holds a descriptor, a grant or TXOP is
under way or a BlockAck is owed, and for 15 cycles after, so it stays high
until the request has fallen, and it reaches phy_clk through its own
synchronizer. It rises at least eight core cycles before every request,
against at most three phy_clk cycles (4.5 core cycles) for the
synchronizer. A grant needs a valid summary, and a summary needs a queued
descriptor. A continuation comes within a TXOP, which has kept
``tx_pending`` high since its grant. A BlockAck response raises
``tx_pending`` with its owed flag in cycle 1 after its ``END``, so
``tx_armed`` rises in cycle 2, and its request waits for the eighth word and
is registered no earlier than edge 10. Only the core reset clears
``tx_armed``, its synchronizer and the request synchronizer's first flop.
A request registered in the first cycles after a PHY reset therefore finds
the PHY side armed, and it reaches the pin on the first phy_clk edge after
the PHY side leaves its reset, which is the edge on which the register
loads. Two assertions hold this in every bench run.

The gating check lists these flops as clocked on every edge in the placed
netlist.

===== ========= ==============================================================
flops clock     group, and why it runs in idle
===== ========= ==============================================================
9     core      microsecond prescaler and tick, which open the timer gate
16    all       reset synchronizers (4 own, 4 cross-domain), which must follow
                the reset pins while their domain is gated
16    receiving busy synchronizers, one per crossing (3 DMA FIFOs, 4 payload
      side      buffers, PHY FIFO), which wake a gated crossing
2     phy       ``phy_tx_req`` synchronizer, because a gate in front would add
                phy_clk cycles to the 50 ns path
6     core      CCA, receive-end and transmit-done synchronizers, for the
                asynchronous inputs and the PHY's handshake
7     csr       AXI4-Lite front end and the scoreboard answer flag, which must
                see a new access or answer
2     phy       ``tx_armed`` synchronizer, which opens the vector gate
58              total (core 31, csr 9, dma 8, phy 10)
===== ========= ==============================================================

That leaves 0.6% of the placed flops ungated, so 99.4% sit behind clock
gates, well above the 85% limit. The SRAMs' read-done flops ran on every
edge until the unit gates came in, and now sit behind their unit gates.
The idle budget follows from the sustained figure. The workload run burns
8.86 mW of standard-cell power on the routed netlist of run signoff-6 at the
slow corner, so idle may use 1.33 mW. The idle run, with the registers of
ordinary use (120 core cycles per microsecond, 9 us slots), gives these
figures on the routed netlists. Signoff-6 has the core gate and the hub
described below.

========================================= ========= ========= =========
idle, slow corner                         signoff-2 signoff-4 signoff-6
========================================= ========= ========= =========
clock (trees, gates and buffers)          1.96 mW   1.00 mW   0.67 mW
flops                                     0.47 mW   0.31 mW   0.31 mW
other logic                               0.04 mW   0.04 mW   0.04 mW
total, standard cells                     2.47 mW   1.35 mW   1.02 mW
share of sustained (limit 15%)            27.4%     17.7%     11.5%
========================================= ========= ========= =========

The trunks above the unit gates were the largest item and kept the block
over its limit. On the routed netlist of signoff-4 the idle run splits as
follows (slow corner, idle activity):

=================================== ======= ======= ======= =======
idle clock power, mW                core    csr     phy     dma
=================================== ======= ======= ======= =======
trunk buffers above the unit gates  0.619   0.099   0.097   0.104
unit gates on the running trunk     0.037   0.001   0.002   0.009
flops that run in idle              0.143   0.019   0.027   0.028
=================================== ======= ======= ======= =======

The core trunk alone is 0.62 mW, and about 0.21 mW must go. So core_clk
gets one more level of gating, described next.

Idle clock hub
~~~~~~~~~~~~~~

core_clk runs from its pin in the middle of the north edge to a hub in the
middle of the core. The hub holds the core gate ``u_gate_core``, which sits above every core unit
gate, and the core_clk flops that must run in idle: the prescaler and
microsecond tick, the CCA, receive-end and transmit-done synchronizers, the
five busy synchronizers of the payload buffers and the descriptor FIFO, the
three reset synchronizers of core_clk. Everything else on core_clk hangs
below ``u_gate_core``. While every
core unit is idle the core gate is closed, so the core trunk, the unit gates
and everything below them stop, and only the hub and the trunk from the pin
to it run. The hub sits in the middle rather than at the pin because the
tree below the core gate then spans half the die at most, which the
insertion limit needs (see below), while the trunk to the hub is one wire of
about 0.8 mm with a few buffers.

A unit gate's enable is decided late in its cycle (up to 7.5 ns after the
edge at the VIF gates in signoff-4), across the die, while the core gate's
clock arrives early, at the root. So the core gate cannot take the unit
enables directly (that failed by up to 7.7 ns in trial h4). Its enable is
the OR of terms that each start at a flop or a pin:

- ``unit_idle``, one flop beside each core unit gate, clocked behind the
  core gate, that holds that gate's enable of the last edge, inverted. A
  unit that ran keeps the core gate open for one more edge. The flops reset
  to 0, so the gate is open on the first edge after core_clk's synchronized
  reset. A first version registered all unit enables in one hub flop,
  ``core_idle``, and missed timing at placement (design review C1).
- the wake terms of the hub: each unit enable term that reads a hub flop.
  These are the microsecond tick, the CCA, receive-end and transmit-done
  synchronizers compared with the units' own copies, the five busy bits,
  and the outputs of the three core_clk reset synchronizers.
- csr_clk: ``u_csr.core_wake``, a csr_clk flop that registers the enables of
  the register, pulse and scoreboard-window gates, so the core gate stays
  open for the two core_clk edges after any csr_clk edge that may change a
  register that the core reads. It sits on the csr_clk side because those
  enables come from AXI4-Lite inputs with 8.3 ns of input delay, which a
  core_clk flop would also sample at the core edge in the middle of the
  csr_clk cycle. The csr_clk reset, which clears those registers without an
  edge, is a term of its own.
- ``rxs_valid``, the only input that opens a core unit gate in its own cycle
  (the scoreboard latches receive status on the next edge).

Why no edge is lost: if no core unit gate was open on the last edge, no
flop below the core gate changed there. A unit gate can then open on this
edge only through a hub flop, a csr_clk register, a reset or ``rxs_valid``
that changed. Hub flops, resets and ``rxs_valid`` are in the enable
directly, and a csr_clk register changes only where its gate was open (seen
by ``core_wake``) or under the csr_clk reset. A synchronizer's first stage
is never read, so the wake waits for the second stage like the unit does.
The assertion ``a_core_gate`` in ``edca`` checks on every core_clk edge of
every bench run that no unit gate enable is high while the core gate is
closed. No latency changes: the slot boundary, the grant and the request
register are clocked exactly as before, and receive status opens the gate
in its own cycle. In the idle run the core gate is open on 2.7% of core_clk
edges, mostly for the microsecond tick.

The gate latches its enable while the clock is low, so an enable that rises
anywhere in the cycle opens the next edge, and an asynchronous reset makes
no runt pulse. The terms must arrive before the next edge at the root,
about 8.5 ns. The hub terms have about 2 ns of logic after registers
clocked at about 2.3 ns, and ``rxs_valid`` one gate after 3.3 ns of input
delay on top of the registers' mean arrival. The ``unit_idle`` flops start
at about 2.3 ns and reach the gate from up to 2.8 mm away, which we
estimated at about 4 ns to spare; the gate's enable is timed with every
other path in sign-off, which passed in run release-1.1. Hold at the gate is met by the 2 ns between the root and the
registers.

In shift mode ``scan_en`` opens the core gate like every other gate, the
four pins carry the 20 MHz test clock, and the hub flops are scan flops in
core_clk chains. No chain ends on a first synchronizer stage. Hold between
hub flops and their chain neighbours in the tree is repaired like any other
shift hold.

The hub's flops have no gate in front, so the tree builder would delay them
with buffers that run in idle (trial h1). They are therefore kept from the
builder: before the tree is built their clock pins are moved to a holding
net, the builder builds everything below the core gate as before, and then
the flow hangs the hub flops back on the root behind leaf buffers of eight
flops, a hub root buffer and a chain of small clock buffers that it places
beside them. The chain is sized with estimated parasitics so that the hub
arrives at the mean of the core_clk and csr_clk registers. Buffers are used
rather than delay cells, so that the hub scales with the tree between
corners. The gated branches below the core gate are balanced by the
builder against each other as before.

The core gate and the tree below it cost insertion. With the hub at the pin
and the trunk cells of signoff-4 (buf_8 and buf_4), the core_clk registers
came to a mean of 2.97 ns at the clock-tree stage, with five more tree
levels than before, against the 2.7 ns limit. Stronger trunk cells (buf_8
and buf_16, the builder's skew bound at 0.5 ns) took the mean to 2.74 ns,
and the hub in the middle of the core to 2.47 ns, with the latest register
at 2.58 ns. Power in those trunks no longer counts in idle, so the stronger
cells cost only sustained power.

csr_clk, phy_clk and dma_clk keep their structure. We expected about
0.75 mW of idle standard-cell power with the core trunk stopped. The routed
layout of signoff-6 gives 1.02 mW, 11.5% of sustained: the core trunk, the
pin-to-hub wire and the hub's buffers take 0.115 mW, but the stronger trunk
cells, which the flow gives every tree, raised the csr_clk, phy_clk and
dma_clk trunks from 0.30 to 0.47 mW in idle.

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

The two stages of a synchronizer must sit together, so that the first
stage's resolution time is not spent on wire. The core synchronizers that
run in idle are in the hub. Every other synchronizer, the gated pointer
synchronizers of core_clk included, is fenced around the spot where a first
global placement puts its second stage, and is placed again inside the
fence by the global placement that the tree is built on. Fences are
48 x 11.3 um, pushed off the SRAMs, and fences that overlap become one.
Every first stage is then set beside its second before legalization. The
hub's and the synchronizers' fences are removed once the tree is built on
them, since repair buffers on a fenced net would join its group, and later
stages only legalize. An own check reports the largest distance between the stages of any
synchronizer on the routed layout and fails above 50 um. In signoff-6 the
largest distance was 39.3 um (839 um in signoff-4).

The time left for a first stage to resolve is the setup slack from the
first stage to the second at the slow corner. In signoff-6 it is at least
7.24 ns on core_clk (of the 8.33 ns period), 8.61 ns on dma_clk, 11.34 ns
on phy_clk and 15.48 ns on csr_clk.

Floorplan
---------

The outline is fixed at release 1.2's die, 2,367.84 x 1,689.18 um
(3,999,708 um2), with the core 30 um inside it. It was sized for the netlist
of that release at 53% utilization of a 1.4:1 core, with every flop counted
at the size of its scan flop. Later netlists are placed in the same outline,
so a larger one runs at a higher utilization, which the floorplan reports,
and the die stays within the specification's 4.0 mm2.

Clock trees
-----------

Every tree must keep insertion delay within 2.7 ns and skew within 0.6 ns at
the slow corner, with the core_clk and csr_clk sinks measured as one group.
From the pins at the middle of the north edge the farthest core_clk sinks
are about 2.8 mm away (the south-east corner of the core is 1,151 + 1,659 um
from them).

A core_clk register reaches its clock through the trunk from the pin to
the hub, the core gate, the tree below it to a unit gate, the branch behind
that gate, a bank gate and a leaf buffer. The unit gates and the clock
request flops are the sinks of the tree below the core gate. Everything
behind a unit gate is one branch, and the bank gates are the branch's sinks.
The tree builder balances each branch against the rest of the tree. The
hub's flops are kept from the builder and hung back after it with their own
delay (see the idle clock hub above). A few register groups still come out
early, mostly flops behind one gate only. After the build, each net that
drives registers more than 0.3 ns ahead of the group's latest register gets
a buffer in front of them, until none is left. csr_clk's tree has no core
gate and starts at its pin.

================================================== =========== ===========
part of the core_clk and csr_clk trees, slow       signoff-4   signoff-6
================================================== =========== ===========
earliest register                                  2.06 ns     2.05 ns
latest register                                    2.61 ns     2.59 ns
insertion limit                                    2.7 ns      2.7 ns
skew, core_clk and csr_clk as one group            0.55 ns     0.54 ns
SRAM clock pins                                    1.96 to     2.10 to
                                                   2.13 ns     2.46 ns
================================================== =========== ===========

We build the trees first and then balance csr_clk against core_clk, padding
the earlier root with buffers until the mean insertions differ by less than
one buffer. This is the staged approach of the reference paper on
step-by-step clock-tree synthesis (its section on the synthesis flow),
applied to a divided clock against its master. The latest registers are
csr_clk's configuration words, behind the configuration gate, a bank gate
and the root's padding. SRAM clock pins may come up to 0.3 ns before the
registers of their clock, which helps the read setup and the input hold.
phy_clk and dma_clk have small trees in their own regions, started from pins
in the middle of their interfaces.

Hold is fixed by balancing first and by delay cells second. At the engine
array about 600 configuration bits (24 engines of 25 bits) go from csr_clk
flops to core_clk flops, so csr_clk leaves there arrive no earlier than
core_clk leaves, and those paths need no delay cells. The few paths from
core_clk to csr_clk (status readback, scoreboard response, counters) pass
through muxes and get delay cells where they need them. Hold-fix cells must
stay under 8% of standard-cell area, reported by cause. We expect about 1.5%
at the macro inputs (see `Memories`_), 1.5% at the 1:2 crossing and gated
branches, 1% in scan and 1% elsewhere, about 5% in all.

Scan
----

Flops are swapped for ``sg13g2_sdfrbp`` scan flops after the floorplan and
stitched by location after the first global placement. No chain crosses
clock domains, since the four trees differ in insertion delay, and within a
domain the order follows placement and gated branch. Chains are about equal
within each domain and none passes 500 flops.

The ``TX_HOLD`` flop of revision 1 is a spare and stays off the chains, as
the spares are. It drives the enable of the arbiter's grant gate, so a test
program holds ``rst_csr_n`` low during capture to keep it at 0.

The synthesis that set ``NUM_VIF`` counted 7,523 core_clk, 1,369 csr_clk,
1,045 dma_clk and 100 phy_clk flops, which need at least 16 + 3 + 3 + 1 =
23 chains. There are 26, and the stitcher gives the spare chains to the
domain with the longest ones. The first placement stitched a netlist of
later RTL with 10,126 flops (63 more on core_clk and 26 more on phy_clk).

=========== ====== ====== ================
domain      flops  chains flops per chain
=========== ====== ====== ================
core_clk    7,586  18     412 to 422
csr_clk     1,369  4      340 to 343
dma_clk     1,045  3      347 to 349
phy_clk     126    1      126
total       10,126 26
=========== ====== ====== ================

The two flops of a synchronizer stay next to each other in their chain,
first stage then second, so the first stage drives only the second, and a
chain never ends on a first stage. ``scan_en`` gets a buffer tree, and
``test_mode`` bypasses the reset synchronizers. If a domain grows past 500
flops per chain, it gets one more chain and the scan port count grows with
it.

Spare cells
-----------

A fix after tape-out should need new metal only, so the layout carries
groups of unused kit cells that such a fix can wire in. Each group has the
cells that a small logic change needs, in two rows of about 31 um:

=================== ===== ==================================================
cell                count use in a fix
=================== ===== ==================================================
``nand2_1``         2     any two-input function with the inverters
``nor2_1``          2
``a21oi_1``         1     an extra term in an enable or a next-state
``o21ai_1``         1
``inv_2``           2     polarity, or a small driver
``buf_4``           1     a driver for a long new wire
``mux2_1``          1     a select, or a hold loop around a flop
``xor2_1``          1     a compare or a toggle
``dlygate4sd3_1``   1     a hold fix on a changed path
``sdfrbp_1``        1     a new state bit, with reset and scan pins
``tiehi``           1     a constant 1 for a fix
``tielo``           4     holds the inputs of the group low
=================== ===== ==================================================

That is 18 cells and 230 um2 a group. There are 80 groups, 1,440 cells and
about 18,400 um2, 1.5% of the standard-cell area. We sized the count so
that most registers of the units that late fixes usually touch have a group
within 150 um of wire (Manhattan), and every register has one within about
500 um. A small fix then needs no new buffer on its wires at the slow
corner. Doubling the count would cost 1.5% more area and leakage for a
reach that only a larger change needs. ``make check-spare-cells`` reports
the reach by unit.

The groups sit on an even grid of 8 by 5 over the core, 40 groups 288 um
apart across and 326 um apart up the core, and 36 more go among the
registers of the units that late fixes usually touch: 8 each in
``csr_regs``, ``ba_scoreboard`` and ``phy_if``, and 6 each in ``txop_ctrl``
and ``contention_arbiter``. Four more sit by the clock gates, two beside
the hub and two over the unit gates, for a change to an enable. No group
touches the SRAMs and their halos, the hub, the synchronizer fences or
another group. A grid group moves, in steps of 10 um, to the nearest place
where the first placement left the cells in a 30 um window at 45% density
or less, so it takes room that the logic didn't need. A unit or clock-gate
group takes the least dense place within 60 um of its target, so that it
stays in its unit. The density counts the SRAM halos as full, which keeps
groups out of the pin channels between the SRAMs, where the hold-fix delay
cells go.

The groups are made after the first global placement and before the
incremental placement that the clock trees are built on, fixed there so
that the logic settles around them. The first legalization, at scan
stitching, moves them off the tap cells, and they are fixed again from then
on. Every input is tied low through the group's ``tielo`` cells, no more
than 8 pins on a tie, so that no input floats and no gate draws current.
Outputs are left open. With ``RESET_B`` low the flop holds 0 from power-up.

Each spare flop's clock pin is connected to the output of the unit gate
above the nearest register (of the group's own unit for the unit groups),
so it costs no clock power in idle and a fix that needs a flop of that unit
finds one already on its clock. Every unit gate with 16 or more registers
then takes the nearest spare flop from a gate that has two or more, so each
sizeable branch on every clock has at least one. A spare flop sits level
with the bank gates, so it is clocked up to about 0.3 ns ahead of the
unit's registers at slow: a fix through it loses that much setup on its
input path and gains it on its output. A fix that needs clock edges that
its unit gate does not give adds the term to that gate's enable with the
spare gates (on core_clk also to the core gate's wake terms), because the
spare mux can hold a flop but never add an edge. The extra edges change no
register, since the unit gates only save power. Spare flops are left off
the scan chains.

The cells are named ``spare_gN_CELL_K`` (group, kind, index) and their tie
nets ``spare_gN_tielo_K_net``. Repair and every later stage keep the gates,
the ties and the tie nets (they are marked don't-touch), and the filler
goes around them. The flops stay free of the mark, since a don't-touch flop
stops the tree builder. A fix clears the marks on the cells and nets it
uses and sets them again afterwards, because the layout database refuses to
connect or cut a marked object. Every stage after placement fails if the
count of spare cells differs from the one the placement recorded, and
``make check-spare-cells`` checks the routed layout: every group complete
and within 50 x 15.2 um, every input tied within its group, every output
open, every flop behind a clock gate, and a spare flop on every unit gate
with 16 or more registers.

Revision 1: transmit hold
-------------------------

Release 1.3 adds ``CTRL.TX_HOLD`` and a revision field in ``STATUS[31:24]``
(see *Transmit hold* in the interface). An access point needs to stop new
TXOPs for a quiet period or a channel switch, and today it can only clear
``CTRL.enable``, which stops the engines' counting and refuses every
descriptor with status 2. When it is set again the engines resume with their
backoff counts. The revision field lets a driver tell release
1.2 parts from later ones. The change is made in metal only on release
1.2's layout, so every base layer stays as it was and the part needs new
masks for the wiring alone.

The RTL change is the smallest that gives the behaviour:

============================ ================================================
unit                         change
============================ ================================================
``csr_regs``                 ``cfg_tx_hold``, one flop on the register
                             file's unit clock, loaded by a write to ``CTRL``
                             bit 1; ``CTRL`` and ``STATUS`` read-back
``contention_arbiter``       the grant registers' gate enable becomes
                             ``(slot_en & ~tx_hold) | grant_valid``; the
                             clock request keeps the raw boundary
``edca``                     ``cfg_tx_hold`` from ``csr_regs`` to the arbiter
============================ ================================================

The hold works through the grant registers' clock gate. At a boundary
``grant_valid`` is always low, since boundaries are a slot apart and
``grant_valid`` is a one-cycle pulse after one, so the grant, collision and
``grant_valid`` registers already hold 0 and a closed gate gives the same
result as a boundary without a winner. The engines see neither a grant nor
a collision, keep counting, and stay expired at backoff 0. Because
``tx_hold`` is a csr_clk register read by core_clk logic and every csr_clk
edge is a core_clk edge, the path is timed as any other csr-to-core path,
with a full core_clk period.

In the gates the change takes twelve spare cells from four groups and
moves two pins of existing cells, and nothing else in the layout changes.
Release 1.2 has no spare flop on the ``regs`` gate of ``csr_regs``, so the
new flop is the spare on the unit gate above it, whose enable covers every
write, and a spare mux holds it when the write is to another address. Its
``RESET_B`` leaves the group's tie for the csr reset of the ``CTRL.enable``
register beside it, so the flop clears with the csr reset. The read-back
ORs one term into the next state of the ``rdata`` register for bit 1 (a
``CTRL`` read with the flop set) and for bit 24 (a ``STATUS`` read). Each
term includes the accepted read (``read_go``), because ``rdata`` also loads
on other edges (the ``ENG_STAT`` data one cycle after its read). No single
net of release 1.2 decodes a ``CTRL`` read, since its read mux merges that
decode with ``CTRL.enable``, but two nets of the decode are low together
exactly for that address and a spare NOR2 joins them. ``STATUS`` has its
own decode net.

====== ===================================== ===============================
group  cells used                            job
====== ===================================== ===============================
g40    ``sdfrbp_1``, ``mux2_1``,             the hold flop and its hold
       ``nand2_1``, ``buf_4``                mux, the grant gate's new
                                             enable term, a driver for the
                                             read-back
g46    ``nor2_1``, ``nand2_1``, ``buf_4``    ``CTRL`` decode, and with the
                                             flop, beside the read decode
g74    two ``nor2_1``, ``inv_2``             the ``CTRL`` term into
                                             ``rdata[1]``
g70    ``inv_2``, ``o21ai_1``                the ``STATUS`` term into
                                             ``rdata[24]``
====== ===================================== ===============================

The arbiter's gate enable in release 1.2 is a NAND3 of ``~slot_en``,
``~grant_valid`` and the reset. Its ``~slot_en`` input moves to the new
NAND2 of ``slot_en`` and the flop's inverted output, which gives the RTL's
``(slot_en & ~tx_hold) | grant_valid``. The two ``rdata`` registers take
their next state from the new gates instead of the old ones, which now
drive the new gates. ``flow/eco/tx_hold.tcl`` lists every spare and every
pin that the change connects, the ECO stage routes only the nets whose
pins changed, and ``make check-spare-cells`` checks that every other spare
is still tied. The new paths need no repair: on the released layout the
worst of them has 1.33 ns of setup at the slow corner (a ``STATUS`` read
from ``axil_araddr``) and 0.24 ns of hold at the fast corner (the flop's
own hold loop), in both modes, with sign-off's wire RC (run release-1.3).

The 140 MHz grade
-----------------

The 140 MHz grade (level ``edca140``) is the same block at a faster core
clock: core_clk at 7.142 ns and csr_clk at 14.284 ns, still 1:2 with
rising edges aligned, phy_clk and dma_clk as they are, and every port
budget in ns as for the 120 MHz part. Function, interfaces, outline, pins
and every other target stay the same, so the chip can take either part.
Both grades read the same constraints, which take core_clk's period from
``CORE_PERIOD_NS``, and ``make edca140`` builds every layer from this
checkout in ``build/edca140``. Release 1.3 is built and signed off as
before.

Budgets at 140 MHz
~~~~~~~~~~~~~~~~~~

==================================== =============== =============== ============================== ==============================
item                                 120 MHz         140 MHz         trial (grade140-trial-1)       closed (signoff-140-1)
==================================== =============== =============== ============================== ==============================
slot boundary to ``phy_tx_req``,     50.0 ns         42.85 ns        26.9 to 39.1 ns on the RTL     26.9 to 39.1 ns at gate level,
6 core cycles from the ``slot_en``                                   (run bench140-1), 42.20 ns     40.87 ns worst case on the
register                                                             worst case on the layout       layout
two core cycles and two phy_clk      41.7 ns         39.3 ns
periods
left for the layout's part           8.3 ns          3.57 ns         2.92 ns                        1.729 ns
BlockAck word 1 at the PHY pins,     79.2 ns         76.8 ns         52.6 to 75.9 ns on the RTL,    52.6 to 75.9 ns at gate
2 core and 5 phy_clk cycles                                          79.8 ns worst on the layout    level, 77.4 ns worst on the
                                                                                                    layout
SRAM read: period less uncertainty   8.08 ns         6.93 ns         -0.375 ns, 128 endpoints       +0.079 ns
and 6.93 ns clock to output
AXI4-Lite: 8.3 ns outside, logic     7.87 ns         5.56 ns         +0.90 ns in, +3.56 ns out      +0.636 ns in, +2.940 ns out
within csr_clk less uncertainty
csr_clk to core_clk, one core cycle  8.333 ns        7.142 ns        +0.403 ns                      +0.417 ns
receive status, 3.3 ns outside       4.78 ns         3.63 ns         +0.221 ns (``rxs_valid`` to    +0.446 ns setup, +0.067 ns
                                                                     the core gate's enable)        hold
==================================== =============== =============== ============================== ==============================

The grant bound counts from the core_clk edge at the ``slot_en`` register,
as the slot boundary is defined. The phy_clk insertion delay then cancels,
since the wait for a phy_clk edge at the synchronizer is at most one period
whatever the tree's latency, and the core_clk insertion delay cancels down
to the skew between ``slot_en`` and ``u_txop.tx_req``. What the layout adds
is that skew, the request's wire to the first synchronizer flop, that
flop's setup and the second flop's clock to the pin: 2.92 ns on the trial
(0.16, 0.64, 0.47 and 1.65 ns at slow), which leaves 0.65 ns. Counted from
the core_clk pin instead, the trial reads 44.7 ns, over the bound, and no
placement of the flops brings that reading under it at 140 MHz. Both
synchronizer flops sit about 510 um from the east edge in the trial, with
two inverters and a buffer after the second. The grade's placement
therefore fences ``tx_req`` and the synchronizer at the PHY pins as the
plan's *Slot boundary to transmit request* asks, which brings the layout's
part to 1.729 ns (skew -0.032, wire 0.544, setup 0.425 and clock to pin
0.793 ns on the closed layout, ``make edca140-phy-latency``).

The bench's bound on BlockAck word 1 at the PHY pins is a cycle count on
runs without cell delays, and the RTL can reach it exactly. The layout adds
the busy crossing's wire and setup and the ``phy_tx_data`` flops' clock to
the pins, 3.05 ns on the trial, where those flops are placed about 2.2 mm
from their pins (the same at 120 MHz). The specification's bound, the last
word in the PHY FIFO by cycle 8, holds exactly, on the RTL and on the
routed netlist (``make edca140-ba-latency``). The grade places the phy
side of ``phy_if`` at the east edge, which brings the layout's part to
1.495 ns, and the integration notes give the chip the layout's figure.

What fails and how it closes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial (run grade140-trial-1) built the grade with the flow as it is and
only the period changed. It misses two targets, and nothing else: the
payload buffers' reads miss setup at slow, and the latest core_clk and
csr_clk register arrives at 2.854 ns, over the 2.7 ns insertion limit.
Every other path class keeps at least 0.22 ns of setup at slow and
0.096 ns of hold at fast.

*Payload buffer reads* (128 endpoints, -0.375 ns at ``u_pbuf3``). The
macro's clock to output is 6.60 ns at slow, 6.93 ns with the 5% derate,
against 6.93 ns of period left after the uncertainty, and the capture
register is a scan flop with 0.33 ns of setup. The tree clocks the macro
pin about as late as its capture flops, so it adds nothing. We looked at
four ways to close it:

============================== ============ ===================================================
way                            gain         what it costs
============================== ============ ===================================================
macro clock early: the read    about 0.9    SRAM input setup (1.64 ns left at slow) loses the
side's SRAM gate fed from the  times the    advance; input hold at fast gains it; an SRAM pin
unit gate's first level        advance      0.6 ns ahead of the latest register sits at the
                                            skew bound
capture flops late: delay on   little       the trial's capture flops already sit within
the branch behind                           0.07 ns of the latest register, or past it
``u_sram.u_gate_out``
capture flops without scan     0.13 ns      128 flops off the chains, so the read data of the
(``sg13g2_dfrbp_1``)                        payload buffers is no longer observed by scan
read of two cycles             a whole      one word every two core cycles, 280 MB/s: the
                               cycle        assembler's rate of one word per cycle is lost,
                                            ``dma_pl_ready`` follows the slower drain, and the
                                            RTL changes
============================== ============ ===================================================

The closure takes the first. On the trial's numbers the read's slack is
about -0.188 + 0.905 K - M ns, with K the capture flops' clock arrival and
M the macro pin's (both late, as the clock-tree check reports them), and
the common point stays at the first level below the unit gate. With the
capture flops at the latest register and the macro pin 0.57 ns ahead of
it, the read keeps about +0.13 ns at a latest register of 2.65 ns. The
tree stage today pads every SRAM clock pin back to no more than
``CTS_SRAM_EARLY`` (0.3 ns) ahead of its clock's mean, in steps of about
0.1 ns, which would leave the read at +0.03 ns or less. For the grade the
payload buffers' B_CLK pins therefore get their own floor, the latest
register less 0.60 ns, are padded with a finer cell toward the latest
register less 0.57 ns, and must stay ahead of the latest register less
0.50 ns. The window is about one step of today's pad cell wide, so the
clock-tree check reports each payload B_CLK pin's lead over the latest
register and fails it outside 0.50 to 0.60 ns. The scan-free capture flop
stays in reserve, and the read of two cycles is not used. The rings',
bitmap's and sequence store's reads keep 0.69 ns with the macros clocked
as today.

*Insertion delay* (2.854 ns against 2.7 ns). The latest register is a
csr_clk configuration word behind 1.17 ns of root padding, which balances
csr_clk's mean against core_clk's. core_clk's tree came out 0.22 ns later
than at 120 MHz from the same flow, and the tree stage run on both
placements at both periods puts 0.13 to 0.19 ns of that on the grade's
placement and 0.02 to 0.09 ns on the period at the tree stage. phy_clk's
tree, whose period did not change, is 0.13 ns later on the grade's
placement too, so the sinks' spread after timing-driven placement at
7.142 ns is the main cause. The builder spent no skew on timing in any of
these runs. The fitted layer RC of the tree stage (run estimate-rc-1) took
the trial placement's latest register to 2.489 ns at sign-off. csr_clk's
root is still padded until the two means meet, and on the closed layout
the eleventh pad, taken right at the bound of half a pad, sets the latest
register (see *The closed layout*). The csr_clk to core_clk path carries
2.04 ns of hold delay cells on the trial, so any change of csr_clk's
padding reaches its setup directly.

*Estimates before routing.* Repair at placement acts on the placement
estimate, which at 140 MHz flags 196 of the 200 worst failing endpoints of
the extraction and reads reset and clock-gate paths 0.2 to 1.0 ns too
slow (run estimate-rc-1). The grade's stages take the metal layers'
resistance and capacitance fitted from that extraction (``LAYER_RC`` in
``flow/edca140.mk``), repair to the flow's margin, and close setup on the
extraction in the ECO stage as the 120 MHz part does.

The closed layout of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closed layout of release 1.4 (run eco-140-2, sign-off run signoff-140-1) was built
this way. The tree stage hangs each payload buffer's SRAM read gate on the
first tree buffer below the unit gate and pads the B_CLK pin with small
buffers toward 0.57 ns ahead of the latest register. On the extraction the
ECO stage then sets the B_CLK paths and the read's capture clocks again by
resizing their buffers and adding pads where they help, with the read's
own worst slack as the aim. It measures each lead against the latest
core_clk or csr_clk register outside the capture flops, keeps that
register where it found it, and holds the capture flops a guard behind it
(20 ps before routing, 5 ps after). Delaying the capture flops turned out
to be useful for one unit after all. u_pbuf1's flops sat 0.134 ns ahead of
the latest register, and a pad in front of its capture gate took its read
from -0.021 to +0.074 ns for +0.156 ns of scan-input hold at fast (finding
H1).

================================ ==================================================
figure, signoff-140-1            closed layout
================================ ==================================================
setup at slow                    +0.079 ns, a payload buffer read (u_pbuf1)
hold at fast                     +0.089 ns at sign-off; +0.049 ns over every
                                 endpoint, a scan input with ``scan_en`` at 0
latest register                  2.685 ns, a capture flop of u_pbuf2 (2.676 ns,
                                 csr_clk's ``g_cfg[9].u_cfg.cfg[22]``, outside
                                 the capture flops)
B_CLK leads                      0.545, 0.510, 0.563 and 0.589 ns
skew, with the SRAM clock pins   0.351 ns, 0.589 ns
================================ ==================================================

The latest register is set by csr_clk's root padding. Eleven pads of
0.10 ns bring csr_clk's mean to 2.605 ns against core_clk's 2.539 ns on the
extraction, and core_clk's own latest register outside the capture flops is
2.620 ns. One pad less would lower the reference by 56 ps and put u_pbuf0's
and u_pbuf1's leads under the window, and their B_CLK pins cannot come
earlier than the first tree buffer, so the pads stay. This leaves 15 ps on
the insertion limit and 10 ps on u_pbuf1's lead, which the README lists.

Costs against the other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ===========================================================
target                      effect of the closure
=========================== ===========================================================
skew, 0.6 ns                the payload buffers' clock pins lead the latest register
                            by 0.50 to 0.60 ns, at the bound when counted as sinks
                            (0.589 ns on the closed layout); the own check holds the
                            other SRAM pins to 0.3 ns before the earliest register
insertion delay, 2.7 ns     the latest register at 2.685 ns on the closed layout; the
                            early macro pins add nothing to it
hold-fix cells, 8%          1.95% on the closed layout (2.19% on the trial)
idle power, 15% of          no clock gate moves or opens more often; 11.5% on the
sustained                   closed layout (11.9% on the trial)
one word per core cycle     unchanged, since the read stays one cycle
=========================== ===========================================================

The closure changes the tree stage and its settings for the grade alone,
set on ``make edca140``'s command line, so that the 120 MHz part's flow
through placement, which CI checks, stays as it is.

Release 1.5: both levels laid out again
---------------------------------------

Release 1.5 repairs nine faults seen at the ports (the BlockAck response
path, the outcome of each PPDU of a TXOP, the TXOP limit and refusals on a
stalled completion port). They change the base layers, so both levels are
laid out again from this checkout: the 120 MHz part with the stages that
the grade uses at 8.333 ns, without the grade's settings, and the grade as
before. Release 1.3's change in metal only (``flow/eco_metal.tcl`` and
``flow/eco/tx_hold.tcl`` on release 1.2's layout) is no longer built. Its
scripts stay in the tree and run at commit 53795af.

The 120 MHz part's first layout from this checkout put csr_clk's registers
about one root pad behind core_clk's, as the grade's did before its ECO
trimmed them: its latest register read 2.831 ns on sign-off's parasitics.
The ECO stage now does at both grades what it did for the grade alone. It
takes pads off csr_clk's root while csr_clk's latest register is over half
a pad behind core_clk's, and then resizes the buffers on the path to the
latest register outside the capture flops, one at a time, while that is
over 2.68 ns. On the part's routed database these two steps took the
latest register from 2.832 to 2.677 ns on the extraction. The grade's
layout does not reach the second step (2.651 ns).

================================ ========================= =========================
figure, run release-1.5          120 MHz part              140 MHz grade
================================ ========================= =========================
setup at slow                    +0.498 ns                 +0.042 ns, a payload read
hold at fast                     +0.092 ns                 +0.092 ns
latest register                  2.677 ns                  2.646 ns
skew, with the SRAM clock pins   0.427 ns, 0.553 ns        0.357 ns, 0.602 ns
B_CLK leads                      not used                  0.560, 0.602, 0.543,
                                                           0.541 ns
================================ ========================= =========================

The grade's u_pbuf1 lead and its skew with the SRAM clock pins are 2 ps
over their bounds, and its read 8 ps under the own bound of 0.05 ns. Both
stand in the pending list with their cause.

Release 1.6: both levels laid out again
---------------------------------------

Release 1.6 repairs a grant in the first cycles after a PHY reset and a
head drop that waits for the completion port (see *Resets* and *Aggregates and
summaries*). Both change the base layers, so both levels are laid
out again from this checkout with the stages of release 1.5 and the
changes below.

The repaired RTL synthesizes with 13 inferred clock gates where release 1.5
had 76, since synthesis now leaves the enables of the DMA descriptor FIFO's
storage and the CSR write data as multiplexers. On the grade's new
placement the tree builder put one more level of sg13g2_buf_8 between the
core gate and the unit gates, and core_clk's mean insertion came to
2.83 ns on the estimate (2.55 ns on release 1.5), with the latest register
at 2.91 ns after the ECO stage. The grade's tree stage now gives every tree
buffer that drives only tree buffers and clock gates the strongest tree
cell (``CTS_TRUNK_BUF``), which took the mean to 2.63 ns.

A pad on a B_CLK pin moves it by about 0.1 ns, as much as the pin's window
is wide, and the first tree buffer behind the unit gate, where release 1.5
hung the SRAM read gate, also clocks the capture flops. Each read gate now
hangs on the unit gate's output through a driver of its own
(``PBUF_DRIVER_BUF``, sized at the tree stage to the lead nearest
``PBUF_CLK_AIM``), so a resize of the driver moves B_CLK alone, in steps of
10 to 40 ps.

The ECO stage changed in four ways. A pad comes off csr_clk's root also
while csr_clk's latest register is past the aim of 2.675 ns (on the 120 MHz
part one late core_clk hub flop, which the next step brings in, had kept a
pad on every csr_clk register, 2.704 ns at sign-off). The latest register is
trimmed by the register that a resize aims at, as long as no other register
becomes later, so registers on other branches within a picosecond no longer
stop it. The payload pass judges each edit by the cost of all four units.
The pass after routing runs twice, on the wires that the first one left.

================================ ========================= =========================
figure, run release-1.6          120 MHz part              140 MHz grade
================================ ========================= =========================
setup at slow                    +0.879 ns                 +0.075 ns, a payload read
hold at fast                     +0.094 ns                 +0.084 ns
latest register                  2.646 ns                  2.696 ns, a capture flop
skew, with the SRAM clock pins   0.452 ns, 0.481 ns        0.307 ns, 0.555 ns
B_CLK leads                      not used                  0.526, 0.555, 0.522,
                                                           0.547 ns
================================ ========================= =========================

Both levels pass every own check. The grade's latest register is a
capture flop of u_pbuf0's read at 2.696 ns, 4 ps inside the insertion
limit: routing the nets that the ECO stage touches moved the capture flops
up to 50 ps later than the pass before routing left them, and with the
trunk in its strongest cell no resize brings them back in.

Release 1.7: both levels laid out again
---------------------------------------

Release 1.7 ends a TXOP at a PHY or DMA reset between its PPDUs (see *TXOP
control*). The change is one flop and its terms in ``txop_ctrl`` and
changes the base layers, so both levels are laid out again from this
checkout with the stages and settings of release 1.6; no constraint or
flow script changed. Synthesis infers 76 clock gates again, as it did for
release 1.5, where release 1.6 had 13.

================================ ========================= =========================
figure, run release-1.7          120 MHz part              140 MHz grade
================================ ========================= =========================
setup at slow                    +0.696 ns                 +0.052 ns, a payload read
hold at fast                     +0.097 ns                 +0.098 ns
latest register                  2.641 ns                  2.509 ns
skew, with the SRAM clock pins   0.378 ns, 0.403 ns        0.363 ns, 0.585 ns
B_CLK leads                      not used                  0.574, 0.564, 0.585,
                                                           0.519 ns
================================ ========================= =========================

Both levels pass every own check. The grade's payload read of u_pbuf3 has
2 ps over the own bound of 0.05 ns, and its B_CLK leads sit 15 to 19 ps
inside their window at the edges.

Protocol models
---------------

The block-ack window rules and the scoreboard's read-modify-write pipeline
are model-checked in Murphi, each model at the smallest size at which
requests still collide. ``make model`` runs both outside CI.

The window model follows one station/TID pair through 8 sequence numbers
with a 2-bit bitmap. The originator sends aggregates within its window,
waits for the BlockAck and sets the agreement up again through the host,
and the scoreboard takes records in order and serves the host's write only
when no record waits. Pairs share no state at this level, and two pairs
gave over 300 million states, so switching pairs is left to the pipeline
model. The model checks that the scoreboard's SSN never passes the oldest
MPDU the originator still owns, that no set bit stands for an MPDU that was
not delivered, that one exchange at a time is on the medium, and that
traffic can always drain. A message that the current state does not expect
is an error.

The pipeline model follows the scoreboard cycle by cycle with 2 pairs, 4
sequence numbers and a 1-bit bitmap: the input register, the four-entry
record FIFO with its bypass, the cached pair with its write-back, the
SRAM's two-cycle read and host requests on the same port. The window
arithmetic at full width is left to the RTL runs. Against a reference table
updated in record order, the model checks the contents of every BlockAck,
host reads and the SRAM contents whenever the pipeline is quiet, one access
per port per cycle, no record FIFO overflow, every ``END`` decided on
arrival, and that every host request is served in the end.

============== ================================ ========= ================== ========
model          size                             states    run time           result
============== ================================ ========= ================== ========
window         1 pair, 8 sequence numbers,      35,769    under 1 s          no error
               2-bit bitmap
pipeline       2 pairs, 4 sequence numbers,     1,124,352 153 s, 2 min 44 s  no error
               1-bit bitmap                               with the liveness
                                                          check
============== ================================ ========= ================== ========

Writing the models forced these decisions, which the scoreboard section
and the interface now state.

* A host request is served only in a cycle with no record in the input
  register or the FIFO and no pair change running. A write to the cached
  pair updates the cache and the SRAM in the same cycle.
* A pair change takes 3 cycles. The model passes with records 3 cycles
  after a pair change, so the interface's 4 leave one cycle of margin.
* The spacing counts every good ``MPDU`` whose pair differs from that of the
  previous good one, the first of an aggregate included.
* Records with a bad FCS change nothing, and ``END`` answers for the last
  good ``MPDU``. Without a good ``MPDU`` there is no BlockAck and nothing is
  counted as dropped.
* A BlockAck is built only into an empty PHY FIFO with the assembler idle,
  no other response pending or being built, the PHY side out of reset and
  no PPDU decided, and is otherwise dropped and counted. Its TID, SSN and
  bitmap are captured at ``END``.
* The model's originator drops a BlockAck that arrives while it is setting
  the agreement up again. This is an assumption about the other station,
  not a rule of the block.

Each counterexample the models produced, and the directed case of the
testbench's ``blockack`` run where it applies, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - counterexample
     - directed case
   * - The host sets the agreement up again while the previous aggregate's
       last ``MPDU`` and ``END`` are still queued. The write must land after
       the ``END``, the BlockAck must carry the old SSN, and ``SB_CMD`` stays
       busy until then.
     - None yet. The bench issues register writes and status records one
       after the other and cannot overlap them.
   * - The host writes SSN 200 to the cached pair, and that pair's next
       aggregate follows (finding R8 of the design review). The BlockAck
       must use the new SSN and bitmap, and a read after the cache has
       moved must still show the host's value.
     - The agreement set up again on the active pair (station 5, TID 0),
       with the BlockAck words and a read of the pair checked. The read is
       taken before the cache moves.
   * - A host request in the cycle where an ``MPDU`` starts a pair change.
       A broken variant put two accesses on the SRAM port.
     - None. It needs an AXI write placed to the core cycle against the
       records, and only the model covers it.
   * - Records 2 cycles after a pair change, then ``END``. The ``END`` waits
       and misses the 8-cycle bound.
     - The bench sends the next record exactly 4 cycles after every pair
       change, and two aggregates end on a pair change followed by ``END``.
       It never sends 3 cycles, which is below the interface's spacing.
   * - A station up to the window size ahead of the SSN, a fault of the
       model itself.
     - None, fixed in the model.

Verification and sign-off
-------------------------

The specification and a Python reference model came first, then the RTL,
hardest unit first (engine array with arbiter, then the scoreboard, then the
assembler). The self-checking top-level testbench is written from the
specification by someone other than the RTL's author and compares against
the reference model, which writes each run's stimulus and expectations into
a case file. It has twelve runs, the most that sign-off's design check
allows, with the phy_clk phase varied from run to run, under 40 seconds
together (about 28 s on the RTL). A run may play more case files after its
first (``+then=NAME,...``), each from the resets of all four domains. The
``blockack`` run plays the five ``ba_`` case files below after its own, the
``txop`` run plays ``burst_fail``, ``ba_hole`` and ``txop_limit``, the
``rings`` run plays ``refusals`` and ``drop_wait``, the ``rst_phy`` run plays
``rst_phy_grant``, and the ``rst_dma`` run plays ``rst_burst``.

================= ===========================================================
run               covers
================= ===========================================================
``workload``      sustained traffic on four engines of two VIFs with PHY and
                  host stalls, the ``phy_util_pct`` figure and the activity
                  for sustained power
``idle``          register reset values, unmapped addresses, address and data
                  in either order, a read and a write in one cycle, then every
                  engine enabled with empty rings and an idle medium and no
                  request, and the activity for idle power
``rst_core``      ``rst_core_n`` alone for 20 cycles inside a payload burst
                  that the host keeps sending, agreements cleared with
                  ``SB_CMD`` busy, the next two PPDUs, and a core reset just
                  before and just after a dma_clk edge while a payload
                  request is offered
``rst_csr``       ``rst_csr_n`` alone during a TXOP, which runs to its end with
                  its engine disabled, register reset values, then a rejected
                  descriptor
``rst_phy``       ``rst_phy_n`` alone in mid-PPDU with the host still sending,
                  the drain and the retry
``rst_dma``       ``rst_dma_n`` alone in mid-PPDU with the host cancelling its
                  requests, the failed PPDU and the next two PPDUs
``contention``    four voice engines expiring together, CW doubling and the
                  collision counter, a descriptor on a busy medium for an
                  engine at zero, a NAV, and post-backoff with 400 us of idle
                  before one descriptor
``txop``          a limit lowered while its engine counts with a 12-MPDU
                  summary, bursts ended by the limit, configuration writes
                  during a summary computation and just after a granted
                  boundary, response timeouts, late BlockAcks and one of
                  another TID, a drop at the retry limit
``blockack``      back-to-back status for one pair with FCS errors, window
                  moves and old records, an agreement set up again on the
                  active pair, sequence numbers across the wrap, ``END`` for
                  the last good MPDU, two pairs in one aggregate, no
                  agreement, a response dropped during our own PPDU
``rings``         a BK ring filled past its depth and then VO, disabled and
                  out-of-range engines, lengths 0 and 4,092, seven spaced
                  refusals while the host holds its completions, station, TID
                  and MCS runs, the PSDU limit
``latency``       36 contention rounds of short aggregates on four engines
``refusals``      a PPDU of two 1,500-byte MPDUs granted while the host holds
                  its completions and offers 40 refused descriptors, once each
                  for engine numbers of ``NE`` or above, a disabled engine and
                  a full ring in the granted engine's ring memory, with a 36 us
                  preamble after which the first beat must be valid, then a
                  refusal made while ``CTRL`` enable is 0 that stays refused
                  after the enable returns
``drop_wait``     head drops at retry limit 0 while six refusals fill the
                  completions: after a response timeout and at a collision,
                  with ``ENG_STAT`` read and ten idle boundaries without a
                  request while the drops wait, then the next MPDU of the
                  ring granted once the host takes the completions
``burst_fail``    a failed TXOP, then a TXOP whose first PPDU is
                  acknowledged and whose continuation times out, with
                  ``ENG_STAT`` read between the two PPDUs and after each TXOP,
                  and the MPDU sent again below its retry limit
``ba_hole``       BlockAcks that acknowledge only an MPDU behind an
                  unacknowledged head, with a TXOP limit of 0 and in a burst
``txop_limit``    continuations at a TXOP limit of 5 with ``phy_rx_end``
                  placed 76.1 us and 74.9 us after the first request, at a
                  microsecond of real time
``ba_late_end``   an ``END`` 20 us after its aggregate's ``phy_rx_end`` with
                  every ring empty: the response on the tenth core_clk edge
                  after the ``END``, whole, then a grant
``ba_race``       an ``END`` 2 cycles before to 2 cycles after the edge of a
                  boundary that an engine wins, and 3 cycles before to 1 cycle
                  after the edge that registers a continuation's request, with
                  ``BA_DROPPED`` after each
``ba_rst_phy``    ``rst_phy_n`` pulsed around an ``END`` (one edge before, and
                  2, 4 and 6 edges after the fall), then a whole BlockAck and
                  a whole PPDU
``ba_carrier``    another station's carrier 5 us after the aggregate's
                  ``phy_rx_end`` for 30 us without one of its own, then an
                  aggregate without a ``phy_rx_end``, answered at
                  ``RESP_TIMEOUT``
``ba_rx_order``   the carrier held from the peer's BlockAck into another
                  station's aggregate whose ``END`` comes 10 us before its
                  ``phy_rx_end``
``rst_phy_grant`` ``rst_phy_n`` held for 40 cycles and released at seven points
                  from 0.5 ns to 3 cycles before the boundary that an engine
                  wins, and 3 to 5 cycles before it, each time with the PPDU
                  whole, its TXVECTOR and the grant's timing
``rst_burst``     six TXOPs of one engine with seven one-MPDU aggregates in
                  its ring, each with a pulse of ``rst_dma_n`` or
                  ``rst_phy_n`` of 5 to 40 cycles of the slower of its clock
                  and core_clk after the first PPDU: 2 us after its last beat,
                  between the BlockAck's records and its ``phy_rx_end``, or 3
                  to 8 us after that ``phy_rx_end``, ending at least 7 us
                  before SIFS after it. Each TXOP ends with the success and
                  no continuation, ``ENG_STAT`` shows ``CW = CWmin`` and retry
                  0, and the next MPDU goes in a TXOP of its own
================= ===========================================================

In every run the testbench checks each PPDU against the specification and
the model, the boundary to ``phy_tx_req`` time at the pin on every grant
(failing above 50.0 ns), continuations and responses between SIFS and
SIFS + 1 us after ``phy_rx_end``, a response to a late ``END`` on the second
phy_clk edge after the tenth core_clk edge after it, and the airtime of each
aggregate of more than one MPDU against the limit in force at its grant.
Assertions in the RTL check the request one cycle after the grant and that
no grant meets a pending response, ``tx_armed`` high for the eight cycles
before every request, every BlockAck decided when its ``END`` arrives with
its eight words in the next 8 cycles unless a PHY reset abandons it, room in
the
record FIFO, ring counts within ``RD``, and no summary read on a ring memory
in the cycle of an enqueue write. A failed assertion fails the run. Every
serious finding of the design review has its own check, listed in the
design review table.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``
for the one flat level ``edca`` in modes ``func`` and ``shift`` at the slow,
typical and fast corners. CI runs its lock, design and bench checks on every
landing, the flow through global placement, and an equivalence check of
that netlist against the RTL. ``make signoff`` rebuilds from a clean
checkout to GDS and runs the command and our own scripts.

Our own scripts cover what the command does not measure. They are a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, and the placed-design check in CI
(utilization of the netlist at scan size within half a point of 53%, with
all placed cells reported beside it, keep-outs, pin sides, macro
orientation, chains, routing layers). Further scripts report insertion delay
and skew per tree and for the core_clk and csr_clk group, the idle to
sustained power ratio, the gated-flop share with the list of flops clocked
in idle, and hold-fix area by cause. A netlist check lists every directly
cross-sampled register with a flop in its data or enable cone that another
reset net clears asynchronously, and expects none. Each script fails on a
bad input kept with the tests. The testbench measures the latencies. A
check that cannot run fails, and each miss stands in ``signoff/pending``
with its figure until it is met.

Bench constants at both clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench runs the 120 MHz part (core_clk 8.333 ns) and the 140 MHz grade
(core_clk 7.142 ns, csr_clk 14.284 ns), with phy_clk and dma_clk as they
are. Each grade has its own programs, written by the case generator for its
core_clk period (``tests/cases`` and ``tests/cases/edca140``, chosen with
``+cases``), and each program states that period in its first command, so a
program run at the other clock fails. The programs use the registers of
ordinary use at each grade: ``US_DIV`` 119 and 139, a microsecond of real
time, where the idle and latency runs need it, and 11 and 13, a
microsecond of 0.1 us, in the other runs. A bound that the interface gives
in core or csr_clk cycles follows the period, and a bound that it gives in
time stays in time. Sub-nanosecond offsets that keep the bench's inputs off
clock edges, and 0.01 to 0.05 ns tolerances for rounding to the picosecond,
are the same at both clocks and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - constant (where)
     - stands for
     - 120 MHz
     - 140 MHz
   * - core_clk period (``+period_ns``), csr_clk twice it
     - the grade's clocks
     - 8.333, 16.666 ns
     - 7.142, 14.284 ns
   * - ``PHY_PERIOD``, ``DMA_PERIOD``
     - phy_clk and dma_clk, real time
     - 12.5, 10.0 ns
     - 12.5, 10.0 ns
   * - clock origins: core 5.0 ns, phy 7.0 ns plus ``+phy_phase_ps``,
       dma 6.23 ns
     - start of each clock, real time
     - same
     - same
   * - grant check, slot boundary to ``phy_tx_req`` (``GRANT_CYCLES``)
     - 6 core cycles, cycle-derived
     - 49.998 ns
     - 42.852 ns
   * - lone summary due (``SUMMARY_DUE``): request by the boundary after
       64 core cycles, plus the grant's bound
     - 64 + 6 core cycles, cycle-derived
     - 533.3 + 49.998 ns
     - 457.1 + 42.852 ns
   * - request after the last descriptor (``REQ_AFTER``, in the program)
     - one slot and 6 core cycles, cycle-derived
     - 949.962 ns
     - 942.744 ns
   * - ``phy_tx_req`` falls after the last beat
     - 100 ns, a real-time bound of the interface
     - 100.0 ns
     - 100.0 ns
   * - ``phy_tx_req`` rises again after it fell
     - 2 phy_clk cycles, real time
     - 25.0 ns
     - 25.0 ns
   * - BlockAck word 1 at the PHY port after its ``END``
     - 2 core cycles and 5 phy_clk cycles, cycle-derived
     - 79.166 ns
     - 76.784 ns
   * - window that ties a word 1 to its ``END``
     - real-time window, not a bound
     - 200 ns
     - 200 ns
   * - continuation and response after ``phy_rx_end``
     - SIFS to SIFS + 1 us of the block's microsecond (``US_DIV`` + 1 core
       cycles)
     - as written
     - as written
   * - response after a late ``END`` (``MODE_RESP_LATE``)
     - second phy_clk edge after core_clk edge 10, cycle-derived
     - 83.33 ns + 2 phy_clk
     - 71.42 ns + 2 phy_clk
   * - grant after a NAV
     - real-time window of about two slots of the 0.1 us microsecond
     - +-2,000 ns
     - +-2,000 ns
   * - idle edge after ``phy_cca`` falls; summary watch's read, 3 core
       cycles before its data
     - cycle-derived
     - 25.0 ns
     - 21.4 ns
   * - ``SB_CMD`` idle after a command (in the program)
     - 48 csr_clk cycles: the interface's 40 and the read
     - 800 ns
     - 686 ns
   * - ``SB_CMD`` idle after a core reset (in the program)
     - 360 core cycles: the 256 of the clear and margin
     - 3,000 ns
     - 2,572 ns
   * - core reset into a walk's ring reads (in the program)
     - 51 core cycles after the posts, the last read of the walk
     - 425 ns
     - 365 ns
   * - configuration write after a grant (in the program)
     - 0.1 ns after core_clk edges 0, 1 and 2 of the boundary
     - 0.1, 8.4, 16.8 ns
     - 0.1, 7.2, 14.4 ns
   * - settle after a descriptor sync
     - real-time wait, "a few core cycles"
     - 500 ns (60 cycles)
     - 500 ns (70 cycles)
   * - quiet spans of the idle run: 3,000 ns lead, then N us
     - real time, which the block's microsecond of ordinary use matches
     - same
     - same
   * - reset release at start, 200 ns; settle at the end and after the
       last wake event, 2,000 ns
     - real-time waits
     - same
     - same
   * - deadlines: one AXI transfer 5,000 ns, a descriptor sync 1 ms, an
       event 3 ms, the case's watchdog in us
     - real-time watchdogs; a miss fails
     - same
     - same
   * - program waits: the peer's BlockAck 2,000 ns after the PPDU, 5,000 ns
       past a response timeout, 40 us with no response, 100 ns into a slot
       for reads, 1,500 ns before a boundary for a racing write, and
       waits of 200 to 5,000 ns between steps
     - real time, chosen against the PHY's and host's own times
     - same
     - same

The grant bound is the 6 core cycles of *Slot boundary to transmit
request*, which the interface's *TXOP* section gives at the pin, 42.852 ns
at 140 MHz. On the RTL the grants take 26.9 to 39.1 ns at 140 MHz, and
the worst case at the pin adds up to about 40.1 ns before clock insertion
delay (14.3 ns, 25.0 ns and 0.8 ns, as in the table of that section).
