Dervock-RCF specification
=========================

Dervock-RCF is the calibration fitter of a die-to-database reticle inspection
processor. For every 128 x 128 tile it fits four parameters of the reference
model to the captured image: the edge bias ``b``, the blur width ``s``, the
gain ``g`` and the offset ``o``. The design is built in ASAP7 and runs at
1.35 GHz at the SS corner (0.63 V, 100 C). Four identical fit partitions
(``rcf_fit``, instances ``u_fit0`` to ``u_fit3``) sweep the tile and
accumulate the normal equations. The top level (``rcf_top``) distributes the
tile, holds the kernel table, sums the partitions and solves the 4 x 4 system.

The ports, registers and the results record are given in
:doc:`interface`. The solver's arithmetic is given in :doc:`solver`. The
review of the plan is kept in :doc:`design_review`.

.. contents::
   :local:
   :depth: 1

Model and fit
-------------

For every pixel the model predicts

.. math::

   M = g \cdot \bigl(K(s) * R + b \cdot (K(s) * E)\bigr) + o

where ``R`` is the rendered reference, ``E`` the rendered edge map, ``C`` the
captured image and ``K(s)`` the 5 x 5 blur kernel at blur width ``s``. The
fitter runs four damped Gauss-Newton iterations per tile, starting from the
parameters held in the start registers (``PARAM_B`` to ``PARAM_O``).

The kernel is symmetric, so it has six distinct coefficients, one for each
tap class:

=========  ======================  ====
class      taps (dx, dy)           taps
=========  ======================  ====
``c00``    (0, 0)                  1
``c01``    (±1, 0), (0, ±1)        4
``c11``    (±1, ±1)                4
``c02``    (±2, 0), (0, ±2)        4
``c12``    (±1, ±2), (±2, ±1)      8
``c22``    (±2, ±2)                4
=========  ======================  ====

A lane first adds the pixels of each class (the class sum ``S``, unsigned 11
bits) and then multiplies each class sum once by its coefficient.

Per output pixel a lane forms these quantities. Every one is an exact integer
operation followed by the stated rounding and saturation. ``sat18`` clips to
the signed 18-bit range -131072 to 131071. ``>>`` is an arithmetic shift, so
``(x + 2048) >> 12`` rounds half up.

