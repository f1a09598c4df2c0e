SARAYA-EDCA interface
=====================

This page is what chip integration and the testbench see of ``edca``: its
ports, the transfers on them, the records and descriptors they carry, and
the registers. Where two requests can meet on one address or resource, the
outcome is given. The plan, *SARAYA-EDCA plan*, explains how the block gets
there.

``NUM_VIF`` is the number of virtual interfaces, and ``NE = 4 x NUM_VIF`` the
number of engines. Engine ``e`` serves VIF ``e / 4`` and access category
``e mod 4``, with access categories numbered VO = 0, VI = 1, BE = 2, BK = 3.
``RD`` is the ring depth: 16 for 6 to 8 VIFs and 8 for 9 or 10.

All buses are little-endian. On every valid/ready interface a transfer
happens on a clock edge where both are high, and the sender holds valid and
its data stable until that edge.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ========================================================
port           dir   function
============== ===== ========================================================
``core_clk``   in    120 MHz main clock
``csr_clk``    in    60 MHz, divided from core_clk, rising edges aligned
``phy_clk``    in    80 MHz baseband clock, asynchronous to the others
``dma_clk``    in    100 MHz host fabric clock, asynchronous to the others
``rst_core_n`` in    core_clk domain reset, active low, asynchronous assert
``rst_csr_n``  in    csr_clk domain reset
``rst_phy_n``  in    phy_clk domain reset
``rst_dma_n``  in    dma_clk domain reset
============== ===== ========================================================

A reset may be asserted and released at any time at its pin. Inside the block
both edges are synchronized to the domain's clock, so the clock must run
while the reset is held: a reset must be held low for at least 4 cycles of
its own clock and 4 cycles of core_clk. What a reset of one domain does is given in
`Resets of one domain`_.

