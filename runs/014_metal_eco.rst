Metal-only ECO at the top's load nodes, and the bench's survivors
==================================================================

Release 1.0 left one sign-off item of the final top open: the ``--release``
run of ``rcf_top_eco`` fails on its goal that the worse rail's drop come out
below the frozen figure (1.4697% against at most 1.46%). The static drop
ECO took its windows over the top's own cells, so it never reached the
command's worst points, the partitions' load nodes. This run reads where
that drop lies, and builds a metal-only ECO of the top that reaches them
(``make metal-eco``, ``eco/README.rst``). It also answers the mutants that
the design's own bench leaves alive.

The layouts were rebuilt by ``make`` in one build folder from commit
aae1ec7, whose RTL, constraints and flow are those of release 1.0: both
levels to GDS, the whole sign-off run of ``rcf_fit`` (``SIGNOFF PASS
rcf_fit: 29 passed``, with the figures of run 13), ``signoff run
signoff/rcf_top.toml --only ir`` (1.469% on VDD, 10.28 mV, as in run 13),
the flat drop (``make flat-ir``) and the static drop ECO (``make ir-eco``),
which moved the same two leaf clock buffers, added the same four hold
buffers and resized the same cell as in run 12. The ECO's top is therefore
release 1.0's final top, and timing on it is that of run 13 (setup +10.0 ps
and hold +10.5 ps in the flow's timer).

Where the drop lies
-------------------

