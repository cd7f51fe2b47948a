Static drop ECO
===============

These ECOs are release 1.1's. They run on the layouts of its commit
249b79c, whose build includes them (``flow/ir_eco.mk``,
``flow/metal_eco.mk``). Release 1.2 lays both levels out again with the
top's full V6 arrays in its floorplan, and its build does not include
them.

After the first sign-off, the static-drop hot spots of both levels are
cleared on the frozen routed layouts, ``build/<level>/eco.odb`` (the routed
layout after the threshold-voltage swap). The ECO adds power straps and
their vias in the hot regions, moves clustered leaf clock buffers apart,
routes the nets that the new shapes cut again and closes timing again. The
RTL and the flow's scripts stay as they are, so make still rebuilds the
frozen layouts from them, and the ECO has its own sign-off configurations
(``signoff/rcf_fit_eco.toml``, ``signoff/rcf_top_eco.toml``).

The stage runs on the frozen layouts of commit 79fe749 (the database
freeze, doc/specification.rst), with the hot windows of the whole sign-off
runs of those layouts. Its results, before and after, are in
``runs/012_ir_eco.rst``.

Running it
----------

The hot regions come from each level's sign-off drop files,
``VDD.voltage.csv`` and ``VSS.voltage.csv``. By default make reads them
from the whole sign-off runs in ``build/signoff/<level>/ir``. Point it at
other runs with ``IR_ECO_FIT_MAP`` and ``IR_ECO_TOP_MAP``::

    make ir-eco-fit IR_ECO_FIT_MAP=build/signoff/rcf_fit/ir
    make ir-eco-top
    make ir-eco

``ir-eco-top`` runs the partition's ECO first, because the top reads the
partition's views written from its ECO layout. A missing drop file stops
the run. Each stage reruns only when the content of its inputs changes.
The stamps name the build's own files relative to the build folder, so a
copied build folder keeps them. The flow builds a frozen layout only where
none exists, and never remakes one that stands.

=================================  ==========================================
file in ``build/<level>/``         contents
=================================  ==========================================
``ir_eco_regions.tcl``             hot windows of the level's drop map
``ir_eco.odb``, ``.def``, ``.v``   the layout after the ECO
``ir_eco.spef``                    its extracted wires
``<level>_ir_eco.gds``             the merged GDS, through the flow's merge
``ir_eco_views/``                  partition only: LEF and a Liberty file a
                                   corner, one session a corner
``reports/ir_eco_*.rpt``           timing, route and change reports
=================================  ==========================================

Check the slack, overflow and router DRC of both levels with
``make ir-eco-checks``, which runs ``scripts/route_check.py`` on the ECO's
corner reports.

Hot regions
-----------

``ir_regions.py`` reads the drop of every logic cell (fill, tap and endcap
cells draw no current of their own and are skipped). At the top it also
skips the partitions and the SRAMs (``--skip``, ``IR_ECO_TOP_REGION_ARGS``):
the sign-off command loads each partition at one node on each of its M6 pin
straps, and those nodes are the top's worst points, but no strap of the top
reaches inside a partition or a macro, so the top's windows lie over its own
cells. For each rail it
takes 20 um windows centred on the worst cell not yet covered, down to 80%
of that rail's worst drop and at most four a rail, and every further window
whose drop is above 80% of the level's limit. The limit is read from the
level's locked limits file.

What the stage does
-------------------

``ir_eco.tcl`` runs the same steps at both levels. The settings of each
level are in ``rcf_fit.tcl`` and ``rcf_top.tcl``.

1. The frozen layout is loaded with its extracted wires at the slow and
   fast corners, and its timing is written to
   ``ir_eco_frozen_corners.rpt``.
2. Every signal net on a path within 25 ps of setup (slow corner) or 10 ps
   of hold (fast corner) keeps its wires, and no new shape comes near them.
   Rerouted around a new via, such a net lost up to 10 ps on a partition
   port path, which sign-off's extraction read as a miss and which repair
   could not win back where hold buffers fill the path.
