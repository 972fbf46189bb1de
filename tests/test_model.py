import importlib
import itertools
import random

import pytest

from model.rdm_model import (
    BUFFER_POSITIONS,
    Descriptor,
    beat_values,
    combine_in_order,
    combine_range,
    descriptor_from_registers,
    gold_sequence,
    rate_match_index,
    row_data,
    run_group,
    start_position,
)

INSTALL = "python3 -m pip install py3gpp==0.6.0"
MODULATION = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}


def reference():
    try:
        import numpy
        import py3gpp
    except ImportError as error:
        pytest.fail(f"py3gpp is needed as the independent reference ({error}); install it with: {INSTALL}")
    rate_match = importlib.import_module("py3gpp.nrRateMatchLDPC")
    return numpy, py3gpp, rate_match


def full_buffer(base_graph, zc, fillers, qm, rv, **group):
    nodes = 66 if base_graph == 1 else 50
    k = (22 if base_graph == 1 else 10) * zc
    return Descriptor(base_graph, zc, nodes * zc, k, fillers, qm, rv, **group)


def codeword(numpy, descriptor, length):
    # position numbers as codeword bits, so the rate-matched output names positions
    bits = numpy.arange(length)
    bits[descriptor.fs : descriptor.fs + descriptor.fillers] = -1
    return bits


def reference_positions(rate_match, descriptor, length):
    numpy = rate_match.np
    bits = codeword(numpy, descriptor, descriptor.ncb)
    return [int(p) for p in rate_match._rateMatch(bits, length, descriptor.k0, descriptor.ncb, descriptor.qm)]


# GOLD SEQUENCE

@pytest.mark.parametrize("c_init", [0, 1, 0x7FFFFFFF, 0x2AAAAAAA, 0x55555555 >> 1, 20, 0x0BADCAFE])
def test_gold_sequence_matches_reference(c_init):
    numpy, py3gpp, _ = reference()
    expected = [int(bit) for bit in py3gpp.nrPRBS(c_init, 2500)]
    assert gold_sequence(c_init, 2500) == expected


# START POSITION AND FILLERS

@pytest.mark.parametrize(
    "base_graph, zc, ncb, expected",
    [
        (1, 64, 4096, [0, 1024, 2048, 3456]),
        (2, 96, 4096, [0, 1056, 2016, 3456]),
        (1, 44, 2904, [0, 748, 1452, 2464]),
        (2, 80, 4000, [0, 1040, 2000, 3440]),
        (1, 8, 512, [0, 128, 256, 432]),
    ],
)
def test_start_position_hand_worked(base_graph, zc, ncb, expected):
    assert [start_position(base_graph, rv, ncb, zc) for rv in range(4)] == expected


@pytest.mark.parametrize(
    "base_graph, zc, fillers, qm, rv, length",
    [
        (1, 16, 0, 2, 0, 1056),
        (1, 16, 80, 8, 1, 976),
        (1, 44, 36, 4, 1, 2048),
        (1, 44, 0, 8, 2, 2040),
        (1, 60, 120, 6, 3, 3000),
        (2, 80, 40, 4, 1, 1024),
        (2, 52, 0, 6, 2, 1542),
        (2, 24, 16, 8, 3, 800),
        (1, 10, 20, 2, 3, 530),
        (1, 16, 80, 2, 1, 4098),
        (2, 12, 8, 4, 2, 1300),
    ],
)
def test_rate_matching_matches_reference(base_graph, zc, fillers, qm, rv, length):
    numpy, py3gpp, rate_match = reference()
    descriptor = full_buffer(base_graph, zc, fillers, qm, rv, short_count=1, e_short=length)
    descriptor.check()
    nodes = 66 if base_graph == 1 else 50
    bits = codeword(numpy, descriptor, nodes * zc)
    output = py3gpp.nrRateMatchLDPC(bits.reshape(-1, 1), length, rv, MODULATION[qm], 1)
    expected = [int(p) for p in output]
    assert [descriptor.position(rate_match_index(k, length, qm)) for k in range(length)] == expected


@pytest.mark.parametrize(
    "base_graph, zc, ncb, fillers, qm, rv, length",
    [
        (1, 64, 4096, 0, 8, 1, 4096),
        (1, 64, 4096, 104, 2, 3, 3992),
        (2, 24, 1000, 24, 6, 2, 900),
        (1, 8, 512, 0, 2, 0, 4098),
        (1, 48, 3000, 200, 4, 3, 6000),
        (1, 64, 1280, 256, 8, 3, 1024),
        (1, 64, 1280, 256, 2, 3, 2500),
    ],
)
def test_limited_buffer_matches_reference(base_graph, zc, ncb, fillers, qm, rv, length):
    _, _, rate_match = reference()
    k = (22 if base_graph == 1 else 10) * zc
    descriptor = Descriptor(base_graph, zc, ncb, k, fillers, qm, rv, e_short=length)
    descriptor.check()
    expected = reference_positions(rate_match, descriptor, length)
    assert [descriptor.position(rate_match_index(k, length, qm)) for k in range(length)] == expected


