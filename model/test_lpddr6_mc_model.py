# Reference model tests

import random
import subprocess
import sys
from dataclasses import replace
from pathlib import Path

import pytest

from lpddr6_mc_model import (BURST_FIXED, BURST_INCR, BURST_WRAP, DECERR, FULL_STROBE,
                             KIND_APERTURE, KIND_DATA, KIND_ERROR, OKAY, SLVERR, ZERO_BURST,
                             ControllerModel, Request, aperture_address, data_address, decode)
from lpddr6_mc_model import (DEFAULT_TIMING, ID_VALUE, REG_CTRL, REG_ERRORS, REG_ID,
                             REG_READ_BURSTS, REG_REFRESHES, REG_REVISION, REG_STATUS,
                             REG_TIMING0, REG_TIMING1, REG_TIMING3, RefreshMonitor, RegisterFile,
                             SubchannelRefresh, eager_bounds, eager_interval_met, owed_refreshes,
                             precharge_wait, refresh_decision, refresh_due, refresh_span,
                             refresh_wait_bound)
from lpddr6_mc_model import FORCED_OWED

MODEL_DIR = Path(__file__).resolve().parent
VECTORS = MODEL_DIR.parent / "tests/cases/address_map_vectors.hex"


def pattern(seed):
    return bytes((seed * 37 + b * 11 + 1) & 0xFF for b in range(32))


def old_content(key):
    sub, bank, row, col = key
    if col >= 60:
        return ZERO_BURST
    return bytes(((row * 7 + col * 5 + bank * 3 + sub + b) & 0xFF) | 1 for b in range(32))


def mark_beats(bit):
    value = (1 << bit).to_bytes(32, "little")
    return [(value, FULL_STROBE), (ZERO_BURST, FULL_STROBE)]


def aperture_bit(result, bit):
    return (int.from_bytes(result.beats[0], "little") >> bit) & 1


# Address decode

@pytest.mark.parametrize("address", [0x3E0, 0x3_BFE0, 0xEFFF_FFE0])
def test_incr_at_second_burst_is_slverr(address):
    assert decode(address, BURST_INCR).resp == SLVERR
    assert decode(address, BURST_INCR).kind == KIND_ERROR


def test_wrap_at_0x3e0_starts_in_bank_15():
    decoded = decode(0x3E0, BURST_WRAP)
    assert (decoded.kind, decoded.resp) == (KIND_DATA, OKAY)
    assert (decoded.sub, decoded.first_bank, decoded.row, decoded.col) == (1, 15, 0, 0)
    assert [decoded.bank_of_beat(beat) for beat in range(2)] == [15, 14]


def test_line_after_row_boundary():
    decoded = decode(60 << 10)
    assert (decoded.row, decoded.col, decoded.tag, decoded.mark_bit) == (1, 0, 0, 64)
    decoded = decode((4 * 60 - 1) << 10)
    assert (decoded.row, decoded.col, decoded.tag, decoded.mark_bit) == (3, 59, 0, 0xFB)
    decoded = decode((4 * 60) << 10)
    assert (decoded.row, decoded.col, decoded.tag, decoded.mark_bit) == (4, 0, 1, 0)


def test_last_data_line():
    decoded = decode(0xEFFF_FFC0)
    assert (decoded.sub, decoded.first_bank, decoded.row, decoded.col) == (1, 14, 65535, 59)
    assert (decoded.tag, decoded.mark_bit) == (0x3FFF, 0xFB)


def test_aperture_offset_of_row_41():
    decoded = decode(data_address(0, 4, 41, 7))
    assert (decoded.tag, decoded.mark_bit) == (10, 71)
    assert (decoded.mark_bit >> 4, decoded.mark_bit & 15) == (4, 7)
    address = aperture_address(0, 4, 10)
    assert address == 0xF000_2880
    aperture = decode(address)
    assert (aperture.kind, aperture.row, aperture.col, aperture.tag) == (KIND_APERTURE, 2, 62, 10)


def test_aperture_limits():
    assert decode(0xF000_0000).kind == KIND_APERTURE
    assert decode(0xF0FF_FFC0).tag == 0x3FFF
    assert decode(0xF0FF_FFC0).row == 0xFFF
    assert decode(0xF0FF_FFE0, BURST_WRAP).first_bank == 15
    assert decode(0xF100_0000).resp == SLVERR
    assert decode(0xFFFF_FFC0).resp == SLVERR


def test_decerr_before_form_checks():
    assert decode(0x1_0000_0000).resp == DECERR
    assert decode(0x1_0000_03E0, BURST_INCR).resp == DECERR
    assert decode(0x1_0000_0000, BURST_FIXED, length=3, size=2).resp == DECERR


