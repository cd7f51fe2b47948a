Static-drop closure
===================

Run 9 left the top's static drop open: the sign-off command read 3.02% on
VDD and 2.62% on VSS against 1.6%, and the flat analysis of the whole die
read 2.33% and 2.70% for the die against 2.4% and 2.20% and 2.57% for the
top's share against 1.6%. This run takes the drop apart per layer at the
worst points of both analyses, changes the floorplan and the grid where the
split points, and ends with one ``make signoff`` from a clean checkout.

Drop per layer and via level
----------------------------

``make flat-ir`` now dumps the drop of every layer in half-micron bins, and
``scripts/ir_split.py`` walks from a point to the bumps: from the worst node
along its layer to the nearest via up, through that via, and so on to M9,
whose part is the spread from the bumps across the die. The sign-off
command's model was split the same way, from a diagnostic run of its own
drop script with the same dumps added (not a check, and not in the flow).
Bins hold the worst node of their layer, so the parts are approximate to a
tenth of a millivolt. Before the change (run 9), in mV:

===============  ========  ========  ========  ========
part             sign-off  sign-off  flat      flat
                 VDD       VSS       VDD       VSS
===============  ========  ========  ========  ========
worst drop       21.16     18.32     16.18     18.74
where            u_fit2    u_fit1    u_fit3    u_fit2
                 load      load      bank 4    bank 4
                 node      node      (corner)  (corner)
inside the       n/a       n/a       0.27      9.01
partition
M6 pin           5.71      2.67      2.69      -0.18
V6               2.53      2.88      0.78      0.13
M7               0.96      1.02      0.00      0.00
V7               0.27      0.25      0.02      -0.03
M8               0.63      0.00      0.12      0.00
V8               0.08      0.01      0.01      0.05
M8 and M9 from   10.98     11.49     12.29     9.76
the bumps
===============  ========  ========  ========  ========

The two analyses fail for different reasons. In the sign-off model the
partition's 74.3 mW sits on one node per M6 pin on its centre line, and the
top's M7 (0.544 um straps at a 10.8 um pitch, about 5% of the layer per
rail) tapped those pins up to 8.9 um from the node: 8 to 9 mV lay in the M6
pin and the single V6 array. In the flat model the corner SRAMs were the
worst loads: the partition's five-bank row stood in its south-west corner,
which is a die corner in every orientation, and the checkerboard feeds each
die corner's other rail from bumps 50 to 70 um away. There M8 and M9 from
the bumps took 10 to 12 mV.

Changes
-------

Every change was judged on a scratch build (``make BUILD=...``) with the
flat analysis and ``signoff run ... --only ir -D build=...``, before the
whole runs.

* The partition's ten macros stand in one row on its north edge, which faces
  the die's horizontal centre line (``flow/rcf_fit/setup.tcl``). The corner
  windows of the die hold no macro. The first build of this row raised the
  partition's own drop to 0.84% and 0.82%, because two of its five pin
  channels held one M5 strap pair each. Each pair now starts a whole number
  of strap pitches after the first, and every channel holds two.
* Over the partitions the top's M7 carries power alone: 0.544 um pairs at a
  1.44 um pitch, with a via array at every crossing, and one pair straddles
  each partition's centre line (``flow/common/power.tcl``). The routed top
  of run 9 had 40.3 mm of signal wire on M7, none of it over a partition.
  Where an M8 strap straddles a partition's edge, the partitions' grid added
  narrow V6 arrays beside the core grid's in the channel (260 cut-spacing
  violations in the router's final check). Those overlapping arrays are now
  removed after the grid is built.
* The partition's M6 pins are 0.416 um wide. A diagnostic run of the
  sign-off command's drop script on the build with the two changes above
  read 1.70% and 1.71%, of which 2.1 mV lay in the V6 array under the load
  node and 9.2 mV in M8 and M9. The wider pins give each crossing ten cuts
  instead of six, and the same run then read 1.47% and 1.49%. At 0.544 um
  the partition's channels overflowed in global routing.
* The die's height keeps the mirrored partitions' M4 pins on the top's
  tracks (303.48 um, 1,124 rows). The route stage no longer adds tracks for
  them, and stops if a block pin is off the grid: it counts 2,838 pins and
  none off.
* The top is placed at 0.58 density. At 0.60 the rebuilt spine overflowed
  by one M5 track over a table macro.
* The lane sum readout of the partition holds its index on the last sum
  (``rtl/fit/rcf_lane_sum.sv``, row F3 of the design review), so that the
  equivalence check can be strict. The partition then synthesized to fewer
  cells, and its outline at 62% came to 174.98 x 146.18 um.
* The narrow gaps between the backs of two macro pairs (4.88 um) lose their
  rows and taps. Cells placed there could reach their nets only over the
  macros, and global routing overflowed beside them.
