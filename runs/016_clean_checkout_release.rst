Release 1.1 from a clean checkout: one ``make signoff``
=======================================================

Run 16 is release 1.1 made as a new user makes it: one ``make signoff``
from a clean clone, as a single command, which rebuilt every layout from
the committed files and judged all five sign-off configurations, the final
ones with ``--release``. It gives the same verdicts and layout figures as
the runs that the README quoted until now (run 13 for the frozen levels and
the static drop ECO's top, run 15 for the final ones): the intermediate
``rcf_top_eco``, judged here without ``--release``, is open on the same one
item on which run 13's ``--release`` run failed. The bench's coverage and
mutation figures of the frozen levels rose with release 1.1's bench, and
the final top's VDD drop is now given to three places as the command's
figure (1.391%, not 1.390%).

What ran
--------

A clean clone of commit 13ae292 (release 1.1's files, commit 249b79c, with
README and run-record edits only since) into an empty folder, with an empty
build folder, and then::

    make signoff SIGNOFF_ARGS=--record SIGNOFF_FINAL_ARGS=--release SIGNOFF_JOBS=14 NUM_THREADS=8

``--record`` went to the frozen levels and to the intermediate
``rcf_top_eco``, ``--release`` to the final levels ``rcf_fit_eco`` and
``rcf_top_metal_eco``. Nothing else ran on the machine (15 cores,
47 GB) during the command but drawing the pictures below, and, during its
last two steps, ``make handoff handoff-check`` in the clone and a CI run
(``.ci/run``) in another clone. The
command's log and each check's log stayed in the clone's ``build/``; this
record quotes them.

Steps and times
---------------

===============================================  =======  =======  ==========
step                                             started  minutes  result
===============================================  =======  =======  ==========
flow to GDS, both levels                         22:16    15.0     passed
``signoff run`` ``rcf_fit`` (``--record``)       22:31    37.5     passed
``signoff run`` ``rcf_top`` (``--record``)       23:08    42.0     passed
equivalence, own checks, scan flush              23:50    2.2      passed
flat drop of the die                             23:52    21.0     passed
static drop ECO, both levels, and own checks     00:13    8.2      passed
``signoff run`` ``rcf_fit_eco --release``        00:22    52.7     passed
``signoff run`` ``rcf_top_eco`` (``--record``)   01:14    54.3     passed
ECO equivalence and scan flush                   02:09    1.2      passed
flat drop after the static drop ECO              02:10    21.0     passed
metal-only ECO and own checks                    02:31    4.2      passed
``signoff run`` ``rcf_top_metal_eco --release``  02:35    42.6     passed
metal-only ECO's equivalence and scan flush      03:18    0.4      passed
flat drop after the metal-only ECO               03:18    20.2     passed
===============================================  =======  =======  ==========

Times are UTC, from the start lines of each check (``build/checks``);
``rcf_top_eco``'s run counts as passed on ``SIGNOFF OPEN``, as ``make
signoff`` accepts for that level alone. Its ``--record`` came from
``SIGNOFF_ARGS``, which ``make signoff`` passes to every level but the
final ones.

The whole command took 322.7 minutes (5 h 22 min 40 s) and ended
``41 passed, 0 failed``.

Verdicts
--------

=======================  ==============  ===========================================================================
configuration            arguments       verdict
=======================  ==============  ===========================================================================
``rcf_fit``              ``--record``    ``SIGNOFF PASS rcf_fit: 28 passed``
``rcf_top``              ``--record``    ``SIGNOFF PASS rcf_top: 29 passed``
``rcf_fit_eco``          ``--release``   ``SIGNOFF PASS rcf_fit_eco: 30 passed``
``rcf_top_eco``          ``--record``    ``SIGNOFF OPEN rcf_top_eco (not signed off): 29 passed; open: goals``
``rcf_top_metal_eco``    ``--release``   ``SIGNOFF PASS rcf_top_metal_eco: 31 passed``
=======================  ==============  ===========================================================================

``016_signoff_rcf_fit.txt``, ``016_signoff_rcf_top.txt``,
``016_signoff_rcf_top_eco.txt``, ``016_release_rcf_fit_eco.txt`` and
``016_release_rcf_top_metal_eco.txt`` hold the verdict and check lines.
``--record`` left ``runs/signoff.csv`` byte for byte as committed: the
recorded figures of the frozen and intermediate levels came out equal to
the last digit.

Against the earlier runs, with the check lines sorted and the seconds
left out:

* ``rcf_fit``: equal to run 13's but for two notes, the same two that run
  15 found at ``rcf_fit_eco``: the ``mutants`` note no longer lists
  survivor 9, which the ``unsharp`` case catches since run 14, and the
  ``rtl`` check's random part covers 1,144 of 31,455 compare points where
  it covered 177.
* ``rcf_top``: equal to run 13's but for three notes of the design's own
  bench alone: lines 95.7% (was 95.6%), branches 91.2% (was 90.9%) and the
  "all" mutants 93.3% (was 90.0%), since the bench checks the lane clock
  gates (run 15).
* ``rcf_fit_eco``: equal to run 15's ``--release`` run in every line.
* ``rcf_top_eco`` (intermediate, with ``--record``): equal to run 15's
  whole run but for ``record``, which wrote its 16 figures here where run
  15 compared 18 of 18; its one open item is the same drop goal (1.4697%
  against 1.46%, ``signoff/pending``).
* ``rcf_top_metal_eco``: equal to run 15's ``--release`` run in every
  line.

Every figure against the README
-------------------------------

Each figure of the README's table of targets and results, as the README
gave it before this run, against this run. Drops are in % of 0.7 V.

The README's five result columns are ``rcf_fit`` frozen (run 13),
``rcf_fit_eco`` final (run 15), ``rcf_top`` frozen (run 13), the
intermediate ``rcf_top_eco`` (run 13) and ``rcf_top_metal_eco`` final (run
15; flat timing from run 14). "Equal" means that this run gives the
README's figure to its last digit; an arrow gives the README's figure and
this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rcf_fit``
     - ``rcf_fit_eco``
     - ``rcf_top``
     - ``rcf_top_eco``
     - ``rcf_top_metal_eco``
   * - sign-off verdict
     - equal (PASS)
     - equal (PASS, ``--release``)
     - equal (PASS)
     - FAIL with ``--release`` (run 13) → OPEN without it; the same one item, the drop goal
     - equal (PASS, ``--release``)
   * - setup / hold slack, all modes and corners
     - equal (+0.5 / +9.6 ps)
     - equal (+0.1 / +9.5 ps)
     - equal (+14.8 / +10.5 ps)
     - equal (+13.6 / +10.5 ps)
     - equal (+13.6 / +10.5 ps)
   * - flat setup / hold slack, all levels
     -
     -
     - equal (+12.3 / +10.5 ps)
     - equal (+12.3 / +10.5 ps)
     - equal (+12.3 / +10.5 ps, now from this run)
   * - router DRC violations, overflow
     - equal (0, 0)
     - equal (0, 0)
     - equal (0, 0)
     - equal (0, 0)
     - equal (0, 0)
   * - DRC and LVS
     - equal (clean)
     - equal (clean)
     - equal (clean)
     - equal (clean)
     - equal (clean)
   * - static drop, VDD / VSS
     - equal (0.464% / 0.585%)
     - equal (0.442% / 0.518%)
     - equal (1.469% / 1.461%)
     - equal (1.470% / 1.461%)
     - 1.390% → 1.391% / equal (1.379%); see below
   * - ECO goal on the worse rail
     -
     - equal (0.518% < 0.585%)
     -
     - equal (1.470%, not below 1.46%)
     - 1.390% → 1.391% < 1.46%
   * - flat drop of the die, VDD / VSS
     -
     -
     - equal (0.929% / 0.972%)
     - equal (0.889% / 0.905%)
     - equal (0.883% / 0.900%)
   * - top's share of the flat drop, VDD / VSS
     -
     -
     - equal (0.908% / 0.878%)
     - equal (0.667% / 0.675%)
     - equal (0.652% / 0.666%)
   * - power at the virus workload
     - equal (74.95 mW)
     - equal (74.96 mW)
     - equal (317.24 mW)
     - equal (317.26 mW)
     - equal (317.26 mW)
   * - outline; cells after synthesis
     - equal (25,579 um2; 72,396)
     - equal
     - equal (138,150 um2; 28,008)
     - equal
     - equal
   * - utilization at the floorplan
     - equal (62.5%)
     -
     -
     -
     -
   * - SLVT share of cells
     - equal (0%)
     - equal (0%)
     - equal (0.0% overall)
     - equal (0.0% overall)
     - equal (0.0% overall, now from this run)
   * - table read to every lane register
     - equal (5 cycles)
     - equal
     - equal (5)
     - equal (5)
     - equal (5, now from this run)
   * - tile load, iteration, tile (workload)
     -
     -
     - equal (3,135; 2,255; 12,168 cycles)
     - equal
     - equal
   * - scan chain length
     - equal (322 flops)
     - equal
     - equal (436 flops)
     - equal
     - equal
   * - clock insertion; skew slow / fast
     -
     -
     - equal (617.9 ps; 55.7 / 20.7 ps)
     - equal (623.9 ps; 57.4 / 21.9 ps)
     - equal (623.9 ps; 57.4 / 21.9 ps, now from this run)
   * - coverage, lines / branches
     - equal (99.6% / 99.4%)
     - equal (99.6% / 99.4%)
     - 95.6% / 90.9% → 95.7% / 91.2%
     - 95.6% / 90.9% → 95.7% / 91.2%
     - equal (95.7% / 91.2%)
   * - mutants caught, all / control
     - 93.3% / 85% → 96.7% / 85%
     - equal (96.7% / 85%)
     - 93.3% / 75% (90.0% by the design's bench alone) → 93.3% / 75% (93.3% by the design's bench alone)
     - 90.0% / 75% → 93.3% / 75% (the design's bench alone)
     - equal (93.3% / 75%)

Every difference comes from the bench of release 1.1 (run 15), which the
frozen levels had not been judged with: the lane clock-gate check raises
the top's coverage and its "all" draw by the design's bench alone from 27
to 28 of 30, and the partition's frozen layout now loses survivor 9 to the
``unsharp`` case (run 14), as its ECO layout did in run 15. No figure of a
layout (timing, drop, power, area, routing, DRC and LVS) differs.

One figure was given wrong before this run: the README, the integration
guide, the specification, ``eco/README.rst`` and ``signoff/pending`` gave
the final top's VDD drop as 1.390%, read from the solver log's three-digit
9.73 mV. The command's own figure (its ``ir`` item and the ``goals`` item
on the worse rail) is 1.3909% (9.736 mV), which is 1.391% to three places;
run 15's check lines equal this run's, so it gave the same. Those files now
give 1.391%; run 15's record keeps its text.


Pictures
--------

``make run-pictures``, ``make run-pictures-eco`` and ``make
run-pictures-metal-eco`` in the clone after the command drew the layouts
and drop maps of ``runs/`` again from this run's build: all 22 came out
byte for byte as committed (``git status`` of the clone showed no change),
so none is committed again.

Failed or unchecked
-------------------

* DRC ran on the command's sample of windows only: 54 of 270 at the
  partition's levels and 286 of 1,426 at the top's.
* ``rcf_top_eco``, the intermediate level, stays ``SIGNOFF OPEN`` on its
  drop goal (1.4697% against 1.46%), as ``signoff/pending`` lists it.
* ``make signoff`` builds no hand-off views. ``make handoff handoff-check
  HANDOFF_UPDATE_DB=`` ran in the clone after the metal-only level's run
  (beside the last flat drop), on the databases as the command left them:
  10 read-backs pass, and every view equals run 15's byte for byte but
  the two GDS files, which differ only in the date fields of their
  library and structure headers (193 and 237 records; every other of the
  9.2 and 15.9 million records is equal).
* The metal-only ECO's survey and per-layer split (run 14) are not part
  of ``make signoff`` and were not made again.
* The top's own worst cells in the command's map and their rise after the
  metal-only ECO (run 15) were not read again.
