import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pytest

from tia_model import (
    CAL_BASE, CONFIG, EDGE_COUNT, GAIN_I, GAIN_P, HIST_BASE, PAT_COUNT_BASE, PAT_SUM_BASE,
    STATUS, TIE_MAX, TIE_MIN, TIE_SQ_HI, TIE_SQ_LO, TIE_SUM_HI, TIE_SUM_LO, TS_FIRST_HI,
    TS_FIRST_LO, TS_LAST_HI, TS_LAST_LO, UI, UI_INIT, AccessError, Channel, Sequencer, Slot,
    window_contains,
)

PERIOD = 1 << 18                                # one clock period in NCO units


def edge(time, code, rising=True, gate=True):
    return Slot(time, True, rising, code, gate)


def empty(time):
    return Slot(time)


def armed_channel(writes=()):
    channel = Channel()
    for word, data in writes:
        channel.write(word, data)
    channel.arm()
    return channel


def open_loop_channel(writes=()):
    # with both gains zero the NCO keeps P on the slot starts after a start edge at code 0
    return armed_channel([(GAIN_P, 0), (GAIN_I, 0), *writes])


def steps(channel, slots):
    return [channel.step(slot) for slot in slots]


# FINE CORRECTION

def test_identity_calibration():
    channel = Channel()
    assert [channel.fine(code) for code in (0, 1, 147, 255)] == [0, 4, 588, 1020]
    assert channel.timestamp(5, 147) == 5708
    assert channel.timestamp((1 << 30) + 3, 10) == 3112
    assert channel.read(CAL_BASE + 5) == 0x0040_0050
    assert channel.read(CAL_BASE + 63) == 0x0040_03F0


def test_fine_correction_non_identity_segment():
    channel = Channel()
    channel.write(CAL_BASE + 5, 0x005A_0064)    # BASE 100, SLOPE 5.625
    assert [channel.fine(code) for code in (20, 22, 23, 24)] == [100, 111, 116, 96]

    channel.write(CAL_BASE + 63, 0xFFFF_FFFF)
    assert channel.read(CAL_BASE + 63) == 0x00FF_03FF
    assert [channel.fine(code) for code in (252, 253, 255)] == [1023, 1023, 1023]

    channel.write(CAL_BASE + 63, 0x00FF_03E8)   # BASE 1000, SLOPE 15.9375
    assert [channel.fine(code) for code in (252, 253, 254, 255)] == [1000, 1015, 1023, 1023]


def test_calibration_outside_table_is_refused():
    channel = Channel()
    with pytest.raises(AccessError):
        channel.write(CAL_BASE + 64, 1)


# PLL START AND PHASE DETECTOR

def test_start_edge():
    early = armed_channel()
    assert early.step(edge(10, 32)) is None
    assert early.started
    assert early.unit_interval == PERIOD
    assert early.predicted == 2_916_352         # 10368 * 256, stepped by one U
    assert early.ideal_index == 1
    assert early.read(EDGE_COUNT) == 0
    assert early.read(STATUS) == 1
    assert early.read(TS_FIRST_LO) == 0

    late = armed_channel()
    late.step(edge(10, 160))
    assert late.predicted == 2_785_280          # 10880 * 256, not stepped
    assert late.ideal_index == 0


def test_phase_detector_sel():
    below = armed_channel()
    below.step(edge(10, 160))
    result = below.step(edge(11, 31))
    assert (result.sel, result.tie, result.run_length) == (0, 508, 0)

    at_half = armed_channel()
    at_half.step(edge(10, 160))
    result = at_half.step(edge(11, 32))
    assert (result.sel, result.tie, result.run_length) == (1, -512, 1)


def test_tie_rounds_down():
    channel = armed_channel([(GAIN_P, 0x001), (GAIN_I, 0)])
    steps(channel, [edge(0, 0), edge(1, 16)] + [empty(time) for time in range(2, 5)])
    assert channel.predicted == 5 * PERIOD + 64
    assert channel.step(edge(5, 0)).tie == -1   # D is -64


# NCO

def test_nco_walk():
    channel = open_loop_channel([(UI_INIT, 0x0A_0000)])   # 2.5 clock periods
    indices = []
    for slot in [edge(0, 0)] + [empty(time) for time in range(1, 9)]:
        channel.step(slot)
        indices.append(channel.ideal_index)
    assert indices == [0, 1, 1, 2, 2, 2, 3, 3, 4]
    assert channel.predicted == 2_621_440

    result = channel.step(edge(9, 192, rising=False))
    assert (result.sel, result.tie, result.run_length, result.history) == (0, -256, 4, 0x0F)


