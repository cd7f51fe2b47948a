1.5 GHz grade: implementation and sign-off
==========================================

Run 18 builds the 1.5 GHz grade (levels ``rcf_fit_g15`` and
``rcf_top_g15``) from release 1.1's RTL and bench at 666.6 ps, in
``build/g15`` (``make GRADE=g15``, ``flow/grades/g15.mk``), and judges it
with the sign-off command and the project's own checks. It follows the
baseline of run 17 (runs/017_g15_baseline.rst), which found that threshold
voltage alone closes release 1.1's own layouts at the grade's clock. The
figures below come from the grade's build of commit d08db45 (later commits
change no flow file), in one session; the grade's one clean-checkout run of
``make signoff-g15`` is still to come (see `Not done`_).

Grid plan from the placed power (review G1)
-------------------------------------------

``make power-estimate`` reports the power of the placed levels at the
typical corner with one toggle rate for every net (0.1 a clock period, so
the clock's rate counts) and the clocks' own rate. It is no sign-off
figure; it compares two placements of one RTL. Release 1.1's placements
(run 16's build) against the grade's first placement:

=============================  ===========  ===========  ======
level                          release 1.1  1.5 GHz      ratio
=============================  ===========  ===========  ======
partition                      70.5 mW      79.2 mW      1.123
top's own cells                26.9 mW      30.0 mW      1.115
die (four partitions and top)  308.9 mW     346.8 mW     1.123
=============================  ===========  ===========  ======

Static drop is linear in the load on a fixed grid, so release 1.1's
sign-off drops scale by these ratios: the partition's 0.585% (VSS, frozen)
to about 0.66% against 0.7%, and the top's 1.470% on the frozen grid to
about 1.65% against 1.7%, or its 1.391% on the metal-only ECO's grid (full
V6 arrays) to about 1.56%. The grade's top therefore builds the full V6
arrays in its floorplan (``RCF_V6_CUT_PITCH = 0.08 0.08``; the arrays over
the partitions come out 5 x 7 cuts, as the metal-only ECO left them), and
the partition keeps release 1.1's grid. The sign-off drops below are the
check of this plan.

Attempts
--------

Each attempt was judged at placement and after the routed Vt ECO with the
flow's reports and the flat timing of both levels (``make GRADE=g15 route``).

1. Release 1.1's flow at the grade's clock and budgets, with the
   partition's outline fixed at release 1.1's (die 174.982 x 146.178 um)
   and synthesis aimed at 666.6 ps. Synthesis gave 73,780 cells
   (release 1.1: 72,396), a starting utilization of 63.0% (62.5%).
   Placement: partition -4.7 ps, top -56.2 ps (one solver path through a
   fanout of 28), func mode, ideal clocks. After the routed Vt ECO, which
   took 176 cells of the top to super-low Vt: partition +7.0 ps setup and
   +8.1 ps hold, top +10.0 and +8.4 ps. The flat timing of both levels
   failed: setup -5.6 ps on the results outputs and hold -11.4 ps on the
   ingest inputs at the slow corner. The die's mean clock arrival, over
   all 47,749 registers, lies about 20 ps below the top's own (593.5 ps
   against 613.1 ps), and the ports' budgets count from it.
2. The top's V6 arrays built full (above), and the Vt ECO taking every path
   within 20 ps of the clock to low and then to super-low Vt, met or not,
   and sparing cells whose hold slack at the fast corner is under 15 ps.
   Partition +20.0 ps, top +20.1 ps; flat -1.2 ps on one partition path
   (``u_fit1/gen_lane[0].u_lane.u_conv_d.result[2]`` to ``acc[367]``) that
   has +24.5 ps in the partition alone. The difference is the flat
   session's delay calculation, which adds a delay where two inputs of a
   cell switch together (8.6 ps on one full adder's arc, 25 ps on this
   path) and which the level's own sessions did not add. Sign-off's timing
   of the partition alone read +25.3 ps.
3. The Vt ECO's margin at 30 ps. Partition +24.3 ps, top +30.5 ps; flat
   +16.9 ps setup, +8.5 ps hold; every own check passed but the scan
   flush, whose chain trace did not know super-low-Vt buffers (mended in
   ``scripts/scan_flush.py``).