@pytest.mark.parametrize("burst, length, size, address", [
    (BURST_FIXED, 1, 5, 0x0),
    (3, 1, 5, 0x0),
    (BURST_INCR, 0, 5, 0x0),
    (BURST_INCR, 3, 5, 0x0),
    (BURST_INCR, 1, 4, 0x0),
    (BURST_WRAP, 1, 5, 0x10),
    (BURST_INCR, 1, 5, 0x1),
])
def test_other_forms_are_slverr(burst, length, size, address):
    assert decode(address, burst, length, size).resp == SLVERR


# Lazy zeroing

def test_aperture_write_zeroes_one_burst():
    model = ControllerModel(old_content)
    line = data_address(0, 4, 41, 7)
    assert model.write(aperture_address(0, 4, 10), mark_beats(71)) == OKAY
    result = model.read(line)
    assert result.resp == OKAY
    assert result.beats[0] == ZERO_BURST
    assert result.beats[1] == old_content((0, 5, 41, 7))
    assert (model.zero_bursts, model.read_bursts) == (1, 2)


def test_aperture_write_of_zero_changes_nothing():
    model = ControllerModel()
    model.write(aperture_address(1, 2, 3), mark_beats(5))
    model.write(aperture_address(1, 2, 3), [(ZERO_BURST, FULL_STROBE), (ZERO_BURST, FULL_STROBE)])
    assert aperture_bit(model.read(aperture_address(1, 2, 3)), 5) == 1


def test_aperture_write_uses_strobes():
    model = ControllerModel()
    beats = [(bytes([0xFF] * 32), 0x1), (ZERO_BURST, FULL_STROBE)]
    model.write(aperture_address(0, 0, 0), beats)
    marks = int.from_bytes(model.read(aperture_address(0, 0, 0)).beats[0], "little")
    assert marks == 0xFF


def test_full_write_clears_mark():
    model = ControllerModel(old_content)
    line = data_address(0, 4, 41, 7)
    model.write(aperture_address(0, 4, 10), mark_beats(71))
    model.write(line, [(pattern(1), FULL_STROBE), (pattern(2), FULL_STROBE)])
    assert model.read(line).beats == [pattern(1), pattern(2)]
    assert aperture_bit(model.read(aperture_address(0, 4, 10)), 71) == 0


def test_partial_write_to_marked_burst_zeroes_the_rest():
    model = ControllerModel(old_content)
    line = data_address(0, 4, 41, 7)
    model.write(aperture_address(0, 4, 10), mark_beats(71))
    model.write(line, [(pattern(3), 0x0000_00FF), (pattern(4), 0x0000_00FF)])
    first, second = model.read(line).beats
    assert first == pattern(3)[:8] + bytes(24)
    assert second == pattern(4)[:8] + old_content((0, 5, 41, 7))[8:]


def test_write_without_strobes_to_marked_burst_reads_zero():
    model = ControllerModel(old_content)
    line = data_address(1, 0, 8, 0)
    model.write(aperture_address(1, 0, 2), mark_beats(0))
    model.write(line, [(pattern(5), 0), (pattern(6), 0)])
    assert model.read(line).beats[0] == ZERO_BURST
    assert aperture_bit(model.read(aperture_address(1, 0, 2)), 0) == 0


def test_wrap_write_puts_first_beat_in_odd_bank():
    model = ControllerModel()
    line = data_address(0, 2, 5, 9)
    model.write(line | 0x20, [(pattern(7), FULL_STROBE), (pattern(8), FULL_STROBE)], BURST_WRAP)
    assert model.read(line).beats == [pattern(8), pattern(7)]
    assert model.read(line | 0x20, BURST_WRAP).beats == [pattern(7), pattern(8)]


def test_zeroed_page_written_then_read_after_tag_misses():
    model = ControllerModel(old_content)
    page = data_address(0, 6, 41, 7)
    other_tag = data_address(0, 6, 400, 0)
    marks_all = (bytes([0xFF] * 32), FULL_STROBE)
    model.write(aperture_address(0, 6, 10), [marks_all, marks_all])
    model.read(other_tag)
    model.write(page, [(pattern(9), FULL_STROBE), (pattern(10), FULL_STROBE)])
    model.read(other_tag)
    assert model.read(page).beats == [pattern(9), pattern(10)]
    assert model.read(data_address(0, 6, 41, 8)).beats == [ZERO_BURST, ZERO_BURST]


def test_aperture_read_after_full_write_with_row_open():
    model = ControllerModel(old_content)
    line = data_address(1, 4, 41, 7)
    model.write(aperture_address(1, 4, 10), mark_beats(71))
    model.write(line, [(pattern(11), FULL_STROBE), (pattern(12), FULL_STROBE)])
    assert aperture_bit(model.read(aperture_address(1, 4, 10)), 71) == 0
    model.write(aperture_address(1, 4, 10), mark_beats(70))
    assert model.read(line).beats == [pattern(11), pattern(12)]


