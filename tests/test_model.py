"""Checks of the reference model against values worked out by hand."""

import os
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import edca_model as m  # noqa: E402


def test_null_delimiter_crc():
    # a delimiter of length 0 is the well-known null delimiter 0x4E140000
    assert m.crc8_delimiter(0x0000) == 0x14
    assert m.delimiter(-4) == 0x4E140000


def test_delimiter_fields():
    word = m.delimiter(100)
    assert word >> 24 == 0x4E
    assert word & 0xF == 0
    assert (word >> 4) & 0xFFF == 104
    assert (word >> 16) & 0xFF == m.crc8_delimiter(word & 0xFFFF)


def test_crc32_matches_zlib():
    data = b"123456789"
    assert m.crc32(data) == 0xCBF43926
    assert m.crc32(data) == zlib.crc32(data)


def test_airtime_examples():
    # 1,500 bytes at MCS 7: 12,022 bits over 260 bits a symbol is 47 symbols
    assert m.airtime_us(1500, 7) == 40 + 4 * 47
    # MCS 15 doubles the bits per symbol of MCS 7
    assert m.airtime_us(1500, 15) == 40 + 4 * 24
    assert m.airtime_us(0, 0) == 40 + 4 * 1


def test_subframe_padding():
    assert m.subframe_len(1) == 12
    assert m.subframe_len(4) == 12
    assert m.subframe_len(5) == 16


def test_lfsr_first_draw_of_engine_zero():
    value = m.lfsr_next(m.lfsr_seed(0))
    assert value == 0x59C3
    assert (value & 0x3FF) & 3 == 3


def test_lfsr_seed_per_engine():
    assert m.lfsr_seed(1) == 0xACE1 ^ 0x0101
    assert m.lfsr_seed(31) == 0xACE1 ^ 0x1F1F


def test_aggregate_stops_at_key_change_and_limit():
    engine = m.Engine(1)
    engine.cfg = (1 << 31) | (47 << 16) | (3 << 8) | (2 << 4) | 2
    descs = [m.Descriptor(0x1000 * (i + 1), 1530, i, 5, 3, 7) for i in range(12)]
    engine.ring = list(descs)
    agg = engine.aggregate()
    assert len(agg.descs) == 7 and agg.airtime <= 1504
    engine.ring[2] = m.Descriptor(0x20000, 100, 50, 5, 4, 7)
    assert len(engine.aggregate().descs) == 2


def test_block_ack_window():
    sb = m.Scoreboard()
    sb.host_write(40, 4090, 1)
    sb.mpdu(40, 4095)
    sb.mpdu(40, 3)
    ssn, bitmap, _ = sb.pair(40)
    assert ssn == 4090 and bitmap == (1 << 5) | (1 << 9)
    sb.mpdu(40, 60)
    ssn, bitmap, _ = sb.pair(40)
    assert ssn == (60 - 63) % 4096 and bitmap >> 63 == 1
    before = sb.pair(40)[:]
    sb.mpdu(40, 3000)
    assert sb.pair(40) == before


def test_collision_doubles_cw_to_cwmax():
    model = m.Edca()
    model.write(m.REG_CTRL, 1)
    for e in (0, 4):
        model.write(m.reg_eng_cfg(e), (1 << 31) | (7 << 12) | (2 << 8) | (0 << 4) | 2)
        model.post(e, m.Descriptor(0x1000 * (e + 1), 100, e, 0, e, 7))
    k, winner, _ = model.contend()
    assert (k, winner) == (2, 0)
    assert model.engines[4].cw == 1 and model.engines[4].retry == 1
    assert model.collisions == 1


def test_tx_hold_keeps_engines_waiting():
    # both voice engines expire at boundary 2 and wait there while TX_HOLD is
    # set; the boundary after the clear grants one and counts the collision
    model = m.Edca()
    model.write(m.REG_CTRL, 3)
    for e in (0, 4):
        model.write(m.reg_eng_cfg(e), (1 << 31) | (7 << 12) | (2 << 8) | (0 << 4) | 2)
        model.post(e, m.Descriptor(0x1000 * (e + 1), 100, e, 0, e, 7))
    assert model.read(m.REG_CTRL) == 3 and model.read(m.REG_STATUS) >> 24 == 1
    cleared = []

    def clear():
        model.write(m.REG_CTRL, 1)
        cleared.append(True)
    k, winner, _ = model.contend({5: [clear]})
    assert cleared and (k, winner) == (6, 0)
    assert model.engines[4].cw == 1 and model.engines[4].retry == 1 and model.collisions == 1


