Release 1.2: the repaired ports laid out again
==============================================

Run 20 lays both levels out again from the RTL of rows C1 to C4 of
doc/design_review.rst (the AHB slave's reset, the TAP's reset, the TAP's
BIST status and the partition's busy outputs) and signs them off with
``--release``. The RTL change adds and rewires logic at the ports, so the
levels are built again from synthesis, with release 1.1's outlines and pins;
the settings that differ from release 1.1's flow are in
``flow/release.mk``. The figures come from one build of the layout files of
commit 058c12c (later commits change documents, the sign-off
configurations' comments and the record alone), in one session; the
sign-off runs ran one at a time on that build, not as one ``make signoff``
from a clean checkout.

Attempts
--------

Each attempt was judged after the routed Vt ECO with the flow's reports and
the flat timing of both levels, and the last two with the sign-off
command's ``slack`` and ``clocks`` on their own.

1. Release 1.1's flow with the repaired RTL, plus the grade's settings that
   serve any clock: the top's full V6 arrays from the floorplan, a routed
   hold ECO to 10 ps, and the Vt ECO on paths within its 10 ps margin
   whether they meet or not, with the hold guard (15 ps) and floor
   (8 ps). Partition: routing left +0.2 ps setup and +0.7 ps hold (fast);
   the hold ECO took hold to +11.6 ps and setup to -8.7 ps, and the Vt ECO
   setup to +2.4 ps, on the BIST status outputs through their 110 ps
   regular-Vt port buffers. Top +20.8 / +12.5 ps. The flat timing failed
   the clock insertion: 711.5 ps against 650 ps, at the top's own
   registers, which the top balances to the partitions. The partition's
   tree came out at a mean of 434.0 ps after the tree step, against 391.2 ps
   for release 1.1's flow at commit 4a3c96b built again here, with the same
   number of buffers (648 and 626): the gated lane trees, an ICG and five
   levels below a leaf of the main tree, set the depth.
2. Low-Vt clock buffers at both levels (``RCF_CLOCK_VT``), and the Vt ECO
   swaps the ports' own buffers too. Partition tree 347.3 ps; partition
   +10.0 / +12.8 ps, top +25.9 / +12.2 ps, flat +8.4 ps setup, insertion
   508.7 ps. The partition's outline had grown to 175.01 x 146.20 um with
   the netlist, and the pin placer had moved 577 of the partition's and 504
   of the top's pins away from release 1.1's.
3. Release 1.1's partition die and core and both levels' pin plans
   (``flow/pins/``, the grade's plans moved there), checked by ``pins-fit``
   and ``pins-top`` (0 differences). Partition +10.0 / +13.6 ps, top
   +16.2 / +12.0 ps, flat +13.5 / +12.0 ps, insertion 468.4 ps. Sign-off's
   ``slack`` on the partition failed: -4.2 ps on ``wr_data[67]`` to
   ``u_write_port.beat_data[67]``, 8 endpoints, every one from an input
   port. The flow read that path at +14.0 ps. Sign-off's extraction reads
   the long wire from the pin, the buffers on it and the register's setup
   time 15 ps slower (data arrival 962.5 ps against 947.6 ps; the clocks
   agree), and the path's hold slack at the fast corner is +37.9 ps.
4. The Vt ECO gives the paths from the input ports a margin of 30 ps
   (``ECO_INPUT_MARGIN``): 788 cells on 252 such paths take low Vt.
   Sign-off's ``slack`` passes at both levels (54 of 54, 63 of 63), and so
   does ``clocks`` (15 of 15, 33 of 33).

The final layouts (flow reports after the Vt ECO; slow corner for setup,
fast for hold):

========================  ============  ===========  ==========  ========
level                     setup         hold         overflow    router
                                                                 DRC
========================  ============  ===========  ==========  ========
``rcf_fit``               +13.5 ps      +13.6 ps     0           0
``rcf_top``               +13.7 ps      +12.2 ps     0           0
flat, both levels         +13.5 ps      +12.2 ps
========================  ============  ===========  ==========  ========

Sign-off
--------

The main figures moved, so each level's figures were first recorded with
``signoff run ... --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions`` (the
top's power in a second run, once the partition's whole run had written the
report it reads), and ``runs/signoff.csv`` holds them. The command takes
``--record`` and ``--release`` only in runs of their own. Then
``make signoff-run-rcf_fit SIGNOFF_ARGS=--release SIGNOFF_JOBS=12`` and
``make signoff-run-rcf_top SIGNOFF_ARGS=--release SIGNOFF_JOBS=14``;
``runs/020_release_rcf_fit.txt`` and ``runs/020_release_rcf_top.txt`` hold
their check lines.

- ``rcf_fit``: ``SIGNOFF PASS``, 29 passed (frozen, antenna, rebuilt,
  levels, faults not applicable), 20 minutes.
- ``rcf_top``: ``SIGNOFF PASS``, 30 passed, with the partition's report (frozen, antenna,
  rebuilt, faults not applicable), 23 minutes.

Slack in ps, setup / hold, from the sign-off command's ``slack``:

==========  =====  ================  ================  ================
level       mode   slow              typical           fast
==========  =====  ================  ================  ================
rcf_fit     func   +17.7 / +29.5     +95.5 / +21.2     +133.8 / +12.2
rcf_fit     shift  +3721.4 / +30.7   +3799.2 / +21.2   +3837.5 / +12.2
rcf_fit     bist   +17.7 / +29.5     +95.5 / +21.2     +133.8 / +12.2
rcf_top     func   +19.8 / +32.2     +136.8 / +19.1    +196.9 / +12.2
rcf_top     shift  +4824.2 / +32.2   +4873.6 / +19.1   +4899.9 / +12.2
rcf_top     bist   +19.8 / +32.2     +136.8 / +19.1    +196.9 / +12.2
==========  =====  ================  ================  ================

Flat timing of both levels (``scripts/flat_check.py``, every mode): setup
+13.5 ps (slow), hold +32.2 ps (slow) and +12.2 ps (fast); clock insertion
446.8 to 471.4 ps (slow) and 256.2 to 283.7 ps (fast), skew over all 47,749
registers 24.6 ps (slow) and 27.5 ps (fast), against 650 ps and 120 ps.

Power at the virus workload: 74.36 mW a partition (release 1.1: 74.95 mW),
314.61 mW the die (317.26 mW). The threshold-voltage mix (``vt-share``):
the partition 41,197 RVT, 39,378 LVT and 28 SLVT cells, the top's own cells
26,172 RVT and 10,584 LVT, 112 SLVT cells over the die (0.0%).

Static drop at virus power (sign-off ``ir``): partition 0.633% (VDD, at
``clkbuf_leaf_135_clk``) and 0.514% (VSS) against 0.8%; release 1.1's
frozen partition had 0.464% and 0.585%, and its low-Vt clock buffers now
draw more current at the leaves. Top 1.379% (VDD, at the load nodes of ``u_fit2``) and 1.367% (VSS, at
``u_fit1``) against 1.6%.
``make flat-ir``, with every instance at its level's sign-off power
(314.6 mW over 359,210 instances): the die's drop 0.97% (VDD, at
``u_fit0/clkbuf_leaf_135_clk``) and 0.88% (VSS) against 2.4%, the top's
share 0.80% and 0.82% against 1.6% (release 1.1: 0.883% / 0.900% and
0.652% / 0.666%).

Own checks on the final layouts, all passed: floorplan and scan targets
(utilization at the floorplan 62.6%, chains at most 322 and 436 flops),
route reports, flat timing, coefficient latency (5 cycles), scan ports,
bump points, Vt share, pins (576 and 658 signal pins equal release 1.1's),
four-state reset, equivalence of both routed netlists with the RTL
(``make equivalence``), and the 0011 scan flush of both (32 and 144
chains). ``make handoff handoff-check`` wrote both levels' hand-off views
and read them back: 10 read-backs pass, hold at the fast corner +13.6 ps
(partition) and +12.2 ps (top).

Pictures of this run, drawn with ``make run-pictures
RUN_PICTURES=FOLDER`` and stored with the prefix ``r12_``:
``r12_rcf_fit_place.png``, ``r12_rcf_fit_routed.png``,
``r12_rcf_top_place.png``, ``r12_rcf_top_routed.png``, the drop maps
``r12_rcf_fit_ir_*.png`` (scaled to 0.8%), ``r12_rcf_top_ir_*.png`` (1.6%)
and ``r12_die_flat_ir_*.png`` (2.4%).

The 1.5 GHz grade at release 1.2's RTL
--------------------------------------

The grade's flow from release 1.2's files (``make GRADE=g15 flow``, its
settings unchanged) routed both levels with met timing in each level's own
reports (partition +18.6 / +10.1 ps, top +28.4 / +12.5 ps), but its flat
timing failed: clock insertion 694.8 ps against 650 ps, setup -25.8 ps and
hold -6.3 ps. A trial with low-Vt clock buffers in the grade too gave an
insertion of 533.1 ps, but the partition missed its BIST status output by
2.4 ps and the flat timing a lane path in ``u_fit2`` by 8.7 ps; it was not
kept. The grade stays signed off at release 1.1's RTL (run 18), and
``make check`` no longer runs its stream.

CI's run from a clean clone of commit 9866396 (same layout files) rebuilt
both routed layouts byte for byte equal to the ones judged here
(``build/rcf_fit/eco.def`` and ``build/rcf_top/eco.def``).

Not done
--------

- ``make signoff`` as one command from a clean checkout: its steps ran one
  at a time on this session's build of the same files, which a clean clone
  rebuilds byte for byte (above).
- DRC ran on the command's sample of windows (54 of the partition's 270).
- Release 1.1's static drop ECO and metal-only ECO were not run on these
  layouts; both levels meet their drop limits without them.
- The grade at release 1.2's RTL (above).