4. Both levels' pins placed as release 1.1 has them. Attempt 3's routed
   abstracts had moved 529 of the partition's and 378 of the top's pins,
   since the pin placer follows the netlist; the grade now sources a pin
   plan generated from run 16's floorplans (``scripts/pin_plan.py``), and
   the own checks ``pins-fit`` and ``pins-top`` hold each routed abstract's
   outline and pins to it. With the pins fixed, routing left hold margins
   that the flow's repair had not reached (RSZ-0064): the partition's
   write-port inputs at +1.5 ps and the top's ingest inputs at +1.4 ps (slow
   corner), against about 1.5 ps that sign-off's own extraction reads
   lower. A hold ECO on each routed level (``flow/common/hold_eco.tcl``)
   repairs hold to 10 ps and gives each endpoint that the repair leaves
   below it a buffer of its own; the top's Vt ECO also swaps the ports' own
   buffers and gives the paths to the output ports a margin of 90 ps, since
   the flat timing's reference for the top's ports lies about 60 ps below
   the top's own there. The Vt ECO gives back any swap on a hold path that
   ends below 8 ps (none was).

The final layouts, after the routed hold ECO and the Vt ECO (flow reports,
slow corner for setup, fast for hold):

========================  ============  ===========  ==========  ========
level                     setup         hold         overflow    router
                                                                 DRC
========================  ============  ===========  ==========  ========
``rcf_fit_g15``           +21.2 ps      +10.0 ps     0           0
``rcf_top_g15``           +30.1 ps      +12.0 ps     0           0
flat, both levels         +17.4 ps      +9.4 ps
========================  ============  ===========  ==========  ========

No attempt changed the RTL, and none was needed: the period is met.

Sign-off
--------

``make GRADE=g15 signoff-run-rcf_fit_g15 SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8``, then the same for ``rcf_top_g15`` with 10 jobs, on the
final layouts above; the partition's run took 52 minutes and the top's 68,
beside the top's rebuild, a partial sign-off run of run 19 and, for the top,
the CI run. ``runs/018_signoff_rcf_fit_g15.txt`` and
``runs/018_signoff_rcf_top_g15.txt`` hold their check lines.

- ``rcf_fit_g15``: ``SIGNOFF PASS``, 28 passed (frozen, antenna, rebuilt,
  levels, faults not applicable; record wrote 15 figures).
- ``rcf_top_g15``: ``SIGNOFF PASS``, 29 passed, with the partition's report
  (levels passed; record wrote 16 figures).

The first whole run of the partition, on attempt 4's layout before two
fixes, failed drc and lvs (its GDS merge lacked the super-low-Vt cells'
layouts, 4,949 cells undrawn), electrical (``scan_out[31]`` met logic with
no buffer) and record (no row yet). The GDS merge now takes those layouts
and the hold ECO buffers such ports; the run above is the one after them.

Slack in ps, setup / hold, from the sign-off command's ``slack``:

==========  =====  ================  ================  ================
level       mode   slow              typical           fast
==========  =====  ================  ================  ================
rcf_fit     func   +12.0 / +27.7     +97.5 / +19.0     +136.0 / +12.3
rcf_fit     shift  +4212.0 / +27.7   +4297.5 / +19.0   +4336.0 / +12.3
rcf_fit     bist   +12.0 / +27.7     +97.5 / +19.0     +136.0 / +12.3
rcf_top     func   +9.8 / +29.7      +105.4 / +18.6    +149.7 / +11.9
rcf_top     shift  +4822.5 / +29.7   +4873.9 / +18.6   +4901.2 / +11.9
rcf_top     bist   +9.8 / +29.7      +105.4 / +18.6    +149.7 / +11.9
==========  =====  ================  ================  ================

Flat timing of both levels (``scripts/flat_check.py``, every mode): setup
+22.7 ps (slow), hold +27.9 ps (slow) and +12.0 ps (fast); clock insertion
at most 608.5 ps (slow) and 329.6 ps (fast), skew over all 47,749
registers 40.7 ps (slow) and 23.0 ps (fast), against 650 ps and 120 ps.

