#!/usr/bin/env python3
# Dervock-RCF reference model
import argparse
import sys
from pathlib import Path

import formats
import lanes
import solver
import stream

ITERATIONS = 4


class MissingTableRow(Exception):
    pass


def tile_sums(partitions, row, prep):
    totals = [0] * 14
    for partition in partitions:
        reference, edge = partition.stripe()
        sums = lanes.partition_sums(reference, edge, partition.captured_rows(), row,
                                    prep['lane_b'], prep['lane_g'], prep['lane_o'])
        # Stop on a sum that would wrap the 48-bit accumulator
        if max(abs(value) for value in sums) >= 1 << 47:
            raise OverflowError(f'partition {partition.index} sum outside s48')
        totals = [total + value for total, value in zip(totals, sums)]
    return totals


def run_tile(beats, config, table):
    partitions = stream.load_stream(beats)
    params = list(config[:4])
    lam = config[4]
    eps = list(config[5:9])
    pivot = [False] * 4
    clamp = False
    sat = False
    history = []
    residual = 0
    for iteration in range(ITERATIONS):
        prep = solver.prepare(*params)
        if prep['step'] not in table:
            raise MissingTableRow(f'iteration {iteration} reads table step {prep["step"]}, which is not loaded')
        totals = tile_sums(partitions, table[prep['step']], prep)
        result = solver.solve(totals, prep, lam, eps)
        params = [result['b'], result['s'], result['g'], result['o']]
        residual = result['residual']
        pivot = [old or bool(new) for old, new in zip(pivot, result['pivot'])]
        clamp = clamp or bool(prep['clamp'])
        sat = sat or bool(prep['sat'])
        history.append(dict(step=prep['step'], prep=prep, totals=totals, params=list(params),
                            residual=residual, pivot=list(result['pivot'])))
    record = formats.pack_record(params, residual, pivot, clamp, sat)
    return record, history


def iteration_lines(history):
    # Put b in the top word, as the concatenation {b, s, g, o}
    lines = []
    for entry in history:
        b, s, g, o = entry['params']
        lines.append(f'{b << 96 | s << 64 | g << 32 | o:032X}')
    return lines


def record_lines(record):
    return [f'{record[0]:032X}', f'{record[1]:032X}']


def read_case(case_dir):
    case_dir = Path(case_dir)
    beats = formats.lines_to_beats(formats.read_memh(case_dir / 'stream.memh'))
    config = [int(line, 16) for line in formats.read_memh(case_dir / 'config.memh')]
    if len(config) != 9:
        raise ValueError(f'{case_dir}/config.memh: expected 9 lines, got {len(config)}')
    table = formats.read_table(case_dir / 'table.memh')
    return beats, config, table


def describe(record):
    fields = formats.unpack_record(*record)
    lines = []
    for name in ('b', 's', 'g', 'o', 'residual'):
        lines.append(f'{name:9s} {fields[name]:08X}  {formats.bits_float(fields[name]):.9g}')
    flags = [name for name, flag in zip(('pivot_b', 'pivot_s', 'pivot_g', 'pivot_o'), fields['pivot']) if flag]
    for name in ('clamp', 'sat', 'table_invalid', 'restart'):
        if fields[name]:
            flags.append(name)
    lines.append(f'flags     {" ".join(flags) if flags else "none"}')
    return lines


def main():
    parser = argparse.ArgumentParser(description='Run one test case through the reference model.')
    parser.add_argument('case_dir')
    parser.add_argument('-v', '--verbose', action='store_true', help='print every iteration')
    args = parser.parse_args()

    beats, config, table = read_case(args.case_dir)
    try:
        record, history = run_tile(beats, config, table)
    except MissingTableRow as error:
        print(f'error: {error}', file=sys.stderr)
        return 2

    if args.verbose:
        for index, entry in enumerate(history):
            values = ' '.join(f'{formats.bits_float(v):.7g}' for v in entry['params'])
            print(f'iteration {index}: step {entry["step"]}  b s g o = {values}')
    for line in record_lines(record):
        print(line)
    for line in describe(record):
        print(line)

    # Compare with the expected record when the case has one
    expect_path = Path(args.case_dir) / 'expect.memh'
    if expect_path.exists():
        expected = [int(line, 16) for line in formats.read_memh(expect_path)]
        if expected == list(record):
            print('expect.memh matches')
        else:
            print('expect.memh DIFFERS')
            return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