def test_aperture_read_after_tag_miss():
    model = ControllerModel(old_content)
    model.write(aperture_address(0, 4, 10), mark_beats(71))
    model.read(data_address(0, 4, 400, 0))
    assert aperture_bit(model.read(aperture_address(0, 4, 10)), 71) == 1
    assert model.read(aperture_address(0, 4, 100)).beats[0] == ZERO_BURST


def test_partial_write_after_row_reopens():
    model = ControllerModel(old_content)
    line = data_address(0, 4, 41, 7)
    model.write(aperture_address(0, 4, 10), mark_beats(71))
    model.write(line, [(pattern(17), FULL_STROBE), (pattern(18), FULL_STROBE)])
    model.write(line, [(pattern(19), 0x0000_00FF), (pattern(20), 0x0000_00FF)])
    first, second = model.read(line).beats
    assert first == pattern(19)[:8] + pattern(17)[8:]
    assert second == pattern(20)[:8] + pattern(18)[8:]


# Errors

def test_error_read_returns_len_plus_one_zero_beats():
    model = ControllerModel(old_content)
    result = model.read(0x3E0, BURST_INCR, length=3)
    assert result.resp == SLVERR
    assert result.beats == [ZERO_BURST] * 4
    assert model.read(0x1_0000_0000).resp == DECERR
    assert model.errors == 2


def test_error_write_changes_nothing():
    model = ControllerModel(old_content)
    before = model.read(0x400).beats + model.read(0x0).beats
    resp = model.write(0x3E0, [(pattern(13), FULL_STROBE), (pattern(14), FULL_STROBE)])
    assert resp == SLVERR
    assert model.read(0x400).beats + model.read(0x0).beats == before
    assert model.write(0xF100_0000, mark_beats(0)) == SLVERR
    assert model.errors == 2
    with pytest.raises(ValueError):
        model.write(0x0, [(pattern(1), FULL_STROBE)])


# Ordering

def test_write_is_older_than_read_in_same_cycle():
    model = ControllerModel(old_content)
    line = data_address(0, 0, 3, 3)
    requests = [
        Request(write=False, address=line, cycle=10, ident=1),
        Request(write=True, address=line, cycle=10, ident=2,
                beats=[(pattern(15), FULL_STROBE), (pattern(16), FULL_STROBE)]),
        Request(write=False, address=line, cycle=9, ident=3),
    ]
    reads, writes = model.run(requests)
    assert [ident for ident, _ in reads] == [3, 1]
    assert reads[0][1].beats == [old_content((0, 0, 3, 3)), old_content((0, 1, 3, 3))]
    assert reads[1][1].beats == [pattern(15), pattern(16)]
    assert writes == [(2, OKAY)]


# Vectors

def unpack(word):
    fields = {}
    for name, width in (("mark_bit", 8), ("tag", 14), ("col", 6), ("row", 16), ("first_bank", 4),
                        ("sub", 1), ("resp", 2), ("kind", 2), ("addr", 40), ("burst", 2), ("pad", 1)):
        fields[name] = word & ((1 << width) - 1)
        word >>= width
    return fields


def test_vectors_match_the_model():
    lines = [line for line in VECTORS.read_text().splitlines() if line and not line.startswith("//")]
    assert 180 <= len(lines) <= 220
    seen = set()
    for line in lines:
        assert len(line) == 24
        fields = unpack(int(line, 16))
        decoded = decode(fields["addr"], fields["burst"])
        assert fields["pad"] == 0
        assert (fields["kind"], fields["resp"]) == (decoded.kind, decoded.resp)
        if decoded.kind != KIND_ERROR:
            assert (fields["sub"], fields["first_bank"], fields["row"], fields["col"]) == \
                (decoded.sub, decoded.first_bank, decoded.row, decoded.col)
            assert (fields["tag"], fields["mark_bit"]) == (decoded.tag, decoded.mark_bit)
        seen.add((decoded.kind, decoded.resp))
    assert seen == {(KIND_DATA, OKAY), (KIND_APERTURE, OKAY), (KIND_ERROR, SLVERR), (KIND_ERROR, DECERR)}


def test_vectors_are_up_to_date(tmp_path):
    output = tmp_path / "vectors.hex"
    subprocess.run([sys.executable, str(MODEL_DIR / "make_vectors.py"), "--output", str(output)],
                   check=True, cwd=MODEL_DIR)
    assert output.read_text() == VECTORS.read_text()


# Registers

def timing3(tRFC, tREFI):
    return (tREFI << 16) | tRFC


