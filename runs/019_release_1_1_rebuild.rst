Release 1.1 rebuilt after the 1.5 GHz grade
===========================================

The grade brings its clock, budgets, outline, pins, grid pitch and Vt
settings into files that release 1.1's build reads too: the constraints,
the Makefile, the floorplan scripts, ``flow/common/power.tcl`` and
``flow/common/eco.tcl`` (doc/design_review.rst, G4). Each takes release
1.1's value when the grade's variable is not set. Run 19 shows that
release 1.1 rebuilds unchanged.

What ran
--------

A clean clone of commit 4a3c96b into an empty folder with an empty build
folder, and then::

    make place route gds ir-eco metal-eco NUM_THREADS=3

The static drop ECO takes its windows from the frozen levels' sign-off drop
maps and the flat drop map, which only whole sign-off runs make; run 16's
``build/signoff/rcf_fit/ir``, ``build/signoff/rcf_top/ir`` and
``build/rcf_top/flat_ir`` were copied into the empty build folder first, so
that the ECO read the maps that run 16's ECO read. The command took 28
minutes beside other runs. The later commits up to this record change
files that release 1.1's build does not read (the grade's settings,
``flow/common/hold_eco.tcl``, scripts and documents) or the Makefile's
grade-only variables, which are empty for release 1.1.

``scripts/rebuild_compare.py`` then held the rebuild to run 16's build
(the clone of 13ae292): the synthesized netlists, every frozen stage's DEF,
the routed netlists and extracted wires, the partition's and the top's
views, the static drop ECO's and the metal-only ECO's DEFs, netlists and
wires, and all five GDS. Its output is ``runs/019_rebuild_compare.txt``::

    rebuild_compare: 40 of 40 files equal, 0 differ or are missing

Every file is equal byte for byte, but the five GDS, which differ in their
date records alone (193 and 237 records, the library's and each
structure's time stamp). Given the grade's build as the rebuild, the same
script fails on all 40 files, 17 of them missing there (the grade has no static drop or metal-only ECO).

Sign-off timing
---------------

The layouts are equal, but the constraint files changed in text. The
sign-off command's ``slack`` and ``sdc`` groups of ``signoff/rcf_fit.toml``
ran on the rebuild (``-D build=`` the rebuild's folder, ``--only sdc,slack``).
``slack`` passed 54 of 54 items and ``sdc`` 29 of 29; the figures
(setup +0.507 ps, hold +9.55 ps, period 0.7407 ns) equal run 16's, and the
timing tables (``timing/MODE/CORNER/sta.tsv``, every constraint as read and every timed path's figures, 147,510
lines a table) equal run 16's in all three modes at all three corners but
for the three lines that name the source file and line of a constraint
(the clone's folder, and lines five further down in ``func.sdc``). The top's configurations
and the other groups were not run again on the rebuild: their inputs are
the same files byte for byte, and the top's constraints changed in the
same way as the partition's.