Power at the virus workload: 84.62 mW a partition (release 1.1: 74.95 mW),
358.12 mW the die (317.26 mW). Threshold-voltage mix (``vt-share``, cells
without fill, taps and decaps) and leakage at the typical corner
(``scripts/vt_leakage.py`` on each run's power table):

=======================  =======  =======  ======  ======  ============  ============
level                    RVT      LVT      SLVT    SLVT %  cells' leak.  memories'
=======================  =======  =======  ======  ======  ============  ============
rcf_fit_g15              28,175   54,140   2,456   2.9     0.090 mW      1.289 mW
rcf_top_g15, own cells   23,615   13,981   2,033   5.1     0.059 mW      0.258 mW
die                      136,315  230,541  11,857  3.1
=======================  =======  =======  ======  ======  ============  ============

Release 1.1's partition had no super-low-Vt cell and 0.045 mW of cell
leakage. The super-low-Vt share stays far below the 32% allowed.

Static drop at virus power (sign-off ``ir``): partition 0.564% (VDD) and
0.608% (VSS) against 0.7%, worst at leaf clock buffers
(``clkbuf_leaf_88_clk`` and ``clkbuf_4_1_0__010710_``); top 1.570% (VDD)
and 1.556% (VSS) against 1.7%, worst at the load nodes of ``u_fit2`` (VDD)
and ``u_fit1`` (VSS), as at release 1.1. The plan's estimates were 0.66%
and 1.56%. The maps are ``rcf_fit_g15_ir_vdd.png``,
``rcf_fit_g15_ir_vss.png``, ``rcf_top_g15_ir_vdd.png`` and
``rcf_top_g15_ir_vss.png`` (``make GRADE=g15 run-pictures-grade``), each
scaled to its level's limit. ``make GRADE=g15 flat-ir``, with every
instance at its level's sign-off power (358.1 mW over 378,755 instances):
the die's drop 1.01% (VDD, at ``u_fit2/clkbuf_leaf_88_clk``) and 1.07%
(VSS, at ``u_fit3/clkbuf_8_8__f_clk``) against 2.4%, the top's share 0.86%
and 1.02% against 1.7% (``die_g15_flat_ir_vdd.png``,
``die_g15_flat_ir_vss.png``).

The static drop ECO stages were read against these maps and not run. The
top's worst points are the partitions' load nodes, whose drop lies in M8
and M9 and in the V6 arrays under them (run 14): the top's static drop ECO
works on the top's own cells and would not lower them, and the metal-only
ECO's full arrays are already in the grade's floorplan. The partition's
static drop ECO would lower its worst points, clustered leaf clock buffers,
as it did at release 1.1 (0.585% to 0.518%); with 0.608% against 0.7% it
was left out of this session, which had no time for its sign-off runs.

The routed abstract of each level holds release 1.1's outline and pins
(``pins-fit``, ``pins-top``: 576 and 658 signal pins, 0 differences), and
so do the hand-off LEFs. ``make GRADE=g15 handoff handoff-check`` wrote the
grade's views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of
three modes) and read them back: 10 read-backs pass, hold at the fast
corner +11.7 ps (partition) and +12.0 ps (top). The own checks on the final
layouts all pass: floorplan and scan targets (starting utilization 63.0%,
chains at most 322 and 436 flops), route reports, flat timing,
coefficient latency (5 cycles), scan ports, bump points, Vt share, pins,
four-state reset, equivalence of both routed netlists with the RTL, and
the 0011 scan flush of both (32 and 144 chains).

The routed top of the grade: ``runs/rcf_top_g15_routed.png``, and the
partition ``runs/rcf_fit_g15_routed.png`` (same target).

Not done
--------

- Release 1.2: the grade's one ``make signoff-g15`` from a clean checkout,
  started first in a session, with ``--release`` on both levels. The runs
  above used ``--record``, not ``--release``; the release bars were not
  judged.
- The partition's static drop ECO on the grade (above).
- DRC ran on the sign-off command's sample of windows only.

Release 1.1's metal-only ECO and the top's own cells
----------------------------------------------------

Run 15 left open why the top's own worst cells in the command's drop map
rose by 0.005 points (VDD, ``FILLER_542_6795`` in the channel between
``u_fit2`` and ``u_fit3``) and 0.012 points (VSS, ``FILLER_562_1616`` in
the west channel) after the metal-only ECO. The command's current files of
run 16's ``rcf_top_eco`` and ``rcf_top_metal_eco`` runs were compared
edge by edge in 8 um and 25 um windows round each cell: within 25 um of
the VDD cell the current through the V6 arrays over the partitions rose by
9.6%, through M7 by 3.0%, through V7 by 3.7% and through M8 by 1.5%, and
within 8 um the channel's own M1 and M2 rails carry 7 to 10% more current,
while the top's cells draw the same. The partitions' loads are fixed in the
command's model; cheaper V6 arrays at the partitions' edges draw more of
their current through the M7 and M8 over the channel, whose drop is shared
by the channel's cells, and the rails between the channel's straps carry
the difference. The rise (0.04 mV on VDD, 0.09 mV on VSS) is that
redistribution, not a fault of the arrays.
