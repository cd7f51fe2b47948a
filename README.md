# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32.

![rcf_top after the static drop ECO](runs/rcf_top_ir_eco.png)

The final top level, after the static drop ECO (run 12 of `runs/runs.rst`):
the four partitions against the die edges, the spine with the two table
macros facing their pin channel, and the M7 to M9 power straps. `runs/`
also holds both levels placed, routed and after the ECO, and the
static-drop maps of each level before and after the ECO.

**Status.** Release 1.0 is commit 4c566ac. One `make signoff` from a clean
clone of it (run 13, `runs/013_release.rst`) rebuilt both levels to GDS, ran
the static drop ECO and judged every level:

- Signed off: the frozen database at both levels, `SIGNOFF PASS` at
  `rcf_fit` and at `rcf_top`, and the partition's ECO, `SIGNOFF PASS` at
  `rcf_fit_eco` with `--release`. Every own check passed before and after
  the ECO: flat timing, insertion and skew, Vt share, coefficient latency,
  four-state reset check, scan flush of every chain, equivalence of both
  levels, and the flat static drop of the die and of the top's share.
- Open: the top's ECO is **not signed off**. Its `--release` run is
  `SIGNOFF FAIL` on one item, the goal that its worse rail's drop come out
  below the frozen figure (1.4697% against at most 1.46%). The command's
  worst point on each rail at the top is a partition's load node, which no
  strap of the top reaches; that row of `signoff/pending` is a `tool:` row,
  and the flat analysis of the die stands in (`make flat-ir-eco`, which
  passes: every flat figure fell on both rails). All of the top ECO's
  other checks passed, and it meets every limit of the specification,
  1.47% / 1.46% against 1.6% among them.
- The database freeze is commit 79fe749 (the specification, Database freeze
  and static drop ECO); `make` at 4c566ac rebuilds the same layouts, whose
  check lines, figures and pictures equal those of runs 11 and 12.
- Since release 1.0: a metal-only ECO of the top (`make metal-eco`, run 14,
  `runs/014_metal_eco.rst`) fills the V6 arrays under the top's M7 at every
  M6 supply crossing, 10 to 35 cuts over the partitions' pins, where the
  command's worst points lie. It changes no cell, no signal wire and no
  other layer, and timing is unchanged. Its configuration,
  `signoff/rcf_top_metal_eco.toml`, passes `frozen` alone, but its whole
  run has **not** run yet, so the new top is **not signed off** and release
  1.1 has not been made. Until it is, the final top is release 1.0's.
- The design's own bench now fits a tile through a table row with negative
  kernel taps (case `unsharp`), which catches a partition mutant that had
  survived (partition "all" draw 29 of 30). The lane clock gate check that
  catches top mutant 28 cannot enter the design's own bench, since the
  command's `design` check fails a bench that binds inside the design
  (run 14).

The kit has no GDS for its SRAM macros, so the merged GDS holds them as
outlines with pin labels. The tools are named in `tools/README.rst`.

## Targets and results

Every figure comes from run 13, the release run: `make signoff
SIGNOFF_ARGS=--record SIGNOFF_FINAL_ARGS=--release` from a clean clone of
commit 4c566ac. Its figures equal those of runs 11 (the frozen layouts, commit
519ff9e) and 12 (the ECO, scripts of e74e7e6). The ECO layouts are the final
ones.

