import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases  # noqa: E402
import sbd_model as model  # noqa: E402


def flat_tables(zone, offsets=(0, 0, 0), gains=(0x8000,) * 3, floors=(0, 0, 0), bias=0, value=0, slope=0):
    tables = model.Tables()
    tables.set_zone(zone, list(offsets), list(gains), list(floors), bias)
    for reader in range(3):
        for bin_index in range(64):
            tables.set_entry(reader, zone, bin_index, value, slope)
    return tables


def reader_result(position, quality, amp=1000, zone=0):
    return {"position": position, "amp_n": amp, "amp_q": amp, "quality": quality, "zone": zone}


# sine table

def test_sine_points():
    assert [model.sin8(i) for i in (0, 1, 16, 32, 64, 128, 192)] == [0, 3, 49, 90, 127, 0, -127]
    assert model.cos8(0) == 127
    assert model.cos8(64) == 0
    assert model.cos8(128) == -127


def test_sine_quarter_symmetry():
    for i in range(64):
        assert model.sin8(128 - i) == model.sin8(i)
        assert model.sin8(128 + i) == -model.sin8(i)


def test_rounding_half_away_from_zero():
    assert model.round_away(2.5) == 3
    assert model.round_away(-2.5) == -3
    assert model.round_away(-2.4) == -2


# capture and correlator

def test_packing_order():
    beats = [0x0201, 0x0403, 0x0605, 0x0807, 0x0A09]
    words = model.pack_field(beats)
    assert words == [0x0807060504030201, 0x0A09]
    assert model.unpack_field(words, 5) == list(range(1, 11))


def test_field_length_limit():
    beats = [0x0101] * 70
    assert len(model.pack_field(beats)) == 16
    assert model.correlate_beats(beats, 0) == (127 * 128, 0)


def test_dc_correlation():
    assert model.correlate([1] * 8, 0) == (127 * 8, 0)
    assert model.correlate([-128] * 128, 0) == (-128 * 127 * 128, 0)


def test_quarter_rate_correlation():
    # F = 0x4000 walks the table in quarter turns: cos8 gives 127, 0, -127, 0
    samples = [10, 20, -30, 40]
    assert model.correlate(samples, 0x4000) == (10 * 127 + 30 * 127, 20 * 127 - 40 * 127)


def test_pairing():
    pairing = model.Pairing()
    assert pairing.field(0, 5, 1, 2, "ctx") is None
    pair = pairing.field(1, 5, 3, 4, "other")
    assert pair == {"wedge": 5, "context": "ctx", "n_i": 1, "n_q": 2, "q_i": 3, "q_q": 4}
    pairing.field(0, 6, 1, 2, "ctx")
    pairing.field(0, 7, 1, 2, "ctx")
    assert pairing.unpaired == 1
    assert pairing.field(1, 8, 1, 2, "ctx") is None
    assert pairing.unpaired == 3
    assert pairing.field(1, 9, 1, 2, "ctx") is None
    assert pairing.unpaired == 4


# metric and dividers

def test_restoring_divider_edges():
    assert model.divide_restoring(1 << 24, 1, 25) == 1 << 24
    assert model.divide_restoring(1 << 24, 3 * 65535, 25) == (1 << 24) // (3 * 65535)
    assert model.divide_restoring(0, 7, 25) == 0
    for numerator, denominator in ((1000, 7), (65535, 65535), (12345678, 3)):
        assert model.divide_restoring(numerator, denominator, 25) == numerator // denominator


