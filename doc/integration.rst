Integration notes
=================

Dervock-RCF is delivered as one hard block, ``rcf_top``, built in ASAP7 for
1.35 GHz at the SS corner. It holds four copies of the fit partition
``rcf_fit`` (``u_fit0`` to ``u_fit3``) and a spine with the top's own logic
and the kernel table. The block takes its supply from a VDD/VSS bump array
on M9 and connects to your design through signal pins on its west, east and
south edges. This page gives what you need to place, time, power and test
it. The ports and registers are described in :doc:`interface`, and the fit
itself in :doc:`specification`.

Bring-up
--------

1. Hold ``rst_n``, ``hresetn`` and ``trst_n`` low for at least their minimum
   lengths (see `Resets`_) with all three clocks running, then release them
   in any order.
2. Load the kernel table over AHB. For each table step, write the twelve
   coefficients to ``COEF0`` to ``COEF11`` and the step number to
   ``TABLE_WRITE``. Then write 1 to ``TABLE_CTRL``.
3. Write the start parameters, ``LAMBDA`` and the four floors.
4. Send tiles on the ingest port and take records from the results port.

A tile takes its parameters in the cycle that accepts its first beat, so you
can write the next tile's settings while a tile is loading or being fitted.
Table writes are refused with ERROR while a tile is in flight, so load or
change the table only between tiles.

Keep ``result_ready`` high, or take each record within the next tile's load.
The fourth solve of a tile waits until the previous record has left.

Clocks
------

The three clocks are unrelated. Every path between them passes a two-stage
synchronizer or a held, qualified field, and the constraints bound each such
path to one ``clk`` period and drop its hold check
(:doc:`specification`, Timing exceptions). Constrain them as asynchronous
clocks in your design too.

=====  ====================  ===========  =====================  ======================
clock  period, func and      period,      uncertainty            relation
       bist                  shift
=====  ====================  ===========  =====================  ======================
clk    740.7 ps              10 ns        22 ps setup, 8 ps      core clock
                                          hold
hclk   2.0 ns                10 ns        40 ps                  asynchronous to clk
tck    20 ns                 20 ns        40 ps                  asynchronous to clk
                                                                 and hclk
=====  ====================  ===========  =====================  ======================

Every cell is derated by 0.95 (early) and 1.05 (late). The SRAM macros are
derated by 0.90 and 1.10, because their Liberty has one timing view for every
corner.

The constraints set no clock latency at the ports. The clocks are propagated
through the block's own trees, and every input and output delay counts from
the mean arrival of its clock at the level's registers. Each delay names the
register nearest that mean as its reference pin, so a port budget is
measured from the clock edge as it reaches the block's registers, not from
the clock pin. Balance your tree so that the registers that launch into and
capture from the block see about the same insertion delay, or take the
difference out of your share of the budget.

The insertion delay from the ``clk`` port to any register of either level
must stay at or below 650 ps, and the skew over all registers of all levels
at or below 120 ps (:doc:`specification`, Targets). On release 1.2's
layouts, run 20 measured an insertion delay of 446.8 to 471.4 ps over the
47,749 ``clk`` registers of all levels, a skew of 24.6 ps at the slow corner
and 27.5 ps at the fast corner, and ``hclk`` at 453.8 to 456.2 ps (``make
flat-top``, ``scripts/flat_check.py``). Both levels' clock trees use
low-Vt buffers.