@pytest.mark.parametrize("revision, address, value, expected", [
    (0, REG_CTRL, 0xFFFF_FFFE, 0x0),
    (1, REG_CTRL, 0xFFFF_FFFE, 0x2),
    (0, REG_CTRL, 0xFFFF_FFFF, 0x1),
    (1, REG_CTRL, 0xFFFF_FFFF, 0x3),
    (0, REG_REVISION, 0xFFFF_FFFF, 0x0),
    (1, REG_REVISION, 0xFFFF_FFFF, 0x1),
])
def test_register_write_then_read(revision, address, value, expected):
    registers = RegisterFile(revision)
    registers.write(address, value)
    assert registers.read(address) == expected


@pytest.mark.parametrize("revision", [0, 1])
def test_register_reset_values(revision):
    registers = RegisterFile(revision)
    assert registers.read(REG_ID) == ID_VALUE
    assert registers.read(REG_CTRL) == 0x1
    assert registers.read(REG_REVISION) == revision
    assert [registers.read(offset) for offset in range(REG_TIMING0, REG_TIMING3 + 4, 4)] == \
        [0x0426_1010, 0x0908_071E, 0x1010_060C, 0x0D8A_00FA]
    assert [registers.read(offset) for offset in range(REG_READ_BURSTS, REG_ERRORS + 4, 4)] == [0] * 6
    assert registers.timing == DEFAULT_TIMING
    assert (DEFAULT_TIMING.tRCD, DEFAULT_TIMING.tRP, DEFAULT_TIMING.tRAS, DEFAULT_TIMING.tRRD) == \
        (16, 16, 38, 4)
    assert (DEFAULT_TIMING.tWR, DEFAULT_TIMING.tRTP, DEFAULT_TIMING.tWTR, DEFAULT_TIMING.tRTW) == \
        (30, 7, 8, 9)
    assert (DEFAULT_TIMING.RL, DEFAULT_TIMING.WL, DEFAULT_TIMING.tFAW, DEFAULT_TIMING.tMD) == \
        (12, 6, 16, 16)
    assert (DEFAULT_TIMING.tRFC, DEFAULT_TIMING.tREFI) == (250, 3466)


def test_controller_reset_clears_eager_refresh():
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    registers.write(REG_TIMING3, timing3(200, 1000))
    registers.count(REG_REFRESHES, 5)
    registers.controller_reset()
    assert registers.read(REG_CTRL) == 0x1
    assert registers.read(REG_TIMING3) == 0x0D8A_00FA
    assert registers.read(REG_REFRESHES) == 0
    assert registers.read(REG_REVISION) == 1
    assert not registers.refresh_eager


def test_register_port_reset_keeps_registers():
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    registers.write(REG_TIMING1, 0x0908_0720)
    registers.count(REG_REFRESHES, 5)
    registers.register_port_reset()
    assert registers.read(REG_CTRL) == 0x3
    assert registers.timing.tWR == 32
    assert registers.read(REG_REFRESHES) == 5

    # Repeat the write cut by the reset
    registers.write(REG_CTRL, 0x3)
    assert registers.read(REG_CTRL) == 0x3


@pytest.mark.parametrize("revision", [0, 1])
def test_read_only_and_unmapped_registers(revision):
    registers = RegisterFile(revision)
    registers.status = 0xFF
    for offset in [REG_ID, REG_STATUS, REG_REVISION, REG_READ_BURSTS, REG_ERRORS, 0x38, 0xFC]:
        registers.write(offset, 0x1234_5678)
    assert registers.read(REG_ID) == ID_VALUE
    assert registers.read(REG_STATUS) == 0xF
    assert registers.read(REG_REVISION) == revision
    assert registers.read(REG_READ_BURSTS) == 0
    assert [registers.read(offset) for offset in range(0x38, 0x100, 4)] == [0] * 50

    # Ignore address bits 1 and 0
    registers.write(REG_CTRL | 0x3, 0x0)
    assert registers.read(REG_CTRL | 0x2) == 0x0


def test_counters_wrap():
    registers = RegisterFile(1)
    registers.count(REG_REFRESHES, (1 << 32) - 1)
    registers.count(REG_REFRESHES, 2)
    assert registers.read(REG_REFRESHES) == 1


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        RegisterFile(2)


def test_model_counts_into_registers():
    model = ControllerModel(old_content, revision=1)
    line = data_address(0, 2, 5, 9)
    model.write(line, [(pattern(21), FULL_STROBE), (pattern(22), FULL_STROBE)])
    model.read(line)
    model.read(0x3E0)
    assert model.registers.read(REG_READ_BURSTS) == 2
    assert model.registers.read(REG_ERRORS) == 1

    # Keep the DRAM across a controller reset
    model.controller_reset()
    assert model.registers.read(REG_READ_BURSTS) == 0
    assert model.read(line).beats == [pattern(21), pattern(22)]


