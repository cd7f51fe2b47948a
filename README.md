# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32. Release 1.2 is the default build. A 1.5 GHz grade
(`rcf_fit_g15`, `rcf_top_g15`) builds beside it with `make GRADE=g15`.

![rcf_top of release 1.2, routed](runs/r12_rcf_top_routed.png)

The routed top level of release 1.2 (run 20 of `runs/runs.rst`): the four
partitions against the die edges, the spine with the two table macros
facing their pin channel, and the M7 to M9 power straps.
`runs/r12_rcf_fit_routed.png` shows the partition, and `runs/r12_*_ir_*.png`
the static drop of each level and of the die.

**Status.** Release 1.2 is commit 058c12c; later commits change documents,
run records, comments and the Makefile's picture target only. It repairs
four faults at the ports (rows C1 to C4 of `doc/design_review.rst`): an AHB transfer in the
first `hclk` cycles after `hresetn` rose was answered OKAY and not carried
out, the TAP ignored TMS on the first rising `tck` edges after `trst_n`, the
TAP could capture BIST done without the run's failed bit, and the
partition's `wr_busy` and `sweep_busy` rose a cycle late. Both levels were
laid out again from that RTL with release 1.1's outlines and pins
(`flow/release.mk`); the routed levels are the final layouts, with no ECO
level on them. Run 20 (`runs/020_release_1_2.rst`) judged them:

- Signed off: `SIGNOFF PASS` with `--release` at `rcf_fit` (29 passed) and
  at `rcf_top` (30 passed), after the figures were recorded in
  `runs/signoff.csv`. The own checks pass on the final layouts: flat
  timing, insertion and skew, route reports, coefficient latency, scan
  ports, bump points, Vt share, pins against release 1.1's, four-state
  reset, equivalence of both routed netlists with the RTL, the scan flush
  and the flat drop of the die. The hand-off views were built and read back
  (`make handoff handoff-check`, 10 read-backs).
- Release 1.1's static drop ECO (`flow/ir_eco.mk`, `eco/`) and metal-only
  ECO (`flow/metal_eco.mk`) are no longer part of the build: the top's full
  V6 arrays come from its floorplan, and both levels meet their drop limits
  without the ECOs. Their scripts and configurations stay in the tree and
  run at release 1.1's commit 249b79c.
- Not run: `make signoff` as one command from a clean checkout. Run 20 ran
  its steps one at a time on the build of this checkout, and CI's clean
  clone rebuilt both routed layouts byte for byte equal to the ones judged.
  DRC ran on the command's sample of windows only.
- Release 1.1 is commit 249b79c (runs 15 and 16), release 1.0 commit
  4c566ac (run 13).

**1.5 GHz grade.** The grade is signed off at release 1.1's RTL (run 18,
commit d08db45; `runs/018_g15_grade.rst`). Its layouts stay at that RTL:
built from release 1.2's RTL, its flow missed the die's clock insertion
(694.8 ps against 650 ps) and flat timing (setup -25.8 ps, hold -6.3 ps),
so the grade is not released, and `make check` no longer runs its stream
(`make check-g15` does). The grade at release 1.2's RTL is open.

The kit has no GDS for its SRAM macros, so the merged GDS holds them as
outlines with pin labels. The tools are named in `tools/README.rst`.

## Targets and results

Every figure comes from run 20 (`runs/020_release_1_2.rst`): the build of
commit 058c12c's layout files, the sign-off command's runs with
`--release` (`runs/020_release_*.txt`) and the own checks on those layouts.
Release 1.1's figures are in `runs/015_release_1_1.rst` and
`runs/016_clean_checkout_release.rst`.

