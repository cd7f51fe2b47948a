# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32.

![rcf_top placed](runs/rcf_top_place.png)

The top level after placement (run 6 of `runs/runs.rst`): the four partition
abstracts in the corners, the spine with the two table macros, and the M7 to
M9 power straps.

**Status: not signed off.** Both levels are placed, clock-tree built, routed
and merged to GDS by `make`, with positive setup and hold slack at the slow and
fast corners and no router DRC violation. The whole sign-off run (IR drop,
DRC and LVS decks, equivalence, crossings) has not run yet; what stands open
is listed in `signoff/pending`. The kit has no GDS for its SRAM macros, so the
merged GDS holds them as outlines.

## Targets and results

Figures from runs 6 (placement, commit 6de1a6d) and 7 (routed, commit 2b39a87) of `runs/runs.rst` and the bench run of the same RTL.

| target | limit | rcf_fit | rcf_top | source |
|---|---|---|---|---|
| setup slack, func, slow corner, placement | at least -37 ps at this stage | +12.3 ps | +9.1 ps | placement report, run 6 |
| setup slack, routed, slow corner | none failing | +12.0 ps | +2.3 ps (+3.8 ps flat) | route report, run 7 |
| hold slack, routed, fast corner | none failing | +11.7 ps | +11.3 ps (flat) | route report, run 7 |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | route report, run 7 |
| cells after synthesis | about 75,000 / 35,000 | 73,416 | 28,135 | synthesis report |
| utilization at the floorplan | 62% | 62.6% | n/a | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0% | 0% (0% overall) | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | 3,135 | bench, `+test=virus` |
| longest iteration, workload | at most 2,300 cycles | | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 436 | `scripts/check_floorplan.py` |
| channel width at the top | at most 12 um | | 10.9 um | `scripts/check_floorplan.py` |
| clock insertion delay, all levels | at most 650 ps | | 551 to 591 ps | `make flat-top`, run 7 |
| clock skew, all levels | at most 120 ps | | 39.8 ps | `make flat-top`, run 7 |
| static IR drop per rail | 0.8% / 1.6% | not yet run | not yet run | sign-off |
| sign-off run (timing, DRC, LVS) | SIGNOFF PASS | not yet run | not yet run | sign-off |

## Running the checks

The test command, which CI runs as well:

    make check

It runs the model's tests, the sign-off command's lock, design, bench and
coverage checks and its mutation test at both levels, the flow to GDS at both
levels with flat timing and pictures, the sign-off command's early run on each placed
layout, and the project's own checks (floorplan and scan targets, coefficient
latency, threshold-voltage share, four-state reset check). It ends with a line
`N passed, M failed`; logs are in `build/checks/`.

Other targets: `make place` (both levels to placement), `make route`
(clock trees, routing, flat timing), `make gds`, `make fit`, `make top`,
`make pictures`, `make unit-tests`, `make flow-summary`.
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
