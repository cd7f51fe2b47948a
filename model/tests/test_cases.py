# Generated test cases against the model
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import formats
import rcf_model

CASES = Path(__file__).resolve().parents[2] / 'tests' / 'cases'
NAMES = ('virus', 'random1', 'random2', 'random3', 'blank_edge', 'flat_ref', 'width_between',
         'width_beyond', 'gain_beyond', 'nan_start', 'config_a', 'config_b', 'unsharp')


@pytest.mark.parametrize('name', NAMES)
def test_case_matches_expect(name):
    folder = CASES / name
    beats, config, table = rcf_model.read_case(folder)
    record, history = rcf_model.run_tile(beats, config, table)
    expected = [int(line, 16) for line in formats.read_memh(folder / 'expect.memh')]
    assert rcf_model.record_lines(record) == [f'{value:032X}' for value in expected]
    assert formats.read_memh(folder / 'iterations.memh') == rcf_model.iteration_lines(history)


def test_record_fields():
    record = formats.pack_record([1, 2, 3, 4], 0x3F800000, [True, False, False, True], True, False)
    fields = formats.unpack_record(*record)
    assert (fields['b'], fields['s'], fields['g'], fields['o']) == (1, 2, 3, 4)
    assert fields['iterations'] == 4 and fields['sequence'] == 0
    assert fields['pivot'] == [True, False, False, True] and fields['clamp'] and not fields['sat']
    assert record[1] >> 48 == 4 | 1 << 3 | 1 << 6 | 1 << 7


def test_command_line(tmp_path):
    # Run one case as a user would, then again with one captured pixel changed by 1
    script = Path(__file__).resolve().parents[1] / 'rcf_model.py'
    run = subprocess.run([sys.executable, str(script), str(CASES / 'width_between')],
                         capture_output=True, text=True)
    assert run.returncode == 0, run.stderr
    assert run.stdout.splitlines()[:2] == formats.read_memh(CASES / 'width_between' / 'expect.memh')
    assert 'expect.memh matches' in run.stdout

    folder = tmp_path / 'width_between'
    shutil.copytree(CASES / 'width_between', folder)
    lines = formats.read_memh(folder / 'stream.memh')
    lines[3135] = lines[3135][:-2] + f'{int(lines[3135][-2:], 16) ^ 1:02X}'
    formats.write_memh(folder / 'stream.memh', lines)
    run = subprocess.run([sys.executable, str(script), str(folder)], capture_output=True, text=True)
    assert run.returncode == 1 and 'DIFFERS' in run.stdout
