# Number formats and case files
import struct
from pathlib import Path

import numpy as np


def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', np.float32(value)))[0]


def bits_float(bits):
    return float(struct.unpack('<f', struct.pack('<I', bits & 0xFFFFFFFF))[0])


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def register_word(coefficient):
    return coefficient & 0xFFFFFFFF


def beats_to_lines(beats):
    return [bytes(row[::-1]).hex().upper() for row in np.asarray(beats, dtype=np.uint8)]


def lines_to_beats(lines):
    beats = np.zeros((len(lines), 16), dtype=np.uint8)
    for index, line in enumerate(lines):
        beats[index] = np.frombuffer(bytes.fromhex(line.rjust(32, '0'))[::-1], dtype=np.uint8)
    return beats


def read_memh(path):
    lines = []
    for raw in Path(path).read_text().splitlines():
        text = raw.split('//')[0].strip().replace('_', '')
        if text:
            lines.append(text)
    return lines


def write_memh(path, lines):
    Path(path).write_text(''.join(line + '\n' for line in lines))


def read_table(path):
    words = [int(line, 16) for line in read_memh(path)]
    table = {}
    index = 0
    while index < len(words) and words[index] != 0xFFFFFFFF:
        if index + 13 > len(words):
            raise ValueError(f'{path}: truncated table row at line {index + 1}')
        step = words[index]
        if step > 255:
            raise ValueError(f'{path}: table step {step} out of range')
        table[step] = [to_signed(word, 21) for word in words[index + 1:index + 13]]
        index += 13
    if index >= len(words):
        raise ValueError(f'{path}: missing FFFFFFFF end line')
    return table


def table_lines(table):
    lines = []
    for step in sorted(table):
        lines.append(f'{step:08X}')
        lines.extend(f'{register_word(value):08X}' for value in table[step])
    lines.append('FFFFFFFF')
    return lines


def pack_record(params, residual, pivot, clamp, sat, sequence=0, iterations=4,
                table_invalid=False, restart=False):
    beat0 = params[0] | params[1] << 32 | params[2] << 64 | params[3] << 96
    beat1 = residual | (sequence & 0xFFFF) << 32 | (iterations & 7) << 48
    for index, flag in enumerate(pivot):
        beat1 |= int(bool(flag)) << (51 + index)
    beat1 |= int(bool(clamp)) << 55 | int(bool(sat)) << 56
    beat1 |= int(bool(table_invalid)) << 57 | int(bool(restart)) << 58
    return beat0, beat1


def unpack_record(beat0, beat1):
    return dict(b=beat0 & 0xFFFFFFFF, s=beat0 >> 32 & 0xFFFFFFFF,
                g=beat0 >> 64 & 0xFFFFFFFF, o=beat0 >> 96 & 0xFFFFFFFF,
                residual=beat1 & 0xFFFFFFFF, sequence=beat1 >> 32 & 0xFFFF,
                iterations=beat1 >> 48 & 7,
                pivot=[bool(beat1 >> (51 + index) & 1) for index in range(4)],
                clamp=bool(beat1 >> 55 & 1), sat=bool(beat1 >> 56 & 1),
                table_invalid=bool(beat1 >> 57 & 1), restart=bool(beat1 >> 58 & 1))
