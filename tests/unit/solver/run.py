#!/usr/bin/env python3
# Solver unit test runner
#
# The simulator command comes from RCF_SIM, with {filelist}, {top} and {seed}
# in place of the file list, the top module and the seed (tools/ sets it).
# The clock-gate cell model is taken from the platform folder of the PDK.

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

SOURCES = [
    'tests/unit/solver/tb_rcf_solver.sv',
    'rtl/top/rcf_solver.sv',
    'rtl/top/rcf_fp_mac.sv',
    'rtl/top/rcf_rsqrt.sv',
    'rtl/top/rcf_reduce.sv',
    'rtl/top/rcf_param_convert.sv',
    'rtl/top/rcf_solve_program.sv',
    'rtl/common/rcf_clock_gate.sv',
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True, help='work folder')
    parser.add_argument('--tiles', type=int, default=200)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true',
                        help='expect a wrong value, to see the test fail')
    args = parser.parse_args()

    simulator = os.environ.get('RCF_SIM')
    if not simulator:
        print('FAIL: RCF_SIM is not set, so no simulator can run')
        return 1
    platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
    cell_model = os.path.join(platform, 'verilog', 'stdcell',
                              'asap7sc7p5t_SEQ_RVT_TT_220101.v')
    if not os.path.isfile(cell_model):
        print('FAIL: clock-gate cell model %s not found' % cell_model)
        return 1

    # generate the vectors
    os.makedirs(args.build, exist_ok=True)
    print('generating %d tiles, seed %d' % (args.tiles, args.seed))
    command = [sys.executable, os.path.join(HERE, 'gen_vectors.py'),
               '--tiles', str(args.tiles), '--seed', str(args.seed),
               '-o', os.path.join(args.build, 'vectors.hex')]
    if args.corrupt:
        command.append('--corrupt')
    subprocess.run(command, check=True)

    # write the file list
    filelist = os.path.join(args.build, 'files.f')
    with open(filelist, 'w') as handle:
        for source in SOURCES:
            handle.write(os.path.join(ROOT, source) + '\n')
        handle.write(cell_model + '\n')

    # simulate
    command = simulator.format(filelist=filelist, top='tb_rcf_solver', seed=args.seed)
    print('simulating: ' + command)
    result = subprocess.run(command, shell=True, cwd=args.build,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    print(result.stdout, end='')
    passed = result.returncode == 0 and any(
        line.startswith('PASS:') for line in result.stdout.splitlines())
    print('solver unit test %s' % ('passed' if passed else 'FAILED'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
