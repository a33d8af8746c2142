#!/usr/bin/env python3
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sce_model import (DEFAULTS, OUTPUTS, ROWS, TILES, Engine, Requant, Settings, Trailer,
                       channel_lists, channel_packet, config_packet, decode_channel, decode_runs, dense_sums,
                       encode_runs, end_packet, expand_runs, hazard_hits, issue_schedule, requantize,
                       result_beats, wrap32)

def random_layer(rng, kernel, width, channels):
    data = []
    for _ in range(channels):
        density = rng.choice((0.0, 0.05, 0.3, 0.7, 1.0))
        rows = [[rng.randint(-128, 127) if rng.random() < density else 0 for _ in range(width)]
                for _ in range(kernel + 3)]
        weight_density = rng.choice((0.0, 0.2, 0.6, 1.0))
        kernels = [[[rng.randint(-128, 127) if rng.random() < weight_density else 0 for _ in range(kernel)]
                    for _ in range(kernel)] for _ in range(OUTPUTS)]
        data.append((rows, kernels))
    return data


def run_stripe(engine, data, width, rng=None):
    outputs = []
    for rows, kernels in data:
        outputs += engine.feed_all(channel_packet(channel_lists(rows, kernels, width, rng, 0.3 if rng else 0.0), rng))
    outputs += engine.feed_all(end_packet(rng))
    return outputs


def feed_all(self, beats, first=True):
    outputs = []
    for index, beat in enumerate(beats):
        outputs += self.feed(beat, first and index == 0)
    return outputs


Engine.feed_all = feed_all


# RUN-LENGTH CODING

def test_runs_round_trip():
    rng = random.Random(1)
    for _ in range(300):
        length = rng.randint(0, 640)
        density = rng.choice((0.0, 0.002, 0.01, 0.3, 1.0))
        values = [rng.randint(-128, 127) if rng.random() < density else 0 for _ in range(length)]
        for split in (None, rng):
            entries = encode_runs(values, split, 0.4)
            assert all(0 <= zeros <= 255 for zeros, _ in entries)
            assert expand_runs(entries, length) == values


def test_runs_longer_than_255():
    assert encode_runs([0] * 255 + [5]) == [(255, 5)]
    assert encode_runs([0] * 256 + [5]) == [(255, 0), (0, 5)]
    assert encode_runs([0] * 600 + [-1]) == [(255, 0), (255, 0), (88, -1)]
    assert encode_runs([3] + [0] * 300 + [4]) == [(0, 3), (255, 0), (44, 4)]
    assert decode_runs([(255, 0), (0, 5)]) == [(255, 0), (256, 5)]
    assert encode_runs([0, 0, 0]) == []


# REQUANTIZATION

def test_requant_rounding():
    cases = [
        # sum, bias, multiplier, shift, zero point, result
        (0, 0, 1, 0, 0, 0),
        (5, 0, 1, 1, 0, 3),
        (3, 0, 1, 1, 0, 2),
        (-3, 0, 1, 1, 0, -1),
        (-5, 0, 1, 1, 0, -2),
        (10, 0, 1, 2, 0, 3),
        (-10, 0, 1, 2, 0, -2),
        (-6, 0, 1, 2, 0, -1),
        (-7, 0, 1, 2, 0, -2),
        (100, 0, 3, 4, 5, 24),
        (-100, 0, 3, 4, 5, -14),
        (7, -7, 65535, 31, 0, 0),
        (1, 0, 65535, 16, 0, 1),
        (1, 0, 32768, 16, 0, 1),
        (1, 0, 32767, 16, 0, 0),
        (-1, 0, 32768, 16, 0, 0),
        (-1, 0, 32769, 16, 0, -1),
    ]
    for total, bias, multiplier, shift, zero_point, expected in cases:
        got = requantize(total, Requant(bias, multiplier, shift, zero_point))
        assert got == expected, (total, bias, multiplier, shift, zero_point, got, expected)


