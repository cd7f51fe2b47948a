# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32. A 1.5 GHz grade of the same RTL and bench
(`rcf_fit_g15`, `rcf_top_g15`) builds beside it with `make GRADE=g15`;
release 1.1 stays the default build.

![rcf_top after the metal-only ECO](runs/rcf_top_ir_eco.png)

The final top level, after the static drop ECO and the metal-only ECO
(runs 12 and 14 of `runs/runs.rst`; at this scale the metal-only ECO's
picture is byte for byte the static drop ECO's, since its new cuts lie
under unchanged metal): the four partitions against the die edges, the
spine with the two table macros facing their pin channel, and the M7 to M9
power straps. `runs/` also holds both levels placed, routed and after the
ECO, and the static-drop maps of each level before and after the ECOs.

**Status.** Release 1.1 is commit 249b79c. Its final layouts are the
partition's static drop ECO (`rcf_fit_eco`, as in release 1.0) and the
top's metal-only ECO (`rcf_top_metal_eco`, run 14), which fills the V6
arrays under the top's M7 at every M6 supply crossing, 10 to 35 cuts over
the partitions' pins, with no cell, signal wire or other layer changed.
Run 15 (`runs/015_release_1_1.rst`) judged them, and run 16
(`runs/016_clean_checkout_release.rst`) made the whole release again as one
`make signoff` from a clean checkout of commit 13ae292 (release 1.1's files
with later README and run-record edits), in 323 minutes, with the same
verdicts and the same figure of every layout:

- Signed off: `SIGNOFF PASS` with `--release` at `rcf_fit_eco` (30 passed)
  and at `rcf_top_metal_eco` (31 passed), and `SIGNOFF PASS` at the frozen
  `rcf_fit` (28 passed) and `rcf_top` (29 passed). The top's drop is 1.391%
  on VDD and 1.379% on VSS, below release 1.0's 1.470% / 1.461% and the goal
  of 1.46%, so the last open sign-off item of release 1.0 is closed; the
  flat drop of the die and the top's share fell on both rails too. The own
  checks on the final layouts pass: flat timing, insertion and skew, route
  reports, coefficient latency, scan ports, Vt share, equivalence, scan
  flush and the flat drop (run 16), and the hand-off views read back
  (`make handoff handoff-check`, runs 15 and 16).
- The design's own bench checks that every gated clock stops while its
  enable is low in functional mode, and catches top mutant 28 (the lane
  clock gate's test enable inverted): the top's "all" draw is 28 of 30 by
  the design's bench alone (93.3%, bar 85%), the partition's 29 of 30, at
  the frozen and the final levels alike (run 16).
- Open: the intermediate `rcf_top_eco` is `SIGNOFF OPEN` on its drop goal
  alone (runs 15 and 16, `signoff/pending`). Also listed in run 15: the
  top's own worst cells in the command's map rose by 0.005 (VDD) and 0.012
  (VSS) points after the metal-only ECO, cause not shown; the partition's
  setup margin is +0.1 ps; DRC ran on the command's sample of windows
  only.
- Release 1.0 is commit 4c566ac (run 13, `runs/013_release.rst`): the same
  partition, with the static drop ECO's top as the final top.

**1.5 GHz grade.** The grade runs clk at 666.6 ps with the ingest and
results budgets at the same share of the cycle (297.04 ps and 270.04 ps),
on release 1.1's outlines, pins and bumps, so its top is a drop-in
replacement (`doc/specification.rst`, Speed grades; `doc/integration.rst`,
1.5 GHz grade). Its layouts differ from release 1.1's in threshold voltage
(3.1% super-low Vt over the die), a hold ECO on each routed level and the
top's full V6 arrays from the floorplan on. Built at commit d08db45 (the
flow is unchanged since) and judged in run 18 (`runs/018_g15_grade.rst`):

- `SIGNOFF PASS` at `rcf_fit_g15` (28 passed) and at `rcf_top_g15` (29
  passed), both with `--record`, and every own check of release 1.1 on the
  grade passes, with the pins of both abstracts held to release 1.1's.
- Not yet done: release 1.2, the grade's one `make signoff-g15` from a
  clean checkout with `--release` on both levels, which is to start first
  in a session of its own. Release 1.2 has therefore no commit yet, and the
  grade is not released.
- Not run on the grade: the partition's static drop ECO (its drop is
  0.608% against 0.7%); the top's ECO stages would not lower its worst
  drop, which lies at the partitions' load nodes (run 18).
- Release 1.1 rebuilds unchanged after the grade's changes: all 40
  netlists, DEFs, wires, views and GDS equal run 16's, the GDS but for
  their date records (run 19, `runs/019_release_1_1_rebuild.rst`).
