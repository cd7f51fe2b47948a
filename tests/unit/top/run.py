#!/usr/bin/env python3
# Top-level unit test runner
#
# The simulator command comes from RCF_SIM, with {filelist}, {top} and {seed}
# in place of the file list, the top module and the seed (tools/ sets it).
# The plusargs are appended to it. Each bench also runs once with an injected
# error, which must fail.

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

SOURCES = {
    'tb_tap': [
        'rtl/common/rcf_sync.sv',
        'rtl/top/rcf_tap.sv',
        'tests/unit/top/tb_tap.sv',
    ],
    'tb_ingest': [
        'rtl/top/rcf_ingest.sv',
        'tests/unit/top/tb_ingest.sv',
    ],
    'tb_ahb_crossing': [
        'rtl/sim/fakeram_256x128.v',
        'rtl/common/rcf_sram_256x128.sv',
        'rtl/common/rcf_sync.sv',
        'rtl/common/rcf_reset_sync.sv',
        'tb/cells/AO22x1_ASAP7_75t_R.sv',
        'rtl/top/rcf_ahb_slave.sv',
        'rtl/top/rcf_regs.sv',
        'rtl/top/rcf_kernel_table.sv',
        'tests/unit/top/tb_ahb_crossing.sv',
    ],
}

RUNS = [
    ('tap', 'tb_tap', 'PASS', []),
    ('tap_bad_ir', 'tb_tap', 'FAIL', ['+inject=ir']),
    ('ingest', 'tb_ingest', 'PASS', []),
    ('ingest_bad_order', 'tb_ingest', 'FAIL', ['+inject=order']),
    ('ingest_bad_rate', 'tb_ingest', 'FAIL', ['+inject=rate']),
    ('ahb_crossing', 'tb_ahb_crossing', 'PASS', []),
    ('ahb_crossing_bad_size', 'tb_ahb_crossing', 'FAIL', ['+inject=size']),
]


def simulate(simulator, build, name, top, expect, extra, seed):
    filelist = os.path.join(build, top + '.f')
    command = simulator.format(filelist=filelist, top=top, seed=seed) + ' ' + ' '.join(extra)
    print('-- %s: %s' % (name, command), flush=True)
    result = subprocess.run(command, shell=True, cwd=build, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, name + '.log'), 'w') as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    shown = [line for line in lines if line.startswith((top, 'FAIL', 'FATAL', 'ERROR', '%Error'))]
    for line in shown[:40]:
        print('   ' + line[:160])
    errors = any(line.startswith(('FAIL', 'ERROR', '%Error', 'FATAL')) for line in lines)
    passed = result.returncode == 0 and not errors and any(line == top + ': PASS' for line in lines)
    outcome = 'PASS' if passed else 'FAIL'
    print('-- %s: %s, expected %s' % (name, outcome, expect), flush=True)
    return outcome == expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True, help='work folder')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    simulator = os.environ.get('RCF_SIM')
    if not simulator:
        print('FAIL: RCF_SIM is not set, so no simulator can run')
        return 1
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Write one file list per bench
    for top, sources in SOURCES.items():
        with open(os.path.join(build, top + '.f'), 'w') as handle:
            for source in sources:
                handle.write(os.path.join(ROOT, source) + '\n')

    results = [simulate(simulator, build, name, top, expect, extra, args.seed)
               for name, top, expect, extra in RUNS]
    passed = sum(results)
    print('top unit tests %s: %d of %d runs as expected' % ('passed' if passed == len(RUNS) else 'FAILED',
                                                             passed, len(RUNS)))
    return 0 if passed == len(RUNS) else 1


if __name__ == '__main__':
    sys.exit(main())
