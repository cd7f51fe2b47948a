Release 1.0: one make signoff from a clean checkout
===================================================

Run 13 is the release run. It is ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_FINAL_ARGS=--release`` as one command, in a clean clone of commit
4c566ac with an empty build folder, on a machine that held no build of the
earlier runs. It rebuilt both levels to GDS, ran the whole sign-off run of
the frozen ``rcf_fit`` and ``rcf_top`` (``--record``), the equivalence
checks, the own checks, the scan flush and the flat drop of the die, then
the static drop ECO of both levels from that run's own drop maps, the
``--release`` sign-off runs of ``rcf_fit_eco`` and ``rcf_top_eco``, and the
own checks, equivalence, scan flush and flat drop on the ECO layouts. The
flow ran on 8 threads and the sign-off command with 4 jobs.

Steps and times
---------------

==========================================  ==========  ==============
step                                        started     minutes
==========================================  ==========  ==============
flow to GDS, both levels                    00:12       7.4
``signoff run`` ``rcf_fit`` (``--record``)  00:19       43.0
``signoff run`` ``rcf_top`` (``--record``)  01:02       66.3
equivalence, own checks, scan flush         02:09       1.0
flat drop of the die                        02:10       11.1
static drop ECO, both levels                02:21       2.4
own checks on the ECO layouts               02:23       0.3
``signoff run`` ``rcf_fit_eco --release``   02:23       44.6
``signoff run`` ``rcf_top_eco --release``   03:08       71.6
ECO equivalence, scan flush, flat drop      04:20       14.2
==========================================  ==========  ==============

The whole command took 262 minutes and ended ``30 passed, 1 failed``.

Verdicts
--------

=================  ==================  =================================================
configuration      arguments           verdict
=================  ==================  =================================================
``rcf_fit``        ``--record``        ``SIGNOFF PASS rcf_fit: 28 passed``
``rcf_top``        ``--record``        ``SIGNOFF PASS rcf_top: 29 passed``
``rcf_fit_eco``    ``--release``       ``SIGNOFF PASS rcf_fit_eco: 30 passed``
``rcf_top_eco``    ``--release``       ``SIGNOFF FAIL rcf_top_eco: 30 passed; failed: goals``
=================  ==================  =================================================

``013_signoff_rcf_fit.txt``, ``013_signoff_rcf_top.txt``,
``013_release_rcf_fit_eco.txt`` and ``013_release_rcf_top_eco.txt`` hold
the verdict and check lines.

The one failed check of the whole command is the release run of
``rcf_top_eco``. Its only failed item is the goal that the top's worse rail
come out below the frozen figure: ``ir_drop_pct: 1.4697 (at most 1.46)``.
That item is the ``tool:`` row of ``signoff/pending``: the command's worst
point on each rail lies on a partition's load node (1.47% VDD at ``u_fit2``,
1.46% VSS at ``u_fit1``), which no strap of the top's ECO reaches. A whole
run lists such a row as open; a ``--release`` run allows nothing open, so
the row fails it, as it should. The row was tried again here with the
sign-off command 1.6d and gave the same figures. Every other check of the
release run passed, ``record`` among them (18 of 18 figures equal to those
that run 12 recorded). The flat analysis, which stands in for the row,
passed after the ECO (below).

Against runs 11 and 12
----------------------