- The baseline of release 1.1's layouts at 666.6 ps, which chose the
  levers, is run 17 (`runs/017_g15_baseline.rst`).

The kit has no GDS for its SRAM macros, so the merged GDS holds them as
outlines with pin labels. The tools are named in `tools/README.rst`.

## Targets and results

Every figure comes from run 16, release 1.1 made as one `make signoff
SIGNOFF_ARGS=--record SIGNOFF_FINAL_ARGS=--release` from a clean clone of
commit 13ae292 (`runs/016_clean_checkout_release.rst`). Its layouts'
figures equal those of run 13 (release 1.0, commit 4c566ac) for the frozen
and static drop ECO levels and of run 15 for the final levels; the bench's
coverage and mutation figures of the frozen levels rose with release 1.1's
bench.

| target | limit | rcf_fit frozen | rcf_fit ECO, final | rcf_top frozen | rcf_top static drop ECO | rcf_top metal-only ECO, final | source |
|---|---|---|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS | PASS with `--release` | PASS | OPEN: goal on the drop (intermediate) | PASS with `--release` | `signoff run`, `runs/016_*.txt` |
| setup slack, all modes and corners | at least 0 | +0.5 ps | +0.1 ps | +14.8 ps | +13.6 ps | +13.6 ps | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +9.6 ps | +9.5 ps | +10.5 ps | +10.5 ps | +10.5 ps | sign-off `slack` |
| flat setup / hold slack, all levels | at least 0 | | | +12.3 / +10.5 ps | +12.3 / +10.5 ps | +12.3 / +10.5 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | route reports, sign-off `routing` |
| DRC and LVS | clean | clean | clean | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop per rail, VDD / VSS | 0.8% / 1.6% | 0.464% / 0.585% | 0.442% / 0.518% | 1.469% / 1.461% | 1.470% / 1.461% | 1.391% / 1.379% | sign-off `ir` |
| ECO: worse rail below the level before | below | | 0.518% < 0.585% | | 1.470%, not below | 1.391% < 1.46% | sign-off `goals` |
| static drop of the die, flat, VDD / VSS | 2.4% | | | 0.929% / 0.972% | 0.889% / 0.905% | 0.883% / 0.900% | `make flat-ir`, `flat-ir-eco`, `flat-ir-metal-eco` |
| top's share of the flat drop, VDD / VSS | 1.6% | | | 0.908% / 0.878% | 0.667% / 0.675% | 0.652% / 0.666% | `make flat-ir`, `flat-ir-eco`, `flat-ir-metal-eco` |
| power at the virus workload | | 74.95 mW | 74.96 mW | 317.24 mW (die) | 317.26 mW (die) | 317.26 mW (die) | sign-off `power` |
| outline | at most 25,800 / 139,000 um2 | 25,579 um2 | 25,579 um2 | 138,150 um2 | 138,150 um2 | 138,150 um2 | sign-off `goals` |
| cells after synthesis | about 75,000 / 35,000 | 72,396 | 72,396 | 28,008 | 28,008 | 28,008 | synthesis report |
| utilization at the floorplan | 62% | 62.5% | | n/a | | | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0% | 0% | 0.0% overall | 0.0% overall | 0.0% overall | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | 5 | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | | 3,135 | 3,135 | 3,135 | bench, `+test=virus` |
| iteration, workload | at most 2,300 cycles (exactly 2,255) | | | 2,255 | 2,255 | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | | 12,168 | 12,168 | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 322 | 436 | 436 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | | 617.9 ps (slow) | 623.9 ps (slow) | 623.9 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | | 55.7 / 20.7 ps (slow / fast) | 57.4 / 21.9 ps | 57.4 / 21.9 ps | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.4% | 99.6% / 99.4% | 95.7% / 91.2% | 95.7% / 91.2% | 95.7% / 91.2% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 96.7% / 85% | 96.7% / 85% | 93.3% / 75% | 93.3% / 75% | 93.3% / 75% | sign-off `mutants`, by the design's own bench alone |

The static drop before and after the metal-only ECO, per rail and per
partition load node, is in `runs/015_release_1_1.rst`; the grid survey and
the split that chose the change in `runs/014_metal_eco.rst`; the static
drop ECO in `runs/012_ir_eco.rst`, the frozen run in
`runs/011_frozen_signoff.rst`, and the release 1.0 run in
`runs/013_release.rst`.

## 1.5 GHz grade: targets and results

Every figure of the grade comes from run 18 (`runs/018_g15_grade.rst`): the
grade's build of commit d08db45 in `build/g15`, the whole sign-off runs of
`signoff/rcf_fit_g15.toml` and `signoff/rcf_top_g15.toml` with `--record`
(`runs/018_signoff_*.txt`), and the own checks on those layouts. The grade
has no ECO level, so its frozen layouts are its final ones.

