# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32.

![rcf_top routed](runs/rcf_top_routed.png)

The routed top level (run 10 of `runs/runs.rst`): the four partition
abstracts against the die edges, the spine with the two table macros facing
their pin channel, and the M7 to M9 power straps. `runs/` also holds both
levels placed and routed, and the static-drop map of each level.

**Status.** `rcf_fit` signs off (`SIGNOFF PASS`, run 10). `rcf_top` is not signed off:
its whole sign-off run on commit 67d6903 passed 28 checks and failed one,
`electrical` (17 ports without a port buffer), which the flow then fixed.
On the final layout of commit 79fe749 the sign-off command's `electrical`,
`slack`, `corners`, `parasitics` and `placement` checks pass, but the top's
whole run has not been repeated on it. The static drop now passes at both
levels in the sign-off command's model and in the flat analysis of the die
(`make flat-ir`), and `signoff/pending` is empty. The RTL and the database are frozen at commit
79fe749: `make` at that commit rebuilds the layouts that the IR ECO starts
from (see the specification, RTL freeze). The kit has no GDS for its SRAM
macros, so the merged GDS holds them as outlines with pin labels. The tools
are named in `tools/README.rst`.

## Targets and results

Figures from run 10 of `runs/runs.rst`: `make signoff` from a clean clone of
commit 67d6903 (both levels to GDS, the whole sign-off run of each, the own
checks and the flat drop), the sign-off command's checks of the top that
commit 79473de changed, run on its layout, and the bench run of the same
RTL.

| target | limit | rcf_fit | rcf_top | source |
|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS (67d6903) | FAIL, electrical only (67d6903); electrical, slack, corners pass at 79fe749 | `signoff run`, `runs/010_signoff_*.txt` |
| setup slack, all modes and corners | at least 0 | +0.5 ps | +14.8 ps (79fe749) | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +9.6 ps | +10.5 ps (79fe749) | sign-off `slack` |
| flat setup / hold slack, both levels | at least 0 | | +12.3 / +10.5 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | route report, sign-off `routing` |
| DRC and LVS | clean | clean | clean (67d6903) | sign-off `drc`, `lvs` |
| static IR drop per rail, VDD / VSS | 0.8% / 1.6% | 0.46% / 0.59% | 1.47% / 1.46% (67d6903) | sign-off `ir` |
| static drop of the die, flat, VDD / VSS | 2.4% | | 0.93% / 0.97% (67d6903) | `make flat-ir` |
| top's share of the flat drop, VDD / VSS | 1.6% | | 0.87% / 0.88% (67d6903) | `make flat-ir` |
| power at the virus workload | | 75.0 mW | 317.5 mW (whole die) | sign-off `power` |
| outline | at most 25,800 / 139,000 um2 | 25,579 um2 | 138,150 um2 | sign-off `goals` |
| cells after synthesis | about 75,000 / 35,000 | 72,396 | 28,008 | synthesis report |
| utilization at the floorplan | 62% | 62.5% | n/a | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0% | 0.0% overall | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | 3,135 | bench, `+test=virus` |
| iteration, workload | at most 2,300 cycles (exactly 2,255) | | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | 562.2 to 617.9 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | 55.7 ps (slow), 20.7 ps (fast) | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.4% | 95.6% / 90.9% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 93.3% / 85% | 93.3% / 75% (61e04c8 bench) | sign-off `mutants` |

The top's slack figures are those of its checks on commit 79fe749's layout;
its drop, DRC, LVS and power come from the whole run of 67d6903, whose
layout differs by the port buffers alone. The top's mutation score is that
of the bench with the exact cycle-count checks (`--only mutants`); the whole
run of 67d6903, before those checks, caught 27 of 30 (90%).

## Running the checks

The test command, which CI runs as well:

    make check

It runs the model's tests, the sign-off command's lock, design, bench and
coverage checks and its mutation test at both levels, the flow to GDS at both
levels (synthesis, floorplan, placement with scan, clock trees, routing, the
threshold-voltage ECO, GDS merge, views, flat timing and pictures), the
equivalence check of each level's final netlist against its RTL, the sign-off
command's early run on each placed layout, and the project's own checks
(floorplan and scan targets, routed DRC and slack against the pending list,
flat timing over every mode and corner, coefficient latency, the structural
proof of the scan-port false paths, the top's bump points against its
floorplan, threshold-voltage share, four-state reset check, scan flush of
both final netlists). The sign-off command's bench and mutation checks of
each level run beside the flow. It ends with a line `N passed, M failed`;
logs are in `build/checks/`. From a clean clone it takes about 21 minutes. The whole sign-off runs are not part of it, since each takes
up to half an hour and 36 GB. Run them with

    make signoff

which builds both levels to GDS, runs `signoff run` on `rcf_fit` and then on
`rcf_top`, and then the equivalence checks, the own checks and the flat
static drop of the die (`make flat-ir`, which reads the per-instance power of
both sign-off runs). Its sign-off checks pass only on `SIGNOFF PASS`; add
`SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. The results stand in
`runs/`.

Other targets: `make place` (both levels to placement), `make route`
(clock trees, routing, ECO, views, flat timing), `make equivalence`,
`make scan-flush`, `make own-checks`, `make flat-ir` (which also writes the
drop of every layer, for `scripts/ir_split.py`), `make gds`, `make fit`,
`make top`, `make pictures`, `make run-pictures` (the layout pictures and
drop maps of `runs/`), `make handoff` and `make handoff-check` (the hand-off
views of each level, see `doc/integration.rst`), `make unit-tests`,
`make flow-summary`. The sign-off configurations take `-D build=PATH`, so a
scratch build can be judged with `signoff run ... --only ... -D build=PATH`.
`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files, and a stage reruns only when the content of its inputs
changes.

## What it needs

- The machine's synthesis, place-and-route, simulation and equivalence tools;
  `tools/README.rst` names them, their versions and the step each one runs.
- The sign-off command `signoff`, which is the project's sign-off: only
  `SIGNOFF PASS` at every level is signed off.
- OpenROAD (layout pictures), Verilator (run by the sign-off command), Python 3
  with NumPy and pytest, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts at `PLATFORM_DIR`
  (default `/opt/orfs/flow/platforms/asap7`), read in place.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, solver, reference model, design review |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and the BIST engine, `fit/` the partition, `top/` the top level, `sim/` SRAM simulation models |
| `model/` | bit-exact reference model in Python, with its tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated test cases (`tests/cases/`, with their generator), unit tests, the four-state check's bench |
| `constraints/` | SDC per level and mode (func, shift, bist) and for the flow |
| `flow/` | the layout scripts, shared and per level |
| `tools/` | tool names, options and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | table of runs, run records, pictures, report excerpts |