def test_requant_clamping():
    cases = [
        (127, 0, 1, 0, 0, 127),
        (128, 0, 1, 0, 0, 127),
        (-128, 0, 1, 0, 0, -128),
        (-129, 0, 1, 0, 0, -128),
        (100, 27, 1, 0, 0, 127),
        (100, 0, 1, 0, 28, 127),
        (-120, 0, 1, 0, -20, -128),
        (10, 0, 1, 0, -20, -10),
        (0, 0, 0, 0, -128, -128),
        (12345, 0, 0, 0, 127, 127),
        (-(1 << 31), -(1 << 31), 65535, 31, 0, -128),
        ((1 << 31) - 1, (1 << 31) - 1, 65535, 31, 0, 127),
        ((1 << 31) - 1, (1 << 31) - 1, 1, 31, 0, 2),
        (-(1 << 31), -(1 << 31), 1, 31, 0, -2),
        (-(1 << 31), -(1 << 31), 1, 31, 127, 125),
        (0xFFFFFFFF, 0, 1, 0, 0, -1),
    ]
    for total, bias, multiplier, shift, zero_point, expected in cases:
        got = requantize(total, Requant(bias, multiplier, shift, zero_point))
        assert got == expected, (total, bias, multiplier, shift, zero_point, got, expected)


def test_requant_field_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        rq = Requant(rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(0, 65535), rng.randint(0, 31),
                     rng.randint(-128, 127))
        assert Requant.from_word(rq.word()) == rq
        assert Requant.from_word(rq.word() | (7 << 53)) == rq


def test_sums_wrap():
    assert wrap32((1 << 31) - 1 + 1) == -(1 << 31)
    assert wrap32(-(1 << 31) - 16384) == (1 << 31) - 16384
    assert wrap32(5 * (1 << 32) + 7) == 7


# SPARSE AGAINST DENSE

def test_sparse_matches_dense():
    rng = random.Random(3)
    for trial in range(30):
        kernel = rng.choice((1, 3, 5, 7))
        width = rng.choice((1, 2, 3, 5, 8, 13, 31, 52, 64))
        data = random_layer(rng, kernel, width, rng.randint(0, 3))
        engine = Engine()
        settings = Settings(kernel, width, tuple(Requant(rng.randint(-500, 500), rng.randint(0, 900),
                                                         rng.randint(0, 12), rng.randint(-30, 30))
                                                 for _ in range(OUTPUTS)))
        assert engine.feed_all(config_packet(settings, rng if trial % 2 else None)) == []
        outputs = run_stripe(engine, data, width, rng if trial % 3 == 0 else None)
        expected = dense_sums(data, kernel, width)
        assert engine.last_sums == expected, (trial, kernel, width)
        assert outputs[:-1] == result_beats(expected, settings)
        assert len(outputs) == ROWS * width + 1
        trailer = outputs[-1]
        assert isinstance(trailer, Trailer) and trailer.channels == len(data)


def test_single_product_lands():
    kernel, width = 3, 10
    rows = [[0] * width for _ in range(kernel + 3)]
    rows[2][5] = 7
    kernels = [[[0] * kernel for _ in range(kernel)] for _ in range(OUTPUTS)]
    kernels[6][1][0] = -3
    engine = Engine()
    engine.feed_all(config_packet(Settings(kernel, width)))
    run_stripe(engine, [(rows, kernels)], width)
    for n in range(OUTPUTS):
        for o in range(ROWS):
            for q in range(width):
                expected = -21 if (n, o, q) == (6, 1, 6) else 0
                assert engine.last_sums[n][o][q] == expected


def test_cost_and_null_windows():
    kernel, width = 3, 16
    rows = [[0] * width for _ in range(kernel + 3)]
    for x in range(0, 6):
        rows[0][x] = 1
    empty = [[[0] * kernel for _ in range(kernel)] for _ in range(OUTPUTS)]
    lists = channel_lists(rows, empty, width)
    assert lists.cost() == 3
    packet = channel_packet(lists)
    assert len(packet) == 1 + 1 + 1
    weights = [[[1] * kernel for _ in range(kernel)] if n == 9 else [[0] * kernel for _ in range(kernel)]
               for n in range(OUTPUTS)]
    lists = channel_lists([[0] * width for _ in range(kernel + 3)], weights, width)
    assert lists.cost() == 0


# SETTINGS