Every check line (status and item count) and every figure of the four
sign-off runs equals that of the run that the README quoted before: the
frozen levels equal run 11 (``011_signoff_*.txt``), ``rcf_fit_eco``
equals run 12's ``--release`` run (``012_release_rcf_fit_eco.txt``), and
``rcf_top_eco`` equals run 12's ``--record`` run
(``012_signoff_rcf_top_eco.txt``) but for the two lines that the release
bar changes: ``goals`` fails where it was open, and ``record`` compares the
figures where it wrote them. The lines were compared sorted, since the command prints
the checks in the order that they end, with the seconds left out.
``runs/signoff.csv`` was not changed by the recording runs, because the
recorded figures came out the same. The own checks gave the figures of
runs 11 and 12 too: flat timing before the ECO (insertion 617.9 ps, skew
55.7 ps at the slow corner), after it (insertion 623.9 ps, skew 57.4 /
21.9 ps at the slow / fast corner, setup +12.3 ps and hold +10.5 ps over all
registers of all levels), the flat drop before it (die 0.93% VDD at
``u_fit2/u_sweep_ctrl`` and 0.97% VSS at ``u_fit1/clkbuf_leaf_108_clk``,
top's share 0.91% and 0.88%) and after it (die 0.889% VDD and 0.905% VSS, top's
share 0.667% and 0.675%, each below its frozen figure, so ``make
flat-ir-eco`` passed).

=================================  ========  ==========  ==========  ==========  ===========
figure                             limit     rcf_fit     rcf_fit     rcf_top     rcf_top
                                             frozen      ECO         frozen      ECO
=================================  ========  ==========  ==========  ==========  ===========
setup slack, all modes, corners    0         +0.5 ps     +0.1 ps     +14.8 ps    +13.6 ps
hold slack, all modes, corners     0         +9.6 ps     +9.5 ps     +10.5 ps    +10.5 ps
static drop, VDD                   0.8/1.6%  0.464%      0.442%      1.469%      1.470%
static drop, VSS                   0.8/1.6%  0.585%      0.518%      1.461%      1.461%
power at the virus workload                  74.95 mW    74.96 mW    317.24 mW   317.26 mW
=================================  ========  ==========  ==========  ==========  ===========

The 18 pictures of ``runs/`` (layouts and drop maps of both levels before
and after the ECO, and of the flat die), drawn again from this run's build
with ``make run-pictures run-pictures-eco``, came out byte for byte those
of runs 11 and 12.

Hand-off views
--------------

``make handoff handoff-check HANDOFF_UPDATE_DB=`` ran in the same clone on
the run's ECO databases, beside the ``rcf_top_eco`` run. It wrote both
levels' views (GDS, LEF, Liberty and SPEF at the slow, typical and fast
corners, each corner in a session of its own, the netlist and the SDC of
each mode) and read them back: ``handoff: PASS, 10 read-backs``, no cell or
pin without a view and no unannotated net, with the figures of run 12
(func slow: setup +7.7 ps and hold +28.6 ps in the partition, +8.0 and
+31.7 ps at the top, the flow's timer). What is not read back is listed in
:doc:`012_ir_eco`.

Beside the run
--------------

CI (``.ci/run`` in another clean clone of 4c566ac, empty HOME, on 5 cores
beside the release run) gave ``21 passed, 0 failed`` in 26.4 minutes.
Three strict equivalence probes of the frozen partition netlist, in which an
x of the RTL is not a don't-care, ran on other cores and ended with no
answer after 14, 46 and 46 minutes (``tools/README.rst``); the
flow's equivalence check still takes an x of the RTL as a don't-care.

Weaknesses
----------

* The partition's setup margin at sign-off is +0.1 ps after the ECO.
* The top's ECO is not signed off: its release run fails on the goal
  below the frozen drop, a ``tool:`` row, with the flat analysis standing
  in.
* The ECO leaves the top's sign-off drop where it was; only the flat
  analysis measures the top's gain.
* The equivalence of the RTL's out-of-range reads rests on the bound bench
  check, not on a strict proof.
* A release counts mutants caught by the design's own bench alone. At the
  top that is 27 of 30 in the "all" draw (90.0%, against the bar of 85%),
  where the whole runs count 28 (93.3%): mutant 28, the lane clock gate's
  test enable inverted (``rtl/common/rcf_clock_gate.sv`` line 10, at
  ``u_fit1``'s lane 0 gate), is caught only by the second sign-off bench,
  whose bound checker asserts that a lane's gated clock stops while its
  enable is low in functional mode. The design's own bench has no such
  assertion yet.