def test_loop_delay_four_slots():
    channel = armed_channel([(GAIN_I, 0x001)])
    ties = []
    intervals = []
    for time, code in [(0, 0), (1, 16), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0), (8, 0)]:
        result = channel.step(edge(time, code))
        ties.append(result.tie if result else None)
        intervals.append(channel.read(UI))
    assert ties == [None, 64, 0, 0, 0, -1, -2, -2, -2]
    assert intervals == [PERIOD] * 4 + [PERIOD + 64] * 4 + [PERIOD + 63]


def test_interval_clamped_at_one_period():
    channel = armed_channel([(GAIN_I, 0x001)])
    steps(channel, [edge(0, 0), edge(1, 255)] + [empty(time) for time in range(2, 6)])
    assert channel.read(UI) == PERIOD


# RUN LENGTH AND HISTORY

def test_run_length_and_history():
    channel = open_loop_channel()
    slots = [edge(0, 0)]
    for time, code, rising in [(3, 0, False), (5, 0, True), (6, 0, False), (16, 0, True),
                               (17, 0, False), (25, 0, False), (32, 0, True), (332, 0, False),
                               (340, 128, True), (341, 0, False)]:
        slots += [empty(idle) for idle in range(slots[-1].time + 1, time)]
        slots.append(edge(time, code, rising))
    results = [result for result in steps(channel, slots) if result]
    assert [result.run_length for result in results] == [3, 2, 1, 10, 1, 8, 7, 255, 9, 0]
    assert [result.history for result in results] == [
        0x07, 0x1C, 0x39, 0x00, 0x01, 0xFF, 0x80, 0xFF, 0x00, 0x00]
    assert channel.read(PAT_COUNT_BASE + 0xFF) == 2
    assert channel.read(PAT_COUNT_BASE + 0x00) == 3


# HISTOGRAM BIN

def test_bin_clamped_at_both_ends():
    channel = open_loop_channel()
    codes = [63, 64, 120, 128, 150, 192, 193]
    slots = [edge(0, 0)] + [edge(time, code) for time, code in enumerate(codes, start=1)]
    results = [result for result in steps(channel, slots) if result]
    assert [result.tie for result in results] == [252, 256, 480, -512, -424, -256, -252]
    assert [result.bin for result in results] == [508, 511, 511, 0, 0, 0, 4]
    assert channel.read(HIST_BASE + 0) == 3
    assert channel.read(HIST_BASE + 511) == 2


def test_bin_scaled_by_hist_shift():
    channel = open_loop_channel([(CONFIG, 3)])
    slots = [edge(0, 0), edge(1, 120), edge(2, 128), edge(3, 255)]
    results = [result for result in steps(channel, slots) if result]
    assert [result.bin for result in results] == [316, 192, 255]


# SATURATION AND WRAP

def test_bin_and_pattern_saturate():
    channel = open_loop_channel([
        (CONFIG, 5), (HIST_BASE + 256, 0xFFFF_FFFE),
        (PAT_COUNT_BASE + 0, 65534), (PAT_SUM_BASE + 0, 0x10)])
    channel.step(edge(0, 0))
    channel.step(edge(1, 5))
    assert channel.read(HIST_BASE + 256) == 0xFFFF_FFFF
    assert channel.read(PAT_COUNT_BASE + 0) == 65535
    assert channel.read(PAT_SUM_BASE + 0) == 0x24
    assert channel.read(STATUS) == 0x1

    channel.step(edge(2, 5))
    channel.step(edge(3, 5))
    assert channel.read(HIST_BASE + 256) == 0xFFFF_FFFF
    assert channel.read(PAT_COUNT_BASE + 0) == 65535
    assert channel.read(PAT_SUM_BASE + 0) == 0x24
    assert channel.read(EDGE_COUNT) == 3
    assert channel.read(STATUS) == 0x7

    channel.stop()
    assert channel.read(STATUS) == 0x6


def test_bin_saturates_alone():
    channel = open_loop_channel([(HIST_BASE + 276, 0xFFFF_FFFF)])
    steps(channel, [edge(0, 0), edge(1, 5)])
    assert channel.read(HIST_BASE + 276) == 0xFFFF_FFFF
    assert channel.read(PAT_COUNT_BASE + 0) == 1
    assert channel.read(STATUS) == 0x3