| target | limit | rcf_fit | rcf_top | source |
|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS with `--release` (29 passed) | PASS with `--release` (30 passed) | `signoff run`, `runs/020_release_*.txt` |
| setup slack, all modes and corners | at least 0 | +17.7 ps | +19.8 ps | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +12.2 ps | +12.2 ps | sign-off `slack` |
| flat setup / hold slack, all levels | at least 0 | | +13.5 / +12.2 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | route reports, sign-off `routing` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop per rail, VDD / VSS | 0.8% / 1.6% | 0.633% / 0.514% | 1.379% / 1.367% | sign-off `ir` |
| static drop of the die, flat, VDD / VSS | 2.4% | | 0.97% / 0.88% | `make flat-ir` |
| top's share of the flat drop, VDD / VSS | 1.6% | | 0.80% / 0.82% | `make flat-ir` |
| power at the virus workload | | 74.36 mW | 314.61 mW (die) | sign-off `power` |
| outline | at most 25,800 / 139,000 um2 | 25,579 um2 | 138,150 um2 | sign-off `goals` |
| outline and signal pins | release 1.1's | equal | equal | `scripts/pin_plan.py check` (`pins-fit`, `pins-top`) |
| cells after synthesis | about 75,000 / 35,000 | 72,308 | 27,852 | synthesis report |
| utilization at the floorplan | 62% | 62.6% | n/a | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0.0% (28 cells) | 0.0% own, 0.0% overall (112 cells) | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | 3,135 | bench, `+test=virus` |
| iteration, workload | at most 2,300 cycles (exactly 2,255) | | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | 471.4 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | 24.6 / 27.5 ps (slow / fast) | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.4% | 95.7% / 91.2% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 96.7% / 85% | 96.7% / 75% | sign-off `mutants` |

## 1.5 GHz grade: targets and results

Every figure of the grade comes from run 18 (`runs/018_g15_grade.rst`), at
release 1.1's RTL: the grade's build of commit d08db45 in `build/g15`, the whole sign-off runs of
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
| mutants caught, all / control | 85% / 70% | 96.7% / 85% | 93.3% / 75% | sign-off `mutants` |

## Running the checks

The test command, which CI runs as well:

    make check

It runs the model's tests, the sign-off command's lock, design, bench and
coverage checks and its mutation test at both levels, the flow to GDS at both
levels (synthesis, floorplan, placement with scan, clock trees, routing, the
routed hold and threshold-voltage ECOs, GDS merge, views, flat timing and
pictures), the equivalence check of each level's final netlist against its
RTL, the sign-off command's early run on each placed layout, and the
project's own checks (floorplan and scan targets, routed DRC and slack
against the pending list, flat timing over every mode and corner,
coefficient latency, the structural proof of the scan-port false paths, the
top's bump points against its floorplan, threshold-voltage share, pins
against release 1.1's, four-state reset check, scan flush of both final
netlists). The sign-off command's bench and mutation checks of each level
run beside the flow. It ends with a line `N passed, M failed`; logs are in
`build/checks/`. From a clean clone of 1ea87e0 with an empty HOME it took
19.9 minutes and ended `23 passed, 0 failed`. The whole sign-off runs are not
part of it, since each takes 20 to 75 minutes and up to 36 GB. Run them
with

    make signoff SIGNOFF_ARGS="--release"

which builds both levels to GDS, runs `signoff run` on `rcf_fit` and then on
`rcf_top`, then the equivalence checks, the own checks, the scan flush and
the flat static drop of the die (`make flat-ir`, which reads the
per-instance power of both sign-off runs). Its sign-off checks pass only on
`SIGNOFF PASS`. After a change that moves the main figures, renew
`runs/signoff.csv` first with a run of its own, `SIGNOFF_ARGS=--record`
(the command takes `--record` and `--release` only apart).

`make check-g15` runs the 1.5 GHz grade's flow, early runs, own checks,
equivalence and scan flush in `build/g15`, and `make signoff-g15` its whole
sign-off. Any flow target builds the grade with `GRADE=g15` (for example
`make GRADE=g15 route`).

Other targets: `make place` (both levels to placement), `make route`
(clock trees, routing, ECOs, views, flat timing), `make equivalence`,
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
| `eco/` | release 1.1's static drop ECO and the top's metal-only ECO, which run at commit 249b79c |
| `tools/` | tool names, options and the synthesis script |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/` | the project's own checks and flow helpers |
| `runs/` | table of runs, run records, pictures, report excerpts |