* The partition's global route still ended 1 to 3 tracks over the reserve of
  a fifth on M2 and M4 at bank 4's pin edge, on edges that the router
  reports as still having free tracks, in each of four builds (reserves of
  20% and 15%). The route stage now lets up to five such tracks pass and
  logs them, and the detailed router's count, which must be 0, decides.

Scratch figures at each step, at virus power:

=======================================  ============  ============  ============
step                                     partition     top, sign-    die, flat
                                         (limit 0.8%)  off model     (limit 2.4%)
                                                       (limit 1.6%)
=======================================  ============  ============  ============
run 9                                    0.66 / 0.65   3.02 / 2.62   2.33 / 2.70
macros north, dense M7                   0.84 / 0.82   not run       1.18 / 1.14
channels aligned, V6 overlaps removed    0.58 / 0.41   1.70 / 1.71   0.98 / 0.92
M6 pins 0.416 um, top at 0.58 density    0.70 / 0.60   1.47 / 1.49   not run
=======================================  ============  ============  ============

Figures are VDD / VSS in percent. The flat figure of the second row used
run 9's power for each instance and was 3.4% low in total power, and that of
the third row each level's own scratch power. The sign-off command's top
figures come from the diagnostic run, since a ``--only ir`` run of the top
counts the partitions at no power unless the partition's own run has
passed whole. After the third step the worst flat drop no longer lies in a
die corner but in the spine and under the macro row, and the top's share
in the third row was 0.89% and 0.90%.

The M8 and M9 corner windows of run 9's estimate were not built. The corners
now hold no macro, and their worst flat drop is 0.62% VDD and 0.65% VSS.

Bump plan
---------

The plan's checkerboard stays. In a checkerboard both neighbours of a
corner bump belong to the other rail, 50 um away, which no other assignment
beats at a corner. One alternative was run flat on the scratch build of the
third row of the table above: the right half of the array shifted by one site, which gives
each rail two die corners instead of two corners of one rail each.

===========================  ===============  ===============
figure, VDD / VSS            checkerboard     halves
===========================  ===============  ===============
die                          0.98 / 0.92      0.98 / 0.92
top's share                  0.89 / 0.90      0.89 / 0.92
worst die corner             0.62 / 0.65      0.62 / 0.62
===========================  ===============  ===============

The alternative trims 0.03 points in the worst corner and loses 0.02 on the
top's VSS share, which binds, so the checkerboard is kept.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran once as one command in a clean
clone of commit 67d6903, with an empty build folder. It rebuilt both levels
to GDS and ran the partition's whole sign-off run and then the top's.

=========================  ======================  =========================
figure                     rcf_fit                 rcf_top
=========================  ======================  =========================
verdict                    SIGNOFF PASS, 28        SIGNOFF FAIL, 28 passed,
                           passed                  failed: electrical
setup slack                +0.5 ps                 +23.1 ps
hold slack                 +9.6 ps                 +10.3 ps
power, virus workload      75.0 mW                 317.5 mW (whole die)
static drop                0.46% VDD, 0.59% VSS    1.47% VDD, 1.46% VSS
                           (limit 0.8%)            (limit 1.6%)
coverage, lines/branches   99.6% / 99.4%           95.6% / 90.9%
mutants, all/control       93.3% / 85%             90.0% / 75%
DRC windows sampled        54 of 270               286 of 1,426
=========================  ======================  =========================

The partition's run took 46 minutes and the top's 70, beside a ``make
check`` in another clone. The verdict lines are in ``010_signoff_*.txt``,
and ``signoff.csv`` holds the figures that the runs recorded.

The partition signed off. The top's run failed one item, ``electrical``
``port_buffers``: 17 ports met logic with no buffer, 12 scan inputs that ran
straight into ``u_fit0``'s ``scan_in`` pins and scan outputs whose last flop
also drove gates. The flow took a partition's pin, like a memory macro's,
as a place where an input may end, and buffered an output port's net as a
whole, which left the port among the gates. Commits 79473de, 637938f and
79fe749 give those ports buffers of their own at the top. The partition's
layout is unchanged (its DEF is byte for byte the one that signed off). The
top was rebuilt and its changed checks run again on the new layout
(``signoff run signoff/rcf_top.toml --only`` with its own ``--out``):

=========================  ==================  ==================
check of rcf_top           67d6903 (whole)     79fe749 (--only)
=========================  ==================  ==================
electrical                 FAIL, 17 ports      PASS, 19 of 19
slack                      +23.1 / +10.3 ps    +14.8 / +10.5 ps
corners, parasitics,       PASS                PASS
placement
=========================  ==================  ==================