# Refresh bounds

def test_refresh_bounds_at_defaults():
    assert precharge_wait(DEFAULT_TIMING) == 38
    assert refresh_wait_bound(DEFAULT_TIMING) == 62
    assert refresh_span(DEFAULT_TIMING) == 312
    assert eager_interval_met(DEFAULT_TIMING)
    assert eager_bounds(DEFAULT_TIMING) == (62, 1)
    assert round(100 * refresh_span(DEFAULT_TIMING) / DEFAULT_TIMING.tREFI) == 9


@pytest.mark.parametrize("changes, expected", [
    ({"WL": 16, "tWR": 40}, 58),
    ({"tRAS": 50}, 50),
    ({"tMD": 60}, 60),
    ({"tRAS": 1, "WL": 4, "tWR": 1, "tMD": 1, "tRTP": 70, "tRP": 1}, 70),
    ({"tRP": 89}, 89),
    ({"tRAS": 1, "WL": 4, "tWR": 1, "tMD": 1, "tRTP": 1, "tRP": 1}, 8),
])
def test_precharge_wait_takes_the_slowest_rule(changes, expected):
    assert precharge_wait(replace(DEFAULT_TIMING, **changes)) == expected


def test_short_refresh_interval_has_no_bound():
    assert eager_bounds(replace(DEFAULT_TIMING, tREFI=312)) == (62, 1)
    for timing in [replace(DEFAULT_TIMING, tREFI=311), replace(DEFAULT_TIMING, tRFC=3500)]:
        assert not eager_interval_met(timing)
        with pytest.raises(ValueError):
            eager_bounds(timing)


@pytest.mark.parametrize("enabled, eager, owed, waiting, decide", [
    (True, False, 1, False, True),
    (True, False, 1, True, False),
    (True, False, 3, True, False),
    (True, False, 4, True, True),
    (True, True, 1, True, True),
    (True, True, 0, False, False),
    (False, True, 1, False, False),
    (False, False, 4, True, False),
])
def test_refresh_decision(enabled, eager, owed, waiting, decide):
    assert refresh_decision(enabled, eager, owed, waiting) == decide
    assert not refresh_decision(enabled, eager, owed, waiting, rows_unused=True)


# Owed count

START = 300
TREFI = 3466


def test_owed_count_follows_the_refresh_interval():
    refresh = SubchannelRefresh(RegisterFile(0), start=START)
    for cycle in range(START, START + 3 * TREFI + 2):
        refresh.step(waiting=True)
        assert refresh.monitor.owed == owed_refreshes(cycle, START, TREFI, 0)
    assert list(refresh.monitor.dues) == [refresh_due(START, number, TREFI) for number in (1, 2, 3)]
    assert refresh.monitor.refreshes == []


def test_refresh_interval_write_restarts_count():
    registers = RegisterFile(0)
    refresh = SubchannelRefresh(registers, start=START)
    change = START + 2 * TREFI + 100
    writes = [(START + 5000, REG_TIMING3, timing3(250, TREFI)),
              (change, REG_TIMING3, timing3(250, 1000))]

    # Keep the count through a write of the same value
    refresh.run(START + 2 * TREFI + 1, waiting=True, writes=writes)
    assert refresh.monitor.owed == 2

    # Keep what is owed and start again from the new value
    refresh.run(change + 1000, waiting=True, writes=writes[1:])
    assert refresh.monitor.owed == 2
    refresh.step(waiting=True)
    assert refresh.monitor.owed == owed_refreshes(change + 1000, change, 1000, 0, carried=2) == 3


def test_zero_refresh_interval_counts_every_cycle():
    registers = RegisterFile(0)
    registers.write(REG_TIMING3, timing3(0, 0))
    refresh = SubchannelRefresh(registers, start=START)
    for cycle in range(START, START + 6):
        refresh.step(waiting=True)
        assert refresh.monitor.owed == owed_refreshes(cycle, START, 0, 0) == cycle - START
    assert list(refresh.monitor.dues) == [refresh_due(START, number, 0) for number in range(1, 6)]


def test_zero_recovery_frees_the_subchannel_after_the_refa():
    registers = RegisterFile(0)
    registers.write(REG_TIMING3, timing3(0, TREFI))
    refresh = SubchannelRefresh(registers, start=START)
    refresh.run(START + TREFI + 200)
    assert len(refresh.monitor.refreshes) == 1
    assert refresh.free_from == refresh.refa_cycle


