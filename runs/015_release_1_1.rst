Release 1.1: the metal-only ECO's top signed off
================================================

Run 15 signs off the final layouts of release 1.1: the partition's static
drop ECO (``rcf_fit_eco``, unchanged since release 1.0) and the top's
metal-only ECO (``rcf_top_metal_eco``, run 14), each ``SIGNOFF PASS`` with
``--release``. It also adds the lane clock-gate check to the design's own
bench, rebuilds the hand-off views from the new top, and draws the final
top's drop maps.

What ran, and where
-------------------

The runs used one build folder, which ``make`` had built from scratch
earlier on this machine with the flow of commit aae1ec7 (release 1.0's
RTL, constraints and flow) and the metal-only ECO stage of commit 79669cd
(run 14); every stage's inputs were unchanged by content since, so no stage
was rebuilt. The sign-off configurations, designs and bench are those of
commit ef1ba0d, and ``runs/signoff.csv`` that of commit 198d524 for the
last run. The command ran with 9 to 13 jobs, beside the other runs below
and, during the last run, beside a CI run (``.ci/run``).

=============================================================  =======  =======  ===============================================================
step                                                           started  minutes  result
=============================================================  =======  =======  ===============================================================
``signoff run`` ``rcf_fit_eco --release`` (bench of ef1ba0d)   16:48    43       ``SIGNOFF PASS rcf_fit_eco: 30 passed``
``signoff run`` ``rcf_top --only mutants`` (bench of ef1ba0d)  16:48    26       ``mutants`` PASS, "all" 93.3% by the design's bench
``make handoff``, ``make handoff-check``                       17:19    12       PASS, 10 read-backs
``signoff run`` ``rcf_top_metal_eco --release``                17:31    45       ``SIGNOFF FAIL``: ``record`` only (below)
``make flat-ir-metal-eco``                                     18:10    19       FAIL: no ``flat_ir_eco`` folder to compare with
``make flat-ir-eco`` (release 1.0's top, top power below)      18:34    21       PASS, 0 failures
``signoff run`` ``rcf_top_metal_eco --record``                 18:50    57       ``SIGNOFF PASS``, 30 passed, ``record`` N/A: 16 figures written
``make flat-ir-metal-eco``                                     19:22    22       PASS, 0 failures
``signoff run`` ``rcf_top_metal_eco --release``                19:47    69       ``SIGNOFF PASS rcf_top_metal_eco: 31 passed``
``make signoff-open-rcf_top_eco`` (intermediate level)         20:57    47       ``SIGNOFF OPEN rcf_top_eco: 30 passed; open: goals``
=============================================================  =======  =======  ===============================================================

The first ``--release`` run of the new level passed 30 checks and failed
one: ``record``, with ``runs/signoff.csv has no row for
rcf_top_metal_eco: run once with --record, and commit it``. A run with
both ``--record`` and ``--release`` is refused (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), so the level had a ``--record`` run of its own, whose rows are
committed in ``runs/signoff.csv``, and then the ``--release`` run that
this record quotes.

``make flat-ir-metal-eco`` compares the new top's flat drop with the static
drop ECO's flat figures, which this build folder did not hold, since the
whole run of ``rcf_top_eco`` was not made here. ``make flat-ir-eco`` made
them, with the top's per-instance power taken from the metal-only level's
first run (``TOP_POWER``, given on the command line; its ``VDD.tcl`` is
byte for byte that of the later runs) in place of
``rcf_top_eco``'s: the two tops have the same cells, nets and extracted
signal wires, and the command gave 317.26 mW for the die in both. It
reproduced the figures of runs 12 and 13 to the last digit (below).

Not run in this release: one ``make signoff`` from a clean checkout as a
single command. On this machine the partition's whole run alone took 43
to 112 minutes and the top's 45 to 69; with the flow, the frozen levels, the
static drop ECO's two levels and the new level, the command needs about
six hours, more than a session leaves once the work is done. The frozen
levels (``rcf_fit``, ``rcf_top``) were not judged again with the new
bench; their last whole runs are run 13's. The intermediate
``rcf_top_eco`` was, without ``--release``, as ``make signoff`` runs it: its
one open item is the drop goal (1.4697% against 1.46%), which its
``signoff/pending`` row now explains, and ``record`` passed 18 of 18.

Verdicts
--------

=======================  ==============  ================================================
configuration            arguments       verdict
=======================  ==============  ================================================
``rcf_fit_eco``          ``--release``   ``SIGNOFF PASS rcf_fit_eco: 30 passed``
``rcf_top_metal_eco``    ``--record``    ``SIGNOFF PASS rcf_top_metal_eco: 30 passed`` (``record`` N/A)
``rcf_top_metal_eco``    ``--release``   ``SIGNOFF PASS rcf_top_metal_eco: 31 passed``
``rcf_top_eco``          (none)          ``SIGNOFF OPEN rcf_top_eco: 30 passed; open: goals``
=======================  ==============  ================================================

``015_release_rcf_fit_eco.txt``, ``015_release_rcf_top_metal_eco.txt`` and
``015_signoff_rcf_top_eco.txt`` hold the verdict and check lines. Against run 13's release run of
``rcf_fit_eco``, the partition's check lines differ in two notes only,
compared sorted without the seconds: the ``mutants`` note no longer lists
survivor 9, which the ``unsharp`` case catches (run 14), and the ``rtl``
check's random part covers 1,144 of 31,455 compare points where it covered
177. Its figures equal run 13's (``record`` 17 of 17): setup +0.1 ps, hold
+9.5 ps, 74.96 mW, drop 0.518% on the worse rail.

The static drop before and after
--------------------------------

At the virus workload, in % of 0.7 V. Before is release 1.0's final top,
``rcf_top_eco``, from its whole run above (its sign-off figures equal
those of runs 12 and 13) and ``make flat-ir-eco`` above (equal to run
13's); after is the metal-only ECO's top. "Top's own cells" is the worst
cell of the top itself in the command's map, without the partitions' load
nodes.

=========================  ====  =====  ================  ===============  ======
figure                     rail  limit  release 1.0       release 1.1      change
=========================  ====  =====  ================  ===============  ======
top, sign-off ``ir``       VDD   1.6    1.470 (10.29 mV)  1.390 (9.73 mV)  -0.080
top, sign-off ``ir``       VSS   1.6    1.461 (10.22 mV)  1.379 (9.65 mV)  -0.082
top's own cells, sign-off  VDD          0.849             0.854            +0.005
top's own cells, sign-off  VSS          0.748             0.760            +0.012
die, flat                  VDD   2.4    0.889             0.883            -0.006
die, flat                  VSS   2.4    0.905             0.900            -0.004
top's share, flat          VDD   1.6    0.667             0.652            -0.015
top's share, flat          VSS   1.6    0.675             0.666            -0.009
=========================  ====  =====  ================  ===============  ======

The goal of ``signoff/rcf_top_metal_eco.toml``, the worse rail below
release 1.0's 1.46%, is met with 1.390% (``goals`` 8 of 8). The worst
point on each rail is still a partition's load node, at ``u_fit2`` on VDD
and ``u_fit1`` on VSS, as in run 14's split. Per node, in mV (the
command's map; before is the frozen top's map of run 14, whose nodes the
static drop ECO left within 0.01 mV):

=====  ====================  ====================  ====================  ====================
rail   ``u_fit0``            ``u_fit1``            ``u_fit2``            ``u_fit3``
=====  ====================  ====================  ====================  ====================
VDD    8.69 to 7.87          6.81 to 6.05          10.28 to 9.74         8.79 to 8.23
VSS    8.66 to 8.09          10.22 to 9.65         7.21 to 6.44          9.06 to 8.27
=====  ====================  ====================  ====================  ====================

Each node fell by 0.54 to 0.82 mV: at ``u_fit2`` VDD by 0.54 mV, where
run 14's split put 0.66 to 0.77 mV in the V6 array, and at ``u_fit1`` VSS
by 0.57 mV, where it put 1.13 to 1.14 mV; 35 cuts in place of 10 leave
2/7 of the array's resistance, so the VDD nodes fell as the split
predicts and the VSS nodes by less (about 0.25 mV less).

The top's own worst cells rose slightly in the command's map, at the same
two cells before and after (fillers' terminals ``FILLER_542_6795`` on VDD,
0.005 points, and ``FILLER_562_1616`` on VSS, 0.012 points; 0.04 and
0.08 mV). The partitions' currents are fixed sources in the command's
model, so a change of the V6 arrays can move a top node's voltage only
through how those currents spread in the grid; a lower resistance lowers
every node's drop from its own load but need not lower its drop from
another's. The per-layer split of these two cells was not read, so the
cause is not shown. Both figures stay far below the worst node, and the
flat analysis, which gives every instance its own power, is the die-level
figure (above).

Timing, insertion and skew after the change
-------------------------------------------

The metal-only ECO changes no cell and no signal wire (run 14), and the
sign-off run times it by the partition's ECO views: ``slack`` 63 of 63,
setup +13.6 ps and hold +10.5 ps over every mode and corner (``figures``
line of the release run), the same as release 1.0's ``rcf_top_eco``.
Flat timing over all registers of all levels (``make metal-eco-flat``,
``scripts/flat_check.py --prefix metal_eco_flat``, run 14 on the same
build): clk insertion 623.9 ps and skew 57.4 ps at the slow corner, 331.4
and 21.9 ps at the fast one (limits 650 and 120 ps), setup +12.3 ps, hold
+10.5 ps.

Drop maps of the final top
--------------------------

``make run-pictures-metal-eco`` draws them from the ``--release`` run's
``ir`` folder and ``make flat-ir-metal-eco``'s: ``rcf_top_ir_metal_eco_vdd.png``
and ``rcf_top_ir_metal_eco_vss.png`` (the command's model, scaled to the
top's 1.6%), ``die_flat_ir_metal_eco_vdd.png`` and
``die_flat_ir_metal_eco_vss.png`` (the flat die, scaled to 2.4%). The
sign-off report lines that give the figures:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 243 points of power.sources; VSS at the 243 points of power.sources
   PASS  goals        8 of 8 items passed
   ir/VDD.log: Worstcase IR drop: 9.73e-03 V, Percentage drop  : 1.39 %
   ir/VSS.log: Worstcase IR drop: 9.65e-03 V, Percentage drop  : 1.38 %

The layout picture of the final top at 800 pixels is byte for byte
``rcf_top_ir_eco.png`` (run 14), since the new cuts lie under unchanged
metal; it is not committed again.

The design's own bench and mutant 28
------------------------------------

The lane clock-gate check now sits in the design's own bench, in its model
of the clock-gate cell (``tb/cells/ICGx1_ASAP7_75t_R.sv``, ``tb/README.rst``),
which both levels' design files list among the bench's files, with the
bench's mode flag in the package ``tb/rcf_tb_mode.sv``. The command then
simulates that model in place of its own (its generated model file held
only the AND-OR cell), and its ``design`` check passes (14 of 14): the
bench reaches no instance inside the design. On a scratch copy with the
lane gate's test enable inverted (``.test_enable (!scan_en)`` in
``rtl/fit/rcf_fit.sv``), ``signoff run signoff/rcf_top.toml --only
lock,design,bench`` failed ``bench`` 0 of 12::

    fail run/test=virus: BENCH FAIL, after: BENCH ERROR at   115.183 ns: rcf_tb.dut.u_fit0.gen_lane[0].u_lane_gate.u_icg: gated clock ran with its enable low in functional mode

and on the unchanged RTL it passes (17 of 17 at the top, 15 of 15 at the
partition). The first version set the flag with an ``always_comb``, which
the command's simulator did not update, and the mutated RTL passed; the
flag is now set by an ``always`` block with an explicit event list.

The command's mutation test with the new bench:

==========  =======  ======================  ======================  =====  ============================
level       draw     release 1.0             release 1.1             bar    survivors
==========  =======  ======================  ======================  =====  ============================
rcf_top     all      27 of 30 (90.0%)        28 of 30 (93.3%)        85%    12, 25
rcf_top     control  15 of 20 (75.0%)        15 of 20 (75.0%)        70%    95, 99, 104, 109, 111
rcf_fit     all      28 of 30 (93.3%)        29 of 30 (96.7%)        85%    15
rcf_fit     control  17 of 20 (85.0%)        17 of 20 (85.0%)        70%    92, 104, 109
==========  =======  ======================  ======================  =====  ============================

The counts are the design's own bench alone, which binds at a release (the
release runs above; at the top also ``--only mutants``). Run 14 gives each
survivor's argument.

Hand-off views
--------------

``make handoff`` now writes the top's views from
``build/rcf_top/metal_eco.odb``. ``make handoff-check`` read all views
back: 10 read-backs pass, with no cell or pin without a view and no net
without parasitics (func at slow, fast and typical; shift and bist at
slow). The top's hand-off DEF has the same special wiring as
``metal_eco.def`` (equal checksums of the section), and its GDS the size of
``rcf_top_metal_eco.gds``.

Failed or unchecked
-------------------

* No ``make signoff`` from a clean checkout as one command (above); the
  frozen levels were not judged again with the new bench.
* The first ``--release`` run of the new level failed ``record`` (no row
  yet), and the first ``make flat-ir-metal-eco`` failed for the missing
  comparison folder (above).
* DRC ran on the command's sample of windows only (286 of 1,426 at the
  top).
* The top's own cells' worst drop in the command's map rose by 0.005 and
  0.012 points; the cause is not shown.
* Equivalence of the ECO netlists to the RTL and the scan flush were not
  run again; the netlists are those of run 14, where both passed.