def test_settings_pending_and_resets():
    rng = random.Random(4)
    first = Settings(3, 5, tuple(Requant(n, 2, 1, -n) for n in range(OUTPUTS)))
    second = Settings(1, 2, tuple(Requant(-n, 3, 2, n) for n in range(OUTPUTS)))
    data3 = random_layer(rng, 3, 5, 1)
    data1 = random_layer(rng, 1, 2, 1)

    engine = Engine()
    assert engine.active == DEFAULTS
    engine.feed_all(config_packet(first))
    assert engine.active == DEFAULTS and engine.pending == first
    assert len(run_stripe(engine, data3, 5)) == 4 * 5 + 1
    assert engine.active == first

    engine.feed_all(config_packet(second))
    assert engine.active == first
    assert len(run_stripe(engine, data1, 2)) == 4 * 2 + 1
    assert len(run_stripe(engine, data1, 2)) == 4 * 2 + 1

    engine.noc_reset()
    assert engine.active == second and engine.pending == second
    engine.core_reset()
    assert engine.active == DEFAULTS and engine.pending == DEFAULTS
    outputs = engine.feed_all(end_packet())
    assert len(outputs) == 4 * 64 + 1 and set(outputs[:-1]) == {0}


def test_reset_drops_partial_stripe():
    rng = random.Random(5)
    engine = Engine()
    engine.feed_all(config_packet(Settings(3, 4)))
    data = random_layer(rng, 3, 4, 2)
    beats = channel_packet(channel_lists(*data[0], 4))
    engine.feed_all(beats[:-1])
    engine.noc_reset()
    outputs = engine.feed_all(end_packet())
    assert outputs[-1] == Trailer(0, 0) and set(outputs[:-1]) == {0}


def test_unknown_headers_dropped():
    engine = Engine()
    for index, kind in enumerate((0, 4, 9, 15)):
        assert engine.feed((kind << 124) | 0x123, index == 0) == []
    assert engine.dropped == 4
    assert engine.packet == [] and engine.discarded == 0


# FIRST BEATS AFTER A RESET

def test_discards_until_first():
    engine = Engine()
    settings = Settings(3, 6, tuple(Requant(n, 1, 0, 0) for n in range(OUTPUTS)))
    assert engine.feed_all(end_packet(), first=False) == []
    assert engine.feed_all(config_packet(settings), first=False) == []
    assert engine.discarded == 10 and engine.pending == DEFAULTS
    engine.feed_all(config_packet(settings))
    assert engine.pending == settings and not engine.hunting

    # in_first inside a packet has no effect once the decoder is locked
    header, *rest = channel_packet(channel_lists(*random_layer(random.Random(7), 3, 6, 1)[0], 6))
    engine.feed(header)
    for beat in rest:
        assert engine.feed(beat, True) == []
    assert engine.stripe.channels == 1
    outputs = engine.feed_all(end_packet())
    assert len(outputs) == 4 * 6 + 1 and outputs[-1].channels == 1


def test_core_reset_cuts_channel():
    rng = random.Random(8)
    engine = Engine()
    engine.feed_all(config_packet(Settings(5, 12)))
    rows = [[rng.randint(1, 9) for _ in range(12)] for _ in range(8)]
    kernels = [[[rng.randint(1, 9) for _ in range(5)] for _ in range(5)] for _ in range(OUTPUTS)]
    beats = channel_packet(channel_lists(rows, kernels, 12))
    assert len(beats) == 1 + 4 * 13 + 2 * 6
    engine.feed_all(beats[:20])
    engine.core_reset()
    assert engine.feed_all(beats[20:], first=False) == []
    assert engine.discarded == len(beats) - 20

    data = random_layer(rng, 1, 64, 2)
    outputs = run_stripe(engine, data, 64)
    assert engine.active == DEFAULTS
    assert engine.last_sums == dense_sums(data, 1, 64)
    assert outputs[-1] == Trailer(2, sum(channel_lists(*item, 64).cost() for item in data))