def test_refresh_disable_drops_owed():
    registers = RegisterFile(1)
    refresh = SubchannelRefresh(registers, start=START)
    enable = START + 3 * TREFI
    monitor = refresh.run(enable, waiting=True, writes=[(START + 2 * TREFI + 10, REG_CTRL, 0x0)])
    assert monitor.owed == 0
    monitor = refresh.run(enable + TREFI + 1, waiting=True, writes=[(enable, REG_CTRL, 0x1)])
    assert monitor.owed == 1
    assert list(monitor.dues) == [enable + TREFI]
    assert monitor.refreshes == []


# Refresh sequences

@pytest.mark.parametrize("waiting", [False, True])
def test_eager_refresh_meets_its_bounds(waiting):
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    monitor = SubchannelRefresh(registers, start=START).run(START + 20 * TREFI, waiting=waiting)
    assert monitor.violations == []
    assert monitor.most_owed == 1
    assert max(monitor.waits()) == 62
    assert len(monitor.refreshes) == registers.read(REG_REFRESHES) == 19


def test_refresh_waits_for_unused_rows():
    rng = random.Random(11)
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    registers.write(REG_TIMING3, timing3(250, 312))
    refresh = SubchannelRefresh(registers, start=START, prea_wait=lambda cycle: 0)

    # Open a row for a request shortly before each due cycle and use it up to 20 cycles after it
    def rows_unused(cycle):
        offset = (cycle - START) % 312
        return offset >= 312 - 2 or offset < rng.randint(0, 20)

    monitor = refresh.run(START + 40 * 312, waiting=True, rows_unused=rows_unused)
    assert monitor.violations == []
    assert refresh.holds
    assert not set(refresh.decisions) & set(refresh.holds)
    assert monitor.most_owed == 1
    assert max(monitor.waits()) <= refresh_wait_bound(registers.timing)


def test_wait_for_unused_rows_counts_against_the_eager_bound():
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    registers.write(REG_TIMING3, timing3(250, 312))
    refresh = SubchannelRefresh(registers, start=START)

    # Leave a row unused for 10 cycles after each due cycle, with the longest PREA wait
    def rows_unused(cycle):
        return (cycle - START) % 312 < 10

    monitor = refresh.run(START + 10 * 312, waiting=True, rows_unused=rows_unused)
    assert refresh.holds
    assert any("waited 72 cycles" in violation for violation in monitor.violations)


def test_eager_refresh_with_random_traffic():
    rng = random.Random(7)
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    refresh = SubchannelRefresh(registers, start=START, prea_wait=lambda cycle: rng.randint(0, 38))
    monitor = refresh.run(START + 40 * TREFI, waiting=lambda cycle: rng.random() < 0.8)
    assert monitor.violations == []
    assert monitor.most_owed == 1
    assert max(monitor.waits()) <= 62


@pytest.mark.parametrize("revision", [0, 1])
def test_traffic_forces_refresh_at_four_owed(revision):
    registers = RegisterFile(revision)
    registers.write(REG_CTRL, 0x3 if revision == 0 else 0x1)
    refresh = SubchannelRefresh(registers, start=START)
    monitor = refresh.run(START + 20 * TREFI, waiting=True)
    assert monitor.violations == []
    assert monitor.most_owed == 4
    assert refresh.decisions[:2] == [refresh_due(START, 4, TREFI), refresh_due(START, 5, TREFI)]
    refas = [cycle for _, cycle in monitor.refreshes[:2]]
    assert refas == [cycle + 62 for cycle in refresh.decisions[:2]]


