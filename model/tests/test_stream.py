# Stream order and bank layout
import numpy as np

import formats
import stream


def random_tile(seed):
    rng = np.random.default_rng(seed)
    reference = rng.integers(0, 256, (132, 128), dtype=np.uint8)
    edge = rng.integers(0, 256, (132, 128), dtype=np.uint8)
    captured = rng.integers(0, 256, (128, 128), dtype=np.uint8)
    return reference, edge, captured


def test_stream_sections():
    order = stream.stream_order()
    assert len(order) == stream.BEATS == 3136
    assert [entry[1] for entry in order[:4]] == [-2, -1, 128, 129]
    assert order[64:68] == [(0, 0, 0), (0, 32, 0), (0, 64, 0), (0, 96, 0)]
    assert order[64 + 2047] == (0, 127, 15)
    assert order[2112] == (1, 0, 0)
    assert order[-1] == (1, 127, 7)

    # Check every reference-and-edge beat of every stripe arrives exactly once
    seen = {}
    for kind, row, beat in order:
        if kind == stream.EDGE_BEAT:
            for partition, stripe_row in stream.stripe_targets(row):
                seen[(partition, stripe_row, beat)] = seen.get((partition, stripe_row, beat), 0) + 1
    assert len(seen) == 4 * 36 * 16
    assert set(seen.values()) == {1}


def test_write_ports_over_whole_stream():
    assert stream.write_port_violations(stream.stream_order()) == []


def test_write_port_check_flags_interleaved_halo():
    assert stream.write_port_violations(stream.stream_order((-2, 128, -1, 129))) != []


def test_five_rows_in_five_banks():
    for first in range(stream.STRIPE_ROWS - 4):
        banks = {stream.bank_address(row, 0)[0] for row in range(first, first + 5)}
        assert len(banks) == 5


def test_bank_round_trip():
    reference, edge, captured = random_tile(11)
    partitions = stream.load_stream(stream.build_stream(reference, edge, captured))
    for partition in partitions:
        base = 32 * partition.index
        assert partition.complete()
        stripe_reference, stripe_edge = partition.stripe()
        assert np.array_equal(stripe_reference, reference[base:base + 36])
        assert np.array_equal(stripe_edge, edge[base:base + 36])
        assert np.array_equal(partition.captured_rows(), captured[base:base + 32])


def test_bank_word_layout():
    reference, edge, captured = random_tile(12)
    partitions = stream.load_stream(stream.build_stream(reference, edge, captured))
    partition = partitions[2]
    for stripe_row, word in ((0, 0), (13, 37), (35, 63)):
        row = 64 + stripe_row
        expected = (int(reference[row, 2 * word]) | int(edge[row, 2 * word]) << 8 |
                    int(reference[row, 2 * word + 1]) << 16 | int(edge[row, 2 * word + 1]) << 24)
        address = (stripe_row // 9) * 64 + word
        assert int(partition.banks[stripe_row % 9, address]) == expected
    column = 16 * 5 + 9
    assert partition.captured[(70 % 32) * 8 + 5, 9] == captured[70, column]


def test_memh_round_trip():
    beats = stream.build_stream(*random_tile(13))
    lines = formats.beats_to_lines(beats)
    assert all(len(line) == 32 for line in lines)
    assert int(lines[0], 16) & 0xFF == beats[0, 0]
    assert np.array_equal(formats.lines_to_beats(lines), beats)
