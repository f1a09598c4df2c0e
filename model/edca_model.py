"""Reference model of the EDCA transmit scheduler, at the level of slot boundaries and PPDUs."""

import math
import zlib

NUM_VIF = 6
PSDU_MAX = 65535
AIRTIME_NO_LIMIT = 5484
MPDU_MAX = 4091

# A lone engine's summary is valid at most this many core cycles after the
# descriptor transfer or ENG_CFG write that changed it.
SUMMARY_CYCLES = 64
# and each other engine that waits adds at most this many
SUMMARY_STEP_CYCLES = 50

# completions that the block keeps while the host holds dma_cpl_ready low
CPL_KEPT = 6

NDBPS = [26, 52, 78, 104, 156, 208, 234, 260]

# register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_US_DIV = 0x008
REG_TIMING = 0x00C
REG_BA_VECTOR = 0x010
REG_COUNTERS = 0x014
REG_STATUS = 0x018
REG_SB_CMD = 0x400
REG_SB_WDATA = 0x404
REG_SB_RDATA = 0x408
REG_SB_RBM_LO = 0x40C
REG_SB_RBM_HI = 0x410
ID_VALUE = 0x45444341
REVISION = 1

# CTRL bits
CTRL_ENABLE = 1
CTRL_TX_HOLD = 2


def reg_bssid_lo(vif):
    return 0x040 + 8 * vif


def reg_bssid_hi(vif):
    return 0x044 + 8 * vif


def reg_eng_cfg(engine):
    return 0x100 + 8 * engine


def reg_eng_stat(engine):
    return 0x104 + 8 * engine


# completion status
CPL_ACKED = 0
CPL_DROPPED = 1
CPL_REJECTED = 2

# receive status record types
RXS_OPEN_RA_LO = 1
RXS_OPEN_RA_HI = 2
RXS_OPEN_INFO = 3
RXS_MPDU = 4
RXS_END = 5
RXS_NAV = 6
RXS_BA_INFO = 8
RXS_BA_BM0 = 9
RXS_BA_BM1 = 10
RXS_BA_BM2 = 11


# checksums

def crc8_delimiter(value16):
    """CRC-8 of a delimiter's bits 15:0, fed bit 0 first as they go on air."""
    crc = 0xFF
    for i in range(16):
        bit = (value16 >> i) & 1
        feedback = (crc ^ bit) & 1
        crc >>= 1
        if feedback:
            crc ^= 0xE0
    return crc ^ 0xFF


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def delimiter(mpdu_len):
    length = mpdu_len + 4
    low = (length & 0xFFF) << 4
    return (0x4E << 24) | (crc8_delimiter(low) << 16) | low


# rates and airtime

def ndbps(mcs):
    return NDBPS[mcs & 7] * (2 if mcs >= 8 else 1)