| target | limit | rcf_fit frozen (run 13) | rcf_fit ECO (run 13) | rcf_top frozen (run 13) | rcf_top ECO (run 13) | source |
|---|---|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS | PASS with `--release` | PASS | FAIL with `--release`: goal on the drop (tool row) | `signoff run`, `runs/013_*.txt` |
| setup slack, all modes and corners | at least 0 | +0.5 ps | +0.1 ps | +14.8 ps | +13.6 ps | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +9.6 ps | +9.5 ps | +10.5 ps | +10.5 ps | sign-off `slack` |
| flat setup / hold slack, all levels | at least 0 | | | +12.3 / +10.5 ps | +12.3 / +10.5 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | route reports, sign-off `routing` |
| DRC and LVS | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop per rail, VDD / VSS | 0.8% / 1.6% | 0.464% / 0.585% | 0.442% / 0.518% | 1.469% / 1.461% | 1.470% / 1.461% | sign-off `ir` |
| ECO: worse rail below the frozen figure | below | | 0.518% < 0.585% | | 1.470%, not below (open) | sign-off `goals` |
| static drop of the die, flat, VDD / VSS | 2.4% | | | 0.929% / 0.972% | 0.889% / 0.905% | `make flat-ir`, `make flat-ir-eco` |
| top's share of the flat drop, VDD / VSS | 1.6% | | | 0.908% / 0.878% | 0.667% / 0.675% | `make flat-ir`, `make flat-ir-eco` |
| power at the virus workload | | 74.95 mW | 74.96 mW | 317.24 mW (die) | 317.26 mW (die) | sign-off `power` |
| outline | at most 25,800 / 139,000 um2 | 25,579 um2 | 25,579 um2 | 138,150 um2 | 138,150 um2 | sign-off `goals` |
| cells after synthesis | about 75,000 / 35,000 | 72,396 | 72,396 | 28,008 | 28,008 | synthesis report |
| utilization at the floorplan | 62% | 62.5% | | n/a | | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0% | 0% | 0.0% overall | 0.0% overall | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | | 3,135 | 3,135 | bench, `+test=virus` |
| iteration, workload | at most 2,300 cycles (exactly 2,255) | | | 2,255 | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | | 12,168 | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 322 | 436 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | | 617.9 ps (slow) | 623.9 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | | 55.7 / 20.7 ps (slow / fast) | 57.4 / 21.9 ps | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.4% | 99.6% / 99.4% | 95.6% / 90.9% | 95.6% / 90.9% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 93.3% / 85% | 93.3% / 85% | 93.3% / 75% (90.0% / 75% by the design's own bench alone) | 90.0% / 75% (release: the design's own bench alone) | sign-off `mutants` |

The table gives release 1.0. After it, the bench's new case raised the
partition's "all" draw to 29 of 30 (96.7%, run 14; the other counts are
unchanged), and the metal-only ECO's top has the same timing, insertion and
skew as release 1.0's final top (run 14); its drop figures await its whole
run.

The static drop before and after the ECO, the hot spots and what stands in
them, the ECO's straps, vias and moved buffers, and the timing after it are
in `runs/012_ir_eco.rst`; the frozen run is `runs/011_frozen_signoff.rst`,
and the release run `runs/013_release.rst`.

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
logs are in `build/checks/`. From a clean clone it takes 20 to 27 minutes
(26.4 minutes on commit 4c566ac with an empty HOME, on 5 cores beside the
release run). The whole sign-off runs are not
part of it, since each takes 45 to 75 minutes and up to 36 GB. Run them with

    make signoff

which builds both levels to GDS, runs `signoff run` on `rcf_fit` and then on
`rcf_top`, and then the equivalence checks, the own checks and the flat
static drop of the die (`make flat-ir`, which reads the per-instance power of
both sign-off runs). It then runs the static drop ECO of both levels from
those runs' drop maps (`make ir-eco`, see `eco/README.rst`), `signoff run`
on `rcf_fit_eco` and `rcf_top_eco`, the own checks on the ECO layouts and the
flat drop after the ECO (`make flat-ir-eco`), and last the top's metal-only
ECO (`make metal-eco`), `signoff run` on `rcf_top_metal_eco` and the own
checks and flat drop on it (`make flat-ir-metal-eco`). `rcf_top_eco` is then
an intermediate level, which passes there with `SIGNOFF OPEN` as well. Its sign-off checks pass only
on `SIGNOFF PASS`; add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`,
or `SIGNOFF_FINAL_ARGS=--release` for a release run of the final levels,
`rcf_fit_eco` and `rcf_top_metal_eco`. The
whole command took 262 minutes in run 13 (8 threads for the flow, 4 jobs for
the sign-off command). The results stand in `runs/`.

Other targets: `make place` (both levels to placement), `make route`
(clock trees, routing, ECO, views, flat timing), `make equivalence`,
`make scan-flush`, `make own-checks`, `make flat-ir` (which also writes the
drop of every layer, for `scripts/ir_split.py`), `make gds`, `make fit`,
`make top`, `make pictures`, `make run-pictures` (the layout pictures and
drop maps of `runs/`), `make handoff` and `make handoff-check` (the hand-off
views of each level, see `doc/integration.rst`), `make unit-tests`,
`make flow-summary`, `make ir-eco`, `make flat-ir-eco`, `make metal-eco`,
`make metal-eco-survey`,
`make run-pictures-eco`. The sign-off configurations take `-D build=PATH`, so a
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
| `eco/` | the static drop ECO on the frozen layouts |
| `tools/` | tool names, options and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | table of runs, run records, pictures, report excerpts |
