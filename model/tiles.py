# Test tile synthesis
import numpy as np

import kernel_table

CANVAS_ROWS = 132
COLUMNS = 128
OVERSAMPLE = 4


def render_layout(rng, low, high, rectangles=8, lines=10, contacts=24):
    # Draw on an oversampled grid and average, so feature edges are anti-aliased
    height = CANVAS_ROWS * OVERSAMPLE
    width = COLUMNS * OVERSAMPLE
    mask = np.zeros((height, width), dtype=bool)
    for _ in range(rectangles):
        rows = rng.integers(6, 40) * OVERSAMPLE + rng.integers(0, OVERSAMPLE)
        cols = rng.integers(6, 40) * OVERSAMPLE + rng.integers(0, OVERSAMPLE)
        top = rng.integers(0, height - rows)
        left = rng.integers(0, width - cols)
        mask[top:top + rows, left:left + cols] = True
    for _ in range(lines):
        thickness = rng.integers(3, 16)
        length = rng.integers(20, 128) * OVERSAMPLE
        if rng.random() < 0.5:
            top = rng.integers(0, height - thickness)
            left = rng.integers(0, width - length + 1)
            mask[top:top + thickness, left:left + length] = True
        else:
            top = rng.integers(0, height - length + 1)
            left = rng.integers(0, width - thickness)
            mask[top:top + length, left:left + thickness] = True
    for _ in range(contacts):
        side = rng.integers(2, 6) * OVERSAMPLE + rng.integers(0, OVERSAMPLE)
        top = rng.integers(0, height - side)
        left = rng.integers(0, width - side)
        mask[top:top + side, left:left + side] = True
    coverage = mask.reshape(CANVAS_ROWS, OVERSAMPLE, COLUMNS, OVERSAMPLE).mean(axis=(1, 3))
    return np.rint(low + (high - low) * coverage).astype(np.uint8)


def edge_map(reference):
    rows, cols = np.gradient(reference.astype(np.float64))
    magnitude = np.hypot(rows, cols)
    peak = magnitude.max()
    if peak == 0.0:
        return np.zeros(reference.shape, dtype=np.uint8)
    return np.rint(magnitude * (255.0 / peak)).astype(np.uint8)


def blur(canvas, classes):
    # Apply a 5 x 5 class kernel to tile rows 0 to 127 with the lanes' edge repeat
    padded = np.pad(np.asarray(canvas, dtype=np.float64), ((0, 0), (2, 2)), mode='edge')
    kernel = kernel_table.expand(classes)
    out = np.zeros((CANVAS_ROWS - 4, COLUMNS))
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            out += kernel[dy + 2, dx + 2] * padded[2 + dy:130 + dy, 2 + dx:130 + dx]
    return out


def capture(rng, reference, edge, b, s, g, o, noise):
    classes = kernel_table.blur_kernel(s)
    model = g * (blur(reference, classes) + b * blur(edge, classes)) + o
    model += rng.normal(0.0, noise, model.shape) if noise > 0 else 0.0
    return np.clip(np.rint(model), 0, 255).astype(np.uint8)