3. New straps are added in the hot windows, midway between the core pairs:
   each net's new strap stands half a pitch from its own core straps, so
   the pair keeps its order and spacing. Width, offset and pitch are those
   of the frozen database. The partition gets M5 and M6 straps, the top M5
   to M7. A strap keeps 1.6 um off macros and partitions and clear of pins,
   of the layer's other supply shapes and of the critical nets, and pieces
   under 2 um are dropped.
4. A via goes wherever a new strap crosses an old or new strap of its own
   net on the next layer, taken from the grid's most common via for that
   pair of layers among those whose metal fits both layers' core straps (at
   the top, the V6 arrays on the partitions' wider pins would stick out of
   a new M6 strap and break its spacing). New M5 straps get the grid's own stack down to each M2
   rail of their net (V2, V3 and V4 with the grid's M3 patch). A via near a
   critical net is left out, and a new strap that no via ties to the old
   grid is dropped.
5. Leaf clock buffers in a hot window that stand within 1 um of each other
   are moved apart, at least 8 sites, to the nearest free place within
   5 um in their own row or the two rows on either side. Detailed placement
   then runs with every other cell LOCKED.
6. Every signal net with a wire or via within its layer's spacing of a new
   shape, and every net of a moved buffer, loses its wires and is routed
   again by incremental global routing and detailed routing. The rows are
   filled again.
7. Setup and hold are timed over the slow and fast corners, in both modes
   and in func mode alone. Where setup lies below 8 ps and below the frozen
   figure less 0.5 ps, or hold below 0, a repair round runs (at most four).
   It repairs on the extracted wires as the flow does, places the changed
   cells alone and routes their nets again.
8. At the top, ``shift_hold.tcl`` then checks hold between the clk and hclk
   trees with the shift constraints, as the flow's own shift-mode pass
   does, and repairs and routes again only where it is negative.

=============================  ==============================================
report                         contents
=============================  ==============================================
``ir_eco_frozen_corners.rpt``  slack and clock figures of the frozen layout
``ir_eco_corners.rpt``         the same after the ECO, with overflow, router
                               DRC and antenna counts
``ir_eco_changes.rpt``         straps and their length, vias, moved buffers
                               with their places, rerouted nets, added and
                               resized cells, and the hot windows
``ir_eco_shift_corners.rpt``   top only: shift-mode slack between the trees
``ir_eco_timing.rpt``,         worst paths, cell counts and the paths of each
``ir_eco_summary.rpt``,        corner, as for the flow's stages
``ir_eco_paths.rpt``
``ir_eco_drc_final.rpt``       the router's check of the finished layout
=============================  ==============================================

Sign-off
--------

Each ECO configuration includes its level's locked limits and the settings
that it shares with the frozen configuration (``signoff/LEVEL.common.toml``).
It names the ECO's DEF and GDS, and its ``[frozen]`` table starts from the
frozen layout's DEF. The logic, ports, pins, pin order, outline, placement
and clock tree must stay as they were, and the top's M9 as well. Moved
buffers are listed under ``except``, and so must be any cell that a repair
round resized and detailed placement moved; take their names from
``ir_eco_changes.rpt``. The goals require the worse rail's drop to come out
below the frozen layout's figure. At the top, the partition is the
partition's ECO views and GDS, and its ``report`` is the partition's ECO run.

``make signoff`` runs the ECO after the frozen levels' whole runs and the
ECO levels' whole runs after it (``signoff-final``), then the project's own
checks on the ECO's layouts (``ir-eco-own-checks``, ``ir-eco-equivalence``,
``ir-eco-scan-flush``) and the flat drop of the die after the ECO
(``flat-ir-eco``), which must come out below the frozen flat figures on both
rails, for the die and for the top's share.

The top's drop check loads each partition with the power of that
partition's run. A run with ``--only`` that leaves out the partition's own
whole run loads the partitions at no power, so compare the top's figures
only between whole runs.

Metal-only ECO
--------------

The top's sign-off drop lies on the partitions' load nodes, which the static
drop ECO's windows over the top's own cells do not reach. A second ECO on the
static drop ECO's top, ``build/rcf_top/ir_eco.odb``, lowers it with metal
alone. It runs after the static drop ECO and leaves that stage and the
frozen flow as they are::

    make metal-eco-survey
    make metal-eco