===========  ==============================================================  ==============
quantity     definition                                                      format
===========  ==============================================================  ==============
``A``        ``sat18((sum_c K_c * S_c(R) + 2048) >> 12)``                    s18, 8 frac
``D``        ``sat18((sum_c K'_c * S_c(R) + 2048) >> 12)``                   s18, 8 frac
``B``        ``sat18((sum_c K_c * S_c(E) + 2048) >> 12)``                    s18, 8 frac
``P``        ``sat18(A + ((b * B + 2048) >> 12))``                           s18, 8 frac
``r``        ``sat18(256 * C - ((g * P + 2048) >> 12) - o)``                 s18, 8 frac
===========  ==============================================================  ==============

``K`` is the kernel and ``K'`` its derivative by one table step, both signed
21 bits with 20 fraction bits. At the lanes ``b`` and ``g`` are signed 18
bits with 12 fraction bits and ``o`` is signed 18 bits with 8 fraction bits.

Each partition accumulates 14 sums over its 32 x 128 pixels, exactly, in
signed 48 bits. They are read out in this order:

=====  ========  =============  =====  ========  =============
index  sum       fraction bits  index  sum       fraction bits
=====  ========  =============  =====  ========  =============
0      ``BB``    16             7      ``D``     8
1      ``BD``    16             8      ``P``     8
2      ``BP``    16             9      ``Br``    16
3      ``DD``    16             10     ``Dr``    16
4      ``DP``    16             11     ``Pr``    16
5      ``PP``    16             12     ``r``     8
6      ``B``     8              13     ``rr``    16
=====  ========  =============  =====  ========  =============

A product of two s18 values is at most 2^34 in magnitude, and a partition
adds 4,096 of them, so a sum is at most 2^46 in magnitude and never wraps.
The top adds the four partitions in 50 bits and converts each total to FP32,
rounding to nearest even, and scales it by 2^-16 or 2^-8 exactly.

The top forms the normal equations ``N = J'J`` and the right-hand side
``J'r`` with the Jacobian ``J = (g*B, g*D, P, 1)`` for ``(b, s, g, o)``:

=======  =======  =======  =======  ==========
``b``    ``s``    ``g``    ``o``    right side
=======  =======  =======  =======  ==========
g²·BB    g²·BD    g·BP     g·B      g·Br
         g²·DD    g·DP     g·D      g·Dr
                  PP       P        Pr
                           16384    r
=======  =======  =======  =======  ==========

The diagonal is damped to ``N_ii * (1 + lambda) + eps_i``, with ``lambda``
and the four floors ``eps_i`` taken from registers. The system is solved by
Cholesky in FP32. A pivot that is not a number, at or below zero, or at or
below its floor gives its parameter a zero step and sets that parameter's
pivot flag. The step of a failed pivot is exactly the step of the reduced
system without that parameter. The exact sequence of FP32 operations, the
reciprocal square root and the rounding are given in :doc:`solver`.

The blur-width column leaves out ``g * b * (K' * E)``, because the lanes
form only the three convolutions ``K*R``, ``K'*R`` and ``K*E``. The fit
therefore settles where these shortened normal equations hold, which is not
the least-squares point when ``b`` is not zero. The reference model measures
the difference on the test tiles (``model/bias_report.py``).

Parameters and their conversion
-------------------------------

The four parameters are FP32 values. ``s`` counts table steps.

At the start of every iteration the top converts ``b``, ``g`` and ``o`` to
the lanes' fixed-point formats: the value is scaled by 2^12 (``b``, ``g``) or
2^8 (``o``), rounded to the nearest integer with ties to even, and clipped
to s18. NaN converts to zero. The converted value is written back as the
exact FP32 value of the fixed-point number, and this written-back value is
used to scale the sums (``g``) and as the base of the update. A clip or a
NaN sets the saturation flag. A parameter that is out of the lanes' range
therefore does not drift: every iteration fits the step from the value that
the lanes used.

The table step is ``n = round(s)``, ties to even. When ``s`` is NaN or
``n`` lies outside 0 to 255, ``n`` is set to the nearest end (0 for NaN),
``s`` is set to ``n``, the clamp flag is set, and in that iteration's solve
the blur-width pivot is forced to fail, so ``ds = 0`` and the other three
parameters get the step of the reduced system.

After the solve the parameters become

* ``b = b_w + db``, ``g = g_w + dg``, ``o = o_w + do``, where ``_w`` marks
  the written-back value;
* ``s = n + ds``, where ``n`` is the step that the lanes used.

The record carries the parameters after the fourth update, unconverted.

Start values, ``lambda`` and the floors live in the core clock domain. A tile
copies all nine of them in the cycle that accepts its first beat
(``ingest_first`` with ``ingest_valid`` and ``ingest_ready``) and uses that
copy for all four iterations. A register write that arrives while a tile is
in flight takes effect from the next tile. A reset of the AHB clock domain
alone does not touch the copy or the registers.

Tile stream
-----------

A tile is 3,136 beats of 128 bits on the ingest port. ``ingest_first`` marks
its first beat. A reference-and-edge beat holds eight pixel pairs of one row:
bits ``16i+7:16i`` are reference pixel ``i`` and bits ``16i+15:16i+8`` edge
pixel ``i``. Beat ``j`` of a row holds columns ``8j`` to ``8j+7``.

1. Outer halo rows, 64 beats: for ``j`` in 0 to 15, rows -2, -1, 128 and 129,
   beat ``j``.
2. Tile rows, 2,048 beats: for ``i`` in 0 to 31, for ``j`` in 0 to 15, for
   ``p`` in 0 to 3, row ``32p + i``, beat ``j``.
3. Captured pixels, 1,024 beats of 16 pixels in raster order (bits
   ``8k+7:8k`` are column ``16m + k`` of beat ``m`` of a row).

Partition ``p`` holds stripe rows 0 to 35, which are tile rows ``32p - 2``
to ``32p + 33``. Rows -2, -1, 128 and 129 exist only in the stream. Tile rows
``32p - 2`` and ``32p - 1`` (``p`` > 0) go to partition ``p - 1`` as stripe
rows 32 and 33 and to partition ``p`` as stripe rows 0 and 1 in the same
cycle; rows ``32p + 32`` and ``32p + 33`` likewise. In this order a partition
receives at most two reference-and-edge beats in any four cycles, and a bank
at most one. Captured beats go to one partition at a time, 256 in a row, and
its captured macro takes one a cycle.

A second ``ingest_first`` before the 3,136th beat of a tile is a restart
error. The partial tile is dropped without a record, the error counter
``ERR_COUNT`` is incremented, and the new tile is accepted from that beat on,
once every bank has finished its writes (``ingest_ready`` stays low until
then). The record of the new tile has the restart flag set. A beat other
than the first of a tile with ``ingest_first`` low and no tile open is
dropped and counted the same way.

Memories
--------

Each partition holds nine 256 x 32 banks (``fakeram7_256x32``) for reference
and edge pixels and one 256 x 128 macro (``fakeram_256x128``) for captured
pixels. The top holds two 256 x 128 macros for the kernel table.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - memory
     - word
     - address
   * - bank ``t mod 9``
     - columns ``2w`` and ``2w+1`` of stripe row ``t``, reference in bits
       7:0 and 23:16, edge in 15:8 and 31:24
     - ``(t div 9) * 64 + w`` for stripe row ``t``, ``w`` = column / 2
   * - captured
     - 16 pixels of one row, column ``16m + k`` in bits ``8k+7:8k``
     - ``(row mod 32) * 8 + column / 16``
   * - table K
     - six K coefficients, class ``c`` in bits ``21c+20:21c``, 127:126 zero
     - table step ``n``
   * - table K'
     - the six K' coefficients, same layout
     - table step ``n``

Any five consecutive stripe rows lie in five different banks, so the window
reads one word from each of five banks in a cycle. Every macro sits behind a
wrapper (``rcf_sram_256x32``, ``rcf_sram_256x128``) whose multiplexer
selects the BIST engine's inputs. The select changes only while every chip
enable of that level is low. The kit's behavioural models OR a write into the
old word, so the project simulates its own models in ``rtl/sim``.

Partition sweep
---------------

A sweep computes the 14 sums over stripe rows 2 to 33 (the partition's 32
tile rows) and all 128 columns. For an output pixel the 5 x 5 window takes
stripe rows ``t - 2`` to ``t + 2``. A column outside 0 to 127 repeats the
edge column of the same row. Rows come from the stripe, including the halo
rows.

With ``LANES = 2`` the two lanes take two adjacent pixels (even column in
lane 0) in every cycle, so a row takes 64 cycles. The window reads one word
(two columns) from each of five banks per cycle and rotates the nine banks
onto the five window rows in the macro read cycle. With ``LANES = 1`` one
lane takes one pixel per cycle and a row takes 128 cycles. The captured
macro is read once per 16 pixels.

After the last pixel has left the lanes, the lane sum adds the lanes'
accumulators and returns the 14 sums on ``acc_data``, one per cycle in index
order, with ``acc_valid``. Every partition starts its sweep in the same cycle
and returns its sums in the same cycles.

Coefficient broadcast
---------------------

A table read returns 252 bits of coefficients one cycle after the address is
applied. The broadcast registers them at the table, again in the spine and at
the partition's input, and each lane loads its own copy from there. Every
lane register therefore holds the new coefficients at most 5 cycles after the
cycle in which the table read was issued (the specification's limit). The
coefficients and the lane parameters are static during a sweep.

Sequencer
---------

The sequencer runs one tile at a time:

=====================================  ============================
phase                                  cycles at two lanes, at most
=====================================  ============================
load, 3,136 beats at one a cycle       3,200
table step from ``s``                  15
table read to every lane register      5
sweep, 32 rows of 64 cycles            2,080
reduce, 14 sums of four partitions     30
solve and parameter update             170
one iteration                          2,300
tile, load and four iterations         12,400
=====================================  ============================

The macros hold one stripe, so the next tile's first beat is accepted once
the last sweep of the current tile has ended. While the fourth solve and the
record run, the next tile loads.

These figures are limits. The exact counts of the design are given in
"Control details", "Iteration timing".

Results record
--------------

Each tile produces a two-beat record on the results port, described in
:doc:`interface`. The record holds in its register while ``result_ready``
is low. The sequencer does not start a tile's fourth solve before the
previous record has left, so records never overtake or overwrite each other.

Memory BIST
-----------

The TAP requests memory BIST. The sequencer grants the request only while no
tile is in flight (no beat of an open tile accepted, no iteration running, no
record waiting). While BIST runs, ``ingest_ready`` is low and table accesses
over AHB get an ERROR response. March C- runs on all 42 macros at ``clk``,
one engine per partition and one at the top, all started in the same cycle.
BIST clears the table-valid bit. A tile that starts while the table is not
valid is fitted from whatever the table holds and its record has the
table-invalid flag set.

Clocks
------

=========  ======  ============  ====================  =========================
clock      port    period        uncertainty           relation
=========  ======  ============  ====================  =========================
core       clk     740.7 ps      22 ps setup, 8 ps     
                                 hold
AHB        hclk    2.0 ns        40 ps                 asynchronous to clk
TAP        tck     20 ns         40 ps                 asynchronous to clk, hclk
=========  ======  ============  ====================  =========================

In scan shift mode ``clk`` and ``hclk`` run at 10 ns.

Resets
------

=======  ======  ============================================  ==================
reset    domain  effect                                        minimum length
=======  ======  ============================================  ==================
rst_n    clk     clears the core, partitions and the clk side  8 hclk periods
                 of both crossings                             (16 ns)
hresetn  hclk    clears the AHB slave and the hclk side of     8 hclk periods
                 its crossing                                  (16 ns)
trst_n   tck     TAP to Test-Logic-Reset, BIST request         2 tck periods
                 dropped                                       (40 ns)
=======  ======  ============================================  ==================

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in ``clk``. The partitions take the synchronized core reset as
a synchronous reset. ``hresetn`` rises just after a rising edge of ``hclk``,
as AHB-Lite requires, so the AHB slave takes it straight from the pin as a
synchronous reset and takes a transfer at the first rising edge after the
release. ``trst_n`` resets the TAP asynchronously, as IEEE 1149.1 requires.
Its release needs no synchronizer in ``tck``, because ``tap_tms`` is high
while ``trst_n`` rises, and the controller then stays in Test-Logic-Reset
whichever edge first sees the release. Every register but the core reset's
synchronizer and the TAP is reset synchronously, because no scan flop has an
asynchronous reset.

With ``test_mode`` high the core reset's synchronizer is bypassed, so that
the tester controls every reset directly. The bypass is a kit AND-OR cell
(``AO22x1_ASAP7_75t_R``) rather than a multiplexer in RTL, because synthesis
built the multiplexer with a consensus term through which the raw reset
reached the registers with ``test_mode`` low. The cell has no such term, so
``test_mode`` must change only while every reset is held asserted.

Each side of a crossing is cleared by its own reset and by the synchronized
reset of the other side, so a reset of one domain alone neither hangs nor
replays a transfer. While the core is in reset, the AHB slave answers every
core-side address with an ERROR response, and ``ingest_ready`` and
``result_valid`` are low. The slave still answers with ERROR for up to 2
``clk`` and 2 ``hclk`` periods after ``rst_n`` rises, because the release
passes a synchronizer in each clock. An AHB access that is waiting for the
core when the core reset arrives ends with an ERROR response. A core reset
alone clears the registers, the table-valid bit and any tile in flight; a
record that was waiting is lost. The kernel table keeps its words, except
after a BIST run that the reset cuts short. A ``TABLE_WRITE`` that the reset
meets may already have written its step, although it ends with ERROR.

Modes
-----

=====  ==================================  ==============================
mode   clocks                              held by case analysis
=====  ==================================  ==============================
func   clk 740.7 ps, hclk 2 ns, tck 20 ns  ``scan_en`` = 0, ``test_mode`` = 0
shift  clk and hclk 10 ns, tck 20 ns       ``scan_en`` = 1, ``test_mode`` = 1
bist   as func                             BIST select = 1
=====  ==================================  ==============================

At ``rcf_fit`` the BIST select is the port ``bist_sel``; at ``rcf_top`` it is
the sequencer's BIST select register.

In capture (``test_mode`` high, ``scan_en`` low) every register takes its
functional input and each reset comes straight from its pin.

Test
----

Every register but the core reset's synchronizer and the TAP is a mux-D
scan flop (ASAP7 ``SDFHx1``, whose ``QN`` output inverts the chain). The
flops are swapped in after the floorplan and stitched by location after
global placement, with separate chains for each clock, so that no chain
crosses between clocks.

========  ======  ==========================  ===================================
level     chains  ports                       flops per chain
========  ======  ==========================  ===================================
rcf_fit   32      ``scan_in[31:0]``           310 to 322 (10,292 flops)
rcf_top   16      ``scan_in[143:128]``        425 to 436 on clk (15 chains), 86
                                              on hclk (chain 143)
========  ======  ==========================  ===================================

No chain holds more than 700 flops. Partition ``p``'s chains go straight to
the top's ports ``32p`` to ``32p + 31``. Memory BIST runs March C- on all 42
macros at ``clk``, as described above.

Timing exceptions
-----------------

The constraints in ``constraints/`` time each level in the three modes
above. Each mode's SDC sources the clocks, the port budgets and, at the
top, the TAP, crossing and reset files, and the functional and BIST modes
add ``scan_off.sdc``. Every exception in these files has its reason in a
comment right above it, and you must give a new one its reason the same
way, because the sign-off command's ``exceptions`` check fails an exception
without one.

An exception between two clocks or from an asynchronous reset keeps a
bound. It is a ``set_max_delay -ignore_clock_latency`` with the hold check
dropped by ``set_false_path -hold``, never a full false path or a clock
group. The sign-off command's ``crossings`` check finds in the netlist the
scheme that each ``[[crossing]]`` of ``signoff/rcf_top.toml`` names for
such a path (synchronizer, qualified or reset), and its ``constrained``
check requires the bound. The same check requires that ``scan_en``, the
layout's inserted enable, is not held at one value in every mode. A false
or multicycle path inside one clock has no bound, so it must be proven, by
a script in ``make check`` or by a testbench assertion.

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 18 20 14

   * - exception
     - file
     - modes
     - effect
     - reason
     - checked by
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``rcf_fit/func.sdc``, ``rcf_top/func.sdc``
     - func
     - every scan flop takes its D input, the core reset passes its
       synchronizer
     - the capture paths are timed alone
     - shift mode times the other value (sign-off ``constrained``),
       ``scripts/scan_ports.py``
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``rcf_fit/shift.sdc``, ``rcf_top/shift.sdc``
     - shift
     - every scan flop takes its SI input, the core reset bypasses its
       synchronizer
     - the chains are timed from flop to flop
     - func mode times the other value (sign-off ``constrained``)
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``rcf_fit/bist.sdc``, ``rcf_top/bist.sdc``
     - bist
     - as in func
     - BIST runs with every scan flop on its functional input
     - shift mode times the other value (sign-off ``constrained``),
       ``scripts/scan_ports.py``
   * - ``set_case_analysis 1`` on the port ``bist_sel``
     - ``rcf_fit/bist.sdc``
     - bist
     - every SRAM wrapper passes the BIST engine's inputs
     - the engine's paths into the macros are timed, and the select
       changes only while every chip enable is low
     - func mode leaves the select free
   * - ``set_case_analysis`` on the output of ``u_sequencer.bist_select``
       (1, or 0 on a ``QN`` pin)
     - ``rcf_top/bist.sdc``
     - bist
     - every SRAM wrapper and partition takes the BIST select
     - as for ``bist_sel``
     - func mode leaves the select free
   * - ``set_max_delay`` of one ``clk`` period from ``hclk`` to ``clk``
       and from ``clk`` to ``hclk``, with ``set_false_path -hold``
     - ``rcf_top/crossings.sdc``
     - all
     - bounds the AHB crossing and drops its hold check
     - the request and acknowledge toggles and each side's reset state
       pass two-stage synchronizers, the request fields and the response are
       held until the toggle has crossed, and the clocks have no phase
       relation
     - sign-off ``crossings`` and ``constrained``
   * - ``set_max_delay`` of one ``clk`` period from ``tck`` to ``clk``
       and from ``clk`` to ``tck``, with ``set_false_path -hold``
     - ``rcf_top/tap.sdc``
     - all
     - bounds the TAP crossing and drops its hold check
     - the BIST request, the TAP reset and the BIST status bits pass
       two-stage synchronizers, and the clocks have no phase relation
     - sign-off ``crossings`` and ``constrained``
   * - ``set_max_delay`` from ``rst_n`` (one ``clk`` period) and
       ``trst_n`` (10 ns), with ``set_false_path -hold``
     - ``rcf_top/resets.sdc``
     - all
     - bounds each asynchronous reset port and drops its hold check
     - ``rst_n`` is released through ``rcf_reset_sync``, ``trst_n``
       resets the TAP with ``tap_tms`` high and reaches the core through a
       synchronizer, and neither port has a clock
     - sign-off ``crossings`` and ``constrained``
   * - ``set_false_path -from [get_ports scan_in*]``
     - ``rcf_top/scan_off.sdc``
     - func, bist
     - cuts every path from the 144 scan inputs
     - ``scan_en`` = 0 deselects the SI input of every scan flop
     - ``scripts/scan_ports.py``
   * - ``set_false_path -to [get_ports scan_out*]``
     - ``rcf_top/scan_off.sdc``
     - func, bist
     - cuts every path into the 144 scan outputs
     - no functional path uses them
     - ``scripts/scan_ports.py``

The two false paths of ``scan_off.sdc`` are the only exceptions inside one
clock. The scan ports are timed against ``clk``, except ``scan_in[143]`` and
``scan_out[143]``, which belong to the ``hclk`` chain and are timed against
``hclk``. In shift mode neither false path applies, and the ports keep their
budget of 20% of the period on each side. ``scripts/scan_ports.py`` proves
both false paths on the routed netlists of both levels, following each
partition's ports into the partition's own netlist. It passes only when all
of these hold:

* Every ``scan_in`` port reaches, through buffers and inverters alone, only
  SI pins of scan flops, and at least one.
* Every ``scan_out`` port is driven, through buffers and inverters alone,
  by the output of one scan flop.
* Between a partition's ``scan_out`` pin and the top's port, every net
  drives nothing but the chain. Inside the level of the last flop, the
  flop's own functional loads may share a buffer with the chain, because
  repair buffers the flop's output as a whole. They add no path to the
  port.
* Every SE pin of every scan flop, and every partition's ``scan_en`` pin,
  is driven from the ``scan_en`` port through buffers alone, so case
  analysis on ``scan_en`` holds every SE pin at 0.

The check runs with ``make own-checks`` and ``make check`` (check
``scan-ports``), after routing. It also fails on a netlist line it cannot
parse, on a cell without a LEF or netlist, and on a missing file.

Floorplan
---------

The partition's core is sized from its synthesized netlist with the scan
flops already in place, at 62% utilization and a width of 1.2 times its
height. The nine banks and the captured macro stand in one row, flush with
the north core edge, in pairs whose pins face a shared 10.8 um channel. From
west to east the pairs are bank 8 and the captured macro, then banks 0 and
1, 2 and 3, 4 and 5, 6 and 7. Each pair starts a whole number of M5 strap
pitches (5.4 um) after the first, so that every channel holds two strap
pairs of each rail. The window logic and the lanes lie south of the row, and
the east edge holds every signal pin. ``clk`` and the ``coef_`` pins take
the north end of that edge. Signals route on M2 to M6.

The row stands on the north edge because of the die's supply. In every
orientation at the top, the partition's south-west corner is a die corner,
which the bumps feed worst, and its north edge faces the die's horizontal
centre line. The ten macros draw about 38 mW of the partition's 74 mW, and
with five banks and the captured macro in the south-west corner the die's
corners dropped up to 2.70% against 2.4% (runs/009_fresh_build_and_flat_drop.rst).

The top is a 3:2 rectangle. The four partitions stand against the west and
east die edges, two on each side, and the spine between them holds the top's
logic with the two table macros at its centre.

========  ==========  ===========  =============================================
instance  place       orientation  tile rows
========  ==========  ===========  =============================================
u_fit0    south-west  R0           0 to 31
u_fit1    north-west  MX           32 to 63
u_fit2    south-east  MY           64 to 95
u_fit3    north-east  R180         96 to 127
========  ==========  ===========  =============================================

The north and south partitions of each side are 11.1 um apart, and the
ingest bus (west) and the results bus (east) run in these channels to the
spine. The die's height is the smallest whole number of rows that holds two
partitions and at least 10.2 um between them and keeps the mirrored north
partitions' M4 pins on the top's M4 tracks (pitch 0.048 um, offset
0.012 um). That holds where the height less 0.024 um is a whole number of
track pitches. Every gap that holds no logic is at most 12 um. AHB, TAP, scan, clock
and reset pins sit on the south edge of the spine. The top routes signals to
M7.

The partition's power grid has M1 and M2 rails and M5 and M6 straps at the
kit's pitch of 5.4 um. The partition's M6 straps are its power pins, 0.416 um
wide, so that each crossing with a top M7 strap takes a via array of ten
cuts, against six on a 0.288 um strap. The top
has the same rails and M5 and M6 straps in the spine, M7 straps at a 10.8 um
pitch in the spine and the channels, and M8 and M9 straps up to a VDD/VSS
bump array at a 50 um pitch in a checkerboard (9 x 6 bumps). Over the
partitions, where the top routes no signal, M7 carries power alone: 0.544 um
straps (the widest in the layer's width table) in VDD/VSS pairs at a 1.44 um
pitch, with a via array at every crossing with a partition's M6 pins and
with the M8 straps. One pair straddles each partition's centre line, so that
every M6 pin is tapped within 0.4 um of its middle. M8 and M9 are power layers only, with 2 um straps (the widest the
kit allows) in pairs at a 6.25 um pitch, because their sheet resistance
(0.4 ohm a square) would else dominate the drop from the bumps to the
partitions. A bump's 16 um pad lands on every strap of its own net under it.
Static drop at 1.25 times virus power must stay within 3% per rail; drop is
linear in the load, so that is 2.4% at virus power, shared as 0.8% in a
partition and 1.6% at the top. Each SRAM counts at 3 mW or more: the kit's
Liberty gives every macro about 3.8 mW at the virus workload, and that
figure is used.

Note that every corner of a checkerboard holds a bump of one rail only. The
bottom corners of this die have VDD bumps and the top corners VSS bumps, so
the other rail reaches each corner from bumps 50 to 70 um away, over M8 and
M9. No assignment does better there, because in a checkerboard both
neighbours of a corner bump already belong to the other rail. The corners
therefore hold no macro (runs/010_static_drop_closure.rst).

The two table macros face a 21.6 um pin channel at the die centre. In a
10.8 um channel the cells between them dropped 2.3% with the straps at twice
the kit's pitch.

Sizes and margins
-----------------

The figures below come from the synthesis and placement runs of the commit
that runs/runs.rst names.

==========================  ================  ================
figure                      rcf_fit           rcf_top (own)
==========================  ================  ================
cells after synthesis       72,396            28,008
registers                   10,292            6,685
core at the floorplan       172.8 x 143.9 um  453.1 x 301.3 um
die                         175.0 x 146.2 um  455.2 x 303.5 um
utilization at floorplan    62.5%             n/a
==========================  ================  ================

A lane synthesizes to about 28,000 cells, so the partition comes to 72,396
cells with ``LANES = 2`` and would come to about 44,000 with one lane. Two
lanes are therefore built, 2,600 cells below the planned 75,000. The top's
own logic is 28,008 cells, 20% below the plan's estimate of 35,000: the
solver takes about 16,600 cells, and control, crossings, the broadcast and
the write buses the rest. Nothing was added or removed to meet either
estimate.

The top's width is two partitions and the spine, 2 x 175.0 + 105.3 =
455.2 um, and its height two partitions and the channel, 2 x 146.2 + 11.1 =
303.5 um, which is 3:2.

After routing, a threshold-voltage ECO swaps the cells of every path within
10 ps of the clock at the slow corner from regular to low Vt, and on paths
that still fail from low to super-low Vt. The twins share footprint and
pins, so no wire changes. In run 8 it took the partition from +2.7 to
+10.0 ps (421 cells to low Vt) and the top from -18.9 to +10.1 ps (36 cells
to low and 83 to super-low Vt, 0.2% of the top's cells).

Synthesis aims at 92% of the clock period, because the placed wires of the
top took about 60 ps more than the synthesis estimate. A partition's port
budgets leave 60% of the period (444 ps) to the top, because every partition
input goes straight into a register (``wr_valid`` and ``sweep_start`` also
through a gate into ``wr_busy`` and ``sweep_busy``) and every output comes
straight from one.

Targets
-------

These targets are the specification's. The sign-off command checks timing,
power and layout; the project's own scripts check the rest.

=============================================  ==================  ==============================
target                                         limit               checked by
=============================================  ==================  ==============================
SLVT cells, per level and overall              at most 32%         ``scripts/vt_share.py``
clock insertion delay over all levels          at most 650 ps      ``scripts/flat_check.py``
clock skew over all registers of all levels    at most 120 ps      ``scripts/flat_check.py``
static IR drop per rail, partition             at most 0.8%        sign-off
static IR drop per rail, top                   at most 1.6%        sign-off
static IR drop per rail, flat die              at most 2.4%        ``scripts/flat_ir.py``
top's share of the flat drop, per rail         at most 1.6%        ``scripts/flat_ir.py``
table read to every lane register              at most 5 cycles    ``scripts/coef_latency.py``
tile load, workload                            3,200 cycles        bench goal
longest iteration, workload                    2,300 cycles        bench goal
tile, workload                                 12,400 cycles       bench goal
scan chain length                              700 flops           ``scripts/check_floorplan.py``
=============================================  ==================  ==============================

RTL freeze
----------

This section describes releases 1.0 and 1.1 (up to commit 249b79c);
`Release 1.2`_ names the RTL of the current release.

The RTL was first frozen at commit df4b84b, after the changes that the first
whole sign-off runs called for (runs/008_first_signoff.rst): the reset
synchronizers' test bypass became a kit cell (crossing check), and the
write-port checks moved from the RTL into the partition's unit bench
(gate-level runs from a random start). One change followed (row F3 of
doc/design_review.rst): the lane sum readout holds its index on the last
sum, so that no reachable read leaves an array's range. The RTL was frozen
again at the database freeze (commit 79fe749). A later change of the RTL
needs a reason from a report, a review or a failing test, entered in
doc/design_review.rst.

After release 1.1 the RTL changed at four ports, each for a failing case
(rows C1 to C4 of doc/design_review.rst): the AHB slave's reset, the TAP's
reset, the TAP's BIST status and the partition's busy outputs
(`Release 1.2`_).

After the freeze, the SRAM simulation models in ``rtl/sim`` gained a
stuck-at fault that a plusarg switches on, for the bench's BIST failure
check (commit bc9af10). They are not synthesized, and the design's RTL did
not change.

The die outlines that the 62% starting utilization gave are
174.98 x 146.18 um for ``rcf_fit`` and 455.22 x 303.48 um for ``rcf_top``
(the ASAP7 coordinates of the routed DEFs, origin at 0, 0). At the first
freeze they were 175.41 x 146.54 um and 456.08 x 304.02 um. The partition
shrank with the lane sum change, and the top with the die height that keeps
the mirrored partitions' pins on track.

Database freeze and static drop ECO
-----------------------------------

This section describes releases 1.0 and 1.1 (up to commit 249b79c).

The database was frozen at commit 79fe749: ``make`` at that commit rebuilt
the routed layouts ``build/rcf_fit/eco.odb`` and ``build/rcf_top/eco.odb``
(after the threshold-voltage swap), which the whole sign-off runs of
``signoff/rcf_fit.toml`` and ``signoff/rcf_top.toml`` judged. Commits up to
249b79c left the RTL, the constraints and the flow's scripts up to those
layouts as they were.

The static-drop hot spots were then cleared as an ECO on those layouts
(``eco/``, ``eco/README.rst``). It took the hot windows from the frozen
layouts' sign-off drop maps, added power straps and their vias there, moved
leaf clock buffers that stood together in a window, routed the nets that the
new shapes cut again and closed timing again, at both levels; the top read
the partition's views written from its ECO layout. The ECO's layouts,
``build/rcf_fit/ir_eco.odb`` and ``build/rcf_top/ir_eco.odb``, were release
1.0's final ones (release 1.1 kept the partition's), and the hand-off views
of those releases were written from the final layouts. Each
level's ECO has its own sign-off configuration, ``signoff/rcf_fit_eco.toml``
and ``signoff/rcf_top_eco.toml``, with the same locked limits, a
``[frozen]`` table that names the frozen layout and what the ECO keeps
(logic, ports, pins and their order, outline, placement and clock tree; at
the top M9 and the bumps as well), and the ECO's targets as goals: the worse
rail's static drop below the frozen layout's figure, and no cell removed.
Any RTL or bench change that an ECO needed was a patch in ``eco/`` applied
to a copy.

At the top, the sign-off command loads each partition at one node on each of
its M6 pin straps, and the top's worst point on each rail lay on such a
node. Its drop lay in M8 and M9 between the bumps and the node and in the
V6 array under it (runs/010_static_drop_closure.rst), which no strap over
the top's own cells changes, while M9 and the bumps were frozen and M8 was
already at its widest straps at the bump pitch. The top's ECO therefore
worked on the hot windows of its own cells, and its gain was measured by the
flat analysis of the die (``make flat-ir-eco`` at commit 249b79c): each
rail's drop of the die and the top's share had to come out below the frozen
layouts' flat figures.

Release 1.0 is commit 4c566ac. Its one ``make signoff`` from a clean
checkout (runs/013_release.rst) rebuilt the frozen layouts with the check
lines and figures of the freeze's own sign-off runs, ran the ECO and judged
the ECO levels with ``--release``.

Metal-only ECO
--------------

This section describes release 1.1 (up to commit 249b79c).

The top's worst sign-off drop lay on the partitions' load nodes, and part
of it in the V6 arrays between the partitions' M6 power pins and the top's
M7 straps over them. The power grid built those arrays with two columns of
cuts across the 0.544 um strap (cut pitch 0.34 um), where seven fit at the
deck's 45 nm cut spacing. A second, metal-only ECO on the static drop ECO's
top (``make metal-eco`` at commit 249b79c, ``eco/README.rst``) replaced
every such array of the top by the full one. Each new array kept the metal
of the old one on M6 and M7, so no cell, no wire of a signal and no other
layer changed. M7 over
the partitions is already at the layer's widest strap (0.544 um) and
carries no signal, and the M8 and M9 straps stand at the deck's largest
width (2 um) with 1.125 um gaps, where a new strap would need 1 um on both
sides, so neither layer can take more metal without moving a bump.

The ECO has its own sign-off configuration,
``signoff/rcf_top_metal_eco.toml``, with the same locked limits, a
``[frozen]`` table that starts from the static drop ECO's top and keeps
every cell in its place and every layer but M6, V6 and M7 (the check
counts a via array as a shape of its metal layers; the ECO keeps their
metal, runs/014_metal_eco.rst), and three goals: no cell added, removed
or resized, and the worse rail's drop at 1.46% or less, below both rails'
figures of release 1.0's final top (1.470% VDD and 1.461% VSS). Its layout
was release 1.1's final top.

Release 1.1 (runs/015_release_1_1.rst) signed off the partition's static
drop ECO and the metal-only ECO's top with ``--release``; the top's drop was
1.391% on VDD and 1.379% on VSS.

Release 1.2
-----------

Release 1.2 takes the RTL of rows C1 to C4 of doc/design_review.rst. Its
changes add and rewire logic at four ports, which has no metal-only form,
so both levels are laid out again from synthesis rather than changed by ECO.
They keep release 1.1's outlines and pins (``flow/pins/``). The top's
floorplan builds every V6 supply array under its M7 full, as release 1.1's
metal-only ECO did, the clock trees use low-Vt buffers, and a hold ECO and
the threshold-voltage ECO close each routed level (``flow/release.mk``).
The routed levels are the final layouts: ``signoff/rcf_fit.toml`` and
``signoff/rcf_top.toml`` judge them with ``--release``, and the hand-off
views are written from them. The static drop ECO and the metal-only ECO
above are release 1.1's and run at its commit 249b79c.

Speed grades
------------

Release 1.2 runs clk at 1.35 GHz (740.7 ps) and is the default build. The
1.5 GHz grade is signed off on release 1.1's RTL and bench (run 18); built
from release 1.2's RTL it misses timing (runs/020_release_1_2.rst), so it
is not released. The grade builds the RTL and bench at 666.6 ps in the func and bist
modes, as levels ``rcf_fit_g15`` and ``rcf_top_g15`` with their own locked
limits (``signoff/rcf_fit_g15.limits.toml``, ``signoff/rcf_top_g15.limits.toml``)
and sign-off configurations (``signoff/rcf_fit_g15.toml``,
``signoff/rcf_top_g15.toml``). Shift, hclk and tck, the uncertainties, the
corners, the cell ceilings, the routing layers, the cycle goals and the
outlines are release 1.1's. The grade is a drop-in replacement: the top's
outline and pins equal release 1.1's, and so do the cycle counts and the
coefficient latency, since the RTL is the same.

``make GRADE=g15`` builds the grade in ``build/g15`` from the settings of
``flow/grades/g15.mk``; ``make signoff-g15`` is its whole sign-off. The
grade's values reach the constraints as variables, which the grade's
sign-off configurations set for each mode and ``flow/grades/g15.mk`` exports
to the flow; each constraint file keeps release 1.1's value as its default:

=======================  =======================  ============  ==========
variable                 meaning                  release 1.1   1.5 GHz
=======================  =======================  ============  ==========
``RCF_CLK_PERIOD``       clk in func and bist     740.7 ps      666.6 ps
``RCF_INGEST_BUDGET``    ingest, outside          330 ps        297.04 ps
``RCF_RESULT_BUDGET``    results, outside         300 ps        270.04 ps
``RCF_FIT_OUTSIDE_PCT``  partition, outside       60%           55%
=======================  =======================  ============  ==========

The renderer and the defect detector move to the grade's clock, so the
ingest and results budgets keep the share of the cycle that 330 ps and
300 ps are at 1.35 GHz (44.56% and 40.51%), rounded up to 10 fs so that the
constraint is never below the limit. The AHB budget stays 1.0 ns, and shift
mode keeps the functional budgets of the ingest and results ports.

The partition's port budget is derived again at the new clock from the
baseline timing of release 1.1's layouts at 666.6 ps
(runs/017_g15_baseline.rst): no flat path into or out of a partition fails
there, the worst flat path through the write port spends about 353 ps from
the top's clock edge to the partition's pin and about 150 ps inside, and
the partition's own sign-off at release 1.1 used its 296.3 ps inside. The
grade gives the top 55% of the cycle outside the pins (366.6 ps) and the
partition 45% (300.0 ps), the inside budget it had at release 1.1. The
partition's pins stay where they are: no path report called for a move.

The grade's implementation differs from release 1.1's in these settings
alone, each in ``flow/grades/g15.mk``:

- Synthesis aims at the period itself (``SYNTH_AIM = 1.0``, 666.6 ps),
  not below it as release 1.1 does (0.92 of 740.7 ps, 681 ps), since the
  floorplan keeps release 1.1's outline (review G2).
- The partition's floorplan takes release 1.1's die and core
  (174.982 x 146.178 um, core from 1.08 um) instead of sizing the core at
  62% of the netlist; its starting utilization is 63.0%.
- Pins: both levels place every signal pin where release 1.1 has it, from
  pin plans generated from release 1.1's floorplans
  (``flow/pins/rcf_*.tcl``, ``scripts/pin_plan.py``); the own
  checks ``pins-fit`` and ``pins-top`` hold each routed abstract to them.
- Hold: after routing (and, at the top, after the shift-mode hold repair) a
  hold ECO (``flow/common/hold_eco.tcl``) buffers every output port whose
  net also meets logic, repairs hold to 10 ps at both corners, gives each
  endpoint that the repair leaves below that a buffer of its own, and
  routes the changes incrementally.
- Threshold voltage: synthesis and repair use regular and low Vt as in
  release 1.1. The routed Vt ECO (``flow/common/eco.tcl``) then swaps, on
  every path within 30 ps of the clock at the slow corner, regular to low
  Vt and low to super-low Vt, met or not; it spares each cell whose hold
  slack at the fast corner is under 15 ps and gives back every swap on a
  hold path that ends below 8 ps. At the top it also swaps the ports' own
  buffers and takes the paths to the output ports within 90 ps, since the
  die's flat timing counts their budget from the mean clock arrival over
  all registers, which the partitions' earlier clock puts about 60 ps
  below the top's own. The share of super-low Vt is at most 32% of the
  cells of each level and of the die (``vt-share``).
- The top's V6 arrays between M6 and M7 are built full, at an 80 nm cut
  pitch, as release 1.1's metal-only ECO left them (``RCF_V6_CUT_PITCH``).
  The grid is otherwise release 1.1's. The placed power at one activity
  rose 12.3% in the partition and 11.5% in the top's own cells over
  release 1.1's placements (``make power-estimate``), which puts the drop
  at about 0.66% in the partition (0.7% allowed) and 1.65% at the top on
  the frozen top's grid, or 1.56% with the full arrays (1.7% allowed).

The grade shares the 2.4% of static drop at virus power as 0.7% in a
partition and 1.7% at the top, since the top's part rises with the power;
the flat drop of the die (``make GRADE=g15 flat-ir``) judges the top's
share against 1.7%. The static drop ECO and the metal-only ECO are release
1.1's stages. The grade's top builds the metal-only ECO's arrays from the
start, and its worst drop lies at the partitions' load nodes, which the
static drop ECO over the top's own cells does not reach, so neither top
stage would lower it. The partition's static drop ECO was not run on the
grade (runs/018_g15_grade.rst).

The grade's design files ``designs/rcf_fit_g15.json`` and
``designs/rcf_top_g15.json`` are release 1.1's with clk at 0.6666 ns,
written by ``scripts/grade_design.py``; the bench applies that period.

Control details
---------------

This section gives the behaviour of the top level's control units where the
sections above leave a choice open. The testbench can rely on every value
here.

AHB transfers
~~~~~~~~~~~~~

The slave samples an address phase at every rising edge of ``hclk`` with
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans`` NONSEQ or SEQ. It samples
``ahb_hwdata`` in the first cycle of the data phase and then passes the
access to ``clk``. An OKAY transfer holds ``ahb_hreadyout`` low for these
numbers of ``hclk`` cycles, depending on the phase of the two clocks:

==========================  ================  ================
transfer                    ``clk`` 740.7 ps  ``clk`` 666.6 ps
==========================  ================  ================
register access             6 or 7            6
write to ``TABLE_WRITE``    7                 7
write to ``TABLE_READ``     7 or 8            7
==========================  ================  ================

``ahb_hrdata`` is valid in the cycle that completes an OKAY read and can hold
any value at other times.

The slave gives an ERROR response without a crossing when ``ahb_hsize`` is
not 2, when ``ahb_haddr`` bits 1:0 are not zero, or when it sees the core in
reset. These responses take the minimum two cycles: one with
``ahb_hreadyout`` low and ``ahb_hresp`` high, then one with both high. An
address outside the map is answered with ERROR after the crossing. A master
can start a new transfer in the second ERROR cycle.

Only a write to ``TABLE_WRITE`` or ``TABLE_READ`` starts a table operation,
and only such a write gets ERROR while a tile is in flight or BIST runs. A
read of these two offsets returns 0 with OKAY at any time.

A tile is in flight (``STATUS`` bit 0) from the cycle that accepts its first
beat until its record's beat 1 has been taken. This includes the wait for the
banks after a restart, and the time during which the tile's stripe waits for
its last sweep.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The AHB crossing uses a request toggle from ``hclk`` and an acknowledge
toggle from ``clk``, each passed through a two-stage synchronizer. A side
takes a toggle only after it has read the same value on two edges in a row.
The other side's reset state is passed through a synchronizer too (the
synchronized core reset, and ``ahb_live``, a register that follows
``hresetn``). It changes no later than the toggle, and the second sample
covers a synchronizer that resolves one edge later, so a reset of one side
is always seen before its cleared toggle.

While the AHB side sees the core in reset, it holds its request toggle at
zero. An access that is waiting when the core reset arrives ends with ERROR
and is never repeated after the reset. It may already have written its
register, but the reset then clears that register. While the core side sees
the AHB side in reset, it clears its acknowledge toggle and takes no request.
An access that reached the core before an AHB reset completes in the core,
and nothing else is written. The minimum reset lengths in the table above
cover both directions, so they are unchanged.

``trst_n`` resets the TAP's controller, its instruction and the MBIST
request bit asynchronously, so it needs no ``tck`` edge while it is low.
Test-Logic-Reset reached by ``tap_tms`` selects IDCODE but leaves the MBIST
request bit as it is. Only ``trst_n`` clears that bit.

BIST
~~~~

The core takes the MBIST request on its rising edge, as seen after the
synchronizer. A request bit that is still high after a core reset or a TAP
reset does not start a run. To start another run, you write the bit 0 and
then 1. A request that rises while a run lasts starts one more run once that
run has ended. A TAP reset also drops a request that the core has not yet
granted. Writing the bit 0 does not withdraw a request that waits for its
grant.

Once a request is pending and no tile is open, ``ingest_ready`` stays low
until the run has ended. The core grants the run once no tile is in flight.
From the grant, ``STATUS`` bit 2 and the MBIST register's running bit are
high, and done and failed are cleared. At least four cycles later, with
every ``wr_busy`` and ``sweep_busy`` low and no table operation in progress,
the sequencer's ``bist_select`` rises. One cycle after that, the five engines
get their start pulse in the same cycle. Once every engine reports done, the
select falls, done and failed are set (failed if any engine failed), and
``TABLE_CTRL`` bit 0 is cleared. The running bit falls one cycle later.

The TAP takes running, done and failed into ``tck`` through a two-stage
synchronizer each, and keeps a new value only once two successive samples
agree. Each bit's path is bounded to one ``clk`` period, far below a ``tck``
period, so two samples in a row never agree on a value that mixes bits from
before and after a change. A capture that shows done therefore shows the
failed bit that the run ended with, and a change reaches the MBIST
register within five rising ``tck`` edges.

Tile flow
~~~~~~~~~

``ingest_ready`` comes from a register. It falls in the cycle after the
3,136th beat of a tile is accepted. It rises again 3 cycles after the
fourth sweep's last ``acc_valid``, which is 8,872 cycles after the cycle
that accepts the tile's last beat when the fourth sweep does not wait for
the previous record ("Iteration timing"). A tile's copy of ``PARAM_B`` to
``EPS_O``, and the table-invalid flag that its record carries, are both
taken in the cycle that accepts its first beat.

On a restart error the beat with ``ingest_first`` is accepted and starts the
new tile. ``ingest_ready`` then stays low for at least 9 cycles, and until
every partition's ``wr_busy`` is low. Only then is the held beat written as
beat 0 of the new tile. A beat that arrives with ``ingest_first`` low while
no tile is open is dropped. It is counted in ``ERR_COUNT`` and sets the
restart flag of the next tile, like a restart.

In each iteration the table read is issued one cycle after the solver's
``prep_done``. ``coef_valid`` and ``param_valid`` reach the partitions 3
cycles and 1 cycle after that read. ``sweep_start`` reaches the partitions 6
cycles after the read, or later if a partition is still busy. A tile's
fourth ``sweep_start`` also waits until the previous record's beat 1 has
been taken.

Iteration timing
~~~~~~~~~~~~~~~~

Every iteration takes exactly 2,255 cycles from the solver's ``prep_start``
to its ``solve_done``. Each count below is the difference of the cycle
numbers of two events, which is how ``ITER_CYCLES`` counts. The cycle of an
event is the cycle in which its one-cycle pulse is high, or for a beat on a
port the cycle in which valid and ready are both high.

=====================  ===============================  ======
from                   to                               cycles
=====================  ===============================  ======
``prep_start``         ``prep_done``                    8
``prep_done``          table read                       1
table read             ``sweep_start`` at the           6
                       partitions
``sweep_start``        first ``acc_valid``              2,065
first ``acc_valid``    last ``acc_valid``               13
last ``acc_valid``     ``solve_done``                   162
``prep_start``         ``solve_done``                   2,255
=====================  ===============================  ======

The 13 cycles carry the 14 sums, one a cycle. The 162 cycles are the
reduce of the last sums and the rest of the solver's program.
:doc:`solver`, "Sequence" gives them as 161, because it counts from the
cycle after the last ``acc_valid``.

The sweep latency from ``sweep_start`` to the first ``acc_valid`` follows
from the partition's pipeline, shown here with two lanes:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - stage
     - cycles
   * - ``sweep_start`` to the first word fetch (the partition's input
       register)
     - 1
   * - the 32 tile rows of 128 / 2 words, one fetch a cycle, up to the extra
       fetch that completes the last row and reads nothing
     - 2,048
   * - that fetch to the lanes' input (bank address register, macro read,
       window register)
     - 3
   * - the lanes' nine pipeline stages, and the cycle in which the readout
       finds every lane idle
     - 10
   * - the lane sum's index, selection and addition registers
     - 3

With ``LANES`` lanes the latency is 32 x 128 / LANES + 17 cycles to the first
``acc_valid``, 2,065 with two lanes and 4,113 with one, and the last
``acc_valid`` comes 13 cycles after the first. The 32 rows are the tile's 128
rows over four partitions, which all run in the same cycles.

None of these counts depends on the tile's data, its parameters or the
settings. The fetch, the lane pipeline and the readout run on fixed counters
and shift registers. The solver issues its fixed program by a scoreboard of
register addresses, and every operation has a fixed latency (6 cycles for a
multiply-add, 10 for a reciprocal square root). A NaN, a clamped step or a
failed pivot changes values only.

A tile takes exactly 9,034 cycles from the cycle that accepts its last beat
to the first cycle with ``result_valid`` high:

==============================  ==============================  ======
from                            to                              cycles
==============================  ==============================  ======
last beat accepted              first ``prep_start``            5
``prep_start``                  ``solve_done``, each of four    2,255
``solve_done``                  next ``prep_start``             2
fourth ``solve_done``           first ``result_valid``          3
last beat accepted              first ``result_valid``          9,034
==============================  ==============================  ======

The total is 5 + 4 x 2,255 + 3 x 2 + 3. ``TILE_CYCLES`` is therefore
``LOAD_CYCLES`` plus 9,034, which is 12,169 for a tile loaded without gaps.

Only the fourth iteration can take longer, and only because of the previous
record. With ``E`` the cycle that accepts the tile's last beat, its
``sweep_start`` comes in cycle E + 6,791 (5 + 3 x (2,255 + 2) + 15), unless
the previous record's beat 1 is taken after E + 6,788. ``sweep_start`` then
comes in the third cycle after the cycle ``T`` that takes that beat. The
fourth iteration, ``ITER_CYCLES`` and the count above therefore all grow by
``max(0, T + 3 - (E + 6,791))`` cycles. The wait for ``wr_busy`` and
``sweep_busy`` never acts. The bank writes of the last beat end within 4
cycles, long before the first ``sweep_start`` 20 cycles after the last beat,
and the next tile's beats are accepted only after the fourth sweep has
returned its sums.

Records and counters
~~~~~~~~~~~~~~~~~~~~

``result_valid`` rises three cycles after the fourth ``solve_done``. Beat 1
follows beat 0 in the cycle after beat 0 is taken. The sequence number
counts the records formed since the core reset, modulo 2^16.
``TILE_COUNT`` is incremented when a record's beat 1 is taken.

================  ==================================================  ========================
register          value                                               updated
================  ==================================================  ========================
``LOAD_CYCLES``   cycles from the first to the last accepted beat     at each tile's last beat
                  (3,135 for a tile without gaps)
``ITER_CYCLES``   longest iteration, from the cycle of the solver's   when the record is formed
                  ``prep_start`` to the cycle of its ``solve_done``
``TILE_CYCLES``   from the cycle that accepts the first beat to the   when ``result_valid``
                  first cycle with ``result_valid`` high              rises
================  ==================================================  ========================

TAP timing
~~~~~~~~~~

The instruction register and the MBIST request are loaded on the rising
edge of ``tck`` that leaves Update-IR or Update-DR. ``tap_tdo`` is low
outside Shift-IR and Shift-DR.