def test_length_limits():
    model = m.Edca()
    model.write(m.REG_CTRL, 1)
    model.write(m.reg_eng_cfg(2), (1 << 31) | (7 << 12) | (4 << 8) | (2 << 4) | 3)
    for length, status in ((0, m.CPL_REJECTED), (4092, m.CPL_REJECTED), (4095, m.CPL_REJECTED)):
        assert model.post(2, m.Descriptor(0x1000, length, 7, 0, 1, 7)) == m.completion(2, status, 7)
    assert model.post(2, m.Descriptor(0x1000, 4091, 8, 0, 1, 7)) is None
    assert model.post(2, m.Descriptor(0x3000, 1, 9, 0, 1, 7)) is None
    # the delimiter of the longest MPDU still holds its length with the FCS
    assert (m.delimiter(4091) >> 4) & 0xFFF == 4095


def test_ctrl_enable_zero_refuses():
    # with CTRL.enable at 0 every engine refuses, also one enabled in ENG_CFG
    model = m.Edca()
    model.write(m.reg_eng_cfg(5), (1 << 31) | (7 << 12) | 2)
    assert model.post(5, m.Descriptor(0x1000, 100, 4, 0, 1, 7)) == m.completion(5, m.CPL_REJECTED, 4)
    model.write(m.REG_CTRL, 1)
    assert model.post(5, m.Descriptor(0x1000, 100, 5, 0, 1, 7)) is None
    assert len(model.engines[5].ring) == 1


def test_engines_follow_num_vif():
    model = m.Edca()
    assert model.num_vif == 6 and model.ne == 24 and model.rd == 16
    model.write(m.reg_eng_cfg(23), 1 << 31)
    model.write(m.reg_eng_cfg(24), 1 << 31)
    assert model.read(m.reg_eng_cfg(23)) == 1 << 31
    assert model.read(m.reg_eng_cfg(24)) == 0
    assert model.post(24, m.Descriptor(0x1000, 100, 3, 0, 1, 7)) == m.completion(24, m.CPL_REJECTED, 3)
    assert m.Edca(9).rd == 8 and m.Edca(10).ne == 40


def test_core_reset_clears_agreements():
    model = m.Edca()
    model.scoreboard.host_write(9 * 8 + 2, 300, 1)
    model.scoreboard.mpdu(9 * 8 + 2, 301)
    model.core_reset()
    ssn, _, valid = model.scoreboard.pair(9 * 8 + 2)
    assert not valid and ssn == 0
    assert model.block_ack(9, 2, 0x1234, 0, 100) is None


def test_window_of_ecw_zero():
    # ECWmax 0 keeps CW at 0 through a failure, and the retry count still rises
    model = m.Edca()
    model.write(m.reg_eng_cfg(22), (1 << 31) | (7 << 12) | 2)
    engine = model.engines[22]
    assert engine.cwmin == 0 and engine.cwmax == 0 and engine.cw == 0
    model.post(22, m.Descriptor(0x1000, 100, 3, 0, 1, 7))
    model.fail(engine)
    assert engine.cw == 0 and engine.retry == 1


def test_drop_waits_for_room_among_completions():
    # six refusals fill the completions; the drop then keeps its head in the
    # ring and the summary invalid until the host takes completions again
    model = m.Edca()
    model.write(m.REG_CTRL, 1)
    model.write(m.reg_eng_cfg(2), (1 << 31) | 1)
    engine = model.engines[2]
    model.post(2, m.Descriptor(0x1000, 300, 100, 1, 5, 7))
    model.post(2, m.Descriptor(0x2000, 300, 101, 2, 5, 7))
    model.hold_completions()
    for i in range(6):
        assert model.post(24 + i, m.Descriptor(0x3000, 200, i, 3, 20, 7)) is not None
    assert model.fail(engine) == []
    assert engine.drop_owed and not engine.summary_valid() and len(engine.ring) == 2
    assert (model.read(m.reg_eng_stat(2)) >> 29) & 1 == 0
    assert model.take_completions() == [m.completion(2, m.CPL_DROPPED, 100)]
    assert engine.summary_valid() and [d.seq for d in engine.aggregate().descs] == [101]
    # with room left the drop completes at once
    model.hold_completions()
    assert model.fail(engine) == [m.completion(2, m.CPL_DROPPED, 101)] and not engine.ring