def test_metric_edges():
    assert model.metric(0, 0, 0, 0) == {"position": 0, "amp_n": 0, "amp_q": 0, "quality": 0}
    assert model.metric(1000, 0, 0, 0)["position"] == 32767
    assert model.metric(-1000, 0, 0, 0)["position"] == -32767
    assert model.metric(-1000, 0, 3000, 0)["position"] == -8192
    result = model.metric(6400, -12800, 640, 64)
    assert result["amp_n"] == (12800 + 6400 // 4) >> 6
    assert result["amp_q"] == (640 + 16) >> 6
    assert result["quality"] == 7040 >> 6


def test_metric_saturation():
    big = (1 << 21) - 1
    result = model.metric(big, big, big, big)
    assert result["amp_n"] == (big + (big >> 2)) >> 6
    assert result["quality"] == 65535


# solver

def test_solver_by_hand():
    # w = 64 each, S = 192, R = 87381, wn = 21845; est_0 = 3 * 21845 * 1000 >> 16 = 999
    tables = flat_tables(4)
    results = {r: reader_result(1000, 64, zone=4) for r in range(3)}
    outcome = model.solve(9, 4, results, tables, iterations=3, threshold=4)
    record = outcome["record"]
    assert record & 0xFFFF == 999
    assert record >> 16 & 0xFF == 0
    assert record >> 24 & 0xFF == 5
    assert record >> 32 & 0xFF == 9
    assert record >> 40 & 0x3F == 0x3F
    assert record >> 46 & 3 == 3
    assert record >> 48 & 0x1F == 4
    assert record >> 53 & 7 == 1
    assert record >> 112 == 999
    assert (record >> 64) & 0xFFFF == 1000


def test_solver_correction_and_bias():
    # one reader: wn saturates at 65535, so each estimate lands one below p - off - v
    tables = flat_tables(2, offsets=(500, 0, 0), bias=-7, value=100)
    results = {0: reader_result(2000, 0x4000, zone=2)}
    outcome = model.solve(1, 2, results, tables, iterations=3, threshold=1)
    assert outcome["record"] >> 112 == 1499
    assert outcome["res_data"] & 0xFFFF == 1399 - 7
    assert outcome["iterations"] == 2
    assert outcome["present"] == 1


def test_solver_slope_term():
    # est_0 = 1279 lands in bin 1 at fraction 255, so e = 10 + (40 * 255 >> 10) = 19
    tables = flat_tables(0, slope=40, value=10)
    results = {r: reader_result(1280, 100) for r in range(3)}
    outcome = model.solve(1, 0, results, tables, iterations=0, threshold=0)
    est0 = outcome["record"] >> 112
    assert est0 == 1279
    assert outcome["res_data"] & 0xFFFF == (3 * 21845 * (1280 - 19)) >> 16


def test_solver_floor_and_zero_weight():
    tables = flat_tables(1, floors=(2000, 0, 0), bias=321)
    results = {0: reader_result(500, 50, amp=1999), 2: reader_result(500, 0)}
    outcome = model.solve(3, 1, results, tables, iterations=3, threshold=4)
    res = outcome["res_data"]
    assert res & 0xFFFF == 321
    assert res >> 40 & 7 == 0b101
    assert res >> 43 & 7 == 0b100
    assert res >> 47 == 0
    assert outcome["iterations"] == 0


def test_wedge_collection():
    collector = model.WedgeCollector()
    result = reader_result(0, 1, zone=3)
    assert collector.add(0, 1, result) == []
    assert collector.add(0, 1, result) == []
    assert collector.stale == 1
    closed = collector.add(1, 2, result)
    assert [c[0] for c in closed] == [1]
    assert collector.add(2, 1, result) == []
    assert collector.stale == 2
    assert [c[0] for c in collector.expire()] == [2]
    assert collector.timeouts == 1
    assert not collector.is_new(2)
    assert collector.is_new(2 + 127)
    assert not collector.is_new(2 + 128)


def test_disabled_results_move_the_last_wedge():
    collector = model.WedgeCollector()
    result = reader_result(0, 1)
    assert collector.add(0, 1, result) == []
    collector.expire()
    for wedge in range(2, 142):
        collector.discard(wedge & 0xFF)
    collector.discard(100)
    assert collector.last == 141
    assert collector.add(0, 142, result) == []
    assert collector.stale == 0


def test_capture_reset_forgets_the_last_wedge():
    collector = model.WedgeCollector()
    result = reader_result(0, 1)
    for reader in range(3):
        closed = collector.add(reader, 1, result)
    assert [c[0] for c in closed] == [1]
    collector.forget()
    assert collector.add(0, 142, result) == []
    assert collector.add(1, 142, result) == []
    closed = collector.add(2, 142, result, settings=(3, 0))
    assert closed[0][0] == 142 and closed[0][3] == (3, 0)
    assert collector.add(0, 142, result) == []
    assert collector.stale == 1
    assert not collector.is_new(20)


# wedge counter and capture

def test_wedge_counter_quiet_gap():
    counter = model.WedgeCounter()
    counter.quiet = 2
    numbers = [counter.cycle(gates) for gates in (1, 0, 1, 0, 0, 1, 0, 0, 0, 4)]
    assert numbers[0] == 1
    assert numbers[2] == 1
    assert numbers[5] == 2
    assert numbers[9] == 3


def test_wedge_counter_unknown_idle():
    counter = model.WedgeCounter()
    counter.cycle(1)
    counter.cycle(0)
    counter.idle()
    with pytest.raises(AssertionError):
        counter.cycle(1)


def test_capture_slot_held_until_read():
    unit = model.CaptureUnit()
    unit.start(1, 5)
    assert unit.end() == {"burst": 1, "wedge": 5, "drops": 0}
    unit.take()
    unit.start(1, 9)
    assert unit.end() is None
    unit.start(0, 9)
    assert unit.end()["drops"] == 1
    unit.take()
    unit.read_done(1, 5)
    unit.start(1, 9)
    assert unit.end() is not None


# comparison

def test_comparison_catches_corruption():
    tables = flat_tables(4)
    results = {r: reader_result(1000, 64, zone=4) for r in range(3)}
    record = model.solve(9, 4, results, tables, iterations=3, threshold=4)["record"]
    assert model.compare_records(record, record) == []
    corrupted = record ^ (1 << 35)
    assert model.compare_records(record, corrupted) == ["wedge"]
    assert model.compare_records(record, corrupted, mask=~(0xFF << 32)) == []


@pytest.mark.xfail(strict=True, reason="a corrupted expected value must be reported")
def test_corrupted_expectation_fails():
    tables = flat_tables(4)
    results = {r: reader_result(1000, 64, zone=4) for r in range(3)}
    record = model.solve(9, 4, results, tables, iterations=3, threshold=4)["record"]
    corrupted = record ^ 1
    assert model.compare_records(corrupted, record) == []


def test_drop_count_saturates_per_record():
    scenario = gen_cases.Scenario("drops", 1, model.Tables())
    scenario.fields(2, 1, 1, count=18, dropped=True)
    assert scenario.capture[2].drops == 18
    scenario.fields(2, 0, 1)
    assert scenario.counts[2] == 15
    assert scenario.capture[2].drops == 0