def test_noc_reset_cuts_configuration():
    rng = random.Random(9)
    first = Settings(3, 8, tuple(Requant(n, 2, 1, 0) for n in range(OUTPUTS)))
    second = Settings(5, 20, tuple(Requant(-n, 3, 0, 1) for n in range(OUTPUTS)))
    third = Settings(7, 40, tuple(Requant(7 * n, 1, 2, -3) for n in range(OUTPUTS)))
    data = random_layer(rng, 3, 8, 1)

    # Active copy only: the cut configuration leaves the settings of the stripe before it
    engine = Engine()
    engine.feed_all(config_packet(first))
    run_stripe(engine, data, 8)
    beats = config_packet(second)
    engine.feed_all(beats[:4])
    engine.noc_reset()
    engine.feed_all(beats[4:], first=False)
    run_stripe(engine, data, 8)
    assert engine.active == first and engine.pending == first

    # Pending copy not yet active: the cut configuration right behind it does not replace it
    engine = Engine()
    engine.feed_all(config_packet(first))
    run_stripe(engine, data, 8)
    engine.feed_all(config_packet(second))
    beats = config_packet(third)
    engine.feed_all(beats[:4], first=False)
    engine.noc_reset()
    engine.feed_all(beats[4:], first=False)
    assert engine.pending == second and engine.active == first
    outputs = run_stripe(engine, [], 20)
    assert engine.active == second and len(outputs) == 4 * 20 + 1


def test_configuration_after_noc_reset_replaces_pending():
    rng = random.Random(10)
    first = Settings(7, 9, tuple(Requant(n, 2, 1, 0) for n in range(OUTPUTS)))
    second = Settings(3, 20, tuple(Requant(-n, 1, 0, 3) for n in range(OUTPUTS)))
    data = random_layer(rng, 3, 20, 2)

    engine = Engine()
    engine.feed_all(config_packet(first))
    engine.noc_reset()
    assert engine.pending == first and engine.active == DEFAULTS
    engine.feed_all(config_packet(second))
    assert engine.pending == second
    outputs = run_stripe(engine, data, 20)
    assert engine.active == second and len(outputs) == 4 * 20 + 1
    assert engine.last_sums == dense_sums(data, 3, 20)


# ISSUE SCHEDULE

def test_schedule_covers_products():
    rng = random.Random(6)
    for trial in range(20):
        kernel = rng.choice((1, 3, 5, 7))
        width = rng.choice((4, 9, 16, 33, 64))
        data = random_layer(rng, kernel, width, 1)[0]
        decoded = decode_channel(channel_packet(channel_lists(*data, width)), kernel, width)
        longest = max(decoded.counts)
        total = 0
        for tile in range(TILES):
            schedule = issue_schedule(decoded, tile, kernel, width)
            total += sum(len(updates) for updates in schedule.values())
            for updates in schedule.values():
                cycles = [cycle for cycle, _, _ in updates]
                assert cycles == sorted(set(cycles))
                if cycles:
                    assert cycles[-1] < longest * max(1, decoded.windows[tile])
        products = 0
        for lane in decoded.lanes:
            for a, y, x in lane:
                for t, windows in enumerate(decoded.tiles):
                    for window in windows:
                        for w, r, s in window:
                            q = x - s + (kernel - 1) // 2
                            products += bool(a and w and 0 <= y - r < ROWS and 0 <= q < width)
        assert total == products


def test_schedule_hazard_distances():
    kernel, width = 3, 8
    rows = [[0] * width for _ in range(kernel + 3)]
    rows[1][0] = 1
    rows[1][2] = 1
    kernels = [[[0] * kernel for _ in range(kernel)] for _ in range(OUTPUTS)]
    kernels[0][0][1] = 1
    decoded = decode_channel(channel_packet(channel_lists(rows, kernels, width)), kernel, width)
    schedule = issue_schedule(decoded, 0, kernel, width)
    assert schedule[0] == [(0, (1 << 4) | 0, 0), (1, (1 << 4) | 0, 1)]
    assert hazard_hits(schedule) == {(1, 0, 1): [(1, 0, 16)]}


# DELIBERATE FAILURE

def wrong_expectation():
    assert requantize(5, Requant(0, 1, 1, 0)) == 2, "rounding expected to truncate"


def main():
    if "--self-check-fail" in sys.argv[1:]:
        selected = [wrong_expectation]
    else:
        selected = [function for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for function in selected:
        try:
            function()
            passed += 1
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