Resets
------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk``. ``hresetn`` must rise just after a rising edge of
``hclk``, as AHB-Lite requires, and has the AHB inputs' budget (`Port
budgets`_). ``trst_n`` resets the TAP at once. Keep the clocks running while
a reset is held.

=======  ======  ============================================  ==================
reset    domain  clears                                        minimum length
=======  ======  ============================================  ==================
rst_n    clk     the core, the partitions and the clk side     8 hclk periods
                 of both crossings                             (16 ns)
hresetn  hclk    the AHB slave and the hclk side of its        8 hclk periods
                 crossing                                      (16 ns)
trst_n   tck     the TAP (to Test-Logic-Reset) and the BIST    2 tck periods
                 request                                       (40 ns)
=======  ======  ============================================  ==================

A core reset alone clears the registers, the table-valid bit and any tile in
flight, and a record that was waiting is lost. An AHB reset alone leaves the
core's registers and the tile's copy of its parameters as they are. While
the core is in reset, the AHB slave answers every core-side address with
ERROR, and ``ingest_ready`` and ``result_valid`` are low.

``rst_n`` is bounded inside the block to one ``clk`` period and ``trst_n``
to 10 ns, with no hold check.

Port budgets
------------

The budgets below are the share of each period that the block leaves
outside, for your launch or capture, your wires and your buffers. Every
minimum delay is 0. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 8 18 22

   * - ports
     - edge
     - layers
     - clock
     - delay outside, max
     - share of the period
   * - ``ingest_valid``, ``ingest_first``, ``ingest_data`` (in),
       ``ingest_ready`` (out)
     - west
     - M4, M6
     - clk
     - 330 ps
     - 45%
   * - ``result_ready`` (in), ``result_valid``, ``result_last``,
       ``result_data`` (out)
     - east
     - M4, M6
     - clk
     - 300 ps
     - 41%
   * - ``ahb_*`` (in and out), ``hresetn`` (in)
     - south
     - M5
     - hclk
     - 1,000 ps
     - 50%
   * - ``tap_tms``, ``tap_tdi`` (in), ``tap_tdo`` (out)
     - south
     - M5
     - tck
     - 5,000 ps
     - 25%
   * - ``scan_in[142:0]``, ``scan_out[142:0]``
     - south
     - M5
     - clk
     - 2,000 ps in shift
     - 20%
   * - ``scan_in[143]``, ``scan_out[143]``
     - south
     - M5
     - hclk
     - 2,000 ps in shift
     - 20%
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - clk
     - held in each mode
     - 20% in the layout's constraints
   * - ``clk``, ``hclk``, ``tck``
     - south
     - M5
     -
     - no budget
     -
   * - ``rst_n``, ``trst_n``
     - south
     - M5
     -
     - bounded inside (see `Resets`_)
     -

``tap_tdo`` changes on the falling edge of ``tck`` and is taken on the next
rising edge, so a quarter period outside still leaves a quarter inside. In
shift mode the ingest, results and AHB ports keep their functional budgets in
nanoseconds. In func and bist mode the scan ports are cut by false paths,
because ``scan_en`` low deselects every scan input.

For reference, every port of ``rcf_fit`` leaves 60% of the period outside
(444.4 ps) and keeps 40% inside (296.3 ps), with the same driver and a 10 fF
load. Every partition input goes straight into a register (``wr_valid`` and
``sweep_start`` also through a gate into ``wr_busy`` and ``sweep_busy``) and
every output comes straight from one.

Modes and test
--------------

=====  ==================================  ===========  =============  ===========
mode   clocks                              ``scan_en``  ``test_mode``  BIST select
=====  ==================================  ===========  =============  ===========
func   clk 740.7 ps, hclk 2 ns, tck 20 ns  0            0              free
shift  clk and hclk 10 ns, tck 20 ns       1            1              free
bist   as func                             0            0              1
=====  ==================================  ===========  =============  ===========

The BIST select is the sequencer's register at ``rcf_top`` and the port
``bist_sel`` at ``rcf_fit``. Change ``scan_en`` and ``test_mode`` only between
shift and capture. Change ``test_mode`` only while every reset is held
asserted, because the bypass of the core reset's synchronizer is an AND-OR
cell without a consensus term, whose output can glitch while its select
changes.

Memory BIST
~~~~~~~~~~~

Shift ``1000`` into the TAP's instruction register and write 1 to bit 0 of
the MBIST register. The run starts once no tile is in flight and takes about
2,600 ``clk`` cycles. March C- runs on all 42 macros at ``clk``, with one
engine in each partition and one at the top. While it runs, ``ingest_ready``
is low and table accesses over AHB get ERROR. Poll the MBIST register (or
``STATUS``) for done and failed. To start another run, write the bit 0 and
then 1.

BIST overwrites the kernel table and clears its valid bit, so reload the
table and set ``TABLE_CTRL`` again afterwards. A tile started before that
carries the table-invalid flag.

Scan
~~~~

In scan shift, hold ``test_mode`` and ``scan_en`` high, hold every reset
asserted and run ``clk`` and ``hclk`` at 10 ns. The block has 144 chains,
32 in each partition (128) and 16 of the top's own. No chain crosses between
clocks.

=================  ===========================  =====  ===============
chains             registers                    clock  flops per chain
=================  ===========================  =====  ===============
``32p`` to         partition ``u_fitp``         clk    310 to 322
``32p + 31``
128 to 142         the top's own                clk    425 to 436
143                the AHB slave                hclk   86
=================  ===========================  =====  ===============

The longest chain holds 436 flops and the shortest 86 (limit 700,
:doc:`specification`, Test). Each scan flop drives the chain from its
inverting ``QN`` output, so the data inverts at each stage. The TAP and the
core reset's synchronizer are not on the chains, and ``test_mode`` takes the
resets straight from their pins.

Outline and pins
----------------

The origin is the die's south-west corner. The figures are those of the
floorplan of run 10 (runs/010_static_drop_closure.rst), and the derivation
of the sizes is in :doc:`specification`, Floorplan and Sizes and margins.

=====================  =====================================  ===========================
figure                 rcf_top                                rcf_fit (for reference)
=====================  =====================================  ===========================
die                    455.22 x 303.48 um                     174.98 x 146.18 um
core                   453.06 x 301.32 um                     172.82 x 143.91 um
signal pins            west and east edges on M4 and M6,      east edge on M4
                       south edge on M5
signal routing         M2 to M7 (clocks M4 to M7)             M2 to M6 (clocks M4 to M6)
power                  rails on M1 and M2, straps on M5 to    rails on M1 and M2, straps
                       M9, bumps on M9                        on M5 and M6, pins on M6
=====================  =====================================  ===========================

The ingest pins sit on the west edge in the channel between ``u_fit0`` and
``u_fit1`` (the channel spans y = 146.18 to 157.30 um), and the results pins on the east edge in
the channel between ``u_fit2`` and ``u_fit3`` (the same span).
Every other pin sits on the south edge of the spine (between the partitions, x = 174.98 to 280.24 um). The partition's pins all lie on its own east edge, which faces
the spine in every orientation, and ``clk`` and the ``coef_`` pins take the
45 um at its north end (in R0).

========  ======================  ===========
instance  lower-left corner (um)  orientation
========  ======================  ===========
u_fit0    0, 0                    R0
u_fit1    0, 157.302              MX
u_fit2    280.238, 0              MY
u_fit3    280.238, 157.302        R180
========  ======================  ===========

The top's abstract blocks M1 to M9 over the whole outline, so plan none of
your wiring over the block.

Power grid
~~~~~~~~~~

The partition's M6 straps are its power pins, 0.416 um wide at a 5.4 um
pitch. The top has M5 and M6 straps at 5.4 um in the spine and M7 straps
0.544 um wide at a 10.8 um pitch in the spine and the channels. Over the
partitions the top routes no signal, and its M7 there carries power alone
in 0.544 um VDD/VSS pairs at a 1.44 um pitch, with a via array at every
crossing with a partition's M6 pins.

M8 (horizontal) and M9 (vertical) carry power only. Their straps are 2 um
wide, the widest the kit allows, in VDD/VSS pairs at a 6.25 um pitch with
1.125 um between the two straps of a pair, and the pairs straddle the bump
rows (M8) and columns (M9).

Bumps
~~~~~

The supply enters at a 9 x 6 bump array at a 50 um pitch on M9, centred on
the die, with VDD and VSS in a checkerboard (27 bumps of each rail). The
first bump (column 0, row 0) is a VDD bump at (27.61, 26.74) um. Column
``c`` and row ``r`` lie at (27.61 + 50c, 26.74 + 50r) um, and a site is VDD
where ``c + r`` is even and VSS where it is odd. The grid below has north at
the top.

==========  =====  =====  ======  ======  ======  ======  ======  ======  ======
y / x (um)  27.61  77.61  127.61  177.61  227.61  277.61  327.61  377.61  427.61
==========  =====  =====  ======  ======  ======  ======  ======  ======  ======
276.74      VSS    VDD    VSS     VDD     VSS     VDD     VSS     VDD     VSS
226.74      VDD    VSS    VDD     VSS     VDD     VSS     VDD     VSS     VDD
176.74      VSS    VDD    VSS     VDD     VSS     VDD     VSS     VDD     VSS
126.74      VDD    VSS    VDD     VSS     VDD     VSS     VDD     VSS     VDD
76.74       VSS    VDD    VSS     VDD     VSS     VDD     VSS     VDD     VSS
26.74       VDD    VSS    VDD     VSS     VDD     VSS     VDD     VSS     VDD
==========  =====  =====  ======  ======  ======  ======  ======  ======  ======

A bump's 16 um pad lands on every M9 strap of its own rail under it, three
straps per bump. The analyses feed each such strap at the bump's centre and
4 um above and below, 243 points per rail. The top's floorplan writes these
points to ``build/rcf_top/power_sources.toml``, and ``signoff/rcf_top.toml``
holds a copy that ``make own-checks`` compares with it.

Note that each die corner holds a bump of one rail only. The bottom corners
have VDD bumps and the top corners VSS bumps, so the other rail reaches each
corner from bumps 50 to 70 um away. The corners therefore hold no macro.

Power and static drop
---------------------

At the virus workload a partition draws 74.36 mW and the whole die
314.61 mW (sign-off ``power``, run 20). The kit's typical Liberty puts each
of the 42 SRAM macros at about 3.8 mW of that.

Static drop at 1.25 times virus power must stay within 3% per rail, which is
2.4% at virus power, shared as 0.8% in a partition and 1.6% at the top. The
sign-off command judges each level's own drop. ``make flat-ir`` copies the
four routed partitions' cells and supply wires into the routed top, loads
each cell at the power of its level's sign-off run and feeds the die at the
bump points above. It gives the die's drop and the top's share of it, which
is the flat drop less the same cell's drop in the partition's own run.

The delivered layouts are release 1.2's routed levels. The top's floorplan
builds every V6 supply array under its M7 full, at the deck's cut spacing on
the arrays' grid, as release 1.1's metal-only ECO did (runs/014_metal_eco.rst);
neither level has an ECO stage. Figures at virus power (run 20,
runs/020_release_1_2.rst; release 1.1's are in runs/015_release_1_1.rst):

=====================================  ===============  ===============  =====  ==========================
figure, at virus power                 VDD              VSS              limit  analysis
=====================================  ===============  ===============  =====  ==========================
partition's own drop                   0.633%           0.514%           0.8%   sign-off ``ir``, rcf_fit
top's drop                             1.379%           1.367%           1.6%   sign-off ``ir``, rcf_top
die, flat                              0.97%            0.88%            2.4%   ``make flat-ir``
top's share of the flat drop           0.80%            0.82%            1.6%   ``make flat-ir``
=====================================  ===============  ===============  =====  ==========================

The sign-off command loads each partition at one node per M6 pin strap, and
the top's worst points are such nodes (``u_fit2`` on VDD, ``u_fit1`` on
VSS). Their drop lies mostly in M8 and M9 between the bumps and the node
and in the V6 array under the node (run 14). M8 and M9 are at the deck's
widest strap with gaps too narrow for another, and M9 carries the bumps, so
the rest of the top's drop stays with the bump plan. If you add a supply
connection over a partition, keep the V6 arrays full: their cuts sit on the
arrays' own grid at 0.048 um spacing.

``make run-pictures`` draws the maps; run 20's are ``runs/r12_rcf_fit_ir_vdd.png``
and ``runs/r12_rcf_fit_ir_vss.png`` (the partition's own drop, scaled to
0.8%), ``runs/r12_rcf_top_ir_*.png`` (the top, 1.6%) and
``runs/r12_die_flat_ir_*.png`` (the die, flat, 2.4%).

1.5 GHz grade
-------------

The 1.5 GHz grade (``rcf_top_g15`` with ``rcf_fit_g15`` under it) builds
the RTL again for clk at 666.6 ps. It stays signed off at release 1.1's RTL
(run 18) and is not released; release 1.2 is the default build. ``make
GRADE=g15 handoff`` writes its views to ``build/g15/handoff/`` in the same
form as release 1.1's. What differs for
integration (runs/018_g15_grade.rst):

- Clock: clk at 666.6 ps in func and bist mode, with the same uncertainty
  (22 ps setup, 8 ps hold) and derates; shift mode, hclk and tck as
  release 1.1.
- Port budgets: the ingest ports leave 297.04 ps outside and the results
  ports 270.04 ps, the same shares of the cycle (44.56% and 40.51%) as
  330 ps and 300 ps at 740.7 ps; the AHB ports 1.0 ns as before. Shift mode
  keeps the functional budgets of the ingest and results ports. Inside, the
  partition keeps 45% of the cycle at its pins (release 1.1: 40%).
- Outline and pins: the abstract's outline and every signal pin (layer and
  shape) equal release 1.1's; ``scripts/pin_plan.py check`` holds the
  grade's hand-off LEF to release 1.1's pins, and release 1.1's LEF passes
  the same check. The bumps and their positions are the same.
- Power at the virus workload: a partition draws 84.6 mW (release 1.1:
  74.95 mW); the whole die 358.12 mW (317.26 mW).
- Static drop at virus power: the grade shares the 2.4% as 0.7% in a
  partition and 1.7% at the top. The partition's own drop is 0.564% (VDD)
  and 0.608% (VSS), the top's 1.570% and 1.556%, each at a partition's load
  node as in release 1.1. The top's V6 arrays over the partitions are full
  (5 x 7 cuts) from the floorplan on. The die's flat drop
  (``make GRADE=g15 flat-ir``) is 1.01% (VDD) and 1.07% (VSS) against
  2.4%, the top's share of it 0.86% and 1.02% against 1.7%.
- Threshold voltage: super-low-Vt cells are 2.9% of the partition's cells,
  5.1% of the top's own and 3.1% over the die (release 1.1: none), low-Vt
  cells 63.9%, 35.3% and 60.9%. At the typical corner the cells' leakage is
  0.090 mW a partition, against 0.045 mW at release 1.1; the memories
  leak 1.29 mW a partition either way.
- Hold: the grade adds a hold ECO on each routed level, and its Vt ECO
  gives back swaps on hold paths below 8 ps. The hand-off views' hold at
  the fast corner is +11.7 ps in the partition and +12.0 ps at the top
  (``make GRADE=g15 handoff-check``).

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/rcf_fit/``
and ``build/handoff/rcf_top/``. They are generated from each level's routed
layout after the threshold-voltage ECO (``build/rcf_fit/eco.odb``,
``build/rcf_top/eco.odb``), are not committed, and you rebuild them from the
repository with the same command.
The top's views are written on the partition's own views, and its netlist
and parasitics instantiate ``rcf_fit`` four times, so read both levels'
views together.

================================  ==================================================
file                              contents
================================  ==================================================
``LEVEL.gds``                     layout, with the SRAMs as outlines and pin labels
                                  (the top's holds the partition's GDS in full)
``LEVEL.lef``                     abstract, with pins and blocked layers
``LEVEL.v``                       netlist, with the physical cells
``LEVEL_slow.lib``,               timing model at each corner (SS, TT and FF cells),
``LEVEL_typical.lib``,            with propagated clocks and without driving cells
``LEVEL_fast.lib``
``LEVEL_slow.spef``,              extracted wires, from the kit's one RC corner with
``LEVEL_typical.spef``,           each corner's Liberty
``LEVEL_fast.spef``
``LEVEL_func.sdc``,               constraints of each mode, flattened, with the
``LEVEL_shift.sdc``,              reference pins measured on the slow corner's wires
``LEVEL_bist.sdc``
``files.txt``                     size and SHA-256 of every view and of the database
================================  ==================================================

``make handoff-check`` reads the views back. It compares each file with its
list, the pins of each abstract with those of its timing models, and the
partition pins that the top's netlist connects with the partition's
abstract. It then links each level's netlist to its views and the kit, reads
its parasitics and constraints, and times it in func mode at every corner
and in shift and bist mode at the slow corner. It fails on any cell or pin
without a timing view, any loaded net without parasitics, a read-back that
does not finish or a missing file, and it writes its table to
``build/handoff/work/check/handoff_check.rpt``. It builds nothing, so run
``make handoff handoff-check`` to build and check in one go.

What was not checked
--------------------

Some results rest on an estimate or a partial check. Allow for these when
you take the block.

* DRC ran on the sign-off command's sample of windows only (54 of 270 in the
  partition and 286 of 1,426 at the top, in run 20). The other
  windows were not checked.
* The kit has no antenna rules, so an antenna count of 0 proves nothing.
* The kit ships no GDS for its SRAMs, so the GDS holds each SRAM as an
  outline with its pin labels only.
* The SRAMs' Liberty has a typical corner only. The SRAM timing at the slow
  and fast corners and the SRAM power rest on that typical model, with the
  derates given under `Clocks`_.
* LVS traces the metal to the pins only. ASAP7 has no LVS deck, so no device
  was extracted.
* The sign-off command's drop model of the top loads each partition at one
  node per M6 pin. The flat analysis (``make flat-ir``) is the die-level
  figure, which gives every instance its own power.
* The 1.5 GHz grade was judged with ``--record`` (run 18), not yet with
  ``--release`` from a clean checkout; the partition's static drop ECO was
  not run on it.