def test_change_late_in_the_slot_is_refused():
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
    import gen_cases as g
    c = g.Case("late", 100)
    slot_ns = 9 * 120 * g.CORE_NS
    assert abs(c.latest_change_ns(g.DMA_NS) - (slot_ns - 64 * g.CORE_NS - g.DMA_NS - 1.0)) < 1e-6
    c.wr(m.reg_eng_cfg(3), (1 << 31) | (7 << 12) | 2)
    c.m.medium_busy = False
    c.in_event = True
    c.event_ns = c.latest_change_ns(g.DMA_NS)
    c.desc(3, c.new_desc(100, 1, 0, 7))
    c.event_ns += 20.0
    try:
        c.desc(3, c.new_desc(100, 1, 0, 7))
    except RuntimeError:
        return
    raise AssertionError("a descriptor past the summary latency was accepted")


# The programs of each speed grade: (core_clk period, folder, as written in the command)
GRADES = [(8.333, None, "tests/cases"), (7.142, "tests/cases/edca140", "tests/cases/edca140")]


def _gen():
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
    import gen_cases as g
    return g


def _writes(case, addr):
    """Data of every register write to addr, decoding the commands as the bench does."""
    g = _gen()
    fixed = {"END": 1, "WR": 3, "RD": 4, "DESC": 3, "DESC_SYNC": 1, "CCA": 1, "WAIT_NS": 2, "WAIT_PPDU": 1,
             "RXEND": 1, "CPL": 2, "CPL_SYNC": 1, "REQ": 3, "REQCHK": 1, "RESET": 4, "WAIT_EV": 3, "SET": 2,
             "NOREQ": 2, "STEP": 1, "FIGURE": 1, "AXI_SAME": 4, "REQ_AFTER": 2, "SUMMARY_DUE": 1, "WR_AT": 4,
             "PERIOD": 1, "RXEND_AT": 2}
    names = {code: name for name, code in g.OP.items()}
    out = []
    words = case.words
    pc = 4
    while True:
        name = names[words[pc] >> 24]
        if name == "END":
            assert pc == len(words) - 1, (case.name, pc, len(words))
            return out
        if name == "WR" and words[pc + 1] == addr:
            out.append(words[pc + 2])
        if name == "WR_AT" and words[pc + 2] == addr:
            out.append(words[pc + 3])
        if name == "PPDU":
            count = words[pc + 3] & 0xFFFF
            pc += 5 + (count if words[pc + 3] >> 31 else 2 * count)
        elif name == "RXS":
            pc += 1 + (words[pc] & 0xFF)
        else:
            pc += fixed[name]


def test_grade_140_programs_use_its_microsecond():
    g = _gen()
    try:
        cases = {c.name: c for c in g.build_cases(7.142)}
        assert (g.USE_US_DIV, g.FAST_US_DIV) == (139, 13)
        for c in cases.values():
            # the first command states the period in ps
            assert c.words[4] == (g.OP["PERIOD"] << 24) | 7142, c.name
        # the runs with the registers of ordinary use write 139, a real microsecond
        assert 139 in _writes(cases["idle"], m.REG_US_DIV)
        assert 139 in _writes(cases["latency"], m.REG_US_DIV)
        for c in cases.values():
            assert not set(_writes(c, m.REG_US_DIV)) - {139, 13}, (c.name, _writes(c, m.REG_US_DIV))
        cases = {c.name: c for c in g.build_cases(8.333)}
        assert (g.USE_US_DIV, g.FAST_US_DIV) == (119, 11)
        assert 119 in _writes(cases["idle"], m.REG_US_DIV)
        for c in cases.values():
            assert c.words[4] == (g.OP["PERIOD"] << 24) | 8333, c.name
            assert not set(_writes(c, m.REG_US_DIV)) - {119, 11}, (c.name, _writes(c, m.REG_US_DIV))
    finally:
        g.set_grade(g.DEFAULT_CORE_NS)


def test_committed_programs_are_the_generators():
    # regenerating each grade's programs gives the committed files, byte for byte
    g = _gen()
    root = os.path.join(os.path.dirname(__file__), "..")
    try:
        for core_ns, out, folder in GRADES:
            cases = g.build_cases(core_ns, command=g.command_line(out, core_ns, g.NUM_VIF))
            assert len(cases) == 24
            for c in cases:
                path = os.path.join(root, folder, c.name + ".hex")
                with open(path) as f:
                    assert f.read() == c.text(), "%s differs from its generator" % path
    finally:
        g.set_grade(g.DEFAULT_CORE_NS)