def test_eager_bit_clear_matches_revision_0():
    runs = []
    for revision, ctrl in [(0, 0x3), (1, 0x1)]:
        registers = RegisterFile(revision)
        registers.write(REG_CTRL, ctrl)
        refresh = SubchannelRefresh(registers, start=START)
        monitor = refresh.run(START + 40 * TREFI, waiting=lambda cycle: cycle // 25000 % 2 == 0)
        runs.append((monitor.refreshes, monitor.most_owed))
    assert runs[0] == runs[1]
    assert runs[0][1] == 4
    assert len(runs[0][0]) == 39


def test_setting_eager_drains_owed_refreshes():
    registers = RegisterFile(1)
    refresh = SubchannelRefresh(registers, start=START)
    write = START + 4 * TREFI + 1000
    monitor = refresh.run(START + 12 * TREFI, waiting=True, writes=[(write, REG_CTRL, 0x3)])
    assert monitor.violations == []

    # Space the three owed REFAs by at most tRFC + tPRE + tRP + 8, then settle
    drained = [cycle - write for _, cycle in monitor.refreshes[1:4]]
    assert drained == [62, 62 + 312, 62 + 2 * 312]
    assert monitor.settled_since == write + 62 + 2 * 312 + 250
    assert monitor.waits()[4:] == [62] * (len(monitor.refreshes) - 4)


def test_monitor_flags_a_late_drain_refa():
    monitor = RefreshMonitor(START, 0x1, DEFAULT_TIMING)
    write = refresh_due(START, 3, TREFI) + 100
    refas = {write + 312, write + 312 + 313}
    for cycle in range(START, write + 1000):
        ctrl = 0x3 if cycle >= write else 0x1
        monitor.clock(cycle, ctrl, DEFAULT_TIMING, refa=cycle in refas)
    assert monitor.owed == 1
    assert monitor.violations == [f"cycle {write + 625}: REFA 313 cycles after cycle {write + 312} "
                                  "while draining"]


def test_setting_eager_with_one_owed_drains_first():
    registers = RegisterFile(1)
    refresh = SubchannelRefresh(registers, start=START)
    due = refresh_due(START, 2, TREFI)
    write = due - 10
    monitor = refresh.run(due + 800, waiting=True, writes=[(write, REG_CTRL, 0x3)])

    # Let the REFA due just after the write wait for the older one and its tRFC
    assert monitor.violations == []
    assert monitor.most_owed == 2
    assert monitor.refreshes == [(refresh_due(START, 1, TREFI), write + 62), (due, write + 62 + 312)]
    assert monitor.settled_since == write + 62 + 312 + 250


def test_sequence_ends_after_refresh_is_disabled():
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    due = refresh_due(START, 1, TREFI)
    monitor = SubchannelRefresh(registers, start=START).run(START + 3 * TREFI,
                                                            writes=[(due + 5, REG_CTRL, 0x0)])
    assert monitor.refreshes == []
    assert registers.read(REG_REFRESHES) == 0


def test_short_refresh_interval_breaks_the_wait_bound():
    registers = RegisterFile(1)
    registers.write(REG_CTRL, 0x3)
    registers.write(REG_TIMING3, timing3(250, 311))
    monitor = SubchannelRefresh(registers, start=START).run(START + 20 * 311, waiting=True)
    assert monitor.most_owed == 1
    assert max(monitor.waits()) > 62
    assert len(monitor.violations) > 10
    assert monitor.violations[0].endswith("waited 63 cycles")


# Clearing REFRESH_EN

def clear_and_set(revision, restart_offset, ctrl=0x1, waiting=False, interval=TREFI):
    registers = RegisterFile(revision)
    registers.write(REG_CTRL, ctrl)
    registers.write(REG_TIMING3, timing3(250, interval))
    refresh = SubchannelRefresh(registers, start=START)
    decision = refresh_due(START, FORCED_OWED if waiting else 1, interval)
    restart = decision + restart_offset
    writes = [(decision + 5, REG_CTRL, 0x0), (restart, REG_CTRL, ctrl)]
    return registers, refresh, decision, restart, writes


@pytest.mark.parametrize("clear, kept", [(1, False), (38, False), (62, False), (63, True)])
def test_clear_inside_a_sequence_leaves_the_refa_out(clear, kept):
    registers = RegisterFile(1)
    refresh = SubchannelRefresh(registers, start=START)
    due = refresh_due(START, 1, TREFI)
    monitor = refresh.run(START + 4 * TREFI, writes=[(due + clear, REG_CTRL, 0x0)])

    # Send the PREA and hold the subchannel whether or not the REFA goes out
    assert refresh.decisions == [due]
    assert refresh.precharges == [due + 38]
    assert refresh.free_from == due + 62 + 250
    assert monitor.violations == []
    if kept:
        assert monitor.refreshes == [(due, due + 62)]
        assert refresh.left_out == []
    else:
        assert monitor.refreshes == []
        assert refresh.left_out == [due + 62]
    assert registers.read(REG_REFRESHES) == len(monitor.refreshes)


def test_revision_0_sends_the_refa_after_a_clear():
    registers = RegisterFile(0)
    refresh = SubchannelRefresh(registers, start=START)
    due = refresh_due(START, 1, TREFI)
    monitor = refresh.run(START + 4 * TREFI, writes=[(due + 5, REG_CTRL, 0x0)])
    assert refresh.precharges == [due + 38]
    assert refresh.left_out == []
    assert monitor.refreshes == [(None, due + 62)]
    assert registers.read(REG_REFRESHES) == 1
    assert monitor.violations == [f"cycle {due + 62}: REFA with REFRESH_EN clear"]


@pytest.mark.parametrize("revision", [0, 1])
def test_clear_then_set_inside_a_sequence(revision):
    registers, refresh, decision, restart, writes = clear_and_set(revision, 30)
    monitor = refresh.run(decision + 63, writes=writes)
    assert refresh.precharges == [decision + 38]
    assert refresh.free_from == decision + 62 + 250
    if revision == 0:
        # Lower the emptied count, which wraps to 15
        assert monitor.refreshes == [(None, decision + 62)]
        assert refresh.owed == 15
        assert monitor.violations == [f"cycle {decision + 62}: REFA 1 ahead of the schedule"]
    else:
        assert monitor.refreshes == []
        assert refresh.left_out == [decision + 62]
        assert refresh.owed == 0
        assert monitor.violations == []


@pytest.mark.parametrize("waiting, back_to_back", [(True, 12), (False, 15)])
def test_revision_0_wrap_refreshes_back_to_back(waiting, back_to_back):
    # Use a tREFI long enough that no REFA falls due during the run
    interval = 8000
    registers, refresh, decision, restart, writes = clear_and_set(0, 30, waiting=waiting,
                                                                  interval=interval)
    monitor = refresh.run(restart + interval, waiting=waiting, writes=writes)
    refas = [cycle for _, cycle in monitor.refreshes]
    assert refas == [decision + 62 + 312 * number for number in range(1 + back_to_back)]
    assert refresh.owed == 15 - back_to_back
    assert monitor.most_ahead == 1 + back_to_back


@pytest.mark.parametrize("restart_offset", [6, 40, 62, 400])
@pytest.mark.parametrize("ctrl, waiting", [(0x1, False), (0x3, True)])
def test_set_restarts_the_schedule(restart_offset, ctrl, waiting):
    registers, refresh, decision, restart, writes = clear_and_set(1, restart_offset, ctrl=ctrl)
    monitor = refresh.run(restart + 3 * TREFI + 63, waiting=waiting, writes=writes)

    # Send nothing before restart + tREFI, then each REFA as it falls due
    dues = [refresh_due(restart, number, TREFI) for number in (1, 2, 3)]
    assert refresh.decisions == [decision] + dues
    assert monitor.refreshes == [(due, due + 62) for due in dues]
    assert refresh.left_out == [decision + 62]
    assert monitor.start == restart
    assert monitor.most_ahead == 0
    assert monitor.violations == []


@pytest.mark.parametrize("revision, waiting, most_ahead", [
    (0, True, 13),
    (0, False, 16),
    (1, True, 0),
    (1, False, 0),
])
def test_refas_ahead_of_the_schedule(revision, waiting, most_ahead):
    registers, refresh, decision, restart, writes = clear_and_set(revision, 30, waiting=waiting)
    monitor = refresh.run(restart + 4 * TREFI, waiting=waiting, writes=writes)

    # Count the wrapped REFA too, as it goes out after the set
    assert monitor.most_ahead == most_ahead
    if revision == 0:
        assert monitor.violations[0] == f"cycle {decision + 62}: REFA 1 ahead of the schedule"
    else:
        assert monitor.violations == []


@pytest.mark.parametrize("revision, refreshes", [(0, 19), (1, 3)])
def test_refreshes_counter_after_clear_and_set(revision, refreshes):
    registers, refresh, decision, restart, writes = clear_and_set(revision, 30)
    monitor = refresh.run(restart + 3 * TREFI + 63, writes=writes)
    assert len(monitor.refreshes) == refreshes
    assert registers.read(REG_REFRESHES) == refreshes
    assert refresh.left_out == ([] if revision == 0 else [decision + 62])


def test_clear_and_set_with_random_traffic():
    rng = random.Random(11)

    # Clear just after a REFA falls due, and lengthen tRP so that most clears land in a sequence
    timing0 = 0x0426_FF10
    writes = []
    cycle = START
    for _ in range(40):
        cycle += rng.randint(1, 3) * TREFI + rng.randint(0, 300)
        writes.append((cycle, REG_CTRL, 0x0))
        cycle += rng.randint(1, 300)
        writes.append((cycle, REG_CTRL, rng.choice([0x1, 0x3])))
    traffic = [rng.random() < 0.7 for _ in range(cycle + 2 * TREFI)]
    waits = [rng.randint(0, 38) for _ in range(cycle + 2 * TREFI)]

    runs = {}
    for revision in (0, 1):
        registers = RegisterFile(revision)
        registers.write(REG_TIMING0, timing0)
        refresh = SubchannelRefresh(registers, start=START, prea_wait=lambda cycle: waits[cycle])
        monitor = refresh.run(cycle + 2 * TREFI, waiting=lambda cycle: traffic[cycle],
                              writes=writes)
        runs[revision] = (refresh, monitor, registers.read(REG_REFRESHES))
        print(f"revision {revision}: {len(monitor.refreshes)} REFAs, "
              f"{len(refresh.left_out)} left out, {monitor.most_ahead} ahead at most")

    refresh, monitor, counted = runs[1]
    assert refresh.left_out
    assert monitor.violations == []
    assert monitor.most_ahead == 0
    assert counted == len(monitor.refreshes)

    refresh, monitor, counted = runs[0]
    assert monitor.violations
    assert monitor.most_ahead > 0
    assert counted == len(monitor.refreshes)