def airtime_us(length, mcs):
    bits = 16 + 8 * length + 6
    return 40 + 4 * (-(-bits // ndbps(mcs)))


def ring_depth(num_vif):
    return 16 if num_vif <= 8 else 8


def subframe_len(mpdu_len):
    return 4 + ((mpdu_len + 4 + 3) & ~3)


# backoff LFSR

def lfsr_seed(engine):
    return 0xACE1 ^ (engine * 0x0101)


def lfsr_next(value):
    bit = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | bit


# host memory: every 32-bit word is a fixed function of its byte address

def host_word(addr):
    addr &= 0xFFFFFFFC
    return ((addr * 0x9E3779B1) ^ (addr >> 7) ^ 0x5A5AA5A5) & 0xFFFFFFFF


def host_bytes(addr, length):
    out = bytearray()
    for i in range(0, length, 4):
        out += host_word(addr + i).to_bytes(4, "little")
    return bytes(out[:length])


# descriptors and records

class Descriptor:
    def __init__(self, addr, length, seq, tid, station, mcs):
        assert addr % 16 == 0 and 0 <= length <= 0xFFF
        assert 0 <= station < 32 and 0 <= tid < 8 and 0 <= mcs < 16
        self.addr = addr
        self.length = length
        self.seq = seq & 0xFFF
        self.tid = tid
        self.station = station
        self.mcs = mcs

    def valid_length(self):
        return 1 <= self.length <= MPDU_MAX

    def word(self):
        return ((self.addr >> 4) & 0xFFFFFFF) | (self.length << 28) | (self.seq << 40) \
            | (self.tid << 52) | (self.station << 55) | (self.mcs << 60)

    def key(self):
        return (self.station, self.tid, self.mcs)

    def payload(self):
        return host_bytes(self.addr, self.length)


def completion(engine, status, seq):
    return (engine & 0x3F) | (status << 6) | ((seq & 0xFFF) << 8)


def record(rtype, fields):
    return ((rtype & 0xF) << 28) | (fields & 0xFFFFFFF)


class Aggregate:
    def __init__(self, engine, descs):
        self.engine = engine
        self.descs = list(descs)
        self.mcs = self.descs[0].mcs
        self.length = sum(subframe_len(d.length) for d in self.descs)
        self.airtime = airtime_us(self.length, self.mcs)

    def vector(self):
        return self.length | (self.mcs << 16) | (1 << 20)

    def psdu(self):
        out = bytearray()
        for d in self.descs:
            body = d.payload()
            out += delimiter(d.length).to_bytes(4, "little")
            out += body
            out += crc32(body).to_bytes(4, "little")
            while len(out) % 4:
                out.append(0)
        assert len(out) == self.length
        return bytes(out)

    def subframes(self):
        return [(delimiter(d.length), crc32(d.payload())) for d in self.descs]


class Engine:
    def __init__(self, index, ring_depth=16):
        self.index = index
        self.ring_depth = ring_depth
        self.cfg = 0
        self.ring = []
        self.core_reset()

    def core_reset(self):
        self.lfsr = lfsr_seed(self.index)
        self.cw = 0
        self.retry = 0
        self.backoff = 0
        self.ring = []
        self.frozen = False
        self.drop_owed = False

    @property
    def ac(self):
        return self.index % 4

    @property
    def vif(self):
        return self.index // 4

    @property
    def enabled(self):
        return bool(self.cfg >> 31)

    @property
    def aifsn(self):
        return self.cfg & 0xF

    @property
    def cwmin(self):
        return (1 << ((self.cfg >> 4) & 0xF)) - 1

    @property
    def cwmax(self):
        return (1 << ((self.cfg >> 8) & 0xF)) - 1

    @property
    def retry_limit(self):
        return (self.cfg >> 12) & 0xF

    @property
    def txop_limit_us(self):
        return ((self.cfg >> 16) & 0xFF) * 32

    def draw(self):
        self.lfsr = lfsr_next(self.lfsr)
        self.backoff = (self.lfsr & 0x3FF) & self.cw
        return self.backoff

    def summary_valid(self):
        return bool(self.ring) and not self.frozen and not self.drop_owed

    def aggregate(self):
        if not self.ring:
            return None
        limit = self.txop_limit_us or AIRTIME_NO_LIMIT
        chosen = [self.ring[0]]
        for d in self.ring[1:self.ring_depth]:
            if d.key() != chosen[0].key():
                break
            trial = Aggregate(self.index, chosen + [d])
            if trial.length > PSDU_MAX or trial.airtime > limit:
                break
            chosen.append(d)
        return Aggregate(self.index, chosen)

    def stat(self):
        return (len(self.ring) & 0x1F) | ((self.cw & 0x3FF) << 5) | ((self.backoff & 0x3FF) << 15) \
            | ((self.retry & 0xF) << 25) | (int(self.summary_valid()) << 29)


class Scoreboard:
    def __init__(self):
        self.pairs = {}

    def pair(self, index):
        return self.pairs.setdefault(index, [0, 0, False])

    def host_write(self, index, ssn, valid):
        self.pairs[index] = [ssn & 0xFFF, 0, bool(valid)]

    def mpdu(self, index, sn):
        entry = self.pair(index)
        ssn, bitmap, valid = entry
        if not valid:
            return
        offset = (sn - ssn) % 4096
        if offset < 64:
            bitmap |= 1 << offset
        elif offset < 2048:
            shift = offset - 63
            ssn = (sn - 63) % 4096
            bitmap = ((bitmap >> shift) | (1 << 63)) if shift < 64 else (1 << 63)
        entry[0], entry[1] = ssn, bitmap


def acked_by(ssn, bitmap, seq):
    offset = (seq - ssn) % 4096
    return offset < 64 and (bitmap >> offset) & 1 == 1


class Edca:
    """Transactions of the block as the specification defines them."""

    def __init__(self, num_vif=NUM_VIF):
        self.num_vif = num_vif
        self.ne = 4 * num_vif
        self.rd = ring_depth(num_vif)
        self.engines = [Engine(e, self.rd) for e in range(self.ne)]
        self.scoreboard = Scoreboard()
        self.csr_reset()
        self.collisions = 0
        self.ba_dropped = 0
        self.medium_busy = True
        self.active = None
        self.cpl_stalled = False
        self.cpl_kept = 0
        self.drops_owed = []

    # registers

    def csr_reset(self):
        self.ctrl = 0
        self.us_div = 119
        self.timing = 9 | (16 << 8) | (60 << 16)
        self.ba_vector = 4 | (32 << 16)
        self.bssid = [0] * self.num_vif
        for engine in self.engines:
            engine.cfg = 0

    def core_reset(self):
        for engine in self.engines:
            engine.core_reset()
            if engine.enabled:
                engine.cw = engine.cwmin
                engine.draw()
        self.collisions = 0
        self.active = None
        self.cpl_kept = 0
        self.drops_owed = []
        # bitmaps survive in their memory, but every agreement is invalid
        for entry in self.scoreboard.pairs.values():
            entry[0] = 0
            entry[2] = False

    @property
    def slot_us(self):
        return self.timing & 0x3F

    @property
    def sifs_us(self):
        return (self.timing >> 8) & 0x3F

    @property
    def resp_timeout_us(self):
        return (self.timing >> 16) & 0x3FF

    @property
    def ba_rate(self):
        return self.ba_vector & 0xF

    @property
    def ba_dur_us(self):
        return (self.ba_vector >> 16) & 0x3FF

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == REG_CTRL:
            self.ctrl = data & (CTRL_ENABLE | CTRL_TX_HOLD)
        elif addr == REG_US_DIV:
            self.us_div = data & 0xFF
        elif addr == REG_TIMING:
            self.timing = data & 0x03FF3F3F
        elif addr == REG_BA_VECTOR:
            self.ba_vector = data & 0x03FF000F
        elif addr == REG_COUNTERS:
            self.collisions = 0
            self.ba_dropped = 0
        elif 0x040 <= addr < 0x040 + 8 * self.num_vif:
            vif = (addr - 0x040) // 8
            if addr % 8 == 0:
                self.bssid[vif] = (self.bssid[vif] & ~0xFFFFFFFF) | data
            else:
                self.bssid[vif] = (self.bssid[vif] & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif 0x100 <= addr < 0x100 + 8 * self.ne and addr % 8 == 0:
            engine = self.engines[(addr - 0x100) // 8]
            was = engine.enabled
            engine.cfg = data
            if engine.enabled and not was:
                engine.cw = engine.cwmin
                engine.retry = 0
                engine.draw()

    def read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_US_DIV:
            return self.us_div
        if addr == REG_TIMING:
            return self.timing
        if addr == REG_BA_VECTOR:
            return self.ba_vector
        if addr == REG_COUNTERS:
            return min(self.ba_dropped, 0xFFFF) | (min(self.collisions, 0xFFFF) << 16)
        if addr == REG_STATUS:
            # the model keeps no TXOP or response state, so bits 7:0 read as idle
            return REVISION << 24
        if 0x040 <= addr < 0x040 + 8 * self.num_vif:
            vif = (addr - 0x040) // 8
            return self.bssid[vif] & 0xFFFFFFFF if addr % 8 == 0 else self.bssid[vif] >> 32
        if 0x100 <= addr < 0x100 + 8 * self.ne:
            engine = self.engines[(addr - 0x100) // 8]
            return engine.cfg if addr % 8 == 0 else engine.stat()
        return 0

    # descriptors and completions

    def hold_completions(self):
        """The host holds dma_cpl_ready low from now on."""
        self.cpl_stalled = True
        self.cpl_kept = 0

    def take_completions(self):
        """The host takes completions again; returns those of the drops that waited for room."""
        self.cpl_stalled = False
        self.cpl_kept = 0
        out = []
        for engine in self.drops_owed:
            head = engine.ring.pop(0)
            engine.drop_owed = False
            out.append(completion(engine.index, CPL_DROPPED, head.seq))
        self.drops_owed = []
        return out

    def keep(self, words):
        if self.cpl_stalled:
            self.cpl_kept += len(words)
        return words

    def post(self, engine_index, desc):
        """Returns the completion word of a rejected descriptor, else None."""
        refused = completion(engine_index, CPL_REJECTED, desc.seq)
        if engine_index >= self.ne or not desc.valid_length():
            return self.keep([refused])[0]
        engine = self.engines[engine_index]
        if not engine.enabled or not self.ctrl & CTRL_ENABLE or len(engine.ring) >= self.rd:
            return self.keep([refused])[0]
        was_empty = not engine.ring
        engine.ring.append(desc)
        if self.medium_busy and was_empty and engine.backoff == 0 and not engine.frozen:
            engine.draw()
        return None

    # contention

    @property
    def tx_hold(self):
        return bool(self.ctrl & CTRL_TX_HOLD)

    def counting(self, engine):
        return engine.enabled and bool(self.ctrl & CTRL_ENABLE) and not engine.frozen

    def boundary(self, k):
        """Applies the engine rules at boundary k and returns the engines that expire."""
        expiring = []
        for engine in self.engines:
            if not self.counting(engine) or k < engine.aifsn:
                continue
            if engine.backoff == 0:
                if engine.summary_valid():
                    expiring.append(engine)
            elif k > engine.aifsn:
                engine.backoff -= 1
                if engine.backoff == 0 and engine.summary_valid():
                    expiring.append(engine)
        return expiring

    def contend(self, events=None, max_k=4000):
        """Runs the boundaries of one idle period until a grant.

        events maps a boundary number to callables run between that boundary
        and the next. Returns (k, winner engine index, completions of drops).
        """
        events = events or {}
        self.medium_busy = False
        completions = []
        for k in range(1, max_k + 1):
            expiring = self.boundary(k)
            # under TX_HOLD the expired engines wait at zero, neither granted nor colliding
            if expiring and not self.tx_hold:
                expiring.sort(key=lambda x: (x.ac, x.vif))
                winner = expiring[0]
                if len(expiring) > 1:
                    self.collisions += 1
                for loser in expiring[1:]:
                    completions += self.fail(loser)
                    loser.draw()
                winner.frozen = True
                self.active = winner.index
                self.medium_busy = True
                return k, winner.index, completions
            for action in events.get(k, []):
                action()
        raise RuntimeError("no grant within %d boundaries" % max_k)

    def idle_boundaries(self, count):
        """Runs count boundaries that must not grant."""
        self.medium_busy = False
        for k in range(1, count + 1):
            if self.boundary(k) and not self.tx_hold:
                raise RuntimeError("unexpected grant at boundary %d" % k)
        self.medium_busy = True

    def fail(self, engine):
        """Counts a collision or failed TXOP; returns the completion of a drop.

        A drop that finds the completions full keeps its head in the ring and
        the engine's summary invalid until the host takes completions again.
        """
        out = []
        engine.cw = min(2 * engine.cw + 1, engine.cwmax)
        engine.retry += 1
        if engine.retry > engine.retry_limit:
            engine.cw = engine.cwmin
            engine.retry = 0
            if self.cpl_stalled and self.cpl_kept >= CPL_KEPT:
                engine.drop_owed = True
                self.drops_owed.append(engine)
            else:
                head = engine.ring.pop(0)
                out.append(completion(engine.index, CPL_DROPPED, head.seq))
        return self.keep(out)

    # TXOP

    def granted_aggregate(self):
        return self.engines[self.active].aggregate()

    def resolve(self, agg, ba=None):
        """Resolves the PPDU of the active engine with a BlockAck (ssn, bitmap) or a timeout.

        Returns (success, completions). The engine stays frozen until
        end_txop or next_in_txop is called.
        """
        engine = self.engines[agg.engine]
        out = []
        acked = [False] * len(agg.descs)
        if ba is not None:
            ssn, bitmap = ba
            acked = [acked_by(ssn, bitmap, d.seq) for d in agg.descs]
        if any(acked):
            for flag in acked:
                if not flag:
                    break
                head = engine.ring.pop(0)
                out.append(completion(engine.index, CPL_ACKED, head.seq))
            engine.cw = engine.cwmin
            engine.retry = 0
            return True, self.keep(out)
        out += self.fail(engine)
        return False, out

    def continuation(self, engine_index, elapsed_us):
        """The next aggregate if the engine keeps its TXOP, else None.

        elapsed_us is the time from the first PPDU's request to the
        continuation's request, which the block rounds up to whole microseconds.
        """
        engine = self.engines[engine_index]
        agg = engine.aggregate()
        if agg is None:
            return None
        if math.ceil(elapsed_us) + agg.airtime <= engine.txop_limit_us:
            return agg
        return None

    def end_txop(self, engine_index):
        engine = self.engines[engine_index]
        engine.frozen = False
        engine.draw()
        self.active = None

    def abort_txop(self, engine_index):
        """A reset of the PHY or DMA side ends the TXOP as failed."""
        engine = self.engines[engine_index]
        out = self.fail(engine)
        self.end_txop(engine_index)
        return out

    # BlockAck responses

    def block_ack(self, station, tid, ra, vif, duration_us):
        """The eight words of the response, or None without a valid agreement."""
        ssn, bitmap, valid = self.scoreboard.pair(station * 8 + tid)
        if not valid:
            return None
        dur = max(duration_us - self.sifs_us - self.ba_dur_us, 0)
        ta = self.bssid[vif]
        frame = bytearray()
        frame += (0x0094 | (dur << 16)).to_bytes(4, "little")
        frame += ra.to_bytes(6, "little")
        frame += ta.to_bytes(6, "little")
        frame += (0x0004 | (tid << 12) | ((ssn << 4) << 16)).to_bytes(4, "little")
        frame += bitmap.to_bytes(8, "little")
        frame += crc32(frame).to_bytes(4, "little")
        return [int.from_bytes(frame[i:i + 4], "little") for i in range(0, 32, 4)]

    def ba_vector_word(self):
        return 32 | (self.ba_rate << 16) | (1 << 21)

    # An END that asks for a BlockAck while a PPDU of the block is being
    # decided: the side that decides first has the transmitter, and the other
    # sees it from the next cycle. A drop is counted in BA_DROPPED.

    def end_near_boundary(self, d, winner):
        """Whether an END registered d core cycles after the edge that registers a slot boundary is sent.

        Up to d = -1 the send keeps the boundary from being registered. On the
        boundary's own edge the END is dropped, and from d = 1 on it is dropped
        when an engine won the boundary, whose grant and PPDU hold the FIFO.
        """
        send = d < 0 or (d >= 1 and winner is None)
        if not send:
            self.ba_dropped += 1
        return send

    def end_near_continuation(self, d):
        """Whether an END registered d core cycles after the edge that registers a continuation's request is sent.

        Up to d = -2 the response goes first and the TXOP ends. From d = -1,
        the edge that registers the continuation's claim, the END is dropped.
        """
        send = d <= -2
        if not send:
            self.ba_dropped += 1
        return send