def test_start_inside_filler_range():
    descriptor = full_buffer(1, 16, 80, 2, 1, e_short=512)
    assert descriptor.fs <= descriptor.k0 < descriptor.fs + descriptor.fillers
    assert descriptor.position(0) == descriptor.fs + descriptor.fillers


def test_start_in_fillers_that_end_the_buffer():
    # design review S13: k0 lies in a filler range that runs to Ncb, so the first value is at 0
    descriptor = Descriptor(1, 64, 1280, 1408, 256, 2, 3, e_short=1024)
    assert descriptor.fs + descriptor.fillers == descriptor.ncb
    assert descriptor.k0 == descriptor.fs == 1024
    assert [descriptor.position(e) for e in range(3)] == [0, 1, 2]
    assert descriptor.position(1023) == 1023


# SEGMENTATION AND WHOLE GROUPS

@pytest.mark.parametrize("total, blocks, qm", [(12000, 3, 2), (20004, 5, 6), (40000, 16, 8), (8192, 2, 4)])
def test_segmentation_matches_reference(total, blocks, qm):
    numpy, py3gpp, _ = reference()
    zc = 60
    bits = numpy.ones((66 * zc, blocks), dtype=int) * numpy.arange(1, blocks + 1)
    output = list(py3gpp.nrRateMatchLDPC(bits, total, 0, MODULATION[qm], 1))
    expected = [output.count(index + 1) for index in range(blocks)]

    e_short = qm * (total // (qm * blocks))
    e_long = -(-total // (qm * blocks)) * qm
    short_count = blocks - (total // qm) % blocks
    descriptor = full_buffer(1, zc, 0, qm, 0, blocks=blocks, short_count=short_count, e_short=e_short, e_long=e_long)
    assert descriptor.lengths() == expected
    assert sum(expected) == total


@pytest.mark.parametrize(
    "base_graph, zc, fillers, qm, rv, lengths, c_init",
    [
        (1, 44, 24, 8, 1, [2048, 2048, 2056], 0x1ACE),
        (2, 80, 40, 4, 2, [1024, 1024], 0x7FFFFFFF),
        (1, 16, 80, 6, 1, [966, 972, 972], 7),
        (2, 12, 8, 2, 3, [1300, 1302], 0x345678),
    ],
)
def test_group_matches_reference(base_graph, zc, fillers, qm, rv, lengths, c_init):
    numpy, py3gpp, rate_match = reference()
    short_count = lengths.count(lengths[0])
    descriptor = full_buffer(
        base_graph, zc, fillers, qm, rv, tag=0x5A, blocks=len(lengths), short_count=short_count,
        e_short=lengths[0], e_long=lengths[-1], c_init=c_init,
    )
    generator = random.Random(c_init)
    values = [generator.randrange(-32, 32) for _ in range(sum(lengths))]
    scrambling = [int(bit) for bit in py3gpp.nrPRBS(c_init, len(values))]

    blocks = run_group(descriptor, values)
    assert [block.length for block in blocks] == lengths

    first = 0
    for block, length in zip(blocks, lengths):
        expected = [[] for _ in range(BUFFER_POSITIONS)]
        positions = py3gpp.nrRateMatchLDPC(codeword(numpy, descriptor, descriptor.ncb).reshape(-1, 1), length, rv, MODULATION[qm], 1)
        for k, position in enumerate(positions):
            value = values[first + k]
            expected[int(position)].append(-value if scrambling[first + k] else value)
        assert block.arrivals == expected
        assert block.repeats == (length > descriptor.span)
        image = block.low()
        assert image == block.high() == block.in_order()
        assert image == [sum(values) for values in expected]
        first += length


def test_positions_without_values_stay_zero():
    descriptor = full_buffer(1, 44, 36, 4, 1, e_short=2048)
    block = run_group(descriptor, [-32] * 2048)[0]
    reached = [position for position, values in enumerate(block.arrivals) if values]
    assert len(reached) == 2048
    assert all(descriptor.fs + descriptor.fillers <= p or p < descriptor.fs for p in reached)
    assert all(p < descriptor.ncb for p in reached)
    assert all(value == 0 for position, value in enumerate(block.low()) if position not in set(reached))
    assert set(block.low()) <= {0, -32, 32}


def test_dirty_rows():
    descriptor = Descriptor(1, 64, 4096, 1408, 0, 8, 0, e_short=1024)
    block = run_group(descriptor, [1] * 1024)[0]
    assert block.rows() == list(range(32))


# DESCRAMBLING AND PORT PACKING

def test_negation_reaches_plus_32():
    bits = gold_sequence(0x1234, 64)
    descriptor = Descriptor(1, 64, 4096, 1408, 0, 2, 0, e_short=256, c_init=0x1234)
    block = run_group(descriptor, [-32] * 256)[0]
    first = [block.arrivals[descriptor.position(rate_match_index(k, 256, 2))][0] for k in range(64)]
    assert first == [32 if bit else -32 for bit in bits]


def test_beat_values_in_lane_order():
    soft = 0
    for lane, value in enumerate([5, -1, -32, 31]):
        soft |= (value & 0x3F) << (6 * lane)
    assert beat_values(0b1101, soft, lanes=4) == [5, -32, 31]
    assert beat_values(0, soft, lanes=4) == []


def test_row_data_bytes():
    image = [0] * BUFFER_POSITIONS
    image[32 * 5] = -1
    image[32 * 5 + 31] = 127
    image[32 * 5 + 1] = -127
    data = row_data(image, 5)
    assert data & 0xFF == 0xFF
    assert data >> 8 & 0xFF == 0x81
    assert data >> 248 == 0x7F


def test_registers_decode():
    descriptor = descriptor_from_registers(
        ncb=4000, klen=800, lift=80 | 1 << 16, filler=40, modrv=1 | 2 << 8,
        group=0xA5 | 4 << 8 | 3 << 16, length=1024 | 1032 << 16, seed=0x7FFFFFFF,
    )
    assert (descriptor.base_graph, descriptor.zc, descriptor.ncb, descriptor.qm, descriptor.rv) == (2, 80, 4000, 4, 2)
    assert descriptor.lengths() == [1024] * 3 + [1032] * 2
    assert descriptor.k0 == 2000
    assert descriptor.fs == 800 - 160 - 40
    descriptor.check()


@pytest.mark.parametrize(
    "change",
    [
        {"fillers": 3600},
        {"k": 100},
        {"e_short": 1030},
        {"e_short": 128},
        {"short_count": 5},
        {"zc": 0},
        {"qm": 3},
    ],
)
def test_illegal_descriptor(change):
    fields = dict(base_graph=2, zc=80, ncb=4000, k=800, fillers=40, qm=4, rv=0, blocks=4, short_count=2, e_short=1024, e_long=1028)
    Descriptor(**fields).check()
    fields.update(change)
    with pytest.raises(ValueError):
        Descriptor(**fields).check()


def test_smallest_legal_span():
    Descriptor(1, 8, 512, 176, 0, 2, 0, e_short=512).check()
    with pytest.raises(ValueError):
        Descriptor(1, 8, 512, 176, 1, 2, 0, e_short=512).check()


# REPETITION AND SATURATION

def test_r9_orders():
    input_order = [32, 32, 32, 32, 32, -32, 32, -32, -32]
    assert combine_in_order(input_order) == 63
    assert combine_in_order(sorted(input_order, reverse=True)) == 31
    assert combine_in_order(sorted(input_order)) == 96
    assert combine_range(input_order) == (31, 96)


def test_exact_without_saturation():
    values = [32, 31, 32, 32, -32, -32, -32, -31]
    assert combine_range(values) == (sum(values), sum(values))


def test_range_holds_every_order():
    generator = random.Random(9)
    for _ in range(150):
        values = [generator.choice([-32, 32, generator.randrange(-32, 33)]) for _ in range(generator.randrange(2, 8))]
        results = {combine_in_order(order) for order in itertools.permutations(values)}
        assert (min(results), max(results)) == combine_range(values)


def test_r9_repetition_block():
    _, _, rate_match = reference()
    descriptor = Descriptor(1, 8, 512, 176, 0, 2, 0, e_short=4098, c_init=0x2B)
    descriptor.check()
    positions = reference_positions(rate_match, descriptor, 4098)
    assert [k for k, p in enumerate(positions) if p == 0] == [0, 1023, 1024, 2047, 2048, 3071, 3072, 4095, 4096]

    block = run_group(descriptor, [-32] * 4098)[0]
    assert block.repeats
    counts = [len(values) for values in block.arrivals]
    assert counts[:2] == [9, 9]
    assert set(counts[2:512]) == {8}
    assert set(counts[512:]) == {0}

    bits = gold_sequence(0x2B, 4098)
    expected = [32 if bits[k] else -32 for k in (0, 1023, 1024, 2047, 2048, 3071, 3072, 4095, 4096)]
    assert block.arrivals[0] == expected
    assert (block.low()[0], block.high()[0]) == combine_range(expected)
    for low, result, high in zip(block.low(), block.in_order(), block.high()):
        assert low <= result <= high
