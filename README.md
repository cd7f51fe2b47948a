# Dervock-RCF

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits the bias, blur width, gain and
offset of the reference model to the captured image, in four damped
Gauss-Newton iterations. It is built in ASAP7 at 1.35 GHz: four identical
hardened fit partitions (`rcf_fit`, two lanes each) under a top level
(`rcf_top`) that distributes the tile, holds the kernel table and solves the
4 x 4 system in FP32.

![rcf_top placed](runs/rcf_top_place.png)

The top level after placement (run 9 of `runs/runs.rst`): the four partition
abstracts in the corners, the spine with the two table macros facing their
pin channel, and the M7 to M9 power straps. `runs/` also holds both levels
placed and routed.

**Status: not signed off.** `rcf_fit` signs off (`SIGNOFF PASS`, run 9).
`rcf_top` does not: its static IR drop is above the specification's limit.
A flat analysis of the whole die (`make flat-ir`) puts the misses in the four
die corners, which the bump checkerboard leaves 50 to 70 um from the nearest
bump of one rail. Both figures stand in `signoff/pending`. The RTL is frozen
at commit df4b84b (see the specification). The kit has no GDS for its SRAM
macros, so the merged GDS holds them as outlines with pin labels.

## Targets and results

Figures from run 9 of `runs/runs.rst`: the flow of commit 3c7c199, the
partition's sign-off run on it, the top's last sign-off run on commit 254f684,
and the bench run of the same RTL.

| target | limit | rcf_fit | rcf_top | source |
|---|---|---|---|---|
| sign-off run | SIGNOFF PASS | PASS | OPEN (ir pending) | `signoff run`, `runs/009_signoff_*.txt` |
| setup slack, all modes and corners | at least 0 | +7.6 ps | +9.7 ps | sign-off `slack` |
| hold slack, all modes and corners | at least 0 | +10.0 ps | +11.3 ps | sign-off `slack` |
| flat setup / hold slack, both levels | at least 0 | | +8.0 / +10.0 ps | `scripts/flat_check.py` |
| router DRC violations, overflow | 0 | 0, 0 | 0, 0 | route report, sign-off `routing` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |
| static IR drop per rail | 0.8% / 1.6% | 0.66% | 3.02% VDD, 2.62% VSS (pending) | sign-off `ir` |
| static drop of the die, flat, per rail | 2.4% | | 2.33% VDD, 2.70% VSS (pending) | `make flat-ir` |
| top's share of the flat drop, per rail | 1.6% | | 2.20% VDD, 2.57% VSS (pending) | `make flat-ir` |
| power at the virus workload | | 74.3 mW | 314.9 mW (whole die) | sign-off `power` |
| cells after synthesis | about 75,000 / 35,000 | 73,416 | 28,009 | synthesis report |
| utilization at the floorplan | 62% | 62.6% | n/a | `scripts/check_floorplan.py` |
| SLVT share of cells | at most 32% | 0% | 0.2% (0.0% overall) | `scripts/vt_share.py` |
| table read to every lane register | at most 5 cycles | 5 | 5 | `scripts/coef_latency.py` |
| tile load, workload | at most 3,200 cycles | | 3,135 | bench, `+test=virus` |
| longest iteration, workload | at most 2,300 cycles | | 2,255 | bench, `+test=virus` |
| tile, workload | at most 12,400 cycles | | 12,168 | bench, `+test=virus` |
| scan chain length | at most 700 flops | 322 | 436 | `scripts/check_floorplan.py`, `scripts/scan_flush.py` |
| clock insertion delay, all levels | at most 650 ps | | 586.4 to 611.9 ps (slow) | `scripts/flat_check.py` |
| clock skew, all levels | at most 120 ps | | 25.5 ps (slow), 16.9 ps (fast) | `scripts/flat_check.py` |
| coverage, lines / branches | 90% | 99.6% / 99.3% | 95.6% / 90.9% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 93% / 85% | 86.7% / 75% | sign-off `mutants` |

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
flat timing over every mode and corner, coefficient latency,
threshold-voltage share, four-state reset check, scan flush of both final
netlists). It ends with a line `N passed, M failed`; logs are in
`build/checks/`. The whole sign-off runs are not part of it, since each takes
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
`make scan-flush`, `make own-checks`, `make flat-ir`, `make gds`, `make fit`,
`make top`, `make pictures`, `make unit-tests`, `make flow-summary`.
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