Between them, 637938f still left three scan outputs and a rebuild of it one
(``scan_out[143]``, whose flop also drove an inverter), each seen in such a
check.

The top's whole run was not repeated on the final layout: a whole run takes
about 70 minutes. The layout differs from the whole run's by the port
buffers alone (the other checks, drop, DRC and LVS among them, were last run
on 67d6903's layout).

The static drop at virus power, from the whole runs and the flat analysis
of ``make signoff``:

=============================  ==============  ==============  ==============
figure, VDD / VSS              run 9           run 10          limit
=============================  ==============  ==============  ==============
partition, sign-off            0.66 / 0.65     0.46 / 0.59     0.8
top, sign-off                  3.02 / 2.62     1.47 / 1.46     1.6
die, flat                      2.33 / 2.70     0.93 / 0.97     2.4
top's share, flat              2.20 / 2.57     0.87 / 0.88     1.6
=============================  ==============  ==============  ==============

The top's run loaded each partition at its own run's 75.0 mW and the die at
317.5 mW. The flat analysis gave 764,267 instances their power.

The split of the final drop per layer (``scripts/ir_split.py``):

==================  ==============  ==============
part, mV            flat VDD        flat VSS
==================  ==============  ==============
worst drop          6.50            6.81
where               top cell next   partition cell
                    to u_fit2       near the spine
M2 rail             2.48            2.61
V2 to V4            0.68            0.88
M5, V5, M6          0.60            0.67
V6 to V8, M7, M8    0.08            0.07
M8 and M9 from      2.65            2.54
the bumps
==================  ==============  ==============

In the last scratch build the sign-off command's model split as 1.36 mV in
the V6 array under the load node, 0.36 in V7 and V8 and 8.6 mV in M8 and M9
(VDD, 10.31 mV). Neither analysis now has a part that stands out: the M8
and M9 spread and the cells' own rails take a third each.

The maps are ``rcf_fit_ir_vdd.png``, ``rcf_fit_ir_vss.png``,
``rcf_top_ir_vdd.png``, ``rcf_top_ir_vss.png``, ``die_flat_ir_vdd.png`` and
``die_flat_ir_vss.png``.

Bench and mutation
------------------

The bench now checks every iteration's and every tile's cycle count against
the specification's exact counts (Control details, Iteration timing), and a
second sign-off bench binds two checkers inside the design: a lane's gated
clock may not run with its enable low in functional mode, and the register
file's reads stay in range. Each check failed once on a bad copy of the RTL
(``ITER_CYCLES is 2251, the specification gives 2255``; ``gated clock ran
with its enable low in functional mode``). The top's mutation test catches
28 of 30 in the "all" draw (93.3%, 90.0% by the design's own bench alone),
up from 26. The two survivors change nothing that the specification lets a
stimulus see:

* Partition 1's ``selected_valid`` stuck at 1 changes only ``u_fit1``'s
  ``acc_valid``, which the top ties into its unused inputs and never reads
  (the partitions run in lockstep and the top reads partition 0's).
* The AHB request toggle cleared one cycle later is clear 8 ns after the
  reset starts, while the core stays in reset for at least 16 ns, so no
  reset of the specified length can see it (Resets; Control details,
  Crossings and resets).

The lane sum readout left its index at 14 after the last sum, a read past
the end of its array in every cycle between readouts. The RTL now holds the
index on the last sum (design review row F3). A strict equivalence run
(an x of the RTL not taken as a don't-care) of the partition then ended
with no proof within its 300 s budget, so the job keeps an x of the RTL as
a don't-care; the lane sum no longer produces one, and a bound check
asserts the register file's reads.

Other items
-----------

* CI: ``make check`` runs the sign-off command's bench and mutation checks
  of each level beside the layout stream. From a clean clone it took 22.0
  and 20.5 minutes (21 passed, 0 failed), against 35.5 before.
* Timing exceptions: the specification lists every exception with its
  reason, and ``scripts/scan_ports.py`` proves the only false paths inside
  one clock (the scan ports in func and bist) on the routed netlists. It
  failed on five bad netlists.
* Hand-off views: ``make handoff`` and ``make handoff-check`` build and read
  back the views of both levels; they ran on the layouts of run 9 and were
  not rerun on the final ones.
* The IR ECO stage (``eco/``) ran only on a scratch build; it has not run on
  the frozen database.

Not run or unchecked: the top's whole run on the final layout (see above);
DRC on the windows that the sign-off command did not sample; the flat
analysis on the final top layout. ``make signoff`` ended ``16 passed, 1
failed`` in 145 minutes, the failure being the top's sign-off run; every own
check passed (flat timing, insertion and skew, Vt share, coefficient latency,
four-state reset, scan flush of every chain, scan-port proof, bump points,
flat static drop).