| target | limit | rcf_fit_g15 | rcf_top_g15 | source |
|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS (28 passed) | PASS (29 passed) | `signoff run`, `runs/018_signoff_*.txt` |
| clock, func and bist | 666.6 ps (1.5 GHz) | 666.6 ps | 666.6 ps | sign-off `sdc` |
| setup slack, all modes and corners | at least 0 | +12.0 ps | +9.8 ps | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +12.3 ps | +11.9 ps | sign-off `slack` |
| flat setup / hold slack, all levels | at least 0 | | +22.7 / +12.0 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | route reports, sign-off `routing` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop per rail, VDD / VSS | 0.7% / 1.7% | 0.564% / 0.608% | 1.570% / 1.556% | sign-off `ir` |
| static drop of the die, flat, VDD / VSS | 2.4% | | 1.01% / 1.07% | `make GRADE=g15 flat-ir` |
| top's share of the flat drop, VDD / VSS | 1.7% | | 0.86% / 1.02% | `make GRADE=g15 flat-ir` |
| power at the virus workload | | 84.62 mW | 358.12 mW (die) | sign-off `power` |
| outline | at most 25,800 / 139,000 um2 | 25,579 um2 | 138,150 um2 | sign-off `goals` |
| outline and signal pins | release 1.1's | equal | equal | `scripts/pin_plan.py check` (`pins-fit`, `pins-top`) |
| cells after synthesis | about 75,000 / 35,000 | 73,780 | 28,164 | synthesis report |
| utilization at the floorplan | 62% | 63.0% | n/a | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 2.9% | 5.1% own, 3.1% overall | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | `scripts/coef_latency.py` |
| tile load, iteration, tile, workload | 3,200 / 2,300 / 12,400 cycles | | 3,135 / 2,255 / 12,168 | bench, `+test=virus` at 0.6666 ns |
| scan chain length | at most 700 flops | 322 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | 608.5 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | 40.7 / 23.0 ps (slow / fast) | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.4% | 95.7% / 91.2% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 96.7% / 85% | 93.3% / 75% | sign-off `mutants`, by the design's own bench alone |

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
each level run beside the flow. A fourth stream builds the 1.5 GHz grade in
`build/g15` to GDS and runs its equivalence, early sign-off runs, own checks
(with the pins of both abstracts held to release 1.1's) and scan flush; its
checks are counted as `g15/NAME` (logs in `build/g15/checks/`). The grade
has release 1.1's RTL and bench, so its RTL checks are release 1.1's. It ends with a line `N passed, M failed`;
logs are in `build/checks/`. From a clean clone with the grade's stream it
took 34.8 minutes and ended `39 passed, 0 failed` on commit f0c36b3 with an
empty HOME, beside one single-threaded sign-off check in its first minutes (release 1.1 alone: 24.2 minutes and
`21 passed, 0 failed` on a62c1ac). The whole sign-off runs are not
part of it, since each takes 37 to 75 minutes and up to 36 GB. Run them with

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
whole command took 323 minutes in run 16 from a clean checkout (8 threads for
the flow, 14 jobs for the sign-off command, nothing else running). The results stand in `runs/`.

The 1.5 GHz grade's whole sign-off is

    make signoff-g15

which builds both grade levels to GDS in `build/g15`, runs `signoff run` on
`rcf_fit_g15` and then `rcf_top_g15`, then the equivalence checks, the own
checks, the scan flush and the flat drop of the grade's die; add
`SIGNOFF_ARGS=--release` for a release run. `make signoff` stays release
1.1's. Any flow target builds the grade with `GRADE=g15` (for example `make
GRADE=g15 route`), and `make g15-baseline` times release 1.1's final
layouts at the grade's clock (run 17).

Other targets: `make place` (both levels to placement), `make route`
(clock trees, routing, ECO, views, flat timing), `make equivalence`,
`make scan-flush`, `make own-checks`, `make flat-ir` (which also writes the
drop of every layer, for `scripts/ir_split.py`), `make gds`, `make fit`,
`make top`, `make pictures`, `make run-pictures` (the layout pictures and
drop maps of `runs/`), `make handoff` and `make handoff-check` (the hand-off
views of each level, see `doc/integration.rst`), `make unit-tests`,
`make flow-summary`, `make ir-eco`, `make flat-ir-eco`, `make metal-eco`,
`make metal-eco-survey`, `make flat-ir-metal-eco`,
`make run-pictures-eco`, `make run-pictures-metal-eco`. The sign-off configurations take `-D build=PATH`, so a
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
| `eco/` | the static drop ECO on the frozen layouts and the top's metal-only ECO |
| `tools/` | tool names, options and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | table of runs, run records, pictures, report excerpts |
