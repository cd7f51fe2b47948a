Design review
=============

The plan was reviewed by reading it against the requirements, working each
finding as a concrete case. The table keeps every case that held, with the
fix that the specification now carries and the test or run that covers it.
Rows S1 and S2 come from a second reading of the plan. Rows F1 and F2 are
the RTL changes that the first whole sign-off runs called for
(runs/008_first_signoff.rst). Row F3 is the change that moved the RTL freeze
(runs/010_static_drop_closure.rst). Rows P1 to P8
come from a review of the floorplan and power-grid change that closed the
static drop (runs/010_static_drop_closure.rst). It was read against the
requirements, the specification and a scratch build of the change, and the
cases that it worked and found to hold are listed after the table. Later
changes to the architecture or the RTL add rows here. Rows G1 to G5 come
from the review of the 1.5 GHz grade's plan, read against release 1.1's
measured figures; each names the run or test that covers it. Rows C1 to C4
are the RTL changes at the ports after release 1.1, laid out and signed off
as release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A blank edge map makes ``B`` zero, and a flat reference makes ``D``
       zero because the derivative kernel sums to zero. With damping
       ``lambda * N_ii`` alone the pivot stays zero, its reciprocal square
       root is infinite and NaN reaches all four parameters, the table
       address and the record with an ordinary status. On a flat tile the
       ``g`` and ``o`` columns are dependent too.
     - high
     - Damping ``N_ii * (1 + lambda) + eps_i`` with programmable floors. A
       pivot that is NaN, not positive or at or below its floor gives a zero
       step and a flag. Conversions saturate and map NaN to zero.
     - bench ``+test=singular`` (cases ``blank_edge``, ``flat_ref``,
       ``unsharp``)
   * - R2
     - The lanes use the kernel of ``round(s)`` while ``ds`` was added to
       ``s``. With ``s0`` = 10.0 and a best width of 10.4 the width goes
       10.4, 10.8, 10.2, 10.6 and never settles.
     - medium
     - ``s = round(s) + ds``.
     - bench ``+test=width`` (case ``width_between``), reference model
   * - R3
     - With the halo order -2, 128, -1, 129, partition 0 receives three beats
       in four cycles and a write port sized for two drops one.
     - medium
     - Halo order -2, -1, 128, 129, checked over the whole stream: at most
       two beats per partition and one per bank in any four cycles. A second
       ``ingest_first`` in a tile is an error and waits for the banks.
     - model test of the stream order, write-port assertion, bench
       ``+test=restart``
   * - R4
     - The two sides of the AHB crossing were reset apart. A core reset
       alone replays a command, an AHB reset alone makes a phantom write,
       and an access during a core reset is never acknowledged, so the bus
       hangs.
     - high
     - Each side of a crossing is cleared by its own reset and the other
       side's synchronized reset. Core-side addresses get ERROR while the
       core is in reset. Reset lengths cover the other clock's
       synchronizers.
     - bench ``+test=reset_core``, ``+test=reset_ahb``, ``+test=reset_all``
   * - R5
     - A BIST start during a sweep switches the 42 wrappers two cycles later,
       the tile's record goes out with normal status and March C- leaves the
       table all zero, so later tiles are singular. The select change is
       timed in no mode.
     - high
     - BIST is granted only between tiles, ``ingest_ready`` is low and table
       accesses get ERROR while it runs, sources switch only with every chip
       enable low, and BIST clears the table-valid bit, which the next
       tile's record reports.
     - bench ``+test=bist``, bist mode constraints
   * - R6
     - When the table address clamps, ``s`` keeps drifting past the table
       end, and ``g`` and ``o`` settle against a frozen ``s`` column (4.8%
       excess residual energy in a one-dimensional case).
     - medium
     - On a clamp ``s`` is set to the end step, its pivot is forced to fail
       (zero step for ``s``, the reduced system's step for the others), and
       a flag is set.
     - bench ``+test=width`` (case ``width_beyond``)
   * - R7
     - The blur-width column leaves out ``g * b * (K' * E)``, so the fit
       settles where the shortened normal equations hold, not at the
       least-squares point (a three-pixel case: energy 8 against 2).
     - high
     - No change to the lanes, which form exactly the three convolutions
       that the requirements name. The specification states the bias.
     - ``model/bias_report.py``, results in :doc:`model`
   * - R8
     - The cycle table gave 20 cycles from table read to lanes, where the
       requirements cap that interval at 5.
     - medium
     - Separate budgets: table step at most 15 cycles, table read to every
       lane register at most 5 (three register stages).
     - coefficient-latency script on the synthesized and final netlists
   * - R9
     - With a 435 um die, two 162 um partitions and an 85 um spine, the gaps
       at the west and east edges were 13 um, over the 12 um limit.
     - medium
     - Partitions sit against the west and east die edges and the spine
       takes the remaining width.
     - floorplan check ``scripts/check_floorplan.py`` on the placed top
   * - R10
     - With a 6-cycle multiply-add and a 12-cycle reciprocal square root
       the solve's dependency chain is about 150 cycles, over its share of
       140.
     - medium
     - Shares rebalanced: sweep 2,080, reduce 30, solve 170, table step 15,
       table to lanes 5.
     - bench goal on ``iteration_cycles`` (at most 2,300)
   * - S1
     - The lanes use saturated 18-bit ``b``, ``g`` and ``o`` while the
       update added each step to the unsaturated FP32 value. With a true gain
       0.5 above the largest lane gain ``L``, every sweep after the first
       runs at ``L`` and each solve adds 0.5 again, so the record reports
       ``L + 2.0`` with no flag. A NaN start value became zero in the lanes
       but stayed NaN in the record.
     - high
     - After every conversion the lanes' fixed-point values are written back
       as the FP32 parameters, scale the sums and serve as the base of the
       update. A clip or NaN sets the saturation flag.
     - bench ``+test=params`` (cases ``gain_beyond``, ``nan_start``),
       reference model
   * - S2
     - The plan did not say when a tile takes its start parameters, lambda
       and floors. An AHB reset during the second sweep could hand the solver
       reset values, and a host write during the load could give the old
       set, the new set or a mixture.
     - medium
     - The registers live in the core clock domain and are written through
       the crossing. A tile copies all nine in the cycle that accepts its
       first beat and uses the copy for all four iterations.
     - bench ``+test=ahb`` (cases ``config_a``, ``config_b``) and
       ``+test=params`` (AHB reset during a sweep)
   * - F1
     - Synthesis built each reset synchronizer's test bypass multiplexer
       with a consensus term, so with ``test_mode`` low the raw ``rst_n``,
       ``hresetn`` and ``trst_n`` still reached the 1,277 registers that the
       synchronized resets clear. The sign-off crossing check failed the
       reset scheme.
     - medium
     - The bypass is a kit AND-OR cell (``AO22x1_ASAP7_75t_R``) in
       ``rcf_reset_sync``. ``test_mode`` changes only with every reset held.
     - sign-off ``crossings``; bench (all runs)
   * - F2
     - The write port's collision and lost-beat assertions sat in the RTL.
       Sign-off's gate-level runs start from random state, clock the
       partitions before any reset, and the assertions fired on that state.
     - low
     - The checks moved into the partition's unit bench, bound to every
       write port. The RTL's function is unchanged.
     - unit bench ``bad_burst`` run (fails on the check as it should)
   * - F3
     - The lane sum readout left its index at 14 after the 14th sum, so the
       selection read ``lane_acc[lane][14]``, past the end of the array, in
       every cycle between readouts. The value was never used while
       ``acc_valid`` was low, but the equivalence check had to take an x of
       the RTL as a don't-care.
     - low
     - The index holds on the last sum, and a bound bench check asserts
       that the register file's reads stay in range. Strict equivalence
       runs of the partition, in which an x of the RTL is not a don't-care,
       ended with no answer: within the check's 300 s budget, and in three
       longer probes of up to 46 minutes, with and without the reset named
       (``tools/README.rst``). The check keeps an x of the RTL as a
       don't-care; that the out-of-range reads are unreachable rests on the
       bound bench check, not on a proof.
     - equivalence of both levels; the bound checks of the second sign-off
       bench
   * - P1
     - With the ten macros in one north row, the partition's own drop rose
       to 0.84% on VDD and 0.82% on VSS (limit 0.8%). The worst cells were
       clock leaf buffers at the mouths of two pin channels, which held one
       M5 strap pair each where the other three held two, because the pair
       pitch (29.68 um) was no multiple of the 5.4 um strap pitch.
     - high
     - Each pair starts a whole number of strap pitches after the first, so
       every channel holds two pairs of each rail.
     - sign-off ``ir`` of ``rcf_fit``
   * - P2
     - Where an M8 strap straddles a partition's edge, the partitions' grid
       stretched its M7 straps 1.6 um into the channel to land the V7 array,
       and its M6-to-M7 rule then added narrow V6 arrays beside the core
       grid's own at the channel's first M6 pair. The router's final check
       counted 260 V6 cut-spacing violations.
     - high
     - After the grid is built, V6 arrays that overlap a larger array of
       their net are removed (130). The route report shows no violation.
     - route report, sign-off ``routing`` and ``drc``
   * - P3
     - In the first scratch build, flat timing failed hold at the ingest
       port registers by 27.6 ps at the slow corner. The top's tree reached
       the partitions' clock pins 33 ps earlier than before, so the die's
       mean arrival lay 16.7 ps before the top's own mean.
     - medium
     - No change to the tree. The rebuilt top passed flat timing in every
       mode and corner (hold +10.5 ps fast, +26.6 ps slow in the final build), and the flat
       check runs in every ``make check`` and ``make signoff``.
     - ``scripts/flat_check.py``
   * - P4
     - The requirements ask for the hot spots to be cleared as an ECO on the
       frozen database. Moving ten macros and the die edge is no ECO.
     - high
     - The change is made before the database freeze, as an architecture
       change that the specification records, and the IR ECO then starts
       from the frozen database.
     - the ECO's own sign-off configuration and its ``frozen`` check
   * - P5
     - The sign-off command loads each partition at one node per M6 pin on
       its centre line. In the scratch build its drop was 1.70% and 1.71%
       (limit 1.6%), of which 2.1 mV lay in the single V6 array under the
       node and 9.2 mV in M8 and M9.
     - medium
     - One M7 pair straddles each partition's centre line, and the
       partition's M6 pins are 0.416 um wide, so each crossing takes ten
       cuts instead of six (1.47% and 1.49% in a diagnostic run of the
       command's own script).
     - sign-off ``ir`` of ``rcf_top``
   * - P6
     - The top's configuration still fed the old die's bump points, which
       still landed on the 2 um M9 straps, so the figure moved little while
       the configuration no longer described the layout.
     - low
     - The points are copied from the floorplan's output, and the own
       checks compare the two (check ``bumps``).
     - ``scripts/flat_ir.py bumps``
   * - P7
     - The plan stated that the sign-off command adds ``power.macro_mw`` to
       each macro's Liberty power. No configuration sets that key. The 3.8 mW
       of each SRAM is the Liberty's own power at the virus workload.
     - low
     - The specification states the Liberty figure alone. The budget stands,
       since 3.8 mW is above the 3 mW rule.
     - sign-off ``power`` of ``rcf_fit``
   * - P8
     - With 0.544 um M6 pins the partition's channels overflowed in global
       routing, and with the top placed at 0.60 density its spine overflowed
       by one M5 track over a table macro.
     - medium
     - M6 pins of 0.416 um, and the top placed at 0.58 density.
     - route reports of both levels
   * - G1
     - The same RTL and bench at 1.5 GHz scale virus power by about 1.11: a
       partition from 74.95 to about 83.3 mW, and the top's sign-off drop
       from 1.391% to about 1.545% before low-Vt leakage, upsizing or hold
       buffers, against 1.6%. Most of it lies in M8 and M9 between the fixed
       bumps and the partitions' load nodes.
     - high
     - The grade's limits share the 2.4% as 0.7% in a partition and 1.7% at
       the top. The grid is planned from the grade's placed power before
       routing (``make power-estimate``: +12.3% and +11.5% over release
       1.1's placements) and starts from the metal-only ECO's full V6
       arrays (:doc:`specification`, Speed grades).
     - the placed-power estimate in runs/018_g15_grade.rst; the grade's
       sign-off ``ir`` at both levels and ``make GRADE=g15 flat-ir``
   * - G2
     - Synthesis aimed at about 613 ps would grow the partition past its
       25,800 um2 outline goal; holding the outline gives about 65%
       starting utilization.
     - medium
     - The grade keeps release 1.1's outlines (fixed die and core of the
       partition) and aims synthesis at the period itself; its period
       comes from Vt and repair after placement. Starting utilization
       63.0% (release 1.1: 62.5%).
     - the grade's floorplan check (``floorplan``) and the sign-off
       ``goals`` on ``die_area_um2``
   * - G3
     - The ingest port path and the write path into the partitions were
       expected to end about 60 ps short at 666.6 ps, with no stage to add.
     - high
     - Baseline timing of release 1.1's layouts at the grade's clock and
       budgets before the grade's first placement: 1,806 endpoints fail
       (lanes and solver at -61.8 ps; ingest -8.2 ps; no path into a
       partition), and an unrestricted Vt swap closes all of them with
       2.5% super-low Vt. No path needs an RTL change.
     - runs/017_g15_baseline.rst (``make g15-baseline``)
   * - G4
     - The period, the partition's outside budget and the V6 arrays stood
       in files that release 1.1's frozen build reads.
     - high
     - The grade's values come in as variables with release 1.1's values
       as defaults (constraints, ``flow/grades/g15.mk``, the grade's own
       sign-off configurations and build folder).
     - the rebuild of release 1.1 after the change, compared with run 16
       (runs/019_release_1_1_rebuild.rst)
   * - G5
     - Adding the grade to ``make check`` and ``make signoff`` would take
       them to about 55 and 645 minutes.
     - medium
     - The grade's sign-off is its own target (``make signoff-g15``); CI
       builds the grade's flow to GDS with its early runs and own checks as
       a fourth stream.
     - CI from a clean clone: 34.8 minutes, 39 passed, 0 failed on
       f0c36b3 (README); the grade's sign-off runs took 52 and 68 minutes
       (runs/018_g15_grade.rst); its clean-checkout ``make signoff-g15``
       is not run yet
   * - C1
     - ``hresetn`` released just after rising ``hclk`` edge H0, then a
       write of ``LAMBDA`` with its address phase at H1 or H2: OKAY with
       no wait state and the write lost; a read of ``ID`` there returns 0
       with OKAY. The slave's bus side was held by a two-stage
       synchronizer for two edges after the pin.
     - high
     - The slave takes ``hresetn`` straight from the pin as a synchronous
       reset, timed as an AHB input (AHB-Lite releases it after a rising
       ``hclk`` edge); a register ``ahb_live`` carries it to the core
       side's synchronizer.
     - bench ``+test=reset_ahb`` (writes and reads at H1 and H2),
       ``tests/unit/top`` (``ahb_crossing``)
   * - C2
     - ``trst_n`` released after a falling ``tck`` edge with ``tap_tms``
       high, then TMS 1, 0, 1, 0, 0 and 32 shifts: ``tap_tdo`` gives 0, not
       IDCODE, because the controller's synchronous reset from a two-stage
       synchronizer still held at the second rising edge.
     - high
     - The TAP's controller, instruction and request take ``trst_n`` as an
       asynchronous reset (IEEE 1149.1); the TAP is on no scan chain.
     - bench ``+test=bist`` (IDCODE from the first edge after ``trst_n``)
   * - C3
     - A failing BIST run sets done and failed in one ``clk`` cycle; the
       TAP took the three status bits through a flop pair each, so a
       ``tck`` edge between the two bits' arrivals captured done without
       failed and held it for a ``tck`` period.
     - high
     - The TAP keeps a new status only once two successive synchronized
       samples agree; each bit's path is bounded to one ``clk`` period.
     - ``tests/unit/top`` (``tap``: the status change swept over 240
       positions before Capture-DR at a run's end and start, skewed by
       0.5 ns)
   * - C4
     - A beat in cycle w and ``sweep_start`` in w + 1, while both busy
       outputs were still low: wrong sums, because ``wr_busy`` rose only
       in w + 2; and a second ``sweep_start`` in s + 1 was dropped,
       because ``sweep_busy`` rose only in s + 2.
     - high
     - Each busy register is set from its input port too (``wr_valid``,
       ``sweep_start``), so it is high in the cycle after the input.
     - ``tests/unit/fit`` (busy cycles at both lane counts, and the sums
       of a sweep started at the first cycle with both busy outputs low)

The review also worked these cases and found that they held. The limit of
2.4% at virus power is 3% at 1.25 times the load, shared as 0.8% in a
partition and 1.6% at the top per rail. The flat drop of the scratch build
was 0.98% VDD and 0.92% VSS for the die and 0.89% and 0.90% for the top's
share, against 2.33% and 2.70% and 2.20% and 2.57% before. The SRAM read
path through the nine-to-five rotation kept 91.9 ps of slack at the slow
corner (103.0 ps before), and the longest bank-to-register run fell from
189.4 to 155.6 um. The top routes no signal over a partition, so the dense
M7 there takes no track that the top needs. The 131 ingest and 131 results
pins fit the channels (10.4 um in the reviewed build, 11.1 um now). The mirrored partitions' M4 pins land on the
top's tracks, and the route stage counts none off them. The outlines stay
within their goals (25,704 and 138,150 um2 in the reviewed build, 25,578 and 138,150 um2 now), and the partition keeps its
62% starting utilization and 1.2:1 shape.
