"""Writes the testbench case files tests/cases/NAME.hex from the reference model.

Usage: python3 model/gen_cases.py [--num-vif N] [--core-ns PERIOD] [OUTPUT_DIR]

Each speed grade has its own programs, written for its core_clk period:
    python3 model/gen_cases.py                                      120 MHz, tests/cases
    python3 model/gen_cases.py --core-ns 7.142 tests/cases/edca140  140 MHz
"""

import argparse
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from edca_model import (  # noqa: E402
    CPL_REJECTED, Descriptor, Edca, NUM_VIF, REG_BA_VECTOR, REG_COUNTERS, REG_CTRL, REG_ID, REG_SB_CMD,
    REG_SB_RBM_HI, REG_SB_RBM_LO, REG_SB_RDATA, REG_SB_WDATA, REG_STATUS, REG_TIMING, REG_US_DIV, REVISION,
    RXS_BA_BM0, RXS_BA_BM1, RXS_BA_BM2, RXS_BA_INFO, RXS_END, RXS_MPDU, RXS_NAV, RXS_OPEN_INFO, RXS_OPEN_RA_HI,
    RXS_OPEN_RA_LO, SUMMARY_CYCLES, SUMMARY_STEP_CYCLES, completion, crc32, record, reg_bssid_hi, reg_bssid_lo,
    reg_eng_cfg, reg_eng_stat)

COMMAND = "python3 model/gen_cases.py"
MAGIC = 0xEDCA0002

OP = dict(END=0x00, WR=0x01, RD=0x02, DESC=0x03, DESC_SYNC=0x04, CCA=0x05, WAIT_NS=0x06, PPDU=0x07,
          WAIT_PPDU=0x08, RXS=0x09, RXEND=0x0A, CPL=0x0B, CPL_SYNC=0x0C, REQ=0x0D, REQCHK=0x0E, RESET=0x0F,
          WAIT_EV=0x10, SET=0x11, NOREQ=0x12, STEP=0x13, FIGURE=0x14, AXI_SAME=0x15, REQ_AFTER=0x16,
          SUMMARY_DUE=0x17, WR_AT=0x18, PERIOD=0x19, RXEND_AT=0x1A)
MODE_NONE, MODE_GRANT, MODE_CONT, MODE_RESP, MODE_ABORT, MODE_NAV, MODE_RESP_LATE = range(7)
# SUMMARY_DUE arguments besides the lone engine's
WATCH_START = 2
WATCH_END = 4
EV_REQ_RISE, EV_PHY_BEATS, EV_HOST_BEATS, EV_BOUNDARY, EV_REQ_OFFER, EV_DRAINED, EV_MARK, EV_PPDU_END, \
    EV_AFTER_RXEND = range(9)
KNOB_PHY_READY, KNOB_CPL_READY, KNOB_PL_VALID, KNOB_PREAMBLE, KNOB_REQ_READY, KNOB_UTIL = range(6)
# the PHY takes its first beat right after the preamble and fails it if not valid
KNOB_FIRST_BEAT = 6
DOM_CORE, DOM_CSR, DOM_PHY, DOM_DMA = range(4)
RESET_PULSE, RESET_NEAR_DMA, RESET_ASSERT, RESET_RELEASE, RESET_BACKGROUND, RESET_RISE = range(6)

# The speed grade: core_clk's period, and the US_DIV values that follow from
# it. set_grade() sets them; the 120 MHz part is the default.
DEFAULT_CORE_NS = 8.333
CORE_NS = DEFAULT_CORE_NS
CSR_NS = 2 * CORE_NS
# US_DIV of ordinary use: a microsecond of real time (119 at 120 MHz, 139 at 140 MHz).
USE_US_DIV = 119
# A short microsecond of 0.1 us keeps slots, timeouts and TXOP limits short in
# simulated time (11 at 120 MHz, 13 at 140 MHz), the same real time at each grade.
FAST_US_DIV = 11
PHY_NS = 12.5
DMA_NS = 10.0
NO_ENGINE = 0x3F

# SB_CMD reads busy for at most 40 csr_clk cycles after a command, and the
# agreements are cleared in the 256 core cycles after a core reset. The cases
# read the register again after these many cycles.
SB_CMD_WAIT_CSR_CYCLES = 48
SB_CLEAR_WAIT_CORE_CYCLES = 360


def set_grade(core_ns):
    """Sets the core_clk period that the cases are written for."""
    global CORE_NS, CSR_NS, USE_US_DIV, FAST_US_DIV
    CORE_NS = core_ns
    CSR_NS = 2 * core_ns
    USE_US_DIV = round(1000.0 / core_ns) - 1
    FAST_US_DIV = round(100.0 / core_ns) - 1
    assert 0 < FAST_US_DIV < USE_US_DIV <= 255


def core_period_ps():
    return int(round(CORE_NS * 1000))


def eng_cfg(aifsn, ecwmin, ecwmax, retry, txop, enable=1):
    return aifsn | (ecwmin << 4) | (ecwmax << 8) | (retry << 12) | (txop << 16) | (enable << 31)


VO = eng_cfg(2, 2, 3, 7, 47)
VI = eng_cfg(2, 3, 4, 7, 94)
BE = eng_cfg(3, 4, 10, 7, 0)
BK = eng_cfg(7, 4, 10, 7, 0)


