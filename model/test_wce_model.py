import random
from fractions import Fraction
from pathlib import Path

import pytest

import make_cases
from wce_model import (
    AT3, AT5, BT3, BT5, CTRL, ID, PASS_MODE, STATUS, Engine, PassConfig, Slot, accumulate, channel_value,
    config_from_registers, input_transform, kernel_burst, kernel_words, load_header, output_from_beats,
    output_transform, register_writes, requantize, rescale, result_beats, rnd, sat, scale_burst, slot_from_words,
    slot_words, tile_beats, tile_from_beats, transpose, product, wrap,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
POINTS3 = (0, 1, -1, 2, -2)
POINTS5 = (0, 1, -1, Fraction(1, 2), Fraction(-1, 2))


def polynomial(roots):
    coefficients = [Fraction(1)]
    for root in roots:
        shifted = [Fraction(0)] + coefficients
        coefficients = [high - root * low for high, low in zip(shifted, coefficients + [Fraction(0)])]
    return coefficients


def toom_cook(points, outputs, taps):
    size = outputs + taps - 1
    input_matrix = [polynomial([b for b in points if b != a]) + [0] for a in points] + [polynomial(points)]
    kernel_matrix = []
    for a in points:
        scale = 1
        for b in points:
            if b != a:
                scale *= a - b
        kernel_matrix.append([Fraction(a) ** k / scale for k in range(taps)])
    kernel_matrix.append([int(k == taps - 1) for k in range(taps)])
    output_matrix = [[Fraction(a) ** i for a in points] + [int(i == outputs - 1)] for i in range(outputs)]
    assert len(input_matrix) == size and len(input_matrix[0]) == size
    return input_matrix, kernel_matrix, output_matrix


def row_scales(scaled, exact):
    scales = []
    for row, reference in zip(scaled, exact):
        pivot = next(k for k, value in enumerate(reference) if value)
        scale = Fraction(row[pivot]) / reference[pivot]
        assert [Fraction(value) for value in row] == [scale * value for value in reference]
        scales.append(scale)
    return scales


def scaled_matrices(points, taps, input_matrix, output_matrix):
    exact_input, exact_kernel, exact_output = toom_cook(points, len(output_matrix), taps)
    input_scales = row_scales(input_matrix, exact_input)
    output_scales = row_scales(transpose(output_matrix), transpose(exact_output))
    kernel_matrix = [[value / (s * t) for value in row]
                     for row, s, t in zip(exact_kernel, input_scales, output_scales)]
    return kernel_matrix, input_scales, output_scales


def correlation(tile, kernel, outputs):
    taps = len(kernel)
    return [[sum(tile[r + i][c + j] * kernel[i][j] for i in range(taps) for j in range(taps))
             for c in range(outputs)] for r in range(outputs)]


def random_matrix(rng, rows, columns, low=-128, high=127):
    return [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]


# transforms

@pytest.mark.parametrize("points, taps, input_matrix, output_matrix", [
    (POINTS3, 3, BT3, AT3),
    (POINTS5, 5, BT5, AT5),
])
def test_transform_equals_direct_correlation(points, taps, input_matrix, output_matrix):
    kernel_matrix, _, _ = scaled_matrices(points, taps, input_matrix, output_matrix)
    outputs = len(output_matrix)
    rng = random.Random(taps)
    for _ in range(20):
        tile = random_matrix(rng, 6, 6)
        kernel = random_matrix(rng, taps, taps)
        transformed_kernel = product(product(kernel_matrix, kernel), transpose(kernel_matrix))
        transformed_tile = product(product(input_matrix, tile), transpose(input_matrix))
        bins = [[transformed_kernel[i][j] * transformed_tile[i][j] for j in range(6)] for i in range(6)]
        result = product(product(output_matrix, bins), transpose(output_matrix))
        assert result == correlation(tile, kernel, outputs)

        rounded = [[float(value) for value in row] for row in kernel_matrix]
        transformed_kernel = product(product(rounded, kernel), transpose(rounded))
        bins = [[transformed_kernel[i][j] * transformed_tile[i][j] for j in range(6)] for i in range(6)]
        result = product(product(output_matrix, bins), transpose(output_matrix))
        expected = correlation(tile, kernel, outputs)
        assert max(abs(result[r][c] - expected[r][c]) for r in range(outputs) for c in range(outputs)) < 1e-6


def test_scale_factors():
    kernel3, input3, output3 = scaled_matrices(POINTS3, 3, BT3, AT3)
    assert input3 == [1] * 6 and output3 == [1] * 6
    assert kernel3[0] == [Fraction(1, 4), 0, 0] and kernel3[3] == [Fraction(1, 24), Fraction(1, 12), Fraction(1, 6)]
    kernel5, input5, output5 = scaled_matrices(POINTS5, 5, BT5, AT5)
    assert input5 == [4, -4, 4, -2, 2, 4]
    assert output5 == [1, 1, 1, 2, 2, 1]
    sixth = Fraction(1, 6)
    assert kernel5 == [
        [1, 0, 0, 0, 0],
        [-sixth] * 5,
        [sixth, -sixth, sixth, -sixth, sixth],
        [Fraction(2, 3), Fraction(1, 3), sixth, Fraction(1, 12), Fraction(1, 24)],
        [Fraction(-2, 3), Fraction(1, 3), -sixth, Fraction(1, 12), Fraction(-1, 24)],
        [0, 0, 0, 0, Fraction(1, 4)],
    ]


def test_kernel5_input_transform_is_reversed_kernel3_transform():
    rng = random.Random(5)
    swap = [5, 1, 2, 3, 4, 0]
    for _ in range(10):
        tile = random_matrix(rng, 6, 6)
        reversed_tile = [row[::-1] for row in tile[::-1]]
        base = input_transform(reversed_tile)
        assert input_transform(tile, True) == [[base[swap[i]][swap[j]] for j in range(6)] for i in range(6)]


@pytest.mark.parametrize("input_matrix, output_matrix, input_worst, output_worst, output_bits", [
    (BT3, AT3, 12768, 11829068, 25),
    (BT5, AT5, 12768, 1605632, 22),
])
def test_stage_bounds(input_matrix, output_matrix, input_worst, output_worst, output_bits):
    kernel5 = input_matrix is BT5
    worst = 0
    for i in range(6):
        for j in range(6):
            for low, high in ((-128, 127), (127, -128)):
                tile = [[low if input_matrix[i][k] * input_matrix[j][m] > 0 else high for m in range(6)]
                        for k in range(6)]
                worst = max(worst, abs(input_transform(tile, kernel5)[i][j]))
    assert worst == input_worst and worst <= 12800 < 1 << 14
    worst = 0
    size = len(output_matrix)
    for r in range(size):
        for c in range(size):
            for low, high in ((-32768, 32767), (32767, -32768)):
                rescaled = [low if output_matrix[r][b // 6] * output_matrix[c][b % 6] > 0 else high
                            for b in range(36)]
                worst = max(worst, abs(output_transform(rescaled, kernel5)[r][c]))
    assert worst == output_worst and 1 << (output_bits - 2) <= worst < 1 << (output_bits - 1)


# rounding and saturation

@pytest.mark.parametrize("value, shift, expected", [
    (5, 0, 5), (-5, 0, -5), (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1), (5, 1, 3), (-5, 1, -2),
    (6, 2, 2), (-6, 2, -1), (-7, 2, -2), (12800, 15, 0), (-12800, 15, 0), (16384, 15, 1), (-16385, 15, -1),
    (1 << 40, 31, 512), (-(1 << 30), 31, 0), (-(1 << 30) - 1, 31, -1),
])
def test_rounding(value, shift, expected):
    assert rnd(value, shift) == expected


@pytest.mark.parametrize("value, bits, expected", [
    (127, 8, 127), (128, 8, 127), (-128, 8, -128), (-129, 8, -128), (32768, 16, 32767), (-32769, 16, -32768),
    ((1 << 24) - 1, 25, (1 << 24) - 1), (1 << 24, 25, (1 << 24) - 1), (-(1 << 24) - 1, 25, -(1 << 24)),
])
def test_saturation(value, bits, expected):
    assert sat(value, bits) == expected


def test_requantizer_edges():
    cases = [(127, 0, 127), (128, 0, 127), (-128, 0, -128), (-129, 0, -128), (253, 1, 127), (254, 1, 127),
             (255, 1, 127), (-255, 1, -127), (-256, 1, -128), (-257, 1, -128), (-258, 1, -128), (12768, 0, 127),
             (-12768, 0, -128), (12800, 7, 100), (-12672, 8, -49), (-12736, 8, -50), (-12800, 15, 0)]
    transformed = [[0] * 6 for _ in range(6)]
    shifts = [0] * 36
    for b, (x, shift, _) in enumerate(cases):
        transformed[b // 6][b % 6] = x
        shifts[b] = shift
    values = requantize(transformed, shifts)
    assert values[:len(cases)] == [expected for _, _, expected in cases]


def test_accumulator_extremes():
    sums = [0] * 36
    for _ in range(128):
        sums = accumulate(sums, [-128] * 18 + [127] * 18, [-128] * 18 + [-128] * 18)
    assert sums == [1 << 21] * 18 + [-2080768] * 18
    assert wrap(1 << 23, 24) == -(1 << 23)


@pytest.mark.parametrize("total, scale, expected", [
    (32767, 16384, 32767), (32768, 16384, 32767), (-32768, 16384, -32768), (-32769, 16384, -32768),
    (1, 8192, 1), (-1, 8192, 0), (-3, 8192, -1), (3, 8192, 2), (1 << 21, -32768, -32768),
    (-2080768, -32768, 32767), (0, -32768, 0),
])
def test_rescale_edges(total, scale, expected):
    assert rescale([total], [scale]) == [expected]


@pytest.mark.parametrize("y, bias, channel_scale, shift, relu, clamp, expected", [
    (11829248, 8388607, 65535, 31, False, (-128, 127), 127),
    (11829248, 8388607, 1, 17, False, (-128, 127), 127),
    (11829248, 8388607, 1, 18, False, (-128, 127), 64),
    (-11829248, -8388608, 1, 17, False, (-128, 127), -128),
    (-11829248, -8388608, 1, 18, False, (-128, 127), -64),
    (-11829248, -8388608, 65535, 31, False, (-128, 127), -128),
    (5, 0, 1, 1, False, (-128, 127), 3),
    (-5, 0, 1, 1, False, (-128, 127), -2),
    (-5, 0, 1, 1, True, (-128, 127), 0),
    (-1, 0, 1, 0, True, (-128, 127), 0),
    (-1, 0, 1, 0, False, (-128, 127), -1),
    (-5, 0, 1, 1, True, (4, 9), 4),
    (300, -100, 1, 0, False, (-20, 20), 20),
    (-300, 100, 1, 0, False, (-20, 20), -20),
    (1000, 0, 0, 0, False, (-128, 127), 0),
    (0, 0, 1, 0, False, (10, -10), -10),
])
def test_channel_stage_edges(y, bias, channel_scale, shift, relu, clamp, expected):
    slot = Slot((0,) * 36, channel_scale, bias, shift)
    config = PassConfig(1, 1, 1, relu=relu, clamp_lo=clamp[0], clamp_hi=clamp[1])
    assert channel_value(y, slot, config) == expected


def test_channel_saturation_at_25_bits():
    config = PassConfig(1, 1, 1)
    assert channel_value(11829248, Slot((0,) * 36, 1, 8388607, 22), config) == 4
    assert channel_value(-11829248, Slot((0,) * 36, 1, -8388608, 22), config) == -4
    assert channel_value(8388608, Slot((0,) * 36, 1, 8388607, 22), config) == 4
    assert channel_value(-8388608, Slot((0,) * 36, 1, -8388607, 22), config) == -4


# format round trips

def test_tile_round_trip():
    rng = random.Random(1)
    tile = random_matrix(rng, 6, 6)
    beats = tile_beats(tile, last=True)
    assert [last for _, last in beats] == [False, False, True]
    assert tile_from_beats([data for data, _ in beats]) == tile
    corner = [[r * 6 + c - 18 for c in range(6)] for r in range(6)]
    first = tile_beats(corner)[0][0]
    assert first & 0xFF == (-18) & 0xFF and (first >> 48) & 0xFF == (-12) & 0xFF and first >> 88 == (-7) & 0xFF


def test_result_round_trip():
    rng = random.Random(2)
    output = random_matrix(rng, 4, 4)
    beats = result_beats(output)
    assert [last for _, last in beats] == [False, True]
    assert (beats[1][0] >> 32) & 0xFF == output[3][0] & 0xFF
    assert output_from_beats([data for data, _ in beats]) == output
    small = [[-1, 2], [-128, 127]]
    (data, last), = result_beats(small, kernel5=True)
    assert last and data >> 32 == 0 and data == 0x7F80_02FF
    assert output_from_beats([data], kernel5=True) == small


def test_header_fields():
    assert load_header(1, slot=23, first=9) == 0x0917_0001
    assert load_header(0, half=1, first=127) == 0x7F00_0100


def test_kernel_words_layout():
    kernel = list(range(36))
    words = kernel_words(kernel)
    assert words[0, 0] == 0x0504_0302_0100
    assert words[0, 1] == 0x0B0A_0908_0706
    assert words[2, 1] == 0x2322_2120_1F1E


def test_kernel_load_round_trip():
    rng = random.Random(3)
    kernels = [[rng.randint(-128, 127) for _ in range(36)] for _ in range(5)]
    engine = Engine()
    beats = kernel_burst(1, 40, kernels, header_extra=0xFFFF_FFFF_80E0_FEFC, padding=b"\xa5" * 8)
    assert len(beats) == 1 + (5 * 36 + 7) // 8
    for data, last in beats:
        engine.load_beat(data, last)
    assert [engine.read_kernel(1, 40 + n) for n in range(5)] == kernels
    assert (0, 0, 128 + 40) in engine.weights and not engine.load_error


def test_kernel_load_drops_beyond_127():
    engine = Engine()
    kernels = [[n] * 36 for n in range(3)]
    for data, last in kernel_burst(0, 126, kernels):
        engine.load_beat(data, last)
    assert engine.read_kernel(0, 126) == kernels[0] and engine.read_kernel(0, 127) == kernels[1]
    assert (0, 0, 128) not in engine.weights and engine.load_error


def test_slot_round_trip():
    rng = random.Random(4)
    slot = Slot(tuple(rng.randint(-32768, 32767) for _ in range(36)), 65535, -8388608, 31)
    words = slot_words(slot)
    assert words[9] == 0x1F80_0000_FFFF
    assert slot_from_words(words) == slot
    engine = Engine()
    for data, last in scale_burst(23, words[:4]) + scale_burst(23, words[4:], first=4):
        engine.load_beat(data, last)
    assert engine.read_slot(23) == slot
    assert engine.scale_memory[9 * 23] == words[0] and engine.scale_memory[216 + 23] == words[9]


def test_scale_load_errors():
    engine = Engine()
    for data, last in scale_burst(3, [1, 2, 3], first=8):
        engine.load_beat(data, last)
    assert engine.scale_memory[9 * 3 + 8] == 1 and engine.scale_memory[216 + 3] == 2 and engine.load_error
    assert len(engine.scale_memory) == 2
    for header in (load_header(1, slot=24), load_header(2), load_header(3)):
        engine = Engine()
        engine.load_beat(header, False)
        engine.load_beat(7, True)
        assert engine.load_error and not engine.scale_memory and not engine.weights


def test_register_round_trip():
    config = PassConfig(cin=128, cout=1, tiles=1 << 19, half=1, scale_base=23, relu=True, kernel5=True,
                        clamp_lo=-7, clamp_hi=99, bin_shifts=tuple(b % 16 for b in range(36)))
    registers = dict(register_writes(config))
    assert config_from_registers(registers) == config
    negative = PassConfig(cin=1, cout=24, tiles=1, clamp_lo=-128, clamp_hi=-1)
    assert config_from_registers(dict(register_writes(negative))) == negative
    engine = Engine("k5")
    for address, data in register_writes(config):
        engine.write_register(address, data)
    assert engine.read_register(PASS_MODE) == 1 << 24 | 1 << 16 | 23 << 8 | 1
    assert engine.read_register(ID) == 0x5743_0002


def test_base_revision_ignores_kernel5():
    engine = Engine()
    for address, data in register_writes(PassConfig(1, 1, 1, kernel5=True)):
        engine.write_register(address, data)
    engine.write_register(CTRL, 1)
    assert engine.read_register(PASS_MODE) == 0 and not engine.config.kernel5
    assert engine.read_register(ID) == 0x5743_0001


@pytest.mark.parametrize("cin, cout, scale_base, tiles, valid", [
    (128, 1, 0, 1, True), (1, 24, 0, 1, True), (12, 10, 14, 1, True), (0, 1, 0, 1, False), (129, 1, 0, 1, False),
    (1, 25, 0, 1, False), (9, 15, 0, 1, False), (8, 12, 13, 1, False), (1, 1, 0, 0, False),
])
def test_commit_check(cin, cout, scale_base, tiles, valid):
    engine = Engine()
    for address, data in register_writes(PassConfig(cin & 0xFF, cout & 0x1F, tiles, scale_base=scale_base)):
        engine.write_register(address, data)
    engine.write_register(CTRL, 1)
    assert engine.config_error != valid
    assert bool(engine.read_register(STATUS) >> 5 & 1) != valid


# end to end

def direct_pass(config, kernels, slots, inputs):
    input_matrix = BT5 if config.kernel5 else BT3
    output_matrix = AT5 if config.kernel5 else AT3
    size = len(output_matrix)
    outputs = []
    for position in inputs:
        for co, channel in enumerate(position):
            sums = [0] * 36
            for ci, tile in enumerate(channel):
                kernel = kernels[co * config.cin + ci]
                for i in range(6):
                    for j in range(6):
                        x = sum(input_matrix[i][k] * tile[k][m] * input_matrix[j][m]
                                for k in range(6) for m in range(6))
                        shift = config.bin_shifts[6 * i + j]
                        v = (x + (1 << shift >> 1)) >> shift
                        v = min(127, max(-128, v))
                        sums[6 * i + j] += v * kernel[6 * i + j]
            slot = slots[co]
            rescaled = [min(32767, max(-32768, (m * s + 8192) >> 14)) for m, s in zip(sums, slot.scales)]
            tile_out = [[0] * size for _ in range(size)]
            for r in range(size):
                for c in range(size):
                    y = sum(output_matrix[r][i] * rescaled[6 * i + j] * output_matrix[c][j]
                            for i in range(6) for j in range(6))
                    z = min((1 << 24) - 1, max(-(1 << 24), y + slot.bias))
                    q = z * slot.channel_scale
                    if slot.shift:
                        q = (q + (1 << (slot.shift - 1))) >> slot.shift
                    if config.relu:
                        q = max(q, 0)
                    tile_out[r][c] = min(config.clamp_hi, max(config.clamp_lo, q))
            outputs.append(tile_out)
    return outputs


def direct_beats(config, kernels, slots, inputs):
    beats = []
    for tile_out in direct_pass(config, kernels, slots, inputs):
        if config.kernel5:
            beats.append((sum((tile_out[r][c] & 0xFF) << (16 * r + 8 * c) for r in range(2) for c in range(2)), True))
        else:
            for j in range(2):
                beats.append((sum((tile_out[2 * j + q][c] & 0xFF) << (32 * q + 8 * c)
                                  for q in range(2) for c in range(4)), j == 1))
    return beats


@pytest.mark.parametrize("kernel5, relu", [(False, False), (True, True)])
def test_end_to_end_pass(kernel5, relu):
    rng = random.Random(7 + kernel5)
    config = PassConfig(cin=3, cout=2, tiles=2, half=1, scale_base=5, relu=relu, kernel5=kernel5,
                        clamp_lo=-90, clamp_hi=110, bin_shifts=tuple(rng.randint(3, 7) for _ in range(36)))
    kernels = [[rng.randint(-128, 127) for _ in range(36)] for _ in range(config.cin * config.cout)]
    slots = [Slot(tuple(rng.randint(-20000, 20000) for _ in range(36)), rng.randint(1, 65535),
                  rng.randint(-50000, 50000), rng.randint(12, 20)) for _ in range(config.cout)]
    inputs = [[[random_matrix(rng, 6, 6) for _ in range(config.cin)] for _ in range(config.cout)]
              for _ in range(config.tiles)]

    engine = Engine("k5")
    for data, last in kernel_burst(config.half, 0, kernels):
        engine.load_beat(data, last)
    for co, slot in enumerate(slots):
        for data, last in scale_burst(config.scale_base + co, slot_words(slot)):
            engine.load_beat(data, last)
    for address, data in register_writes(config):
        engine.write_register(address, data)
    engine.write_register(CTRL, 1)
    beats = [beat for position in inputs for channel in position
             for ci, tile in enumerate(channel) for beat in tile_beats(tile, ci == config.cin - 1)]
    results = engine.run_pass(beats)
    assert not engine.frame_error and not engine.config_error

    assert results == direct_beats(config, kernels, slots, inputs)
    assert len({data for data, _ in results}) > 1


def test_frame_error_is_flagged_only():
    engine = Engine()
    config = PassConfig(cin=2, cout=1, tiles=1)
    for data, last in kernel_burst(0, 0, [[1] * 36, [2] * 36]):
        engine.load_beat(data, last)
    for data, last in scale_burst(0, slot_words(Slot((16384,) * 36, 1, 0, 0))):
        engine.load_beat(data, last)
    for address, data in register_writes(config):
        engine.write_register(address, data)
    engine.write_register(CTRL, 1)
    tile = [[1] * 6 for _ in range(6)]
    good = tile_beats(tile) + tile_beats(tile, True)
    reference = engine.run_pass(good)
    assert not engine.frame_error
    bad = tile_beats(tile, True) + tile_beats(tile)
    assert engine.run_pass(bad) == reference and engine.frame_error


# committed cases

EVENT_FIELDS = {1: (1 << 40) - 1, 2: (1 << 65) - 1, 3: (1 << 97) - 1, 4: (1 << 65) - 1, 5: 0}


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_is_reproduced(name):
    assert (CASES / name / "case.hex").read_text() == make_cases.generate(name, 1).text(1)


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_replays(name):
    lines = (CASES / name / "case.hex").read_text().splitlines()
    assert lines[0].startswith("// generated by python3 model/make_cases.py")
    assert all(len(line) == 32 for line in lines[1:]) and len(lines) <= 2000
    events = [int(line, 16) for line in lines[1:]]
    assert events[-1] == 0
    engine = Engine(make_cases.revision(name))
    modes = set()
    tiles, expected, passes = [], [], 0
    for event in events[:-1]:
        kind = event >> 120
        assert event & ~(kind << 120 | EVENT_FIELDS[kind]) == 0
        if kind == 1:
            engine.write_register(event >> 32 & 0xFF, event & 0xFFFF_FFFF)
        elif kind == 2:
            engine.load_beat(event & (1 << 64) - 1, bool(event >> 64 & 1))
        elif kind == 3:
            tiles.append((event & (1 << 96) - 1, bool(event >> 96 & 1)))
        elif kind == 4:
            expected.append((event & (1 << 64) - 1, bool(event >> 64 & 1)))
        else:
            assert tiles and engine.run_pass(tiles) == expected and not engine.frame_error
            config = engine.config
            kernels = [engine.read_kernel(config.half, k) for k in range(config.cin * config.cout)]
            slots = [engine.read_slot(config.scale_base + co) for co in range(config.cout)]
            channels = [tile_from_beats([data for data, _ in tiles[n:n + 3]]) for n in range(0, len(tiles), 3)]
            inputs = [[channels[(t * config.cout + co) * config.cin:(t * config.cout + co + 1) * config.cin]
                       for co in range(config.cout)] for t in range(config.tiles)]
            assert direct_beats(config, kernels, slots, inputs) == expected
            modes.add(config.kernel5)
            tiles, expected, passes = [], [], passes + 1
    assert passes >= 1 and not tiles and not expected
    assert (True in modes) == (name in make_cases.KERNEL5_CASES)


# 5x5 cases

def test_kernel5_range_ends():
    table = {"row": 1280, "transform": 12800, "product": 16384, "output row": 229376, "output": 1605632,
             "biased": 9994240, "scaled": 654972190720}
    rows = [(sum(v for v in row if v > 0), -sum(v for v in row if v < 0)) for row in BT5]
    assert make_cases.RANGE_ENDS5["row"] == max(128 * max(p, n) + 127 * min(p, n) for p, n in rows)
    assert abs(input_transform(make_cases.worst_tile(1, 1, True), True)[1][1]) == make_cases.RANGE_ENDS5["transform"]
    width = max(sum(abs(v) for v in row) for row in AT5)
    assert make_cases.RANGE_ENDS5["output row"] == width * 32768
    assert make_cases.RANGE_ENDS5["output"] == width * width * 32768
    assert make_cases.RANGE_ENDS5["biased"] == width * width * 32768 + (1 << 23) < 1 << 24
    assert make_cases.RANGE_ENDS5["scaled"] == make_cases.RANGE_ENDS5["biased"] * 65535 < 1 << 40
    # the table gives P a little short of 9,994,240 * 65,535, in the same 41 bits
    for stage, value in make_cases.RANGE_ENDS5.items():
        if stage == "scaled":
            assert 1 << 39 <= table[stage] < value < 1 << 40
        else:
            assert 0 <= table[stage] - value <= 32


def test_saturate5_reaches_every_range_end():
    plans = make_cases.saturate5_plans(random.Random("saturate5:1"))
    hits = set().union(*(make_cases.edges(*plan) for plan in plans))
    assert hits >= make_cases.KERNEL5_EDGES
    assert not hits & {"bias high", "bias low"}
    assert all(plan[0].kernel5 for plan in plans)
    assert max(plan[0].cin for plan in plans) == 128


def test_row5_first_tile():
    config, kernels, slots, inputs = make_cases.row5_plan(random.Random("row5:1"))
    assert config.kernel5
    for co, slot in enumerate(slots):
        assert all(scale == 0 for scale in slot.scales[:30])
        total = make_cases.channel_sums(config, kernels, inputs)[0, co]
        rescaled = rescale(total, slot.scales)
        assert rescaled[:30] == [0] * 30
        y = output_transform(rescaled, True)
        assert y[0] == [0, 0]
        if co == 0:
            assert rescaled[30:] == [1000, 0, 0, 0, 0, 0] and y[1] == [1000, 0]
        else:
            assert all(rescaled[30:]) and y[1][0] and y[1][1]
    engine = make_cases.generate("row5", 1).engine
    assert engine.config.kernel5 and engine.revision == "k5"
