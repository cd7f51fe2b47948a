Runs
====

Each row is one run of the flow that decided something. Slack is setup slack
in func mode at the slow corner with 5% derates and the specification's
uncertainty: with ideal clocks up to placement (runs 1 to 6), with propagated
clocks and extracted wires once routed (run 7), and from the sign-off
command's whole run from run 8 on. Hold is the worst hold slack
over the slow and fast corners. Up to run 6 the overflow column is the
placement stage's congestion estimate; run 7 gives the global router's
overflow and the detailed router's DRC count. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ce21670
     - rcf_fit
     - placement
     - +2.1
     - 0
     - not run
     - 0
     - not routed
     - 24,010
     - :doc:`001_first_placement`
   * - 1
     - ce21670
     - rcf_top
     - placement
     - -36.8
     - -578
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`001_first_placement`
   * - 2
     - ce21670 [#]_
     - rcf_top
     - placement
     - -49.1
     - -2,897
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`002_ingest_configuration_copy`
   * - 3
     - afaed3e [#]_
     - rcf_top
     - placement
     - +15.9
     - 0
     - not run
     - 0
     - not routed
     - 129,933
     - :doc:`002_ingest_configuration_copy`
   * - 4
     - 74e0e47
     - rcf_fit
     - placement
     - +13.4
     - 0
     - not run
     - 0
     - not routed
     - 25,237
     - :doc:`003_partition_utilization`
   * - 5
     - 814dab2
     - rcf_top
     - placement
     - -62.1
     - not recorded
     - not run
     - 0
     - not routed
     - 136,191
     - :doc:`005_synthesis_aim`
   * - 6
     - 6de1a6d
     - rcf_fit
     - placement
     - +12.3
     - 0
     - not run
     - 0
     - not routed
     - 25,704
     - :doc:`005_synthesis_aim`
   * - 6
     - 6de1a6d
     - rcf_top
     - placement
     - +9.1
     - 0
     - not run
     - 0
     - not routed
     - 138,657
     - :doc:`005_synthesis_aim`

   * - 7
     - 2b39a87
     - rcf_fit
     - GDS
     - +12.0
     - 0
     - +11.7 (fast)
     - 0
     - 0
     - 25,704
     - :doc:`007_clock_tree_and_routing`
   * - 7
     - 2b39a87
     - rcf_top
     - GDS
     - +2.3
     - 0
     - +11.3 (fast)
     - 0
     - 0
     - 138,657
     - :doc:`007_clock_tree_and_routing`

   * - 8
     - 42ba5e0 [#earlier]_
     - rcf_fit
     - sign-off
     - +7.6
     - 0
     - +10.0 (fast)
     - 0
     - 0
     - 25,704
     - :doc:`008_first_signoff`
   * - 8
     - 42ba5e0 [#earlier]_
     - rcf_top
     - sign-off
     - +9.7
     - 0
     - +11.3 (fast)
     - 0
     - 0
     - 138,659
     - :doc:`008_first_signoff`
   * - 9
     - 3c7c199
     - rcf_fit
     - sign-off
     - +7.6
     - 0
     - +10.0 (fast)
     - 0
     - 0
     - 25,704
     - :doc:`009_fresh_build_and_flat_drop`
   * - 9
     - 254f684
     - rcf_top
     - sign-off
     - +9.7
     - 0
     - +11.3 (fast)
     - 0
     - 0
     - 138,659
     - :doc:`009_fresh_build_and_flat_drop`
   * - 10
     - 67d6903
     - rcf_fit
     - sign-off
     - +0.5
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`010_static_drop_closure`
   * - 10
     - 67d6903, 79fe749
     - rcf_top
     - sign-off
     - +14.8
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`010_static_drop_closure`
   * - 11
     - 519ff9e
     - rcf_fit
     - sign-off
     - +0.5
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`011_frozen_signoff`
   * - 11
     - 519ff9e
     - rcf_top
     - sign-off
     - +14.8
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`011_frozen_signoff`
   * - 12
     - e74e7e6
     - rcf_fit ECO
     - sign-off
     - +0.1
     - 0
     - +9.5 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`012_ir_eco`
   * - 12
     - e74e7e6, 92a5e9c
     - rcf_top ECO
     - sign-off
     - +13.6
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`012_ir_eco`
   * - 13
     - 4c566ac
     - rcf_fit
     - sign-off
     - +0.5
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`013_release`
   * - 13
     - 4c566ac
     - rcf_top
     - sign-off
     - +14.8
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`013_release`
   * - 13
     - 4c566ac
     - rcf_fit ECO
     - sign-off
     - +0.1
     - 0
     - +9.5 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`013_release`
   * - 13
     - 4c566ac
     - rcf_top ECO
     - sign-off
     - +13.6
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`013_release`
   * - 14
     - 46f30f1
     - rcf_top metal ECO
     - metal-only ECO (flow's timer; no sign-off run)
     - +10.0
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`014_metal_eco`
   * - 15
     - ef1ba0d
     - rcf_fit ECO
     - sign-off, ``--release``
     - +0.1
     - 0
     - +9.5 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`015_release_1_1`
   * - 15
     - 198d524
     - rcf_top metal ECO
     - sign-off, ``--release``
     - +13.6
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`015_release_1_1`
   * - 16
     - 13ae292
     - rcf_fit
     - sign-off, ``--record``
     - +0.5
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`016_clean_checkout_release`
   * - 16
     - 13ae292
     - rcf_top
     - sign-off, ``--record``
     - +14.8
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`016_clean_checkout_release`
   * - 16
     - 13ae292
     - rcf_fit ECO
     - sign-off, ``--release``
     - +0.1
     - 0
     - +9.5 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`016_clean_checkout_release`
   * - 16
     - 13ae292
     - rcf_top ECO
     - sign-off (intermediate, open: drop goal)
     - +13.6
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`016_clean_checkout_release`
   * - 16
     - 13ae292
     - rcf_top metal ECO
     - sign-off, ``--release``
     - +13.6
     - 0
     - +10.5 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`016_clean_checkout_release`
   * - 17
     - d4d0a9c
     - release 1.1's final levels at 666.6 ps
     - flat timing only (baseline)
     - -61.8, +0.2 with Vt unrestricted
     - -93,057
     - +10.5, -4.8 swapped (fast)
     - 
     - 
     - 
     - :doc:`017_g15_baseline`
   * - 18
     - d08db45
     - rcf_fit_g15
     - sign-off, ``--record``
     - +12.0
     - 0
     - +12.3 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`018_g15_grade`
   * - 18
     - d08db45
     - rcf_top_g15
     - sign-off, ``--record``
     - +9.8
     - 0
     - +11.9 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`018_g15_grade`
   * - 19
     - 4a3c96b
     - release 1.1, both levels
     - rebuild to GDS and both ECOs, partition's ``slack``
     - +0.5 (rcf_fit)
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 25,579 / 138,150
     - :doc:`019_release_1_1_rebuild`
   * - 20
     - 77d008b
     - rcf_top, attempt 1
     - routed, Vt ECO; flat insertion 711.5 ps, over 650 ps
     - +20.8 (flow)
     - 0
     - +12.5 (fast, flow)
     - 0
     - 0
     - 138,150
     - :doc:`020_release_1_2`
   * - 20
     - 2629ec5
     - rcf_fit, attempt 3
     - routed, Vt ECO; sign-off ``slack``
     - -4.2 (sign-off), +10.0 (flow)
     - -13.6
     - +13.6 (fast, flow)
     - 0
     - 0
     - 25,579
     - :doc:`020_release_1_2`
   * - 20
     - 058c12c
     - rcf_fit
     - sign-off, ``--release``
     - +17.7
     - 0
     - +12.2 (fast)
     - 0
     - 0
     - 25,579
     - :doc:`020_release_1_2`
   * - 20
     - 058c12c
     - rcf_top
     - sign-off, ``--release``
     - +19.8
     - 0
     - +12.2 (fast)
     - 0
     - 0
     - 138,150
     - :doc:`020_release_1_2`

The commit is the one whose files the run used.

.. [#] With the func-mode timing report of 74e0e47.
.. [#] With the func-mode timing report of 74e0e47.
.. [#earlier] Of an earlier history, which was not kept. The same files
   landed as commits df4b84b to 3c7c199, and run 9 repeats the runs on them.

Runs 17 to 19 belong to the 1.5 GHz grade. Run 17 timed release 1.1's
final layouts at the grade's clock and budgets before the grade was built;
run 18 is the grade's implementation, its attempts and its whole sign-off
runs with ``--record`` (``018_signoff_*.txt``; its pictures
``rcf_fit_g15_routed.png``, ``rcf_top_g15_routed.png``, ``rcf_*_g15_ir_*.png``
and ``die_g15_flat_ir_*.png`` come from ``make GRADE=g15
run-pictures-grade``); run 19 rebuilt release 1.1 after the grade's
changes and found every file equal to run 16's (``019_rebuild_compare.txt``).

Run 16 is release 1.1 made again as one ``make signoff`` from a clean
clone of 13ae292, which rebuilt every layout and judged all five
configurations, the final ones with ``--release``; the README quotes it
for every level. Its layouts' figures equal those of run 13 (frozen and
static drop ECO levels) and run 15 (final levels); ``016_signoff_*.txt``
and ``016_release_*.txt`` hold its check lines, and the pictures of
``runs/`` drawn again from its build came out byte for byte the same.

Run 15 is release 1.1, which the README quoted for the final levels
before run 16: the
``--release`` runs of the partition's static drop ECO and of the top's
metal-only ECO (run 14), in one build of the committed flow, with the
design's own bench catching the lane clock-gate mutant. Its
``015_release_*.txt`` files hold the check lines of the final levels and
``015_signoff_rcf_top_eco.txt`` those of the intermediate level, and
``rcf_top_ir_metal_eco_*.png`` and ``die_flat_ir_metal_eco_*.png`` (``make
run-pictures-metal-eco``) the final top's drop maps.

Run 13 is the release 1.0 run: one ``make signoff``
from a clean clone of 4c566ac, which rebuilt the frozen layouts, ran the
static drop ECO and judged all four configurations, the ECO levels with
``--release``. Its check lines and figures equal those of runs 11 and 12:
run 11 is the whole ``make signoff`` of the frozen layouts from a clean
clone, run 12 the static drop ECO on them, with the ECO levels' whole
sign-off runs (the scripts of e74e7e6, the configurations of 92a5e9c).
Before them, run 10 was the one quoted; the sizes at the floorplan still
come from run 6. The chain change of record 004 decided a sign-off
constraint check and did not move timing. Sign-off command runs are
recorded in :doc:`006_bench_and_mutants`.

The pictures ``rcf_fit_place.png``, ``rcf_top_place.png``,
``rcf_fit_routed.png`` and ``rcf_top_routed.png`` are the output of
``make run-pictures`` (the frozen layouts, 800 pixels wide), and so are the
drop maps ``rcf_fit_ir_vdd.png`` and ``rcf_fit_ir_vss.png`` (the partition's
sign-off run), ``rcf_top_ir_*.png`` (the top's) and ``die_flat_ir_*.png``
(the flat analysis), all of run 11. ``make run-pictures-eco`` draws the ECO
layouts ``rcf_fit_ir_eco.png`` and ``rcf_top_ir_eco.png`` and the maps of
run 12 (``*_ir_eco_vdd.png``, ``*_ir_eco_vss.png``). Each map is scaled from
no drop to its level's limit, with magenta over it. The files
``008_signoff_*.txt`` to ``012_signoff_*.txt`` and
``012_release_rcf_fit_eco.txt``, and ``013_signoff_*.txt`` and
``013_release_*.txt`` hold the verdict and check lines of the whole
sign-off runs, and ``signoff.csv`` the figures that runs 11 and 12
recorded (run 13's recording runs left it unchanged). Drawn again from
run 13 (``make run-pictures run-pictures-eco`` in its clone), all 18
pictures came out byte for byte the same.

Run 20 is release 1.2: both levels laid out again from the repaired RTL and
signed off with ``--release`` (``020_release_*.txt``), after partial runs
with ``--record`` renewed ``signoff.csv``. Its pictures carry the prefix
``r12_`` (``make run-pictures RUN_PICTURES=FOLDER``, copied here).