class Case:
    """One case file: bench commands with the model's expectations."""

    num_vif = NUM_VIF

    def __init__(self, name, watchdog_us, seed=1):
        assert 6 <= self.num_vif <= 10
        self.name = name
        self.m = Edca(self.num_vif)
        self.m.medium_busy = True
        self.words = [MAGIC, watchdog_us, seed, self.num_vif]
        self.command = COMMAND
        # the bench fails a case written for another core_clk period
        self.emit("PERIOD", core_period_ps())
        self.rand = random.Random(seed)
        self.next_addr = 0x00100000 + seed * 0x01000000
        self.seq = {}
        self.preamble = 80
        self.phy_ready = 100
        self.ba_delay_ns = 2000
        self.in_event = False
        self.event_ns = 0.0
        self.txop_start_ns = None
        self.steps = 0

    # encoding

    def emit(self, op, arg=0, *words):
        self.words.append((OP[op] << 24) | (arg & 0xFFFFFF))
        self.words.extend(w & 0xFFFFFFFF for w in words)

    def step(self):
        self.steps += 1
        self.emit("STEP", self.steps)

    def set(self, knob, value):
        if knob == KNOB_PREAMBLE:
            self.preamble = value
        if knob == KNOB_PHY_READY:
            self.phy_ready = value
        self.emit("SET", knob, value)
        # drops that waited for room complete once the host takes completions
        if knob == KNOB_CPL_READY:
            if value:
                for word in self.m.take_completions():
                    self.cpl(word)
            else:
                self.m.hold_completions()

    def wait_ns(self, ns):
        self.event_ns += ns
        self.emit("WAIT_NS", 0, int(ns))

    def us_ns(self, us):
        return us * (self.m.us_div + 1) * CORE_NS

    # registers

    def wr(self, addr, data, order=0):
        if self.in_event and 0x100 <= addr < 0x100 + 8 * self.m.ne and addr % 8 == 0:
            self.summary_in_time(2 * CSR_NS)
        self.m.write(addr, data)
        self.emit("WR", order, addr, data)
        self.event_ns += 8 * CSR_NS

    def wr_at(self, k, addr, data):
        """A write that the slave commits on the edge of boundary k."""
        self.m.write(addr, data)
        self.emit("WR_AT", 0, k, addr, data)

    def rd(self, addr, expect=None, mask=0xFFFFFFFF):
        if expect is None:
            expect = self.m.read(addr)
        self.emit("RD", 0, addr, expect, mask)

    def check_stat(self, engine):
        self.rd(reg_eng_stat(engine), self.m.engines[engine].stat())

    # descriptors and completions

    def new_desc(self, length, station, tid, mcs, seq=None):
        key = (station, tid)
        if seq is None:
            seq = self.seq.get(key, 0)
        self.seq[key] = (seq + 1) % 4096
        d = Descriptor(self.next_addr, length, seq, tid, station, mcs)
        self.next_addr += ((length + 15) & ~15) + 64
        return d

    def desc(self, engine, d, fast=False):
        assert self.m.medium_busy or self.in_event, "descriptor posted while the medium is idle"
        if self.in_event:
            self.summary_in_time(DMA_NS)
        cpl = self.m.post(engine, d)
        if cpl is not None:
            self.cpl(cpl)
        self.emit("DESC", engine | (0x100 if fast else 0), d.word() & 0xFFFFFFFF, d.word() >> 32)
        return cpl

    def cpl(self, word):
        self.emit("CPL", 0, word)

    def cpl_sync(self, us=2000):
        self.emit("CPL_SYNC", us)

    # medium

    def cca(self, level, on_csr=False):
        """on_csr puts the idle edge on a csr_clk edge, and the boundaries with it while US_DIV + 1 is even."""
        self.m.medium_busy = bool(level)
        self.emit("CCA", level | (2 if on_csr else 0))

    def rx_end(self):
        self.emit("RXEND")

    def records(self, recs, gap=0):
        for i in range(0, len(recs), 200):
            chunk = recs[i:i + 200]
            self.emit("RXS", len(chunk) | (gap << 8), *chunk)

    def summary_ns(self):
        return SUMMARY_CYCLES * CORE_NS

    def latest_change_ns(self, transfer_ns):
        """Latest time after a boundary for a change whose summary counts at the next one."""
        return self.us_ns(self.m.slot_us) - self.summary_ns() - transfer_ns - 1.0

    def summary_in_time(self, transfer_ns):
        # The model counts the summary at the next boundary, which the
        # specification promises only for a change this early in the slot.
        if self.event_ns > self.latest_change_ns(transfer_ns):
            raise RuntimeError("%s: change %.0f ns into the slot, too late for its summary" % (self.name, self.event_ns))

    def at_boundary(self, k, offset_ns, action):
        """Runs action between boundary k and k+1 of the current idle period."""
        def run():
            self.emit("WAIT_EV", EV_BOUNDARY, k, int(offset_ns * 1000))
            self.event_ns = offset_ns
            self.in_event = True
            action()
            self.in_event = False
        return k, run

    def before_boundary(self, k, ns_before, action):
        """Runs action ns_before ahead of boundary k, counted from an earlier boundary."""
        slot_ns = self.us_ns(self.m.slot_us)
        back = -int(-ns_before // slot_ns)
        assert k - back >= 1, "boundary %d too early for %.0f ns" % (k, ns_before)
        return self.at_boundary(k - back, back * slot_ns - ns_before, action)

    # PPDUs

    def expect_ppdu(self, mode, engine, k, agg):
        subs = agg.subframes()
        words = [k, agg.vector(), len(subs), crc32(agg.psdu())]
        for delim, fcs in subs:
            words += [delim, fcs]
        self.emit("PPDU", mode | (engine << 4), *words)

    def expect_abort(self):
        self.emit("PPDU", MODE_ABORT | (NO_ENGINE << 4), 0, 0, 0, 0)

    def expect_requests(self, agg):
        for d in agg.descs:
            self.emit("REQ", 0, d.addr, d.length | ((agg.engine % 4) << 16))

    def ppdu_ns(self, agg):
        """Bounds of the time from request to the end of the PPDU at the bench's PHY."""
        low = (self.preamble + 2) * PHY_NS + agg.length / 2 * PHY_NS
        high = low * 100.0 / max(self.phy_ready, 1) + 3000.0
        return low, high

    def grant(self, events=None, abort=False, mode=MODE_GRANT, on_csr=False):
        """Lets the medium go idle until the model's next grant and expects its PPDU."""
        events = dict(events or [])
        # The block may keep the medium busy up to SIFS after the last response,
        # so the carrier is held past that to make the idle edge the bench's own.
        if not self.m.medium_busy:
            self.cca(1)
        self.wait_ns(self.us_ns(self.m.sifs_us + 2))
        self.cca(0, on_csr)
        self.m.medium_busy = False
        k, winner, drops = self.m.contend({j: [fn] for j, fn in events.items()})
        for word in drops:
            self.cpl(word)
        agg = self.m.engines[winner].aggregate()
        self.expect_requests(agg)
        if abort:
            self.expect_abort()
        else:
            self.expect_ppdu(mode, winner, k, agg)
        self.txop = [winner, agg, 0.0, 0.0]
        return winner, agg, k

    def grant_in_reset(self, domain, during=None):
        """An idle period held in a PHY or DMA reset: its grant sends nothing and fails.

        The reset starts with the idle period and ends in the slot after the
        grant, since a PHY reset hides phy_cca and the medium turns busy only
        then. during() runs while the reset is held.
        """
        if not self.m.medium_busy:
            self.cca(1)
        self.wait_ns(self.us_ns(self.m.sifs_us + 2))
        self.cca(0)
        self.emit("RESET", domain, 0, RESET_ASSERT, 0)
        if during is not None:
            during()
        k, winner, drops = self.m.contend()
        for word in drops:
            self.cpl(word)
        self.emit("WAIT_EV", EV_BOUNDARY, k, int(self.us_ns(self.m.slot_us) / 3 * 1000))
        self.cca(1)
        self.emit("RESET", domain, 0, RESET_RELEASE, 0)
        for word in self.m.abort_txop(winner):
            self.cpl(word)
        return winner, k

    def respond(self, agg, acked=None, tid=None, ssn=None, after=None):
        """BlockAck from the peer; returns the continuation aggregate or None."""
        engine = agg.engine
        low, high = self.ppdu_ns(agg)
        self.txop[2] += low + self.ba_delay_ns
        self.txop[3] += high + self.ba_delay_ns + 1000.0
        self.emit("WAIT_PPDU", 3000)
        self.cca(1)
        self.wait_ns(self.ba_delay_ns if after is None else after)
        if acked is None:
            acked = [True] * len(agg.descs)
        ssn = agg.descs[0].seq if ssn is None else ssn
        bitmap = 0
        for d, flag in zip(agg.descs, acked):
            if flag:
                bitmap |= 1 << ((d.seq - ssn) % 4096)
        bitmap &= (1 << 64) - 1
        tid = agg.descs[0].tid if tid is None else tid
        self.records([record(RXS_BA_INFO, ssn | (tid << 12)), record(RXS_BA_BM0, bitmap & 0xFFFFFF),
                      record(RXS_BA_BM1, (bitmap >> 24) & 0xFFFFFF), record(RXS_BA_BM2, bitmap >> 48)])
        # The carrier stays up: whether the TXOP goes on is decided SIFS after
        # phy_rx_end, and nothing of the case may reach the engine before then.
        self.rx_end()
        if tid != agg.descs[0].tid:
            # a BlockAck of another TID acknowledges nothing: wait for the timeout
            self.wait_ns(self.us_ns(self.m.resp_timeout_us) + 5000)
            ok, words = self.m.resolve(agg, None)
        else:
            ok, words = self.m.resolve(agg, (ssn, bitmap))
        for w in words:
            self.cpl(w)
        nxt = None
        if ok:
            nxt = self.continuation(engine)
        if nxt is None:
            self.wait_ns(self.us_ns(self.m.sifs_us + 2))
            self.m.end_txop(engine)
            return None
        self.expect_requests(nxt)
        self.expect_ppdu(MODE_CONT, engine, 0, nxt)
        self.txop[1] = nxt
        self.txop[2] += self.us_ns(self.m.sifs_us)
        self.txop[3] += self.us_ns(self.m.sifs_us) + 2000.0
        return nxt

    def continuation(self, engine):
        # the continuation's request comes SIFS to SIFS + 1 us after phy_rx_end
        unit = (self.m.us_div + 1) * CORE_NS
        low = self.m.continuation(engine, self.txop[2] / unit + self.m.sifs_us)
        high = self.m.continuation(engine, self.txop[3] / unit + self.m.sifs_us + 1)
        if (low is None) != (high is None):
            raise RuntimeError("%s: TXOP continuation of engine %d too close to its limit" % (self.name, engine))
        return low

    def timeout(self, agg, late_ba=False, early_ba=False):
        """No BlockAck within RESP_TIMEOUT, or one that comes too late."""
        engine = agg.engine
        self.emit("WAIT_PPDU", 3000)
        self.cca(1)
        limit_ns = self.us_ns(self.m.resp_timeout_us)
        ssn = agg.descs[0].seq
        bitmap = (1 << len(agg.descs)) - 1
        recs = [record(RXS_BA_INFO, ssn | (agg.descs[0].tid << 12)), record(RXS_BA_BM0, bitmap & 0xFFFFFF),
                record(RXS_BA_BM1, 0), record(RXS_BA_BM2, 0)]
        if early_ba:
            self.wait_ns(limit_ns - self.us_ns(8))
            self.records(recs)
            self.rx_end()
            self.wait_ns(self.us_ns(self.m.sifs_us + 2))
            ok, words = self.m.resolve(agg, (ssn, bitmap))
        else:
            self.wait_ns(limit_ns + 5000)
            if late_ba:
                self.records(recs)
                self.rx_end()
                self.wait_ns(2000)
            ok, words = self.m.resolve(agg, None)
        for w in words:
            self.cpl(w)
        self.m.end_txop(engine)
        return ok

    def txop_round(self, acked=None, events=None):
        """One contention, its PPDU and every continuation, all acknowledged."""
        engine, agg, k = self.grant(events)
        count = 1
        while agg is not None:
            agg = self.respond(agg, acked)
            acked = None
            count += agg is not None
        return engine, count

    # receive side

    def sb_write(self, station, tid, ssn, valid=1):
        self.m.scoreboard.host_write(station * 8 + tid, ssn, valid)
        self.emit("WR", 0, REG_SB_WDATA, ssn | (valid << 12))
        self.emit("WR", 0, REG_SB_CMD, (station * 8 + tid) | (1 << 31))
        self.wait_ns(self.sb_cmd_wait_ns())
        self.rd(REG_SB_CMD, 0, 1 << 30)

    def sb_cmd_wait_ns(self):
        """The wait before SB_CMD must read idle, in csr_clk cycles (800 ns at 120 MHz)."""
        return math.ceil(SB_CMD_WAIT_CSR_CYCLES * CSR_NS)

    def sb_check(self, station, tid, valid_only=False):
        ssn, bitmap, valid = self.m.scoreboard.pair(station * 8 + tid)
        self.emit("WR", 0, REG_SB_CMD, station * 8 + tid)
        self.wait_ns(self.sb_cmd_wait_ns())
        self.rd(REG_SB_CMD, 0, 1 << 30)
        if valid_only:
            self.rd(REG_SB_RDATA, int(valid) << 12, 1 << 12)
            return
        self.rd(REG_SB_RDATA, ssn | (int(valid) << 12), 0x1FFF)
        self.rd(REG_SB_RBM_LO, bitmap & 0xFFFFFFFF)
        self.rd(REG_SB_RBM_HI, bitmap >> 32)

    def rx_aggregate(self, ra, station, vif, duration, mpdus, ba_request=True, respond=True, before_end=None):
        """An aggregate addressed to us: records, phy_rx_end and the expected response.

        before_end() runs between the records and phy_rx_end, while the
        response waits for its SIFS.
        """
        recs = [record(RXS_OPEN_RA_LO, ra & 0xFFFFFF), record(RXS_OPEN_RA_HI, ra >> 24),
                record(RXS_OPEN_INFO, duration | (station << 16) | (vif << 21))]
        good_tid = None
        for sn, tid, good in mpdus:
            recs.append(record(RXS_MPDU, sn | (tid << 12) | (int(good) << 15)))
            if good:
                self.m.scoreboard.mpdu(station * 8 + tid, sn)
                good_tid = tid
        recs.append(record(RXS_END, int(ba_request)))

        # the bench spaces the records after each change of pair itself
        self.cca(1)
        self.records(recs)
        if before_end is not None:
            before_end()
        self.rx_end()
        self.cca(0)
        words = None
        if ba_request and good_tid is not None:
            words = self.m.block_ack(station, good_tid, ra, vif, duration)
        if respond and words is not None:
            self.emit("PPDU", MODE_RESP | (NO_ENGINE << 4), 0, self.m.ba_vector_word(), len(words) | (1 << 31), 0,
                      *words)
            self.emit("WAIT_PPDU", 200)
        else:
            self.emit("NOREQ", 0, 40000)
        return words

    # files

    def end(self):
        self.emit("END")

    def text(self):
        lines = ["// generated by %s; do not edit" % self.command]
        lines += ["%08x" % w for w in self.words]
        return "\n".join(lines) + "\n"

    def write(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as f:
            f.write(self.text())


# shared set-up

def standard_setup(c, engines, ctrl=1, us_div="fast"):
    if us_div == "fast":
        us_div = FAST_US_DIV
    if us_div is not None and us_div != c.m.us_div:
        c.wr(REG_US_DIV, us_div)
    for e, cfg in engines.items():
        c.wr(reg_eng_cfg(e), cfg)
    if ctrl:
        c.wr(REG_CTRL, 1)


def bssids(c):
    for v in range(c.m.num_vif):
        c.wr(reg_bssid_lo(v), 0x02C0FE00 | v)
        c.wr(reg_bssid_hi(v), 0x5A00 | v)


def post_run(c, engine, count, length, station, tid, mcs):
    for _ in range(count):
        c.desc(engine, c.new_desc(length, station, tid, mcs))


def drain(c, limit=60, acked=None):
    """Grants until every ring is empty."""
    rounds = 0
    while any(e.ring for e in c.m.engines if e.enabled) and rounds < limit:
        c.step()
        c.txop_round(acked)
        c.cca(1)
        rounds += 1
    assert rounds < limit


# cases

def case_workload():
    c = Case("workload", 8000, seed=11)
    c.set(KNOB_PREAMBLE, 160)
    c.set(KNOB_PHY_READY, 92)
    c.set(KNOB_PL_VALID, 90)
    c.set(KNOB_CPL_READY, 80)
    c.set(KNOB_REQ_READY, 80)
    engines = {0: eng_cfg(2, 2, 3, 7, 0), 1: eng_cfg(2, 3, 4, 7, 255), 2: BE, 6: BE}
    standard_setup(c, engines)
    c.set(KNOB_UTIL, 1)
    for batch in range(3):
        c.step()
        for e in engines:
            station = 1 + e
            for run in range(2):
                for _ in range(c.rand.randint(2, 5)):
                    length = c.rand.choice([600, 1200, 1500, 2300, 3000])
                    c.desc(e, c.new_desc(length, station + run, e % 4 + 2 * run, 7 if e % 2 else 15))
        c.emit("DESC_SYNC")
        drain(c)
    c.emit("WAIT_PPDU", 3000)
    c.cpl_sync()
    c.emit("FIGURE")
    c.end()
    return c


def case_idle():
    c = Case("idle", 1500, seed=2)
    c.rd(REG_ID)
    for addr in (REG_CTRL, REG_US_DIV, REG_TIMING, REG_BA_VECTOR, REG_COUNTERS, REG_STATUS, REG_SB_CMD,
                 REG_SB_RDATA, reg_eng_cfg(0), reg_eng_cfg(c.m.ne - 1), reg_bssid_lo(3),
                 reg_bssid_hi(c.m.num_vif - 1)):
        c.rd(addr)
    c.rd(reg_eng_stat(5), 0)

    # unmapped words, strobes and the order of address and data
    c.emit("WR", 0, 0x020, 0x12345678)
    c.rd(0x020, 0)
    c.rd(0x7FC, 0)
    c.wr(reg_bssid_lo(0), 0xA1B2C3D4, order=3)
    c.rd(reg_bssid_lo(0))
    c.wr(reg_bssid_lo(1), 0x0BADF00D, order=1)
    c.wr(reg_bssid_hi(1), 0x0000BEEF, order=2)
    c.rd(reg_bssid_lo(1))
    c.rd(reg_bssid_hi(1))
    old = c.m.read(reg_bssid_lo(1))
    c.m.write(reg_bssid_lo(1), 0x13572468)
    c.emit("AXI_SAME", 0, reg_bssid_lo(1), 0x13572468, old)
    c.rd(reg_bssid_lo(1))

    # the map ends after the last VIF and the last engine
    c.wr(reg_bssid_lo(c.m.num_vif), 0x11112222)
    c.rd(reg_bssid_lo(c.m.num_vif), 0)
    c.wr(reg_eng_cfg(c.m.ne), VO)
    c.rd(reg_eng_cfg(c.m.ne), 0)

    # Idle as in use: a microsecond of real time (120 core cycles at 120 MHz,
    # 140 at 140 MHz), 9 us slots, SIFS 16 us,
    # the default AIFSN and CW of each access category, every engine enabled,
    # rings empty and the medium idle. The engines count down the backoff
    # drawn at enable over the first boundaries, then wait at zero, and the
    # two idle spells with the register checks take about 320 us.
    c.wr(REG_US_DIV, USE_US_DIV)
    c.wr(REG_TIMING, 9 | (16 << 8) | (60 << 16))
    for e in range(c.m.ne):
        ac = e % 4
        cfg = [VO, VI, BE, BK][ac]
        c.wr(reg_eng_cfg(e), cfg)
    c.wr(REG_CTRL, 1)
    for n in (10, 20):
        c.cca(0)
        c.m.idle_boundaries(n)
        c.emit("NOREQ", 0, int(c.us_ns(c.m.sifs_us + (n + 0.5) * c.m.slot_us)))
        c.cca(1)
        for e in range(c.m.ne):
            c.check_stat(e)
    c.rd(REG_COUNTERS)
    c.rd(REG_STATUS, 0, 0x1)
    c.end()
    return c


def case_rings():
    c = Case("rings", 4000, seed=3)
    c.set(KNOB_PREAMBLE, 80)
    standard_setup(c, {0: VO, 1: BE & ~0xFF0000, 2: BE, 3: BK})
    c.step()

    # a BK ring filled past its depth, then voice at once
    post_run(c, 3, 17, 1000, 9, 1, 7)
    c.desc(0, c.new_desc(300, 4, 6, 7), fast=True)
    c.desc(7, c.new_desc(100, 4, 6, 7), fast=True)
    c.desc(45, c.new_desc(100, 4, 6, 7), fast=True)
    c.desc(0, c.new_desc(4092, 4, 6, 7), fast=True)
    c.desc(0, c.new_desc(0, 4, 6, 7), fast=True)
    c.emit("DESC_SYNC")
    c.cpl_sync(50)
    c.check_stat(3)
    c.check_stat(0)

    # A descriptor for a disabled engine is rejected when it arrives, also
    # with the completion path full. The host holds its completions until
    # five rejects fill that path and the sixth the queue manager's
    # completion slot. The seventh then waits in the enqueue stage, and
    # enabling engine 7 after it must not put it in the ring. The rejects are
    # spaced so that each completion has left the slot before the next comes.
    c.set(KNOB_CPL_READY, 0)
    for _ in range(7):
        c.desc(7, c.new_desc(100, 4, 6, 7))
        c.wait_ns(200)
    c.emit("DESC_SYNC")
    c.wr(reg_eng_cfg(7), BE)
    c.set(KNOB_CPL_READY, 100)
    c.cpl_sync(50)
    c.wr(reg_eng_cfg(7), BE & ~(1 << 31))

    # station, TID and MCS runs
    for station, tid, mcs in ((1, 0, 5), (1, 0, 5), (2, 0, 5), (1, 0, 5), (1, 0, 6), (1, 1, 6)):
        c.desc(2, c.new_desc(700, station, tid, mcs))

    # PSDU limit: fifteen of 4,095 bytes fit, sixteen do not
    post_run(c, 1, 16, 4091, 12, 5, 15)
    c.emit("DESC_SYNC")
    c.check_stat(1)
    drain(c)
    c.cpl_sync()
    c.end()
    return c


def case_contention():
    c = Case("contention", 4000, seed=4)
    c.set(KNOB_PREAMBLE, 80)
    c.set(KNOB_PHY_READY, 80)
    voice = {e: eng_cfg(2, 0, 2, 2, 0) for e in (0, 4, 8, 12)}
    engines = dict(voice)
    engines[1] = eng_cfg(2, 2, 4, 7, 0)
    engines[5] = eng_cfg(2, 4, 4, 7, 0)
    standard_setup(c, engines)
    c.step()

    # equal AIFS and CW 0: every voice engine expires together
    for e in voice:
        for i in range(3):
            c.desc(e, c.new_desc(200 + 40 * i, 8 + e // 4 + 4 * i, 6, 4))
    c.desc(1, c.new_desc(400, 20, 4, 4))
    c.emit("DESC_SYNC")
    for _ in range(4):
        c.step()
        c.txop_round()
        c.cca(1)
        for e in voice:
            c.check_stat(e)
    c.rd(REG_COUNTERS)
    drain(c)
    c.cpl_sync()
    c.rd(REG_COUNTERS)
    c.wr(REG_COUNTERS, 0)
    c.rd(REG_COUNTERS)

    # an engine at zero with an empty ring gets a descriptor while the medium is busy
    c.step()
    c.desc(8, c.new_desc(300, 30, 6, 4))
    c.emit("DESC_SYNC")
    c.txop_round()
    c.cca(1)
    one = c.m.engines[1]
    assert one.backoff == 0 and not one.ring, "engine 1 not waiting at zero"
    c.desc(1, c.new_desc(500, 20, 4, 4))
    assert one.backoff > 0, "the fresh draw of engine 1 is zero"
    c.emit("DESC_SYNC")
    c.check_stat(1)
    engine, _ = c.txop_round()
    assert engine == 1
    c.cca(1)

    # NAV: boundaries count from its end
    c.desc(4, c.new_desc(260, 24, 6, 4))
    c.emit("DESC_SYNC")
    c.cca(0)
    c.records([record(RXS_NAV, 120)])
    c.m.medium_busy = True
    c.grant(mode=MODE_NAV)
    c.respond(c.txop[1])
    c.cca(1)

    # post-backoff: empty ring, 400 us idle, then one descriptor as late in
    # its slot as the summary latency allows
    c.step()
    c.desc(5, c.new_desc(350, 25, 2, 4))
    c.emit("DESC_SYNC")
    engine, _ = c.txop_round()
    assert engine == 5
    c.cca(1)
    c.check_stat(5)
    late = c.new_desc(420, 25, 2, 4)
    j = (400 - c.m.sifs_us) // c.m.slot_us

    def arrive():
        c.desc(5, late)
        c.emit("DESC_SYNC")
    c.emit("NOREQ", 0, 1000)
    events = [c.at_boundary(j, c.latest_change_ns(DMA_NS), arrive)]
    engine, agg, k = c.grant(events)
    assert engine == 5 and k == j + 1, (engine, k, j)
    c.emit("REQ_AFTER", 0, int((c.us_ns(c.m.slot_us) + 6 * CORE_NS) * 1000))
    c.emit("SUMMARY_DUE", 0)
    c.respond(agg)
    c.cca(1)

    # A lone summary after the walk order has passed it. Engine 17 keeps a
    # full ring through a long backoff, and the last summaries computed are
    # those of engines 19 and 21, so the one for 19 comes after a wrap.
    c.step()
    c.wr(reg_eng_cfg(17), eng_cfg(15, 10, 10, 7, 0))
    assert c.m.engines[17].backoff > 20, c.m.engines[17].backoff
    post_run(c, 17, 16, 100, 26, 3, 4)
    c.emit("DESC_SYNC")
    c.wr(reg_eng_cfg(19), eng_cfg(2, 0, 0, 7, 0))
    c.wr(reg_eng_cfg(21), eng_cfg(2, 0, 0, 7, 0))
    c.wait_ns(1000)
    lone = c.new_desc(260, 27, 1, 4)
    events = [c.at_boundary(3, c.latest_change_ns(DMA_NS), lambda: c.desc(19, lone))]
    engine, agg, k = c.grant(events)
    assert engine == 19 and k == 4, (engine, k)
    c.emit("SUMMARY_DUE", 0)
    c.respond(agg)
    c.cca(1)
    c.check_stat(17)
    c.cpl_sync()
    hold_checks(c)
    c.end()
    return c


def hold_checks(c):
    """CTRL.TX_HOLD set during a TXOP, at a boundary and with a response pending."""
    slot_ns = c.us_ns(c.m.slot_us)
    hold_on = REG_CTRL, 3
    hold_off = REG_CTRL, 1
    running = (REVISION << 24) | 1

    def held(k, reads=(), then=None):
        """Boundary k under the hold: reads, no request, then the next step."""
        def run():
            for addr in reads:
                c.rd(addr)
            c.emit("NOREQ", 0, int(slot_ns - 350))
            if then is not None:
                then()
        return c.at_boundary(k, 100.0, run)

    # set while a TXOP with a continuation is under way
    c.step()
    c.sb_write(3, 5, 700)
    c.wr(reg_eng_cfg(1), eng_cfg(2, 2, 4, 7, 47))
    post_run(c, 1, 2, 120, 31, 4, 4)
    post_run(c, 1, 1, 100, 30, 4, 4)
    c.emit("DESC_SYNC")
    engine, agg, k = c.grant()
    assert engine == 1
    c.emit("WAIT_EV", EV_REQ_RISE, 0, 0)
    c.wr(*hold_on)
    c.rd(REG_CTRL)
    c.rd(REG_STATUS, running | (1 << 1), 0xFF0000FF)
    waiting = (4, 8)
    for e in waiting:
        c.desc(e, c.new_desc(100, 12 + e, 6, 4))
    c.desc(5, c.new_desc(100, 25, 2, 4))
    c.emit("DESC_SYNC")
    bursts = 1
    while agg is not None:
        agg = c.respond(agg)
        bursts += agg is not None
    assert bursts == 2, bursts

    # Both voice engines expire at boundary 2 and engine 5 counts down to 0
    # under the hold. The clear commits on the edge of boundary 9, which
    # grants with the usual timing and counts one collision.
    c.step()
    count_down = c.m.engines[5].backoff
    assert all(c.m.engines[e].backoff == 0 for e in waiting) and 2 <= count_down <= 5, count_down
    clear_k = 4 + count_down
    events = [held(2, (REG_COUNTERS,)), held(3, (reg_eng_stat(4), reg_eng_stat(5)))]
    events += [held(j) for j in range(4, 2 + count_down)]
    events += [held(2 + count_down, (reg_eng_stat(5), REG_COUNTERS)),
               held(clear_k - 1, then=lambda: c.wr_at(clear_k, *hold_off))]
    engine, agg, k = c.grant(events, on_csr=True)
    assert engine == 4 and k == clear_k, (engine, k)
    c.respond(agg)
    c.rd(REG_COUNTERS)
    c.check_stat(8)
    c.check_stat(5)

    # Set while a BlockAck response waits for its SIFS. The carrier drops for
    # a moment first, because a response counts from a phy_rx_end after the
    # carrier last rose, and otherwise the peer's last BlockAck would count.
    c.step()
    c.cca(0)
    c.wait_ns(200)

    def set_pending():
        c.wr(*hold_on)
        c.rd(REG_STATUS, (REVISION << 24) | (1 << 7), 0xFF000081)
    c.rx_aggregate(0x00000A0B0C0D0E0F, 3, 1, 200, [(700 + i, 5, True) for i in range(3)], before_end=set_pending)
    c.cca(1)
    c.rd(REG_CTRL)
    c.wr(*hold_off)
    c.rd(REG_CTRL)

    # Set on the edge of the boundary where the first engine reaches 0, which
    # holds that boundary, and cleared in the slot after the next two.
    c.step()
    trial = copy.deepcopy(c.m)
    first_k, first, _ = trial.contend()
    assert c.m.engines[first].backoff > 0 and first_k >= 3, (first, first_k)
    events = [held(first_k - 1, then=lambda: c.wr_at(first_k, *hold_on)),
              held(first_k, (reg_eng_stat(first),)),
              held(first_k + 1, (REG_COUNTERS,)),
              c.at_boundary(first_k + 2, slot_ns / 2, lambda: c.wr(*hold_off))]
    engine, agg, k = c.grant(events, on_csr=True)
    assert k == first_k + 3, (k, first_k)
    c.respond(agg)
    c.cpl_sync()


def case_txop():
    c = Case("txop", 5000, seed=5)
    c.set(KNOB_PREAMBLE, 80)
    engines = {0: VO, 1: VI, 2: BE, 4: eng_cfg(2, 2, 3, 1, 0), 5: VI}
    standard_setup(c, engines)

    # TXOP limit lowered late in the slot before the engine expires, with a
    # 12-MPDU summary to recompute
    c.step()
    vi = 1 if c.m.engines[1].backoff > 0 else 5
    post_run(c, vi, 12, 1530, 3, 5, 7)
    c.emit("DESC_SYNC")
    assert c.m.engines[vi].aggregate().airtime > 2300
    c.check_stat(vi)
    lowered = (c.m.engines[vi].cfg & ~0xFF0000) | (47 << 16)
    k_free = copy.deepcopy(c.m).contend()[0]
    assert k_free >= 2
    events = [c.at_boundary(k_free - 1, c.latest_change_ns(2 * CSR_NS), lambda: c.wr(reg_eng_cfg(vi), lowered))]
    engine, agg, k = c.grant(events)
    assert engine == vi and len(agg.descs) == 7, (engine, len(agg.descs))
    c.emit("SUMMARY_DUE", 1)
    while agg is not None:
        agg = c.respond(agg)
    c.cca(1)
    drain(c)

    # a burst ended by the limit, then one that continues
    c.step()
    post_run(c, 0, 1, 900, 6, 6, 7)
    post_run(c, 0, 1, 2360, 7, 6, 1)
    post_run(c, 0, 2, 300, 8, 6, 7)
    c.emit("DESC_SYNC")
    engine, count = c.txop_round()
    assert engine == 0 and count == 1, count
    c.cca(1)
    engine, count = c.txop_round()
    assert engine == 0 and count == 2, count
    c.cca(1)

    # a configuration write while the summary is being computed, just before the boundary
    c.step()
    post_run(c, 2, 6, 2000, 11, 0, 1)
    c.emit("DESC_SYNC")
    trial = copy.deepcopy(c.m)
    k_free = trial.contend()[0]
    assert k_free >= 2
    limited = (c.m.engines[2].cfg & ~0xFF0000) | (94 << 16)

    def racing():
        c.desc(2, c.new_desc(2000, 11, 0, 1))
        c.wr(reg_eng_cfg(2), limited)
    events = [c.before_boundary(k_free, 1500.0, racing)]
    engine, agg, k = c.grant(events)
    assert engine == 2 and k == k_free and len(agg.descs) == 2, (engine, k, k_free, len(agg.descs))
    while agg is not None:
        agg = c.respond(agg)
    c.cca(1)
    drain(c)

    # a configuration write in the cycle after a grant: offered 0.1 ns after
    # core_clk edge 0, 1 and 2 of the boundary (0.1, 8.4 and 16.8 ns at 120 MHz)
    for offset_ns in [round(n * CORE_NS, 1) + 0.1 for n in range(3)]:
        c.step()
        c.wr(reg_eng_cfg(5), (c.m.engines[5].cfg & ~0xFF0000) | (94 << 16))
        post_run(c, 5, 6, 1800, 13, 2, 3)
        c.emit("DESC_SYNC")
        engine, agg, k = c.grant()
        assert engine == 5
        c.emit("WAIT_EV", EV_BOUNDARY, k, int(offset_ns * 1000))
        c.wr(reg_eng_cfg(5), (c.m.engines[5].cfg & ~0xFF0000) | (20 << 16))
        while agg is not None:
            agg = c.respond(agg)
        c.cca(1)
        drain(c)

    # response timeout, a late BlockAck, one in time, and one of another TID
    c.step()
    post_run(c, 0, 2, 500, 14, 6, 7)
    c.emit("DESC_SYNC")
    engine, agg, k = c.grant()
    c.timeout(agg)
    c.check_stat(0)
    engine, agg, k = c.grant()
    c.timeout(agg, late_ba=True)
    c.check_stat(0)
    engine, agg, k = c.grant()
    c.timeout(agg, early_ba=True)
    c.check_stat(0)
    c.cca(1)
    drain(c)

    # retry limit 1: the third failure drops the head
    c.step()
    post_run(c, 4, 1, 640, 15, 6, 7)
    post_run(c, 4, 1, 640, 16, 6, 7)
    c.emit("DESC_SYNC")
    for _ in range(2):
        engine, agg, k = c.grant()
        assert engine == 4
        c.timeout(agg)
        c.check_stat(4)
    engine, agg, k = c.grant()
    c.respond(agg, tid=(agg.descs[0].tid + 1) % 8)
    c.check_stat(4)
    c.cca(1)
    drain(c)
    c.cpl_sync()
    c.end()
    return c


def case_blockack():
    c = Case("blockack", 3000, seed=6)
    c.set(KNOB_PREAMBLE, 40)
    bssids(c)
    c.wr(REG_BA_VECTOR, 5 | (44 << 16))
    c.sb_write(5, 0, 1000)
    c.sb_write(7, 3, 4090)
    c.sb_write(2, 1, 10)
    ra = 0x0000AABBCCDD0011

    # back-to-back status for one pair, with FCS errors
    c.step()
    mpdus = [(1000 + i, 0, i % 5 != 3) for i in range(16)]
    c.rx_aggregate(ra, 5, 2, 300, mpdus)
    c.sb_check(5, 0)

    # window moves forward, old records change nothing
    c.step()
    mpdus = [(1040 + i, 0, True) for i in range(30)] + [(900, 0, True), (3000, 0, True)]
    c.rx_aggregate(ra + 1, 5, 2, 20, mpdus)

    # agreement rewritten while its pair is dirty in the cache, then another
    # pair moves it out and back in
    c.step()
    c.sb_write(5, 0, 1200)
    c.rx_aggregate(ra + 5, 7, 1, 60, [(4094, 3, True), (4095, 3, True)])
    c.rx_aggregate(ra, 5, 2, 80, [(1201, 0, True), (1203, 0, True)])
    c.sb_check(5, 0)

    # agreement set up again on the active pair
    c.step()
    c.sb_write(5, 0, 200)
    mpdus = [(200 + i, 0, True) for i in range(16)]
    c.rx_aggregate(ra, 5, 2, 500, mpdus)
    c.sb_check(5, 0)

    # sequence numbers across the wrap
    c.step()
    mpdus = [((4090 + i) % 4096, 3, True) for i in range(16)] + [(60, 3, True)]
    c.rx_aggregate(ra + 2, 7, c.m.num_vif - 1, 400, mpdus)
    c.sb_check(7, 3)

    # END answers for the last good MPDU; bad-FCS records change nothing
    c.step()
    mpdus = [(230 + i, 0, True) for i in range(4)] + [(77, 3, False), (231, 0, False), (12, 1, False)]
    c.rx_aggregate(ra + 4, 5, 3, 150, mpdus)
    c.rx_aggregate(ra + 4, 5, 3, 150, [(240, 0, False), (11, 1, False)], respond=False)
    c.sb_check(5, 0)

    # two pairs in one aggregate, no BlockAck asked; no agreement, no response
    c.step()
    mpdus = [(10 + i, 1, True) for i in range(4)] + [(1070 + i, 0, True) for i in range(3)]
    c.rx_aggregate(ra + 3, 2, 1, 100, mpdus, ba_request=False)
    c.sb_check(2, 1)
    c.rx_aggregate(ra + 3, 2, 1, 100, [(14, 1, True)] + [(5, 2, True)], ba_request=True, respond=False)

    # a response requested while our own PPDU is in progress is dropped
    c.step()
    standard_setup(c, {0: VO})
    c.set(KNOB_PREAMBLE, 80)
    c.set(KNOB_PHY_READY, 50)
    c.cca(1)
    post_run(c, 0, 2, 3000, 3, 6, 7)
    c.emit("DESC_SYNC")
    engine, agg, k = c.grant()
    c.emit("WAIT_EV", EV_PHY_BEATS, 200, 0)
    recs = [record(RXS_OPEN_RA_LO, 0x123456), record(RXS_OPEN_RA_HI, 0x789ABC),
            record(RXS_OPEN_INFO, 200 | (2 << 16) | (1 << 21)), record(RXS_MPDU, 15 | (1 << 12) | (1 << 15)),
            record(RXS_END, 1)]
    c.m.scoreboard.mpdu(2 * 8 + 1, 15)
    c.m.ba_dropped += 1
    c.records(recs)
    c.respond(agg)
    c.cca(1)
    c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)
    c.sb_check(2, 1)
    c.cpl_sync()
    c.end()
    return c


def watch(c, changes):
    """Descriptors and ENG_CFG writes back to back on an idle medium, with
    every changed engine's summary watched against its bound.

    changes holds ("desc", engine), ("cfg", engine) and ("wait", ns) in
    order. An engine's first descriptor goes to an empty ring, and a write
    repeats the configuration of an engine whose ring is not empty, so the
    bench sees the summary become valid. Later descriptors of an engine are
    not timed. The watch ends well before the first boundary, so no engine
    counts and none is granted.
    """
    window_ns = 500 + (SUMMARY_CYCLES + SUMMARY_STEP_CYCLES * c.m.ne + 100) * CORE_NS
    for kind, value in changes:
        window_ns += {"desc": DMA_NS, "cfg": 4 * CORE_NS, "wait": value}[kind]
    assert window_ns < c.us_ns(c.m.sifs_us + c.m.slot_us), window_ns
    c.cca(0)
    c.wait_ns(500)
    c.emit("SUMMARY_DUE", WATCH_START)
    changed = set()
    for kind, value in changes:
        if kind == "wait":
            c.emit("WAIT_NS", 0, value)
            continue
        engine = value
        if kind == "desc":
            assert engine in changed or not c.m.engines[engine].ring
            d = c.new_desc(64, 8 + engine, engine % 8, 7)
            assert c.m.post(engine, d) is None
            c.emit("DESC", engine, d.word() & 0xFFFFFFFF, d.word() >> 32)
        else:
            assert engine not in changed and c.m.engines[engine].ring
            c.wr(reg_eng_cfg(engine), c.m.engines[engine].cfg)
        changed.add(engine)
    c.emit("SUMMARY_DUE", WATCH_END)
    c.cca(1)


def fill_rings(c, engines):
    for e in engines:
        while len(c.m.engines[e].ring) < c.m.rd:
            c.desc(e, c.new_desc(64, 8 + e, e % 8, 7))
    c.emit("DESC_SYNC")
    c.wait_ns((SUMMARY_CYCLES + SUMMARY_STEP_CYCLES * c.m.ne) * CORE_NS)


def empty_rings(c):
    c.emit("RESET", DOM_CORE, 20, RESET_PULSE, 0)
    c.m.core_reset()
    c.wait_ns((SUMMARY_CYCLES + SUMMARY_STEP_CYCLES * c.m.ne) * CORE_NS)


def turn_order(first, engines):
    """first, the engine before it, then the rest from first on: the second
    change is walked after all the others."""
    rest = sorted(engines, key=lambda e: (e - first) % 64)
    return [first, rest[-1]] + rest[1:-1]


def case_latency():
    c = Case("latency", 4000, seed=7)
    c.set(KNOB_PREAMBLE, 40)
    engines = {0: VO, 4: VO, 1: VI, 9: VI}
    standard_setup(c, engines)
    for i in range(36):
        c.step()
        for e in engines:
            if c.rand.random() < 0.5:
                c.desc(e, c.new_desc(c.rand.choice([64, 120, 200]), 1 + e, 6, 7))
        if not any(x.ring for x in c.m.engines):
            c.desc(0, c.new_desc(100, 1, 6, 7))
        c.emit("DESC_SYNC")
        c.txop_round()
        c.cca(1)
    drain(c)
    c.cpl_sync()

    # Many engines' summaries at once, with the timing in use. Every engine is
    # on without a TXOP limit, so each walk reads the whole ring.
    c.step()
    c.wr(REG_US_DIV, USE_US_DIV)
    every = range(c.m.ne)
    for e in every:
        c.wr(reg_eng_cfg(e), [VO, VI, BE, BK][e % 4] & ~0xFF0000)
    empty_rings(c)
    watch(c, [("desc", e) for e in turn_order(12, every)])
    fill_rings(c, every)
    watch(c, [("cfg", e) for e in turn_order(6, [6, 5, 7, 15, 20])])
    watch(c, [("cfg", e) for e in turn_order(18, every)])

    # writes over full rings while descriptors reach empty ones
    c.step()
    empty_rings(c)
    fill_rings(c, range(12))
    writes = turn_order(6, range(12))
    posts = list(range(12, c.m.ne))
    c.rand.shuffle(posts)
    watch(c, [change for pair in zip([("cfg", e) for e in writes], [("desc", e) for e in posts]) for change in pair])

    # Every engine waits, and two of them fill their rings meanwhile. The
    # enqueues hold up the ring reads of the walks before the last engine.
    c.step()
    empty_rings(c)
    fill_rings(c, range(c.m.ne - 2))
    changes = [("cfg", e) for e in turn_order(12, range(c.m.ne - 2))]
    changes[2:2] = [("desc", c.m.ne - 2), ("desc", c.m.ne - 1)]
    changes.append(("wait", 200))
    for e in (c.m.ne - 2, c.m.ne - 1):
        changes += [("desc", e)] * (c.m.rd - 1)
    watch(c, changes)

    # a few engines
    c.step()
    empty_rings(c)
    watch(c, [("desc", e) for e in turn_order(9, [8, 9, 10, 13, 17, 21])])
    c.end()
    return c


def case_engines():
    c = Case("engines", 800, seed=8)
    c.set(KNOB_PREAMBLE, 40)
    engines = {2: eng_cfg(7, 4, 10, 7, 0), 11: eng_cfg(3, 1, 4, 7, 0), 18: eng_cfg(1, 0, 4, 7, 94),
               19: eng_cfg(2, 1, 4, 7, 0), 22: eng_cfg(2, 0, 0, 7, 0)}
    standard_setup(c, engines)
    for e in engines:
        c.check_stat(e)

    # failed TXOPs: CW doubles up to CWmax and the retry count rises
    for engine, station in ((19, 2), (22, 3)):
        c.step()
        post_run(c, engine, 1, 400, station, engine % 4, 7)
        c.emit("DESC_SYNC")
        for _ in range(2):
            winner, agg, k = c.grant()
            assert winner == engine, winner
            c.timeout(agg)
            c.check_stat(engine)
            c.cca(1)
        drain(c)

    # a burst of engine 18 while engine 2 holds a valid summary
    c.step()
    post_run(c, 2, 3, 300, 4, 0, 7)
    post_run(c, 18, 2, 400, 5, 1, 7)
    post_run(c, 18, 2, 500, 6, 1, 5)
    c.emit("DESC_SYNC")
    c.check_stat(2)
    c.check_stat(18)
    engine, count = c.txop_round()
    assert engine == 18 and count == 2, (engine, count)
    c.cca(1)
    c.check_stat(2)
    c.check_stat(18)
    drain(c)

    # a BK engine of the third VIF
    c.step()
    post_run(c, 11, 2, 600, 7, 4, 7)
    c.emit("DESC_SYNC")
    drain(c)
    for e in engines:
        c.check_stat(e)
    c.cpl_sync()
    c.end()
    return c


def refused_during_grant(c, engine, targets, station):
    """A PPDU of two 1,500-byte MPDUs while refusals for targets wait on a stalled completion port."""
    c.step()
    post_run(c, engine, 2, 1500, station, engine % 4, 7)
    c.emit("DESC_SYNC")
    c.set(KNOB_CPL_READY, 0)
    for target in targets:
        assert c.desc(target, c.new_desc(200, 20, 3, 7)) is not None
    winner, agg, k = c.grant()
    assert winner == engine and agg.length == 3016, (winner, agg.length)
    assert c.respond(agg) is None
    c.set(KNOB_CPL_READY, 100)
    c.cpl_sync(300)
    c.emit("DESC_SYNC")


def case_refusals():
    c = Case("refusals", 1500, seed=9)
    # a 36 us preamble, after which the PHY wants data at once
    c.set(KNOB_PREAMBLE, 2880)
    c.set(KNOB_FIRST_BEAT, 1)
    quick = eng_cfg(2, 0, 0, 7, 0)
    slow = eng_cfg(15, 0, 0, 7, 0)
    standard_setup(c, {2: quick, 3: quick, 5: slow, 6: slow})

    # engine 6 shares ring memory 0 with engine 2 and waits behind it with a full ring
    post_run(c, 6, c.m.rd, 100, 21, 2, 7)
    c.emit("DESC_SYNC")

    # Forty refusals fill the completion path, park one in the queue manager
    # and fill the descriptor path behind it. Each set names engines of the
    # granted engine's memory: out of range, disabled, and a full ring.
    ne = c.m.ne
    refused_during_grant(c, 2, [ne + 2 * (i % ((64 - ne) // 2)) for i in range(40)], 22)
    refused_during_grant(c, 3, [7] * 40, 23)
    refused_during_grant(c, 2, [6] * 40, 24)

    # With CTRL.enable at 0 every engine refuses. Six refusals for engine 5
    # fill the completion path and the seventh waits in the queue manager,
    # where it must stay refused after the enable returns.
    c.step()
    post_run(c, 3, 2, 1500, 25, 3, 7)
    c.emit("DESC_SYNC")
    c.wr(REG_CTRL, 0)
    c.set(KNOB_CPL_READY, 0)
    for _ in range(7):
        assert c.desc(5, c.new_desc(200, 26, 1, 7)) is not None
    c.emit("DESC_SYNC")
    c.wr(REG_CTRL, 1)
    winner, agg, k = c.grant()
    assert winner == 3 and agg.length == 3016, (winner, agg.length)
    assert c.respond(agg) is None
    c.set(KNOB_CPL_READY, 100)
    c.cpl_sync(300)

    c.cca(1)
    drain(c)
    c.cpl_sync()
    c.end()
    return c


def reset_case(name, domain, seed):
    c = Case(name, 4000, seed=seed)
    c.set(KNOB_PREAMBLE, 160)
    c.set(KNOB_PL_VALID, 90)
    standard_setup(c, {0: VO, 1: VI, 2: BE, 3: BK})

    # one clean TXOP first, with an agreement that a core reset must clear
    c.step()
    if domain == DOM_CORE:
        c.sb_write(9, 2, 300)
    post_run(c, 2, 1, 800, 3, 0, 7)
    c.emit("DESC_SYNC")
    c.txop_round()
    c.cca(1)
    c.cpl_sync()

    # a 6,000-byte burst, cut by the reset
    c.step()
    post_run(c, 2, 2, 3000, 4, 0, 7)
    post_run(c, 2, 1, 1200, 5, 0, 7)
    c.emit("DESC_SYNC")
    c.emit("WAIT_EV", EV_MARK, 0, 0)
    cut = domain in (DOM_CORE, DOM_PHY, DOM_DMA)
    engine, agg, k = c.grant(abort=cut)
    assert engine == 2
    if domain == DOM_PHY:
        c.emit("WAIT_EV", EV_PHY_BEATS, 300, 0)
    else:
        c.emit("WAIT_EV", EV_HOST_BEATS, 400, 0)
    if cut:
        c.emit("REQCHK", 0)
        c.cca(1)
    c.emit("RESET", domain, 20, 0, 0)

    if domain == DOM_CORE:
        # While the scoreboard clears its agreements it reads busy and drops
        # records: a NAV taken here would hold off the grants below.
        c.m.core_reset()
        c.records([record(RXS_NAV, 3000)])
        c.rd(REG_SB_CMD, 1 << 30, 1 << 30)
        c.wait_ns(math.ceil(SB_CLEAR_WAIT_CORE_CYCLES * CORE_NS))
        c.rd(REG_SB_CMD, 0, 1 << 30)
        c.sb_check(9, 2, valid_only=True)
        c.m.medium_busy = True
        c.desc(1, c.new_desc(1400, 6, 5, 7))
        c.emit("WAIT_EV", EV_DRAINED, 200, 0)
    elif domain == DOM_PHY:
        c.rx_end()
        for w in c.m.abort_txop(engine):
            c.cpl(w)
        c.emit("WAIT_EV", EV_DRAINED, 200, 0)
    elif domain == DOM_DMA:
        c.desc(1, c.new_desc(1400, 6, 5, 7))
        for w in c.m.abort_txop(engine):
            c.cpl(w)
        c.emit("WAIT_EV", EV_DRAINED, 200, 0)
    else:
        # the TXOP runs to its end with the engine now disabled
        c.m.csr_reset()
        c.emit("WR", 0, REG_CTRL, 1)
        c.m.write(REG_CTRL, 1)
        c.wr(REG_US_DIV, FAST_US_DIV)
        c.emit("WAIT_PPDU", 3000)
        c.respond(agg)
        c.cca(1)
        c.cpl_sync()
        c.rd(REG_US_DIV)
        c.rd(REG_TIMING)
        c.rd(reg_eng_cfg(2))
        c.desc(2, c.new_desc(500, 3, 0, 7), fast=True)
        c.emit("DESC_SYNC")
        c.cpl_sync(50)
        c.wr(reg_eng_cfg(0), VO)
        c.wr(reg_eng_cfg(1), VI)

    if cut:
        c.emit("DESC_SYNC")
        c.emit("REQCHK", 1)
    c.cca(1)
    c.wait_ns(5000)

    # the next two PPDUs against the model, with fresh payload
    c.step()
    post_run(c, 1, 2, 2500, 6, 5, 7)
    post_run(c, 0, 1, 700, 7, 6, 7)
    c.emit("DESC_SYNC")
    for _ in range(2):
        c.txop_round()
        c.cca(1)
    drain(c)
    c.cpl_sync()

    if domain == DOM_CORE:
        # reset near a dma_clk edge while a payload request is offered, before and after the edge
        for offset in (50, -50):
            c.step()
            post_run(c, 3, 1, 2000, 8, 1, 7)
            c.emit("DESC_SYNC")
            c.set(KNOB_REQ_READY, 0)
            c.emit("REQCHK", 0)
            c.grant(abort=True)
            c.emit("WAIT_EV", EV_REQ_OFFER, 0, 0)
            c.set(KNOB_REQ_READY, 100)
            c.cca(1)
            c.emit("RESET", DOM_CORE, 20, 1, offset & 0xFFFFFFFF)
            c.m.core_reset()
            c.m.medium_busy = True
            c.emit("WAIT_EV", EV_DRAINED, 200, 0)
            c.emit("REQCHK", 1)
            c.wait_ns(3000)
            for e in range(4):
                post_run(c, e, 1, 900 + 100 * e, 20 + e, 6 - e, 7)
            c.emit("DESC_SYNC")
            drain(c)
            c.cpl_sync()

        # a short reset while a ring is walked, and a descriptor offered
        # through it that is taken as soon as the port is ready again
        c.step()
        post_run(c, 1, 6, 300, 9, 5, 7)
        # the reset lands while the walk of the six has ring reads in flight:
        # 51 core cycles after the posts, 425 ns at 120 MHz and 365 ns at 140 MHz,
        # which is the last read of the walk at either
        c.wait_ns(math.ceil(51 * CORE_NS))
        c.emit("RESET", DOM_CORE, 0, RESET_ASSERT, 0)
        c.m.core_reset()
        c.wait_ns(60)
        waiting = c.new_desc(500, 10, 6, 7)
        c.emit("DESC", 0, waiting.word() & 0xFFFFFFFF, waiting.word() >> 32)
        c.emit("RESET", DOM_CORE, 0, RESET_RELEASE, 0)
        assert c.m.post(0, waiting) is None
        c.emit("DESC_SYNC")

        # every engine's configuration event after the reset takes its turn
        # in the walk before the new ring
        c.wait_ns(c.summary_ns() + 23 * 50 * CORE_NS)
        c.check_stat(0)
        c.check_stat(1)
        drain(c)
        c.cpl_sync()

    if domain in (DOM_PHY, DOM_DMA):
        # a boundary decided while the reset is held: the winner sends nothing
        # and fails, and on the DMA side a descriptor waits through the reset
        c.step()
        post_run(c, 0, 1, 600, 11, 6, 7)
        c.emit("DESC_SYNC")
        waiting = c.new_desc(700, 12, 5, 7)

        def offer():
            c.wait_ns(100)
            c.emit("DESC", 1, waiting.word() & 0xFFFFFFFF, waiting.word() >> 32)
        winner, k = c.grant_in_reset(domain, offer if domain == DOM_DMA else None)
        assert winner == 0
        if domain == DOM_DMA:
            assert c.m.post(1, waiting) is None
            c.emit("DESC_SYNC")
            c.check_stat(1)
        c.check_stat(0)
        drain(c)
        c.cpl_sync()

    if domain == DOM_PHY:
        # The PHY takes no beat, so the FIFO refuses writes when the reset
        # makes the assembler drain. The retry starts from clean buffers.
        c.step()
        post_run(c, 2, 2, 1500, 13, 0, 7)
        c.emit("DESC_SYNC")
        c.set(KNOB_PHY_READY, 0)
        c.emit("WAIT_EV", EV_MARK, 0, 0)
        engine, agg, k = c.grant(abort=True)
        assert engine == 2
        c.emit("WAIT_EV", EV_HOST_BEATS, 200, 0)
        c.emit("REQCHK", 0)
        c.cca(1)
        c.emit("RESET", DOM_PHY, 20, RESET_PULSE, 0)
        c.set(KNOB_PHY_READY, 100)
        c.rx_end()
        for w in c.m.abort_txop(engine):
            c.cpl(w)
        c.emit("WAIT_EV", EV_DRAINED, 200, 0)
        c.emit("REQCHK", 1)
        c.wait_ns(5000)
        drain(c)
        c.cpl_sync()
    c.end()
    return c


def case_rst_phy_grant():
    """rst_phy_n rising in the last core cycles before the boundary that an engine wins: the grant goes whole."""
    c = Case("rst_phy_grant", 2000, seed=25)
    standard_setup(c, {3: eng_cfg(1, 0, 0, 9, 0)}, us_div=None)

    # rises before the boundary's edge in ns: four in the cycle before it,
    # three around the edges one and two cycles earlier, three controls
    rises = [2.0, 0.5, 4.0, 6.0, CORE_NS + 1.0, CORE_NS + 4.0, CORE_NS + 9.0,
             3 * CORE_NS + 2.0, 4 * CORE_NS + 2.0, 5 * CORE_NS + 2.0]
    for rise in rises:
        c.step()
        c.cca(1)
        post_run(c, 3, 1, 300, 3, 0, 7)
        c.emit("DESC_SYNC")
        c.wait_ns(c.us_ns(c.m.sifs_us + 2))
        c.cca(0)
        c.m.medium_busy = False
        k, engine, drops = c.m.contend()
        assert k == 1 and engine == 3 and not drops
        agg = c.m.engines[engine].aggregate()
        assert agg.vector() == 0x00170134
        c.expect_requests(agg)
        c.expect_ppdu(MODE_GRANT, engine, k, agg)
        c.txop = [engine, agg, 0.0, 0.0]

        # held for 40 core cycles, released where the case waits
        c.emit("WAIT_EV", EV_BOUNDARY, k, -round(40 * CORE_NS * 1000))
        c.emit("RESET", DOM_PHY, 0, RESET_ASSERT, 0)
        c.emit("WAIT_EV", EV_BOUNDARY, k, -round(rise * 1000))
        c.emit("RESET", DOM_PHY, 0, RESET_RISE, 0)
        assert c.respond(agg) is None
    c.cca(1)
    c.cpl_sync()
    c.end()
    return c


# outcome of every PPDU of a TXOP

# ENG_STAT's CW and retry count
STAT_CW_RETRY = (0x3FF << 5) | (0xF << 25)
# from the BlockAck's records to the ENG_STAT read, well after the hold ends
STAT_READ_NS = 1000


def ba_records(ssn, tid, bitmap):
    return [record(RXS_BA_INFO, ssn | (tid << 12)), record(RXS_BA_BM0, bitmap & 0xFFFFFF),
            record(RXS_BA_BM1, (bitmap >> 24) & 0xFFFFFF), record(RXS_BA_BM2, bitmap >> 48)]


def ba_bitmap(agg, acked, ssn):
    bitmap = 0
    for d, flag in zip(agg.descs, acked):
        if flag:
            bitmap |= 1 << ((d.seq - ssn) % 4096)
    return bitmap


def go_on(c, engine, nxt):
    """Expects the continuation nxt, or ends the TXOP without one."""
    if nxt is None:
        c.wait_ns(c.us_ns(c.m.sifs_us + 2))
        c.m.end_txop(engine)
        return None
    c.expect_requests(nxt)
    c.expect_ppdu(MODE_CONT, engine, 0, nxt)
    c.txop[1] = nxt
    return nxt


def respond_read(c, agg, acked=None):
    """A BlockAck, then ENG_STAT's CW and retry count before its phy_rx_end.

    Returns the continuation or None, as Case.respond does.
    """
    engine = agg.engine
    low, high = c.ppdu_ns(agg)
    c.emit("WAIT_PPDU", 3000)
    c.cca(1)
    c.wait_ns(c.ba_delay_ns)
    acked = acked or [True] * len(agg.descs)
    ssn = agg.descs[0].seq
    bitmap = ba_bitmap(agg, acked, ssn)
    c.records(ba_records(ssn, agg.descs[0].tid, bitmap))
    ok, words = c.m.resolve(agg, (ssn, bitmap))
    for w in words:
        c.cpl(w)
    c.wait_ns(STAT_READ_NS)
    c.rd(reg_eng_stat(engine), c.m.engines[engine].stat(), STAT_CW_RETRY)
    c.rx_end()
    # the read's csr_clk cycles go into the upper estimate
    c.txop[2] += low + c.ba_delay_ns + STAT_READ_NS
    c.txop[3] += high + c.ba_delay_ns + STAT_READ_NS + 2000.0
    nxt = c.continuation(engine) if ok else None
    if go_on(c, engine, nxt) is not None:
        c.txop[2] += c.us_ns(c.m.sifs_us)
        c.txop[3] += c.us_ns(c.m.sifs_us) + 2000.0
    return nxt


def respond_at(c, agg, rx_end_us):
    """A BlockAck whose phy_rx_end comes rx_end_us after the first request register.

    Returns the continuation or None.
    """
    engine = agg.engine
    unit_ns = (c.m.us_div + 1) * CORE_NS
    c.emit("WAIT_PPDU", 3000)
    c.cca(1)
    # the records come well inside RESP_TIMEOUT after the PPDU, and
    # phy_rx_end within RESP_TIMEOUT after the records
    c.wait_ns(c.us_ns(30))
    ssn = agg.descs[0].seq
    bitmap = ba_bitmap(agg, [True] * len(agg.descs), ssn)
    c.records(ba_records(ssn, agg.descs[0].tid, bitmap))
    c.emit("RXEND_AT", 0, int(round(rx_end_us * unit_ns * 1000)))
    ok, words = c.m.resolve(agg, (ssn, bitmap))
    assert ok
    for w in words:
        c.cpl(w)

    # The pin follows on the next phy_clk edge, and the continuation's
    # request SIFS to SIFS + 1 us after it.
    early = rx_end_us + c.m.sifs_us
    late = rx_end_us + (PHY_NS + 0.1) / unit_ns + c.m.sifs_us + 1
    nxt = c.m.continuation(engine, early)
    if (nxt is None) != (c.m.continuation(engine, late) is None):
        raise RuntimeError("%s: phy_rx_end at %.1f us leaves the continuation open" % (c.name, rx_end_us))
    c.txop[2] = early * unit_ns
    c.txop[3] = late * unit_ns + 2000.0
    return go_on(c, engine, nxt)


def case_burst_fail():
    """A failed continuation after a success in the same TXOP."""
    c = Case("burst_fail", 3000, seed=31)
    c.set(KNOB_PREAMBLE, 40)
    engine = 0
    standard_setup(c, {engine: eng_cfg(2, 1, 6, 1, 255)})
    c.step()

    # SN 100 and 101 differ in MCS, so each is an aggregate of its own
    c.desc(engine, c.new_desc(400, 5, 3, 7, seq=100))
    c.desc(engine, c.new_desc(400, 5, 3, 4))
    c.emit("DESC_SYNC")
    state = c.m.engines[engine]

    # first TXOP fails: CW 3, retry 1
    winner, agg, k = c.grant()
    assert winner == engine and [d.seq for d in agg.descs] == [100]
    c.timeout(agg)
    assert (state.cw, state.retry) == (3, 1)
    c.check_stat(engine)

    # second TXOP: PPDU 1 resets CW and retry, its continuation fails
    c.step()
    winner, agg, k = c.grant()
    nxt = respond_read(c, agg)
    assert (state.cw, state.retry) == (1, 0)
    assert nxt is not None and [d.seq for d in nxt.descs] == [101]
    c.timeout(nxt)
    assert (state.cw, state.retry) == (3, 1)
    c.check_stat(engine)

    # SN 101 goes again
    c.step()
    winner, count = c.txop_round()
    assert winner == engine and count == 1
    c.check_stat(engine)
    c.cpl_sync()
    c.end()
    return c


def case_ba_hole():
    """A BlockAck that acknowledges MPDUs behind an unacknowledged head."""
    c = Case("ba_hole", 3000, seed=32)
    c.set(KNOB_PREAMBLE, 40)
    single, burst = 2, 6
    standard_setup(c, {single: eng_cfg(2, 1, 6, 9, 0), burst: eng_cfg(3, 1, 6, 9, 255)})
    c.step()
    for sn in (200, 201, 202):
        c.desc(single, c.new_desc(300, 7, 0, 7, seq=sn))
    c.emit("DESC_SYNC")
    state = c.m.engines[single]

    # the first aggregate fails: CW 3, retry 1
    winner, agg, k = c.grant()
    assert winner == single and [d.seq for d in agg.descs] == [200, 201, 202]
    c.timeout(agg)
    c.check_stat(single)

    # SN 201 alone acknowledged: a success, and all three stay in the ring
    c.step()
    winner, agg, k = c.grant()
    assert winner == single
    assert c.respond(agg, acked=[False, True, False]) is None
    assert (state.cw, state.retry, len(state.ring)) == (1, 0, 3)
    c.check_stat(single)
    c.step()
    winner, count = c.txop_round()
    assert winner == single and count == 1
    c.check_stat(single)

    # in a burst the same BlockAck keeps the TXOP, and the aggregate goes again
    c.step()
    for sn in (300, 301, 302):
        c.desc(burst, c.new_desc(300, 8, 1, 7, seq=sn))
    c.emit("DESC_SYNC")
    state = c.m.engines[burst]
    winner, agg, k = c.grant()
    assert winner == burst
    c.timeout(agg)
    c.check_stat(burst)
    c.step()
    winner, agg, k = c.grant()
    nxt = respond_read(c, agg, acked=[False, True, False])
    assert nxt is not None and [d.seq for d in nxt.descs] == [300, 301, 302]
    assert c.respond(nxt) is None
    c.check_stat(burst)
    c.cpl_sync()
    c.end()
    return c


def case_txop_limit():
    """Continuations at the TXOP limit, measured from the first request."""
    c = Case("txop_limit", 3000, seed=33)
    c.set(KNOB_PREAMBLE, 40)
    engine = 0
    # TXOP limit 5 (160 us) at a microsecond of real time
    standard_setup(c, {engine: eng_cfg(2, 1, 3, 7, 5)}, us_div=USE_US_DIV)
    c.step()

    # 200 bytes at MCS 7 take 68 us, and each TID is an aggregate of its own
    for tid in (1, 2, 3):
        c.desc(engine, c.new_desc(200, 4, tid, 7))
    c.emit("DESC_SYNC")
    assert c.m.engines[engine].aggregate().airtime == 68

    # phy_rx_end 76.1 us after the first request: 76.1 + 16 + 68 passes 160
    winner, agg, k = c.grant()
    assert winner == engine
    assert respond_at(c, agg, 76.1) is None

    # 74.9 us: at most 91.93 us to the continuation's request, rounded up to 92
    c.step()
    winner, agg, k = c.grant()
    nxt = respond_at(c, agg, 74.9)
    assert nxt is not None
    assert c.respond(nxt) is None
    c.check_stat(engine)
    c.cpl_sync()
    c.end()
    return c


def case_drop_wait():
    """A head drop at the retry limit that waits for room among the completions."""
    c = Case("drop_wait", 2000, seed=46)
    c.set(KNOB_PREAMBLE, 40)
    engine = 2
    standard_setup(c, {engine: eng_cfg(1, 0, 0, 0, 0)}, us_div=None)
    c.wr(REG_TIMING, 9 | (16 << 8) | (60 << 16))
    c.step()

    # SN 100 and 101 differ in TID, so each is an aggregate of its own
    c.desc(engine, c.new_desc(300, 5, 1, 7, seq=100))
    c.desc(engine, c.new_desc(300, 5, 2, 7, seq=101))
    c.emit("DESC_SYNC")

    # six refusals fill the completions that the block keeps
    c.set(KNOB_CPL_READY, 0)
    for i in range(6):
        assert c.desc(c.m.ne + i, c.new_desc(200, 20, 3, 7)) is not None
    c.emit("DESC_SYNC")

    # SN 100 gets no BlockAck, and its drop waits with SN 100 still at the head
    winner, agg, k = c.grant()
    assert winner == engine and [d.seq for d in agg.descs] == [100]
    c.timeout(agg)
    state = c.m.engines[engine]
    assert state.drop_owed and not state.summary_valid() and len(state.ring) == 2
    c.check_stat(engine)

    # no grant while the drop waits
    c.step()
    idle = 10
    c.cca(0)
    c.m.idle_boundaries(idle)
    c.emit("NOREQ", 0, int(c.us_ns(c.m.sifs_us + (idle + 0.5) * c.m.slot_us)))
    c.cca(1)
    c.check_stat(engine)

    # the host takes the refusals and then the drop, and SN 101 goes next
    c.step()
    c.set(KNOB_CPL_READY, 100)
    c.cpl_sync(300)
    c.wait_ns(1000)
    assert state.summary_valid() and len(state.ring) == 1
    c.check_stat(engine)
    winner, agg, k = c.grant()
    assert winner == engine and k == 1 and [d.seq for d in agg.descs] == [101]
    assert c.respond(agg) is None
    c.cpl_sync()

    # The same with a drop at a collision: engine 1 wins boundary 1 over
    # engine 2, whose summary must go at once, and then drops its own head
    # after a timeout. Neither is granted until both drops have completed.
    c.step()
    winner_engine = 1
    c.wr(reg_eng_cfg(winner_engine), eng_cfg(1, 0, 0, 0, 0))
    c.desc(engine, c.new_desc(300, 6, 1, 7, seq=200))
    c.desc(engine, c.new_desc(300, 6, 2, 7, seq=201))
    c.desc(winner_engine, c.new_desc(300, 7, 0, 7, seq=300))
    c.emit("DESC_SYNC")
    c.set(KNOB_CPL_READY, 0)
    for i in range(6):
        assert c.desc(c.m.ne + i, c.new_desc(200, 20, 3, 7)) is not None
    c.emit("DESC_SYNC")
    winner, agg, k = c.grant()
    assert winner == winner_engine and k == 1 and c.m.engines[engine].drop_owed
    c.timeout(agg)
    assert c.m.engines[winner_engine].drop_owed
    c.check_stat(engine)
    c.check_stat(winner_engine)

    c.step()
    c.cca(0)
    c.m.idle_boundaries(idle)
    c.emit("NOREQ", 0, int(c.us_ns(c.m.sifs_us + (idle + 0.5) * c.m.slot_us)))
    c.cca(1)
    c.rd(REG_COUNTERS)

    c.step()
    c.set(KNOB_CPL_READY, 100)
    c.cpl_sync(300)
    c.wait_ns(1000)
    c.check_stat(engine)
    c.check_stat(winner_engine)
    winner, agg, k = c.grant()
    assert winner == engine and k == 1 and [d.seq for d in agg.descs] == [201]
    assert c.respond(agg) is None
    c.cpl_sync()
    c.end()
    return c


# BlockAck responses against transmissions, PHY resets and carriers. Every
# case uses the agreement of station 5, TID 1 (index 41) from SSN 100, and
# engine 13 (AIFSN 1, ECWmin 0), which wins boundary 1 whenever it has a
# summary, at the registers' reset values (US_DIV 119, SIFS 16 us).

BA_RA = 0x0000AABBCCDD0011


def ba_agreement(c):
    bssids(c)
    c.sb_write(5, 1, 100)
    standard_setup(c, {13: eng_cfg(1, 0, 0, 7, 0)}, us_div=None)


def ba_open(c, sn):
    """OPEN_RA_LO, OPEN_RA_HI, OPEN_INFO (duration 300, station 5, VIF 0) and one good MPDU of TID 1."""
    c.m.scoreboard.mpdu(5 * 8 + 1, sn)
    return [record(RXS_OPEN_RA_LO, BA_RA & 0xFFFFFF), record(RXS_OPEN_RA_HI, BA_RA >> 24),
            record(RXS_OPEN_INFO, 300 | (5 << 16)), record(RXS_MPDU, sn | (1 << 12) | (1 << 15))]


def ba_expect(c, mode):
    words = c.m.block_ack(5, 1, BA_RA, 0, 300)
    c.emit("PPDU", mode | (NO_ENGINE << 4), 0, c.m.ba_vector_word(), len(words) | (1 << 31), 0, *words)


def ba_peer_records(agg):
    """The peer's BlockAck, acknowledging the aggregate's first MPDU."""
    ssn = agg.descs[0].seq
    return [record(RXS_BA_INFO, ssn | (agg.descs[0].tid << 12)), record(RXS_BA_BM0, 1),
            record(RXS_BA_BM1, 0), record(RXS_BA_BM2, 0)], (ssn, 1)


def ba_last_grant(c):
    """A descriptor after the responses is granted as usual."""
    c.step()
    c.cca(1)
    post_run(c, 13, 1, 300, 3, 0, 7)
    c.emit("DESC_SYNC")
    engine, agg, k = c.grant()
    assert engine == 13 and k == 1
    while agg is not None:
        agg = c.respond(agg)
    c.cca(1)
    c.cpl_sync()


def case_ba_late_end():
    """An END registered long after its SIFS point: the response goes at once, whole."""
    c = Case("ba_late_end", 2000, seed=41)
    c.set(KNOB_PREAMBLE, 40)
    ba_agreement(c)
    c.step()
    c.cca(1)
    c.records(ba_open(c, 101))
    c.cca(0)
    c.rx_end()
    c.wait_ns(c.us_ns(20))
    c.records([record(RXS_END, 1)])
    ba_expect(c, MODE_RESP_LATE)
    c.emit("WAIT_PPDU", 200)
    c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)
    ba_last_grant(c)
    c.end()
    return c


def case_ba_race():
    """An END registered around a grant or a continuation: one of the two has the FIFO."""
    c = Case("ba_race", 6000, seed=42)
    c.set(KNOB_PREAMBLE, 40)
    ba_agreement(c)
    sn = 100

    # the END d core cycles after the edge of boundary 1, which engine 13 wins
    for d in (-2, -1, 0, 1, 2):
        c.step()
        c.cca(1)
        post_run(c, 13, 1, 300, 3, 0, 7)
        c.emit("DESC_SYNC")
        c.records(ba_open(c, sn))
        sn += 1
        c.rx_end()
        c.cca(0)
        # the record sent next is registered on the second core_clk edge after the wait
        c.emit("WAIT_EV", EV_BOUNDARY, 1, int(((d - 2) * CORE_NS + 0.5) * 1000))
        c.records([record(RXS_END, 1)])
        if c.m.end_near_boundary(d, 13):
            # no boundary: the response goes, and the grant comes in a later idle time
            ba_expect(c, MODE_RESP_LATE)
            c.emit("WAIT_PPDU", 200)
            c.cca(1)
            engine, agg, k = c.grant()
        else:
            k, engine, drops = c.m.contend()
            assert not drops
            agg = c.m.engines[engine].aggregate()
            c.expect_requests(agg)
            c.expect_ppdu(MODE_GRANT, engine, k, agg)
            c.txop = [engine, agg, 0.0, 0.0]
        assert engine == 13 and k == 1
        while agg is not None:
            agg = c.respond(agg)
        c.cca(1)
        c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)

    # the END d core cycles after the edge that registers the continuation's request
    c.wr(reg_eng_cfg(13), eng_cfg(1, 0, 0, 7, 255))
    for d in (-3, -2, -1, 0, 1):
        c.step()
        post_run(c, 13, 1, 300, 3, 0, 7)
        post_run(c, 13, 1, 300, 3, 2, 7)
        c.emit("DESC_SYNC")
        engine, agg, k = c.grant()
        assert engine == 13 and len(agg.descs) == 1
        low, high = c.ppdu_ns(agg)
        c.txop[2] += low + c.ba_delay_ns
        c.txop[3] += high + c.ba_delay_ns + 1000.0
        c.emit("WAIT_PPDU", 3000)
        c.cca(1)
        c.wait_ns(c.ba_delay_ns)
        # an aggregate's records for us ahead of the peer's BlockAck
        peer, ba = ba_peer_records(agg)
        c.records(ba_open(c, sn) + peer)
        sn += 1
        c.rx_end()
        ok, words = c.m.resolve(agg, ba)
        assert ok
        for w in words:
            c.cpl(w)
        # The request is registered on core_clk edge c1 + 2 + SIFS x (US_DIV + 1) + 2,
        # c1 being the edge that first samples phy_rx_end.
        c.emit("WAIT_EV", EV_AFTER_RXEND, c.m.sifs_us * (c.m.us_div + 1) + 2 + d, 0)
        c.records([record(RXS_END, 1)])
        if c.m.end_near_continuation(d):
            ba_expect(c, MODE_RESP)
            c.emit("WAIT_PPDU", 200)
            c.m.end_txop(engine)
            engine, agg, k = c.grant()
            assert engine == 13
        else:
            nxt = c.continuation(engine)
            assert nxt is not None
            c.expect_requests(nxt)
            c.expect_ppdu(MODE_CONT, engine, 0, nxt)
            c.txop[1] = nxt
            c.txop[2] += c.us_ns(c.m.sifs_us)
            c.txop[3] += c.us_ns(c.m.sifs_us) + 2000.0
            agg = nxt
        while agg is not None:
            agg = c.respond(agg)
        c.cca(1)
        c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)
    c.cpl_sync()
    c.end()
    return c


def case_ba_rst_phy():
    """A PHY reset around an END: nothing of the abandoned response stays in the FIFO."""
    c = Case("ba_rst_phy", 2000, seed=43)
    c.set(KNOB_PREAMBLE, 40)
    ba_agreement(c)
    sn = 100
    # The pulse lasts one phy_clk and four core_clk edges, about 6 to 9 core
    # cycles; the END comes one edge before the fall, or 2, 4 or 6 after it.
    for end_first, wait_cycles in ((True, 0), (False, 0), (False, 2), (False, 4)):
        c.step()
        c.cca(1)
        recs = ba_open(c, sn)
        sn += 1
        if end_first:
            c.records(recs + [record(RXS_END, 1)])
            c.emit("RESET", DOM_PHY, 1, RESET_BACKGROUND, 0)
        else:
            c.records(recs)
            c.emit("RESET", DOM_PHY, 1, RESET_BACKGROUND, 0)
            if wait_cycles:
                c.wait_ns(wait_cycles * CORE_NS)
            c.records([record(RXS_END, 1)])
        c.wait_ns(1000)
        c.rx_end()
        c.cca(0)
        # the next BlockAck goes out whole
        c.rx_aggregate(BA_RA, 5, 0, 300, [(sn, 1, True)])
        sn += 1
    ba_last_grant(c)
    c.end()
    return c


def case_ba_carrier():
    """A carrier after the aggregate's phy_rx_end, and an aggregate without one."""
    c = Case("ba_carrier", 2000, seed=44)
    c.set(KNOB_PREAMBLE, 40)
    ba_agreement(c)

    # another station's energy 5 us after phy_rx_end, for 30 us, without a phy_rx_end
    c.step()
    c.cca(1)
    c.records(ba_open(c, 101))
    c.cca(0)
    c.rx_end()
    c.wait_ns(c.us_ns(2))
    c.records([record(RXS_END, 1)])
    ba_expect(c, MODE_RESP)
    c.wait_ns(c.us_ns(3))
    c.cca(1)
    c.wait_ns(c.us_ns(30))
    c.cca(0)
    c.emit("WAIT_PPDU", 200)

    # no phy_rx_end after the aggregate's records: the response goes RESP_TIMEOUT after its END
    c.step()
    c.cca(1)
    c.records(ba_open(c, 102) + [record(RXS_END, 1)])
    c.emit("NOREQ", 0, int(c.us_ns(c.m.resp_timeout_us - 5)))
    ba_expect(c, MODE_NONE)
    c.emit("WAIT_PPDU", 20)
    c.cca(0)
    c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)
    ba_last_grant(c)
    c.end()
    return c


def case_ba_rx_order():
    """An END that comes before its aggregate's phy_rx_end, with the carrier up since the peer's BlockAck."""
    c = Case("ba_rx_order", 2000, seed=45)
    c.set(KNOB_PREAMBLE, 40)
    ba_agreement(c)
    c.step()
    c.cca(1)
    post_run(c, 13, 1, 300, 3, 0, 7)
    post_run(c, 13, 1, 300, 3, 2, 7)
    c.emit("DESC_SYNC")
    engine, agg, k = c.grant()
    assert engine == 13 and len(agg.descs) == 1

    # the peer's BlockAck SIFS after the PPDU, its phy_rx_end 44 us later, and
    # the carrier up straight into another station's 60 us aggregate for us
    c.emit("WAIT_PPDU", 3000)
    c.wait_ns(c.us_ns(c.m.sifs_us))
    c.cca(1)
    peer, ba = ba_peer_records(agg)
    c.records(peer)
    c.wait_ns(c.us_ns(44))
    c.rx_end()
    ok, words = c.m.resolve(agg, ba)
    assert ok
    for w in words:
        c.cpl(w)
    c.m.end_txop(engine)
    c.records(ba_open(c, 101))
    c.wait_ns(c.us_ns(50))
    c.records([record(RXS_END, 1)])
    ba_expect(c, MODE_RESP)
    c.wait_ns(c.us_ns(10))
    c.rx_end()
    c.wait_ns(c.us_ns(1))
    c.cca(0)
    c.emit("WAIT_PPDU", 200)
    c.cca(1)
    c.rd(REG_COUNTERS, c.m.read(REG_COUNTERS), 0xFFFF)

    # the second descriptor is granted as usual
    c.step()
    engine, agg, k = c.grant()
    assert engine == 13 and k == 1
    while agg is not None:
        agg = c.respond(agg)
    c.cca(1)
    c.cpl_sync()
    c.end()
    return c



# a reset between the PPDUs of a burst

# points of the reset: while the PPDU waits for its BlockAck, after the
# BlockAck's records, and after the BlockAck's phy_rx_end
POINT_WAIT_BA, POINT_RECORDS, POINT_RX_END = range(3)


def respond_reset(c, agg, domain, point):
    """A BlockAck that acknowledges agg, with a pulse of domain's reset at point.

    The peer's carrier rises SIFS after the PPDU's last beat and stays up for
    44 us, the records come 2 us before its phy_rx_end and the carrier falls
    with phy_rx_end. The reset is held for 5 to 40 cycles of the slower of its
    clock and core_clk, and ends at least 7 us before SIFS after phy_rx_end.
    Microseconds are the block's, US_DIV + 1 core cycles.
    The TXOP ends with the PPDU's success: no continuation, CW = CWmin, retry
    count 0, and the post-backoff draw.
    """
    engine = agg.engine
    slow = max(PHY_NS if domain == DOM_PHY else DMA_NS, CORE_NS)
    hold = c.rand.randint(math.ceil(5 * slow) + 1, math.floor(40 * slow) - 1)

    def pulse():
        c.emit("RESET", domain, 0, RESET_ASSERT, 0)
        c.wait_ns(hold)
        c.emit("RESET", domain, 0, RESET_RISE, 0)

    sifs_ns = c.us_ns(c.m.sifs_us)
    c.emit("WAIT_PPDU", 3000)
    if point == POINT_WAIT_BA:
        c.wait_ns(c.us_ns(2))
        pulse()
        c.wait_ns(sifs_ns - c.us_ns(2) - hold)
    else:
        c.wait_ns(sifs_ns)
    c.cca(1)
    c.wait_ns(c.us_ns(42))
    ssn = agg.descs[0].seq
    bitmap = ba_bitmap(agg, [True] * len(agg.descs), ssn)
    c.records(ba_records(ssn, agg.descs[0].tid, bitmap))
    if point == POINT_RECORDS:
        before = c.rand.randint(300, 1000)
        c.wait_ns(before)
        pulse()
        c.wait_ns(c.us_ns(2) - before - hold)
    else:
        c.wait_ns(c.us_ns(2))
    c.rx_end()
    c.cca(0)
    ok, words = c.m.resolve(agg, (ssn, bitmap))
    assert ok
    for w in words:
        c.cpl(w)
    # without the reset the TXOP would go on
    assert c.m.continuation(engine, 2 * c.m.sifs_us + 100) is not None
    after = 0
    if point == POINT_RX_END:
        latest = min(c.us_ns(8), sifs_ns - c.us_ns(7) - hold)
        after = c.rand.randint(math.ceil(c.us_ns(3)), math.floor(latest))
        c.wait_ns(after)
        pulse()
        after += hold
    assert after + c.us_ns(7) <= sifs_ns
    # a continuation would come SIFS after phy_rx_end; the carrier comes
    # back before AIFS has passed, so the next TXOP starts from its fall
    c.wait_ns(sifs_ns + c.us_ns(4) - after)
    c.cca(1)
    c.m.end_txop(engine)
    assert c.m.engines[engine].cw == c.m.engines[engine].cwmin and c.m.engines[engine].retry == 0
    c.check_stat(engine)


def case_rst_burst():
    """A PHY or DMA reset between the PPDUs of a burst ends the TXOP with the success before it."""
    c = Case("rst_burst", 3000, seed=47)
    engine = 5
    standard_setup(c, {engine: eng_cfg(2, 0, 0, 6, 255)}, us_div=None)
    station = 9
    pairs = [(domain, point) for domain in (DOM_DMA, DOM_PHY)
             for point in (POINT_WAIT_BA, POINT_RECORDS, POINT_RX_END)]
    # one MPDU per PPDU, since neighbours differ in TID
    c.step()
    for i in range(len(pairs) + 1):
        assert c.desc(engine, c.new_desc(c.rand.randint(100, 1500), station, i % 3, 7)) is None
    c.emit("DESC_SYNC")
    # each TXOP ends at its reset with the next MPDU in the ring, and the
    # last MPDU goes in a TXOP of its own
    for domain, point in pairs:
        c.step()
        winner, agg, k = c.grant()
        assert winner == engine and len(agg.descs) == 1
        respond_reset(c, agg, domain, point)
    c.step()
    winner, count = c.txop_round()
    assert winner == engine and count == 1
    c.check_stat(engine)
    c.cpl_sync()
    c.end()
    return c


CASES = [
    case_workload,
    case_idle,
    lambda: reset_case("rst_core", DOM_CORE, 21),
    lambda: reset_case("rst_csr", DOM_CSR, 22),
    lambda: reset_case("rst_phy", DOM_PHY, 23),
    case_rst_phy_grant,
    lambda: reset_case("rst_dma", DOM_DMA, 24),
    case_contention,
    case_txop,
    case_blockack,
    case_rings,
    case_latency,
    case_engines,
    case_refusals,
    case_burst_fail,
    case_ba_hole,
    case_txop_limit,
    case_drop_wait,
    case_rst_burst,
    case_ba_late_end,
    case_ba_race,
    case_ba_rst_phy,
    case_ba_carrier,
    case_ba_rx_order,
]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case files.")
    parser.add_argument("--num-vif", type=int, default=NUM_VIF)
    parser.add_argument("--core-ns", type=float, default=DEFAULT_CORE_NS,
                        help="core_clk period of the speed grade (default 8.333)")
    parser.add_argument("out", nargs="?", default=None)
    args = parser.parse_args()
    write_cases(args.out, args.core_ns, args.num_vif)


def command_line(out, core_ns, num_vif):
    """The command that writes these files, as the files name it."""
    words = [COMMAND]
    if num_vif != NUM_VIF:
        words.append("--num-vif %d" % num_vif)
    if core_ns != DEFAULT_CORE_NS:
        words.append("--core-ns %g" % core_ns)
    if out is not None:
        words.append(out)
    return " ".join(words)


def build_cases(core_ns=DEFAULT_CORE_NS, num_vif=NUM_VIF, command=COMMAND):
    set_grade(core_ns)
    Case.num_vif = num_vif
    cases = []
    for build in CASES:
        case = build()
        case.command = command
        cases.append(case)
    return cases


def write_cases(out, core_ns=DEFAULT_CORE_NS, num_vif=NUM_VIF):
    command = command_line(out, core_ns, num_vif)
    if out is None:
        out = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    os.makedirs(out, exist_ok=True)
    for case in build_cases(core_ns, num_vif, command):
        case.write(out)
        print("%-12s %6d words" % (case.name, len(case.words)))


if __name__ == "__main__":
    main()
