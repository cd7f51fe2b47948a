# Kernel table
import numpy as np

import formats
import kernel_table


def test_rows_sum_and_fit_s21():
    table = kernel_table.full_table()
    assert sorted(table) == list(range(256))
    for step, row in table.items():
        assert int(np.dot(row[:6], kernel_table.CLASS_COUNT)) == 1 << 20, step
        assert int(np.dot(row[6:], kernel_table.CLASS_COUNT)) == 0, step
        assert min(row) >= -(1 << 20) and max(row) < 1 << 20


def test_derivative_follows_table():
    # Check K' against the difference of the quantized neighbours
    table = kernel_table.full_table()
    for step in (1, 10, 128, 254):
        difference = (np.array(table[step + 1][:6]) - np.array(table[step - 1][:6])) / 2
        assert np.allclose(table[step][6:], difference, atol=8, rtol=0.02), step
    assert table[0][6] < 0 < table[0][7]


def test_table_memh_round_trip(tmp_path):
    rows = {step: kernel_table.table_row(step) for step in (0, 77, 255)}
    lines = formats.table_lines(rows)
    assert len(lines) == 3 * 13 + 1 and lines[-1] == 'FFFFFFFF'
    assert lines[7] == f'{rows[0][6] & 0xFFFFFFFF:08X}' and lines[7].startswith('FFF')
    formats.write_memh(tmp_path / 'table.memh', lines)
    assert formats.read_table(tmp_path / 'table.memh') == rows


def test_macro_word_layout():
    row = kernel_table.table_row(5)
    kernel, derivative = kernel_table.macro_words(row)
    assert kernel >> 126 == 0 and derivative >> 126 == 0
    assert formats.to_signed(kernel >> 21, 21) == row[1]
    assert formats.to_signed(derivative, 21) == row[6]
