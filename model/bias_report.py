#!/usr/bin/env python3
# Blur-width bias study
import argparse
import sys
from pathlib import Path

import numpy as np

import formats
import kernel_table
import rcf_model
import stream
import tiles

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
TILES = ('virus', 'random1', 'random2', 'random3')
DERIVATIVE_STEP = 1e-3
MAX_ITERATIONS = 200


def read_tile(folder):
    # Rebuild the 132-row canvas and the captured rows from the partitions' memories
    beats, config, _ = rcf_model.read_case(folder)
    reference = np.zeros((132, 128), dtype=np.uint8)
    edge = np.zeros((132, 128), dtype=np.uint8)
    captured = np.zeros((128, 128), dtype=np.uint8)
    for partition in stream.load_stream(beats):
        base = 32 * partition.index
        reference[base:base + 36], edge[base:base + 36] = partition.stripe()
        captured[base:base + 32] = partition.captured_rows()
    start = [0.0 if np.isnan(value) else value for value in map(formats.bits_float, config[:4])]
    return reference, edge, captured.astype(np.float64), start


def columns(reference, edge, params, full):
    b, s, g, o = params
    kernel = kernel_table.class_kernel(s)
    derivative = (kernel_table.class_kernel(s + DERIVATIVE_STEP) -
                  kernel_table.class_kernel(s - DERIVATIVE_STEP)) / (2 * DERIVATIVE_STEP)
    blur_r = tiles.blur(reference, kernel)
    blur_e = tiles.blur(edge, kernel)
    slope_r = tiles.blur(reference, derivative)
    slope_s = g * slope_r
    if full:
        slope_s = slope_s + g * b * tiles.blur(edge, derivative)
    model = g * (blur_r + b * blur_e) + o
    jacobian = np.stack([g * blur_e, slope_s, blur_r + b * blur_e, np.ones_like(blur_r)], axis=-1)
    return model, jacobian.reshape(-1, 4)


def least_squares(jacobian, residual, columns):
    # Give an all-zero column a zero step, as a failed pivot does
    norms = np.linalg.norm(jacobian, axis=0)
    used = [column for column in columns if norms[column] > 0.0]
    scaled = jacobian[:, used] / norms[used]
    step = np.zeros(4)
    step[used] = np.linalg.solve(scaled.T @ scaled, scaled.T @ residual) / norms[used]
    return step


def gauss_newton(reference, edge, captured, start, full):
    # Iterate undamped to the fixed point, holding s at a table end as the design does
    params = np.array(start, dtype=np.float64)
    clamped = False
    for iteration in range(MAX_ITERATIONS):
        model, jacobian = columns(reference, edge, params, full)
        residual = (captured - model).ravel()
        step = least_squares(jacobian, residual, [0, 1, 2, 3])

        # Hold s at the table end and refit the others while the step points outward
        clamped = not 0.0 <= params[1] + step[1] <= 255.0
        if clamped:
            width = min(max(params[1] + step[1], 0.0), 255.0)
            step = least_squares(jacobian, residual, [0, 2, 3])
            step[1] = width - params[1]
        params = params + step
        if np.max(np.abs(step) / np.maximum(np.abs(params), 1.0)) < 1e-12:
            break
    model, _ = columns(reference, edge, params, full)
    energy = float(np.sum((captured - model) ** 2))
    return params, energy, iteration + 1, clamped


def study(names):
    rows = []
    for name in names:
        reference, edge, captured, start = read_tile(CASES / name)
        results = {}
        for full in (True, False):
            print(f'{name}: Gauss-Newton {"with" if full else "without"} the g*b*(K\'*E) term', flush=True)
            results[full] = gauss_newton(reference, edge, captured, start, full)
        rows.append((name, results[True], results[False]))
    return rows


def print_text(rows):
    for name, full, short in rows:
        for label, (params, energy, iterations, clamped) in (('full', full), ('short', short)):
            values = ' '.join(f'{value:.6f}' for value in params)
            print(f'{name:8s} {label:5s} b s g o = {values}  energy {energy:.3f}  '
                  f'iterations {iterations}{"  s at table end" if clamped else ""}')


def print_rst(rows):
    header = ('tile', 'b', 's', 'g', 'o', 'energy', 'db', 'ds', 'dg', 'do', 'excess')
    lines = []
    for name, full, short in rows:
        difference = short[0] - full[0]
        excess = short[1] - full[1]
        lines.append((name, *(f'{value:.4f}' for value in full[0]), f'{full[1]:.1f}',
                      *(f'{value:+.2e}' for value in difference),
                      f'{excess:+.3g} ({excess / full[1]:+.2e})'))
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print('  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description='Compare the fit with and without the g*b*(K\'*E) term.')
    parser.add_argument('names', nargs='*', default=list(TILES), help='case folders under tests/cases')
    parser.add_argument('--rst', action='store_true', help='print the table for doc/model.rst')
    args = parser.parse_args()

    rows = study(args.names)
    print_text(rows)
    if args.rst:
        print_rst(rows)
    return 0


if __name__ == '__main__':
    sys.exit(main())