The top's sign-off map puts each partition's current on its M6 pin straps,
27 on each rail, and every node of one partition sits within 0.01 mV of the
others, so a partition acts as one load spread along its centre line
(``scripts/ir_nodes.py``). Drop at the load nodes, frozen top, whole power
(``--only ir`` of ``rcf_top`` after the partition's whole run), in mV:

=========  ==========  ==========  ==========  ==========
rail       ``u_fit0``  ``u_fit1``  ``u_fit2``  ``u_fit3``
=========  ==========  ==========  ==========  ==========
VDD        8.69        6.81        10.28       8.79
VSS        8.66        10.22       7.21        9.05
=========  ==========  ==========  ==========  ==========

The split of the drop per layer and via level at the three worst nodes of
each rail (``scripts/ir_split.py`` on per-layer maps of the command's own
drop script, dumped by a diagnostic run of that script with the maps added,
which is not a check and not in the flow), in mV:

==================  ======  ======  ======  ======  ======  ======
part                VDD     VDD     VDD     VSS     VSS     VSS
                    y 23.8  y 18.2  y 12.8  y 301.8 y 296.2 y 291.2
==================  ======  ======  ======  ======  ======  ======
drop at the node    10.28   10.28   10.28   10.22   10.22   10.22
M6 pin to the via   0.55    0.51    0.49    0.00    0.00    0.00
V6                  0.77    0.68    0.66    1.13    1.13    1.14
M7 to the via       0.34    0.55    0.68    0.38    0.56    0.64
V7                  0.25    0.17    0.08    0.26    0.17    0.11
M8                  0.01    0.01    -0.01   0.01    0.01    0.01
V8                  0.02    0.04    0.02    0.04    0.03    0.00
M8 and M9 from      8.35    8.32    8.37    8.39    8.32    8.33
the bumps
==================  ======  ======  ======  ======  ======  ======

The VDD nodes lie on ``u_fit2``'s centre line (x 367.73), the VSS nodes on
``u_fit1``'s (x 87.49). The issue asked for this split on the static drop
ECO's own map. That map needs the partition ECO's whole run for the
partitions' power, which did not run here: a ``--only ir`` run of
``rcf_top_eco`` with the frozen partition's report loaded the partitions at
no power (0.58% VDD), since the command takes a block's power only from a
run on the same GDS. The frozen top's map stands in. Release 1.0 gave
1.469% and 1.470% on VDD and 1.461% on both on the two tops, so the split
is the same to the tenth of a millivolt.

What the grid over the partitions can take
------------------------------------------

``make metal-eco-survey`` (``eco/grid_survey.tcl``) read the static drop
ECO's top. Over every partition:

* the top has no signal wire on M6 to M9 (381,007 signal segments in the
  level, none over a partition), so M7 there carries power alone, at
  37.0% to 37.8% a rail, in straps of 0.544 um, the widest that the layer's
  width table allows;
* M8 and M9 hold 47 and 56 straps, 2 um wide (the deck's largest width,
  rules M8.W.5 and M9.W.5) and 1.125 um apart. A new strap beside the long
  edge of such a strap needs 1 um of space (M8.S.8, M9.S.8) on both sides,
  so none of the gaps holds one, and M9 can take no more metal without
  moving a bump;
* every crossing of the top's M7 with a partition's M6 pin has a V6 array,
  but of only 10 cuts (5 rows of 2, 0.34 um apart across the strap), where
  35 fit (5 rows of 7 at 80 nm, which keeps the deck's 45 nm spacing). The
  grid's ``-cut_pitch {0.34 0.08}`` placed two columns only;
* the V7 arrays (26 x 7 cuts at 78 nm) and V8 arrays (17 x 18 at 114 nm,
  the pitch that the GDS check needs) are full.

So V6 is the only part of the split that metal alone can lower. The M8 and
M9 spread from the bumps (8.3 mV, 81%) stays as it is.

The ECO
-------

``eco/metal_eco.tcl`` replaced every V6 supply array of the top whose
crossing holds more cuts by the full array, with the old array's metal on
M6 and M7 kept exactly. From ``build/rcf_top/reports/metal_eco_changes.rpt``:

.. code-block:: text

   arrays over the top          1460, 6 to 15 cuts, via6_7_544_288_3_2_340_80
   arrays over the partitions   25920, 10 to 35 cuts, via6_7_544_416_5_2_340_80
   nets rerouted                0
   cells added                  0
   cells removed                0
   cells resized                0
   cells moved                  0

No signal cut lies within the cut spacing of a new cut, so no net was
routed again and the extracted wires are those of the start. Timing
(``metal_eco_corners.rpt``) is that of the start in every figure: setup
+10.0 ps and hold +31.7 ps at the slow corner, +178.2 and +10.5 ps at the
fast one, in both modes and in func mode alone; clk insertion 595.8 to
623.9 ps (spread 28.1 ps) at the slow corner and 318.9 to 331.4 ps
(12.5 ps) at the fast one; no overflow, router DRC or antenna violation;
shift-mode paths between the clk and hclk trees +4,800.7 ps setup, with no
hold path (``metal_eco_shift_corners.rpt``). The stage took 35 s.

The configuration's ``[frozen]`` check, run alone
(``signoff run ... --only frozen``), passed 22 of 22 items once M6 and M7
were left off the kept layers. With them listed it failed
``layer/M6`` and ``layer/M7``, because the check counts a via array as a
shape of its metal layers as well. ``--only grid,routing,lvs`` on the new
top passed all three (``grid 7 of 7``, ``routing 6 of 6``, ``lvs 7 of 7``),
so the new cuts keep the technology LEF's rules and every net in one piece.
The DRC deck did not run on it.

Flat drop
---------

The flat analysis of the die (``flow/rcf_top/flat_ir.tcl``, as ``make
flat-ir-eco`` runs it) ran on the static drop ECO's top and on the metal-only
ECO's top with the same power: each partition instance at the power of the
frozen partition's whole run, and the top's cells at that of the ``--only
ir`` run of ``rcf_top_eco`` above (its power check ran in full; only the
partitions' load was missing there). The partition ECO's whole run, whose
power ``make flat-ir-metal-eco`` takes, did not run. ``scripts/flat_ir.py
check`` judged each, in %:

======================  =========  =========  ==============  ==========
figure                  limit      release    metal-only ECO  change
                                   1.0 top
======================  =========  =========  ==============  ==========
die, VDD                2.4        0.889      0.883           -0.006
die, VSS                2.4        0.904      0.900           -0.004
top's share, VDD        1.6        0.667      0.652           -0.015
top's share, VSS        1.6        0.675      0.666           -0.009
======================  =========  =========  ==============  ==========

Every figure fell (``flat_ir: PASS, 0 failures`` with ``--before`` on the
release 1.0 top, strictly below and with ``--not-above`` alike), and the
release 1.0 top's own figures against the frozen layouts repeat those of
run 13 (0.889% and 0.904% for the die, 0.667% and 0.675% for the top's
share). The flat worst points are cells inside the partitions and the
top's own cells, which the command's load nodes do not model, so the flat
gain is small beside the expected gain at the nodes.

Not run, and open
-----------------

* The whole sign-off run of ``rcf_top_metal_eco`` did not run, so the
  level is not signed off and its goal on the drop is not judged. It needs
  the partition ECO's whole run first (``rcf_fit_eco``), for the
  partitions' power, and the two take about four hours together on this
  machine, where ``rcf_fit`` alone took 112 minutes with 8 jobs beside
  other runs. From the split, the full arrays take about 0.5 mV of the V6
  part at the VDD nodes and 0.8 mV at the VSS nodes, which would put the
  worse rail near 1.39%, below the goal of 1.46%; that is an estimate, not
  a figure of the command.
* ``rcf_top_eco`` keeps its ``tool:`` row in ``signoff/pending`` until the
  metal-only ECO's level passes with ``--release``.
* The own checks on the new top ran and passed: ``make
  metal-eco-own-checks`` (route reports, flat timing, coefficient latency,
  scan-port proof, Vt share), ``make metal-eco-equivalence`` and ``make
  metal-eco-scan-flush``. Flat timing over all registers of all levels
  (``metal_eco_flat_*.rpt``) gave the figures of release 1.0: clk insertion
  623.9 ps and skew 57.4 ps at the slow corner (331.4 and 21.9 ps at the
  fast one), setup +12.3 ps and hold +10.5 ps.
* Its layout picture at 800 pixels came out byte for byte that of the
  static drop ECO's top (``rcf_top_ir_eco.png``), since the new cuts lie
  under unchanged metal, so no new picture is committed. The drop maps of
  the final top per rail need its whole run and are not drawn.
* Release 1.1 (one ``make signoff`` from a clean checkout with
  ``--release`` on the final levels) did not run.

Mutants that the design's own bench leaves alive
------------------------------------------------

A new case, ``unsharp``, fits a tile through a table row whose side taps
of ``K`` are all negative (step 200, which no other case reads, with a NaN
``s`` floor so that all four sweeps read it). The blur rows never have a
negative tap, so the lanes' partial-product bits for a negative
coefficient were never exercised. The ``singular`` run fits it as a third
tile and compares the record bit for bit. It catches the partition's
mutant 9 (``rcf_lane_rows.sv`` line 47, ``field[146]`` stuck at 1)::

    BENCH ERROR at 28114.563 ns: unsharp record beat 0 is 410b30723f8765cd434800003d46515c, expected 40c87b153f990f9e434800003dcf40e4
    BENCH FAIL

Mutation checks with the new bench (``signoff run ... --only mutants``,
commit 3be2f39's bench on commit a816723's RTL):

==========  =======  ===========  ===========  =====  ==========================
level       draw     before       after        bar    survivors
==========  =======  ===========  ===========  =====  ==========================
rcf_top     all      28 of 30     28 of 30     26     12, 25
rcf_top     control  15 of 20     15 of 20     14     95, 99, 104, 109, 111
rcf_fit     all      28 of 30     29 of 30     26     15
rcf_fit     control  17 of 20     17 of 20     14     92, 104, 109
==========  =======  ===========  ===========  =====  ==========================

The top's "all" draw counts 27 of 30 by the design's own bench alone:
mutant 28 is caught only by the second bench's bound checker. That check
cannot move into the design's own bench. With ``tb/rcf_bound_checks.sv``
in the bench's file list of ``designs/rcf_top.json``, the command's
``design`` check failed: ``bench/inside: 2 places where the bench reaches
inside the design: tb/rcf_bound_checks.sv:60 bind ICGx1_ASAP7_75t_R,
tb/rcf_bound_checks.sv:66 bind rcf_regs``. At the ports the mutant changes
nothing (below), so the release count stays 27 of 30 (90.0%, bar 85%).

Each other survivor changes nothing that a stimulus within the
specification can see at the ports. The reasons rest on reading the RTL
and on each mutant surviving every run of its level; no further
experiment stands behind them.

* Top 111 (``rcf_lane.sv`` line 61, ``param_load`` inverted for
  ``u_fit0`` lane 1's bias): the bias then takes the sweep control's copy
  of ``param_b`` on every lane edge but the load edge. That copy changes
  once an iteration, with ``param_valid``, so the bias holds the new value
  two cycles late, still three cycles before ``sweep_start`` and the first
  pixel (Tile flow), and the lane parameters stay static during a sweep.
* Top 109 (``rcf_mbist.sv`` line 51, ``write_phase`` stuck at 1 in
  ``u_fit3``): each read of March C- also writes the value that it expects.
  The SRAM models return the old word on a read with a write, so a good
  memory reads the same and a faulty bit is found by the same read. Only
  running, done and failed are visible (BIST), and they do not change.
* Top 99 and partition 15 (the capture macro's chip enable stuck at 1):
  the macro also reads in idle cycles, whose data neither the window nor
  the BIST compare takes. No write enable changes, and the interface
  specifies no enable. Power changes, not function.
* Top 95 (``rcf_solver.sv`` line 398, ``prep_done`` from the tag alone),
  top 104 (``rcf_fp_mac.sv`` line 341, ``valid4`` without its reset),
  partition 92 (``coef_load`` reset to 1) and partition 109
  (``rcf_window.sv`` line 206, ``step_fill`` from ``data_word1`` alone):
  each differs only for a few cycles inside a core reset, which lasts at
  least 16 ns, about 21 ``clk`` cycles (Resets), and each state is flushed
  or reloaded before it is used.
* Partition 104 (``rcf_mbist.sv`` line 146, ``busy`` stuck at 1): it only
  keeps the BIST engine's clock running; the engine's macro pins stay idle
  and ``fail`` collects nothing outside ``data_check``.
* Top 12 (``u_fit1``'s ``selected_valid`` stuck at 1): the top reads only
  ``u_fit0``'s ``acc_valid`` (run 10).
* Top 25 (the AHB request toggle cleared one ``hclk`` edge later in
  reset): the core stays in reset for about 8 ``hclk`` cycles of a minimum
  reset and holds its side cleared, so the late clear settles first
  (run 10).
* Top 28 (the lane clock gate's test enable inverted at ``u_fit1`` lane
  0): in the RTL, ``scan_en`` reaches only the clock gates' test pins and
  there are no scan chains, so the mutated lane runs on a free clock in
  functional mode, which is what the correct design does with ``scan_en``
  high. A lane gives the same sums on a free clock: its loaded registers
  change only on a load, and its accumulators add zero for an empty slot.

With no mutant on, ``lock``, ``design`` and ``bench`` pass at both levels,
with the figures 3,135, 2,255 and 12,168 cycles. The twelve runs took
19.0 s of CPU time together (18.3 s before); the ``singular`` run grew by
about a second. Gate-level runs and coverage with the new case were not
run here; CI runs coverage.