def test_sums_wrap():
    positive = open_loop_channel([(PAT_SUM_BASE + 0, 0xFFFF_FFF0)])
    steps(positive, [edge(0, 0), edge(1, 5)])
    assert positive.read(PAT_SUM_BASE + 0) == 0x0000_0004

    negative = open_loop_channel([(PAT_SUM_BASE + 0, 0x0000_0010)])
    steps(negative, [edge(0, 0), edge(1, 251), edge(2, 251)])
    assert negative.read(PAT_SUM_BASE + 0) == 0xFFFF_FFE8
    assert negative.read(TIE_SUM_LO) == 0xFFFF_FFD8
    assert negative.read(TIE_SUM_HI) == 0xFFFF_FFFF
    assert negative.read(TIE_SQ_LO) == 800
    assert negative.read(TIE_SQ_HI) == 0
    assert negative.read(TIE_MIN) == 0xFFFF_FFEC
    assert negative.read(TIE_MAX) == 0xFFFF_FFEC


# TIMESTAMPS

def test_first_and_last_timestamp():
    channel = open_loop_channel()
    base = (1 << 30) - 4
    slots = [edge(base, 0), edge(base + 1, 0, gate=False), edge(base + 2, 10),
             edge(base + 3, 0), edge(base + 4, 0), edge(base + 5, 20), edge(base + 6, 0, gate=False)]
    results = [result for result in steps(channel, slots) if result]
    assert [result.tie for result in results] == [0, 40, 0, 0, 80, 0]
    assert channel.read(EDGE_COUNT) == 4
    assert channel.read(TIE_SUM_LO) == 120
    assert (channel.read(TS_FIRST_HI), channel.read(TS_FIRST_LO)) == (0xFF, 0xFFFF_F828)
    assert (channel.read(TS_LAST_HI), channel.read(TS_LAST_LO)) == (0x00, 0x0000_0450)

    channel.stop()
    channel.arm()
    steps(channel, [edge(100, 0), edge(101, 1)])
    assert channel.read(TS_FIRST_LO) == 0xFFFF_F828
    assert channel.read(TS_LAST_LO) == 101 * 1024 + 4

    channel.stop()
    channel.clear()
    assert [channel.read(word) for word in (TS_FIRST_LO, TS_LAST_LO, EDGE_COUNT)] == [0, 0, 0]
    assert channel.read(TIE_MIN) == 0x0001_FFFF
    assert channel.read(TIE_MAX) == 0xFFFE_0000


# GATE

def test_window_contains():
    assert [window_contains(time, 100, 10) for time in (99, 100, 109, 110)] == [
        False, True, True, False]
    start = (1 << 40) - 3
    assert [window_contains(time, start, 5) for time in (start - 1, start, (1 << 40) - 1, 0, 1, 2)] == [
        False, True, True, True, True, False]
    assert not window_contains(100, 100, 0)


def test_gate_window_edges_and_drain():
    channels = [Channel() for _ in range(4)]
    sequencer = Sequencer(channels)
    sequencer.clear()
    sequencer.gate_start = 20
    sequencer.gate_length = 3
    sequencer.enable = 0x1
    sequencer.arm()

    idle = (False, False, 0)
    started = []
    for time in range(10, 60):
        pins = [(True, True, 0), (True, True, 0), idle, idle] if time <= 30 else [idle] * 4
        sequencer.step(time, pins)
        started.append(channels[0].started)

    assert channels[0].read(EDGE_COUNT) == 3
    assert channels[0].read(TS_FIRST_LO) == 20480
    assert channels[0].read(TS_LAST_LO) == 22528
    assert started.index(False) == 55 - 10
    assert channels[0].read(STATUS) == 0
    assert channels[0].read(UI) == PERIOD

    assert [channels[1].read(word) for word in (STATUS, UI, EDGE_COUNT, TIE_MIN, TIE_MAX)] == [
        0, 0, 0, 0x0001_FFFF, 0xFFFE_0000]


def test_window_cut_at_arm():
    channels = [Channel() for _ in range(4)]
    sequencer = Sequencer(channels)
    sequencer.gate_start = 40
    sequencer.gate_length = 20
    sequencer.enable = 0x1
    sequencer.arm()
    idle = (False, False, 0)
    for time in range(50, 100):
        sequencer.step(time, [(True, True, 0), idle, idle, idle])
    assert channels[0].read(EDGE_COUNT) == 9
    assert channels[0].read(TS_FIRST_LO) == 51 * 1024