``grid_survey.tcl`` reads the supply grid over each partition: the share of
M6 to M9 that each rail's straps and the top's signal wires take, the gaps
between the M8 and M9 straps and whether a new strap fits in them (it needs
the deck's 1 um spacing from the long edge of a wide strap on both sides),
and every supply via array with its cut count. It writes
``reports/ir_eco_grid_survey.rpt`` and, once the ECO stands,
``reports/metal_eco_grid_survey.rpt``.

``metal_eco.tcl`` replaces every supply via array of the cut layers in
``METAL_ECO_CUT_LAYERS`` (V6) whose crossing holds more cuts by the full
array: the via's own cut size, cuts ``METAL_ECO_CUT_SPACE`` apart (the
deck's 45 nm, rounded up to the arrays' grid) and at least
``METAL_ECO_ENCLOSURE`` inside either metal. The new array's metal on both
layers is exactly the old one's, so no other layer changes. A signal net
with a cut of the same layer within the cut spacing of a new cut would be
routed again. The stage then extracts the layout, times it at the slow and
fast corners in every mode, and stops if any cell was added, removed,
resized or moved. ``metal_shift.tcl`` times the paths between the clk and
hclk trees with the shift constraints, as the static drop ECO does, and
stops on a negative hold slack, since the ECO may not add a cell to repair
it.

=================================  ==========================================
file in ``build/rcf_top/``         contents
=================================  ==========================================
``metal_eco.odb``, ``.def``,       the layout after the ECO
``.v``, ``.spef``
``rcf_top_metal_eco.gds``          the merged GDS, with the partition's ECO
                                   GDS
``reports/metal_eco_*.rpt``        timing, route and change reports, the
                                   shift-mode slack and the survey
=================================  ==========================================

Its sign-off configuration, ``signoff/rcf_top_metal_eco.toml``, takes the
partition's ECO views and run as its macro. Its ``[frozen]`` table starts
from the static drop ECO's top and keeps the logic, ports, pins and their
order, outline, placement, clock tree and base layers, and every layer but
M6, V6 and M7 (the check counts a via array as a shape of its metal
layers, and the ECO keeps their metal). Its goals are no cell added, removed or resized, and the worse rail's
drop below that of release 1.0's final top. ``make signoff`` runs it after
the static drop ECO's levels, with the own checks on its layout
(``metal-eco-own-checks``, ``metal-eco-equivalence``,
``metal-eco-scan-flush``) and the flat drop of the die
(``flat-ir-metal-eco``), whose figures may not rise above the static drop
ECO's. Its layout is the final top. Release 1.1 signed it off with
``--release`` at 1.391% VDD and 1.379% VSS (runs/015_release_1_1.rst).

RTL and bench changes
---------------------

A change of RTL or of the bench that an ECO needs goes into a patch,
``eco/NAME.patch`` for ``patch -p1``. ``make ir-eco-source`` copies
``rtl/``, ``tb/`` and ``constraints/`` to ``build/ir_eco_source`` and
applies every patch there, so that the frozen sources stay untouched. This
ECO has no such patch.

Files
-----

====================  ========================================================
file                  contents
====================  ========================================================
``ir_regions.py``     hot windows of a level's drop files, written as Tcl
``ir_eco.tcl``        the ECO stage of either level
``straps.tcl``        grid survey, midway straps, vias and via stacks, the
                      search for cut nets, clock buffer clusters and their
                      moves, placement of changed cells alone
``rcf_fit.tcl``       the partition's ECO settings
``rcf_top.tcl``       the top's ECO settings
``shift_hold.tcl``    the top's shift-mode hold after the ECO
``grid_survey.tcl``   the supply grid over the partitions
``metal_eco.tcl``     the metal-only ECO of the top's supply vias
``metal_shift.tcl``   the top's shift-mode hold after the metal-only ECO
====================  ========================================================

The make rules are in ``flow/ir_eco.mk`` and ``flow/metal_eco.mk``.
