#!/usr/bin/env python3
# Fit partition unit test runner
#
# The simulator command comes from RCF_SIM, with {filelist}, {top} and {seed}
# in place of the file list, the top module and the seed (tools/ sets it).
# The lane count and the plusargs are appended to it. RCF_LANE_MODELS can
# replace the lane sources of rtl/fit, and RCF_NO_SUMS=1 then skips the
# comparison with the reference model's sums.

import argparse
import glob
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

SOURCES = [
    'rtl/sim/fakeram7_256x32.v',
    'rtl/sim/fakeram_256x128.v',
    'rtl/common/rcf_sram_256x32.sv',
    'rtl/common/rcf_sram_256x128.sv',
    'rtl/common/rcf_clock_gate.sv',
    'rtl/common/rcf_mbist.sv',
    'rtl/fit/rcf_write_port.sv',
    'rtl/fit/rcf_bank_array.sv',
    'rtl/fit/rcf_window.sv',
    'rtl/fit/rcf_sweep_ctrl.sv',
    'rtl/fit/rcf_fit.sv',
    'tb/rcf_tb_mode.sv',
    'tb/cells/ICGx1_ASAP7_75t_R.sv',
    'tests/unit/fit/rcf_write_port_check.sv',
    'tests/unit/fit/tb_rcf_fit.sv',
]


def simulate(simulator, filelist, build, name, expect, extra, seed):
    command = simulator.format(filelist=filelist, top='tb_rcf_fit', seed=seed) + ' ' + ' '.join(extra)
    print('-- %s: %s' % (name, command), flush=True)
    result = subprocess.run(command, shell=True, cwd=build, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, name + '.log'), 'w') as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    shown = [line for line in lines
             if line.startswith(('load', 'coefficients', 'sweep', 'busy', 'bist', 'FAIL', 'PASS', 'ERROR', '%Error'))]
    for line in shown[:60]:
        print('   ' + line[:160])
    errors = any(line.startswith(('ERROR', '%Error', 'FATAL')) for line in lines)
    passed = result.returncode == 0 and not errors and any(line.startswith('PASS tb_rcf_fit') for line in lines)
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
    lanes = os.environ.get('RCF_LANE_MODELS', '').split()
    if not lanes:
        lanes = sorted(glob.glob(os.path.join(ROOT, 'rtl', 'fit', 'rcf_lane*.sv')))
    if not lanes:
        print('FAIL: no lane sources found')
        return 1
    sums = [] if os.environ.get('RCF_NO_SUMS') == '1' else ['+sums']
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Write the file list
    filelist = os.path.join(build, 'files.f')
    with open(filelist, 'w') as handle:
        for source in SOURCES:
            handle.write(os.path.join(ROOT, source) + '\n')
        for source in lanes:
            handle.write(os.path.abspath(source) + '\n')

    # Generate the stripes
    generator = os.path.join(HERE, 'gen_stripe.py')
    stripes = {'p0': ['--partition', '0', '--seed', str(args.seed)],
               'p3': ['--partition', '3', '--seed', str(args.seed + 1)],
               'flat': ['--partition', '0', '--seed', str(args.seed), '--no-edge-repeat']}
    for name, options in stripes.items():
        subprocess.run([sys.executable, generator, '--out', os.path.join(build, name)] + options, check=True)
    wrong = os.path.join(build, 'wrong_sum')
    shutil.rmtree(wrong, ignore_errors=True)
    shutil.copytree(os.path.join(build, 'p0'), wrong)
    with open(os.path.join(wrong, 'sums.hex')) as handle:
        words = handle.read().split()
    words[0] = '%012x' % (int(words[0], 16) ^ 1)
    with open(os.path.join(wrong, 'sums.hex'), 'w') as handle:
        handle.write('\n'.join(words) + '\n')

    # Check the design, then check that the checks fail on bad input
    data = {name: '+data=' + os.path.join(build, name) for name in ('p0', 'p3', 'flat', 'wrong_sum')}
    runs = [
        ('lanes2_p0', 'PASS', ['-GLANES=2', data['p0']] + sums),
        ('lanes2_p3', 'PASS', ['-GLANES=2', data['p3']] + sums),
        ('lanes1_p0', 'PASS', ['-GLANES=1', data['p0']] + sums),
        ('bad_edge_model', 'FAIL', ['-GLANES=2', data['flat']]),
        ('bad_budget', 'FAIL', ['-GLANES=2', data['p0'], '+budget=2040']),
        ('bad_burst', 'FAIL', ['-GLANES=2', data['p0'], '+burst']),
    ]
    if sums:
        runs.append(('bad_sum', 'FAIL', ['-GLANES=2', data['wrong_sum'], '+sums']))
    results = [simulate(simulator, filelist, build, name, expect, extra, args.seed)
               for name, expect, extra in runs]

    passed = all(results)
    print('fit unit test %s' % ('passed' if passed else 'FAILED'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