PHY (east edge, phy_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ====================================================
port                    dir   function
======================= ===== ====================================================
``phy_tx_req``          out   transmit request, a level (see below)
``phy_tx_vector[31:0]`` out   TXVECTOR, valid while ``phy_tx_req`` is high
``phy_tx_data[15:0]``   out   PSDU beat, first byte on bits 7:0
``phy_tx_valid``        out   beat valid
``phy_tx_ready``        in    PHY takes the beat
``phy_cca``             in    clear channel assessment, 1 = medium busy
``phy_rx_end``          in    one phy_clk pulse at the end of each received PPDU
======================= ===== ====================================================

A transmission starts when ``phy_tx_req`` rises. The PHY samples
``phy_tx_vector`` in the cycle where it first sees the request high, sends
its preamble, and then takes ``length / 2`` beats. The block lowers
``phy_tx_req`` within 100 ns after the last beat has been taken, and raises
it again for the next PPDU no earlier than 2 phy_clk cycles after it fell.
If ``phy_tx_req`` falls before the last beat, the PHY aborts the PPDU. The
PHY ignores the vector while the request is low.

TXVECTOR fields:

======= ========================================================================
bits    field
======= ========================================================================
15:0    PSDU length in bytes, always a multiple of 4
19:16   MCS (HT MCS 0 to 15), or the legacy rate index when bit 21 is set
20      aggregate: the PSDU is an A-MPDU
21      legacy: non-HT PPDU (the BlockAck response)
31:22   zero
======= ========================================================================

Once a PPDU has started, ``phy_tx_valid`` is high in every cycle in which
``phy_tx_ready`` is high, from the first data beat to the last. The PHY may
hold ``phy_tx_ready`` low for any number of cycles.

``phy_cca`` is sampled through a synchronizer, so it counts as an
asynchronous input. ``phy_rx_end`` is a pulse of one phy_clk cycle, timed
like ``phy_tx_ready``, and may come at most once every 8 phy_clk cycles.

DMA (west edge, dma_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

========================== ===== ============================================
port                       dir   function
========================== ===== ============================================
``dma_desc_valid``         in    descriptor valid
``dma_desc_ready``         out   descriptor taken
``dma_desc_queue[5:0]``    in    engine number ``e``
``dma_desc_data[63:0]``    in    descriptor
``dma_req_valid``          out   payload request valid
``dma_req_ready``          in    host accepts the request
``dma_req_ac[1:0]``        out   access category of the request
``dma_req_addr[31:0]``     out   host byte address, 16-byte aligned
``dma_req_len[15:0]``      out   length in bytes, 1 to 4,091
``dma_pl_valid``           in    payload beat valid
``dma_pl_ready``           out   payload beat taken
``dma_pl_ac[1:0]``         in    access category of the beat
``dma_pl_data[31:0]``      in    four payload bytes, first byte on bits 7:0
``dma_pl_last``            in    last beat of a request
``dma_cpl_valid``          out   completion valid
``dma_cpl_ready``          in    host takes the completion
``dma_cpl_data[31:0]``     out   completion record
========================== ===== ============================================

Descriptor (``dma_desc_data``):

======= ========================================================================
bits    field
======= ========================================================================
27:0    host address of the MPDU, bits 31:4 (the payload is 16-byte aligned)
39:28   MPDU length in bytes without FCS, 1 to 4,091 (header and body)
51:40   sequence number
54:52   TID
59:55   station index, 0 to 31
63:60   MCS
======= ========================================================================

A descriptor for a disabled engine (every engine while ``CTRL.enable`` is
0), an engine number of ``NE`` or above, a full ring, or a length of 0 or
above 4,091 (the delimiter's 12-bit length field must hold the length with
its FCS) is taken at once and returned on ``dma_cpl`` with status 2. It stays
refused even if its engine is enabled or its ring drains before the
completion is written.

While the host holds ``dma_cpl_ready`` low, the block keeps up to six
completions. Once these are full, the following wait for room:

* a refused descriptor, which keeps ``dma_desc_ready`` low, so descriptors
  for every engine wait behind it,
* the resolution of a PPDU, so its TXOP ends and the next grant comes only
  after its completions have found room,
* a head drop at the retry limit. The dropped MPDU stays at the head of its
  ring and in ``ENG_STAT``'s occupancy until its completion has found room.
  From the collision or failed PPDU that drops it until then, the engine shows
  no valid summary, so it is not granted, and its next summary starts at the
  descriptor after the dropped one.

Payload requests, the PPDU under way and the summary computations of the
other engines go on, and a granted PPDU is fetched and sent as usual.

For every MPDU that the block sends it asks the host for the payload with one
request of ``ceil(length / 4)`` words. The host returns the words of each
access category in request order on ``dma_pl``, with ``dma_pl_last`` on the
last word of each request. Beats of different access categories may be
interleaved. ``dma_pl_ready`` is low while the payload buffer of
``dma_pl_ac`` is full, so the host must hold a beat until it is taken.
Bytes past the MPDU length in the last word are ignored.

Completion record (``dma_cpl_data``):

======= ========================================================================
bits    field
======= ========================================================================
5:0     engine number (as given with the descriptor)
7:6     status: 0 acknowledged, 1 dropped at the retry limit, 2 rejected
        (engine disabled, number out of range, or ring full)
19:8    sequence number
31:20   zero
======= ========================================================================

Every descriptor that was taken gets exactly one completion. Completions of
status 0 and 1 of one engine come in descriptor order. A completion for
status 2 may come before completions of descriptors taken earlier, its own
engine's included.

AXI4-Lite (west edge, csr_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``.

The slave takes one write and one read at a time. The address and data of a
write may come in either order or together. Responses are always OKAY. Read
data is valid (``axil_rvalid`` high) from the first csr_clk edge after the
edge that takes the read address, for every register and whatever the core
is doing. A scoreboard command in flight or a pair being written back to the
scoreboard memory does not delay it.
Write strobes are ignored: every write is a whole 32-bit word. Reads of
unmapped addresses return 0, and writes to them are dropped. A read and a
write that arrive in the same cycle are both served, and the read returns
the value from before the write.

A write to ``CTRL``, ``US_DIV``, ``TIMING``, ``BA_VECTOR``, ``SB_WDATA`` or a
BSSID register takes effect on the csr_clk edge at which the slave has taken
its address and data. An ``ENG_CFG`` word is written one csr_clk edge later,
so a read of it whose address is taken on the csr_clk edge after the write
returns the old value. A read issued after the write's response returns the
new one.

Receive status (north edge, core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========================================================
port           dir   function
============== ===== ========================================================
``rxs_valid``  in    a status record is valid in this cycle (no ready)
``rxs_data``   in    the record (32 bits)
============== ===== ========================================================

The receive MAC sends a record in any cycle. Bits 31:28 give its type:

===== ============== ==========================================================
type  name           fields
===== ============== ==========================================================
1     ``OPEN_RA_LO`` 23:0 RA bits 23:0 of the received aggregate's transmitter
2     ``OPEN_RA_HI`` 23:0 RA bits 47:24
3     ``OPEN_INFO``  15:0 duration (us), 20:16 station, 24:21 VIF
4     ``MPDU``       11:0 sequence number, 14:12 TID, 15 FCS good
5     ``END``        0 a BlockAck is requested (implicit BlockAck request)
6     ``NAV``        15:0 duration in us of a frame not addressed to us
8     ``BA_INFO``    11:0 starting sequence number, 14:12 TID
9     ``BA_BM0``     23:0 bitmap bits 23:0
10    ``BA_BM1``     23:0 bitmap bits 47:24
11    ``BA_BM2``     15:0 bitmap bits 63:48; completes a received BlockAck
===== ============== ==========================================================

Other types are ignored. An aggregate addressed to us arrives as
``OPEN_RA_LO``, ``OPEN_RA_HI``, ``OPEN_INFO``, one ``MPDU`` record per
subframe and ``END``, in that order. A BlockAck addressed to us arrives as
``BA_INFO``, ``BA_BM0``, ``BA_BM1``, ``BA_BM2``. Records may come in
consecutive cycles. After an ``MPDU`` record with good FCS whose station/TID
pair differs from that of the previous good ``MPDU`` record (the first of an
aggregate included), the next record must come at least 4 cycles later.
A ``NAV`` record loads the NAV only if its duration is longer than what is
left of the NAV. The VIF of ``OPEN_INFO`` names the BSSID that a BlockAck
sends as TA. A VIF of ``NUM_VIF`` or above gives TA 0.
``MPDU`` records with a bad FCS change nothing, and ``END`` answers for the
pair of the last good ``MPDU`` record. An aggregate without a good ``MPDU``
gets no BlockAck.

``END`` with bit 0 set starts a compressed BlockAck for the aggregate's
station and TID, if an agreement is valid for that pair. Its eight words are
in the PHY FIFO at most 8 core cycles after the ``END`` record is registered
(``rxs_valid`` sampled high on core_clk is cycle 0). Word 1 is taken at the
end of cycle 1, and reaches ``phy_tx_data`` with ``phy_tx_valid`` high at
most five phy_clk edges later. ``phy_tx_req`` for the
response rises between SIFS and SIFS + 1 us after the ``phy_rx_end`` of its
aggregate (`TXOP`_ says which ``phy_rx_end`` that is), but never before the
eighth word is in the FIFO: its core_clk request register rises at the
earliest on the tenth core_clk edge after the edge that registered the
``END``, and the pin follows on the second phy_clk edge after that. An
``END`` registered after the SIFS point, or less than ten core cycles before
it, therefore has its request registered on that tenth edge when no PPDU of
the block is in progress. When the aggregate's ``phy_rx_end`` does not come
within ``RESP_TIMEOUT`` us after the ``END`` is registered, the request
register rises between ``RESP_TIMEOUT`` - 1 us and ``RESP_TIMEOUT`` us plus
two core cycles after the ``END``, and the pin follows on the second phy_clk
edge after the register, at most ``RESP_TIMEOUT`` us plus 41.7 ns (39.3 ns at
140 MHz).
The response is sent whatever ``phy_cca`` shows.

Test (south edge)
~~~~~~~~~~~~~~~~~

``scan_en``, ``test_mode``, ``scan_in[K-1:0]`` and ``scan_out[K-1:0]`` are
added by the scan stage. In functional use ``scan_en`` and ``test_mode`` are
0. In shift mode both are 1 and every clock pin carries the 20 MHz test
clock.

Transmit scheduling
-------------------

Engines
~~~~~~~

Every enabled engine holds a contention window ``CW``, a backoff counter, an
AIFS count, a retry count and the summary of its next aggregate. The medium
is busy while ``phy_cca`` is high, while the NAV runs, and while the block
transmits or has a response pending. ``phy_cca`` passes two synchronizer
flops and one register, so the medium becomes idle at the third core_clk
edge after ``phy_cca`` falls, when nothing else keeps it busy. Call that edge
``I``. In the same way the rise of ``phy_cca`` makes the medium busy at the
third core_clk edge after it, and a boundary due on that edge does not
come. After a NAV of ``d`` us the medium is idle from the edge after the
``d``-th microsecond tick since the NAV was loaded (between ``d - 1`` and
``d`` us), and after the block's own transmission from the edge after the
one on which ``STATUS`` bits 0 and 7 are both low. Either edge then takes
the place of ``I``. The slot timer restarts its microsecond prescaler (``US_DIV + 1`` core
cycles) at ``I``, and slot boundary ``k = 1, 2, ...`` is the core_clk edge
``I + (SIFS + k x SLOT) x (US_DIV + 1)``: the edge at which the slot enable
is registered high. A busy medium stops the boundaries and sets every AIFS
count back to 0.

At boundary ``k`` an enabled engine with AIFS number ``A``:

* does nothing while ``k < A``;
* expires if its backoff counter is 0 and its summary is valid (``k >= A``);
* decrements a non-zero backoff counter when ``k > A``, and expires if the
  counter reaches 0 and its summary is valid.

An engine at 0 without a valid summary stays at 0 and expires at the first
boundary after its summary becomes valid. If a descriptor arrives for such
an engine while the medium is busy, the engine draws a new backoff from its
current ``CW`` instead.

The summaries are computed one engine at a time, and the engines that wait
for one are taken in turn. While the medium is idle and no other engine's
summary is waiting or being computed, an engine's summary is valid at the
latest on the 64th core_clk edge after the change that requires it. The
change is the dma_clk edge that transfers the engine's descriptor, or the
csr_clk edge at which the slave has taken the address and data of a write to
its ``ENG_CFG``. Each other engine that waits at the change, or starts to
wait before the summary is valid, adds at most 50 core cycles, since an
engine whose change comes later can be taken first. So with all 24 engines
waiting and nothing else changing the bound is 64 + 23 x 50 = 1,214 core
cycles. For example, a descriptor for an engine waiting at 0 that is
transferred 64 core cycles or more before a boundary is granted at that
boundary. An engine whose head drop waits for room among the completions
(see `DMA (west edge, dma_clk)`_) has no valid summary, and its bounds count
from the dma_clk edge at which the host takes the completion that makes room
for the drop. Only these bounds are part of the interface. The order in which
waiting engines are taken and the edge at which each summary becomes valid
depend on the ring contents and on what else is waiting, and may change
within the bounds.

Among the engines that expire at one boundary, the one with the lowest
access category number wins, and among those the lowest VIF. Each loser
counts an internal collision: ``CW = min(2 x CW + 1, CWmax)``, its retry
count rises by one, and it draws a new backoff. A loser whose retry count
passes its retry limit drops its head MPDU (completion status 1), sets
``CW = CWmin`` and its retry count to 0.

Transmit hold
~~~~~~~~~~~~~

``CTRL.TX_HOLD`` (bit 1, from revision 1) stops new TXOPs for a quiet period
or a channel switch without losing the engines' state. While it is 1, a slot
boundary grants no engine and counts no internal collision. The engines go
on counting at every boundary as above, and an engine that expires waits at
backoff 0 with its ``CW`` and retry count unchanged. A TXOP under way and a
pending BlockAck response are not affected and finish as usual, and a TXOP
under way still sends its continuation aggregates up to its TXOP limit. A
driver that needs the medium free sooner waits for ``STATUS`` bit 0 to
fall. After ``TX_HOLD`` is cleared, the next boundary grants the winner
among the waiting engines, with the same timing as any other grant.

Software must write the other bits of ``CTRL`` as 0. A release 1.2 driver
that writes ``0xFFFFFFFF`` to enable the block sets ``TX_HOLD`` on a
revision 1 part and nothing is granted. The hold also relies on slot
boundaries being at least two core cycles apart, that is ``(US_DIV + 1) x
SLOT`` of at least 2, which holds for every setting in use (``SLOT`` of
9 us at 120 cycles per us gives 1,080). Settings below that are not
supported, and release 1.2 already grants twice at one-cycle boundaries.

A write to ``CTRL`` takes effect on the csr_clk edge at which the slave has
taken its address and data, which is also a core_clk edge. The boundary
registered on that edge already sees the new value: a set holds it, a clear
lets it grant. ``TX_HOLD`` reads
back as written and is 0 after the csr reset. Software can tell the parts
apart by ``STATUS[31:24]``, which is 1 on parts that have ``TX_HOLD``.

Backoff draws
~~~~~~~~~~~~~

Each engine has a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11
(``next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``), reset
to ``16'hACE1 ^ (e x 16'h0101)``. A draw first steps the LFSR once and then
takes ``lfsr[9:0] & CW`` from the new value. The LFSR steps only on draws.
After reset every engine draws once when it becomes enabled.

TXOP
~~~~

The winner's grant is registered one cycle after the boundary, and the next
cycle registers ``phy_tx_req`` (in core_clk) and the TXVECTOR from the
winner's summary. The pin follows on the second phy_clk edge after that
core_clk edge, so ``phy_tx_req`` rises at most 6 core cycles after the
core_clk edge that registered the slot boundary: 50.0 ns at 120 MHz and
42.85 ns at 140 MHz.

The block then fetches the aggregate's payload, frames it and fills the PHY
FIFO. After the last beat it waits ``RESP_TIMEOUT`` us for a BlockAck. The
timeout is counted in ticks of the block's microsecond, so it ends between
``RESP_TIMEOUT - 1`` and ``RESP_TIMEOUT`` us after the last beat. A
``BA_INFO`` with the aggregate's TID followed by its bitmap acknowledges
MPDU ``i`` if ``(SN_i - SSN) mod 4096 < 64`` and bitmap bit
``(SN_i - SSN) mod 4096`` is set. The acknowledged MPDUs at the head of the
aggregate, up to the first that was not acknowledged, complete with status
0; the rest stay in the ring and are sent again.

Every PPDU of a TXOP sets the engine's ``CW`` and retry count as soon as it
is resolved, and ``ENG_STAT`` shows them from then on, also between the
PPDUs of a TXOP.

* If at least one MPDU of the aggregate was acknowledged, wherever it
  stands, the PPDU succeeded: ``CW = CWmin``, retry count 0.
* If none was, or the timeout passed, it failed: ``CW`` doubles as for a
  collision and the retry count rises, with the same drop at the limit. A
  failure ends the TXOP.

For example, an engine with ECWmin 1 that starts a TXOP at ``CW = 3`` and
retry count 1 reads ``CW = 1`` and retry count 0 after an acknowledged first
PPDU, and ``CW = 3`` and retry count 1 again if its continuation then gets
no BlockAck.

After a successful PPDU the engine keeps the TXOP and sends its next
aggregate between SIFS and SIFS + 1 us after the ``phy_rx_end`` of the
BlockAck, if it fits in the engine's TXOP limit. The block counts the core cycles from
the edge that registers the first PPDU's request to the edge that would
register the next one, and rounds that time up to whole microseconds of
``US_DIV + 1`` cycles. The next aggregate goes if this time plus its
airtime is at most ``limit x 32`` us. With a limit of 5 (160 us) and a
next aggregate of 68 us, a BlockAck whose ``phy_rx_end`` comes 76.1 us
after the first request puts the next request at least 92.1 us after it,
which rounds to 93 us. As 93 + 68 us passes 160 us, the TXOP ends. At
74.9 us the next request comes at most 91.9 us after the first, which rounds
to at most 92 us, and the aggregate goes. Otherwise,
and after a failure, the engine draws a new backoff, whether or not its ring
holds more descriptors (post-backoff).

Only a ``phy_rx_end`` that came after the carrier last rose and after the
block's own last transmission times a continuation. Without such a
``phy_rx_end`` within ``RESP_TIMEOUT`` of the BlockAck, the TXOP ends. A
continuation also needs its engine's ``ENG_CFG`` enable and
``CTRL.enable`` set, and clearing either ends the TXOP after the current
PPDU.

A BlockAck response to a received aggregate (see `Receive status (north
edge, core_clk)`_) is timed from the last ``phy_rx_end`` that came after the
aggregate's ``OPEN_RA_LO`` record, whether or not the carrier has risen
since. A ``phy_rx_end`` before that record, such as that of a PPDU that the
carrier joins to the aggregate without a break, does not time it. The
``OPEN_RA_LO`` record of an aggregate must therefore come before its
``phy_rx_end``. A response without such a ``phy_rx_end`` goes at the bound
given there.

Aggregates
~~~~~~~~~~

An aggregate is the longest run of descriptors from the head of the ring
that share station, TID and MCS, limited so that

* it holds at most ``RD`` MPDUs,
* its PSDU length is at most 65,535 bytes, and
* its airtime is at most the TXOP limit, or 5,484 us for a limit of 0.

The first descriptor is always taken, even if it alone exceeds the TXOP
limit. Airtime is ``40 + 4 x ceil((16 + 8 x length + 6) / NDBPS)`` us, with
NDBPS = 26, 52, 78, 104, 156, 208, 234, 260 for MCS 0 to 7 and twice that for
MCS 8 to 15.

Each MPDU becomes one A-MPDU subframe: a delimiter word, the host's bytes,
the FCS (CRC-32 of IEEE 802.3 over the host's bytes) and zero padding to a
multiple of 4 bytes. The delimiter is: bits 3:0 zero, bits 15:4 the MPDU
length including FCS, bits 23:16 the CRC-8 (polynomial x^8 + x^2 + x + 1,
initial value 0xFF, result inverted) over bits 15:0 taken bit 0 first, as
IEEE 802.11 does, bits 31:24 the signature 0x4E. A null delimiter reads
0x4E140000. The last subframe is padded too, so the PSDU length is a multiple of
4.

A summary changes when its engine's ring changes (descriptor in or out) or
its configuration is written. A configuration write clears the engine's
summary and its expiry, so a new TXOP limit holds from the next grant. A
summary computation that was running when the write became visible is
discarded. From the grant until its PPDU has been resolved (BlockAck or
timeout) an engine's summary is frozen: writes and enqueues in that time
take effect on the next aggregate.

BlockAck responses
~~~~~~~~~~~~~~~~~~

The scoreboard keeps, for each station and TID, a 64-bit bitmap and a
starting sequence number ``SSN``. An ``MPDU`` record with good FCS and
sequence number ``SN`` on a pair with a valid agreement updates it:

* if ``(SN - SSN) mod 4096 < 64``, bit ``SN - SSN`` is set;
* else if ``(SN - SSN) mod 4096 < 2048``, the window moves so that ``SN`` is
  its last bit: ``SSN = SN - 63``, the bitmap shifts down by the same amount
  and bit 63 is set;
* else the record is old and changes nothing.

The response is a compressed BlockAck of 32 bytes, written as eight words:

==== ==========================================================================
word contents
==== ==========================================================================
1    frame control 0x0094 (bits 15:0), duration (bits 31:16)
2    RA bytes 0 to 3
3    RA bytes 4 and 5, TA bytes 0 and 1
4    TA bytes 2 to 5
5    BA control 0x0004 with TID in bits 15:12 (bits 15:0); starting sequence
     control, ``SSN << 4`` (bits 31:16)
6    bitmap bits 31:0
7    bitmap bits 63:32
8    FCS over words 1 to 7
==== ==========================================================================

RA is the aggregate's transmitter from ``OPEN_RA_LO`` and ``OPEN_RA_HI``. TA
is the BSSID of the aggregate's VIF. The duration is the ``OPEN_INFO``
duration minus SIFS and the BlockAck's own airtime, ``BA_DUR``, or 0 if that
is negative.

Resources shared by two requesters
----------------------------------

================================ ==============================================
resource and requesters          outcome
================================ ==============================================
PHY FIFO: assembler and          A BlockAck is written only into an empty FIFO
BlockAck builder                 while no PPDU is decided or in progress.
                                 Otherwise it is dropped and ``BA_DROPPED``
                                 counts it. For an ``END`` registered d core
                                 cycles after the edge that registers a slot
                                 boundary: up to d = -1 the BlockAck is
                                 written, its response keeps the medium busy,
                                 and the boundary is not registered; on d = 0
                                 the ``END`` is dropped, whether or not an
                                 engine wins the boundary; from d = 1 it is
                                 dropped if an engine won, whose grant (d = 1)
                                 and then request and PPDU hold the FIFO until
                                 ``phy_tx_req`` falls after the last beat, and
                                 written if none won. So every boundary that
                                 has a winner raises ``phy_tx_req`` within the
                                 6 core cycles of `TXOP`_.
BlockAck response and TXOP       The response goes first and the TXOP ends as
continuation due together        a success. For an ``END`` registered d core
                                 cycles after the edge that registers, or
                                 would register, the continuation's request:
                                 up to d = -2 the BlockAck is written, the
                                 continuation is not requested, and the
                                 response keeps its own timing; from d = -1,
                                 the edge on which the continuation is
                                 claimed, the ``END`` is dropped and counted
                                 and the continuation goes.
scoreboard SRAM port: status     The host request waits while status records
records and host agreement       are in the pipeline and is served in the
writes                           first free cycle. It updates the cached pair
                                 in the same cycle if it names it, so the next
                                 record of that pair sees the new SSN with a
                                 cleared bitmap.
ring SRAM: enqueue and summary   The enqueue wins. The summary read waits one
or fetch reads                   cycle.
payload buffer: host writes and  Never one address in one cycle: the host side
assembler reads                  writes only free words, the core side reads
                                 only published ones.
full or disabled ring            Completion status 2 at once, see `DMA (west edge, dma_clk)`_.
slot of a full ring: a new       The head leaves the ring on the core_clk edge
descriptor and the dequeue of    that writes its completion, before that
the head                         completion can reach ``dma_cpl``. A descriptor
                                 transferred after the dma_clk edge on which
                                 the completion is taken finds the slot free,
                                 unless a descriptor for the same engine
                                 transferred earlier took it. One transferred
                                 before that edge may be taken or refused.
engine configuration write and   The grant uses the state before the write. A
slot boundary in one cycle       write that becomes visible on a boundary
                                 takes effect one cycle later.
``CTRL`` write and slot boundary The boundary uses the new ``TX_HOLD``, see
on one edge                      `Transmit hold`_.
================================ ==============================================

Registers
---------

All registers are 32 bits wide at word addresses. Reset values are 0 unless
given.

========== ============== ====== ===============================================
address    name           access contents
========== ============== ====== ===============================================
0x000      ``ID``         RO     0x45444341
0x004      ``CTRL``       RW     0 enable: engines count and grant only when 1,
                                 1 ``TX_HOLD``: no grant while 1 (revision 1);
                                 write other bits as 0
0x008      ``US_DIV``     RW     7:0 core cycles per microsecond minus 1, reset
                                 119
0x00C      ``TIMING``     RW     5:0 SLOT in us (reset 9), 13:8 SIFS in us
                                 (reset 16), 25:16 RESP_TIMEOUT in us (reset
                                 60)
0x010      ``BA_VECTOR``  RW     3:0 legacy rate index of the BlockAck (reset
                                 4), 25:16 ``BA_DUR`` in us (reset 32)
0x014      ``COUNTERS``   RO     15:0 ``BA_DROPPED``, 31:16 slot boundaries
                                 with an internal collision, both
                                 saturating, cleared by a write
0x018      ``STATUS``     RO     0 TXOP active, 6:1 engine of the current or
                                 last TXOP, 7 BlockAck pending, 31:24
                                 revision (0 on release 1.2, 1 from release
                                 1.3)
0x040+8v   ``BSSID_LO``   RW     BSSID bytes 0 to 3 of VIF v
0x044+8v   ``BSSID_HI``   RW     15:0 BSSID bytes 4 and 5 of VIF v
0x100+8e   ``ENG_CFG``    RW     3:0 AIFSN (at least 1), 7:4 ECWmin, 11:8
                                 ECWmax, 15:12 retry limit, 23:16 TXOP limit
                                 (32 us units), 31 enable
0x104+8e   ``ENG_STAT``   RO     4:0 ring occupancy, 14:5 CW, 24:15 backoff
                                 counter, 28:25 retry count, 29 summary valid
0x400      ``SB_CMD``     RW     7:0 index (station x 8 + TID), 31 write
                                 agreement; a write starts the command. Read:
                                 30 busy
0x404      ``SB_WDATA``   RW     11:0 SSN, 12 agreement valid
0x408      ``SB_RDATA``   RO     11:0 SSN, 12 agreement valid, of the last read
0x40C      ``SB_RBM_LO``  RO     bitmap bits 31:0 of the last read
0x410      ``SB_RBM_HI``  RO     bitmap bits 63:32 of the last read
========== ============== ====== ===============================================

``ENG_CFG`` gives ``CWmin = 2^ECWmin - 1`` and ``CWmax = 2^ECWmax - 1``,
with ECW values up to 10. A write to it is seen by the engine within 3 core
cycles. Setting enable from 0 to 1 sets ``CW = CWmin``, the retry count to
0, and draws a backoff.

A write command to ``SB_CMD`` sets the pair's SSN and valid bit from
``SB_WDATA`` and clears its bitmap. A read command copies the pair to
``SB_RDATA`` and the ``SB_RBM`` registers. ``SB_CMD`` reads busy until the
command has finished, at most 40 csr_clk cycles later. The exact count
depends on the status records and pair changes in flight and is left free
within that bound. A command written while busy is dropped.

Resets of one domain
--------------------

================ ==============================================================
reset            effect on traffic in flight
================ ==============================================================
``rst_core_n``   Engines, rings, summaries, scoreboard cache and assembler are
                 cleared; descriptors in the rings are lost without
                 completion. Both sides of every crossing into core_clk are
                 cleared. ``dma_desc_ready``, ``dma_pl_ready`` and
                 ``dma_cpl_valid`` are low during the reset. Payload words
                 still owed for requests accepted before it are taken and
                 dropped up to their ``dma_pl_last``; later requests start
                 clean. A PPDU in progress is cut off: ``phy_tx_req`` falls.
                 ``COUNTERS`` is cleared.
``rst_csr_n``    Every register but ``COUNTERS`` returns to its reset value,
                 so every engine is disabled. ``COUNTERS`` keeps its counts.
                 AXI transfers in flight are lost. The core scheduler sees
                 the engines disabled; a TXOP in progress runs to its end.
``rst_phy_n``    The PHY FIFO and the PHY side of every crossing are
                 cleared, except the first flop of the transmit request's
                 synchronizer and the flag that arms the TXVECTOR register,
                 which only ``rst_core_n`` clears. ``phy_tx_req`` falls, and
                 a PPDU whose request is up ends as a failed transmission.
                 A PPDU already sent whole is resolved by its BlockAck or
                 its timeout as usual, and a reset between the PPDUs of a
                 burst ends the TXOP with the outcome of the PPDU before it.
                 Owed payload keeps arriving and the assembler drops the rest of
                 that PPDU's payload; the retry starts from clean buffers.
                 A pending BlockAck response is abandoned, and no word of it
                 is written after the FIFO leaves its reset, so nothing of
                 it stays in the FIFO. An ``END`` registered while the
                 FIFO's core side is in reset (from the second core_clk edge
                 after the pin falls to the second after it rises) is
                 dropped and ``BA_DROPPED`` counts it.
``rst_dma_n``    The DMA side of every crossing is cleared and owed-word
                 counts are cleared. The host fabric must cancel the payload
                 requests that it had accepted when it sees this reset, since
                 its reset comes from the same source. Both sides of the
                 payload buffers are cleared. A PPDU whose request is up is
                 aborted (``phy_tx_req`` falls) and counts as a failed
                 transmission. A PPDU already sent whole is resolved by its
                 BlockAck or its timeout as usual, and a reset between the
                 PPDUs of a burst ends the TXOP with the outcome of the PPDU
                 before it.
================ ==============================================================

The engines keep counting while ``rst_phy_n`` or ``rst_dma_n`` is low, and
while ``rst_phy_n`` is low ``phy_cca`` is not seen, so the medium counts as
idle unless the block itself keeps it busy. An engine that wins a boundary in
that time sends nothing, and its grant counts as a failed transmission.

Both edges of every reset pass a two-flop synchronizer in each clock that
it clears. An interface's ready and valid outputs fall at most 3 rising
edges of the interface's clock after a reset pin that clears the interface
falls, and stay low until that pin has risen again. No port accepts a
transfer while the logic behind it is in reset, and the first transfer after
a reset ends may come in the first cycle after the outputs rise again.

The scoreboard's agreements are all invalid after ``rst_core_n``: the block
clears ``u_seqno`` in the 256 core cycles after the reset ends, and holds
``SB_CMD`` busy and ignores status records meanwhile.
