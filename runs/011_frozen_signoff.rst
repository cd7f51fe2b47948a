Whole sign-off of the frozen layouts
====================================

Run 10 left one check open at the top, ``electrical`` (17 ports without a
port buffer), which commits 79473de, 637938f and 79fe749 fixed. Commit
79fe749 is the database freeze (doc/specification.rst, Database freeze and
static drop ECO). This run is ``make signoff SIGNOFF_ARGS=--record`` as one
command, in a clean clone of commit 519ff9e, whose layouts are those of
79fe749 (the commits between them change documents and run records only).

It took 147 minutes on 8 threads for the flow and 4 cores for the sign-off
command: the flow to GDS at both levels (10 minutes), the whole sign-off
run of ``rcf_fit`` (52 minutes) and of ``rcf_top`` (71 minutes), the
equivalence checks, the project's own checks, the scan flush and the flat
drop of the die (14 minutes). It ended ``17 passed, 0 failed``.

Verdicts
--------

Both levels give ``SIGNOFF PASS`` (``011_signoff_rcf_fit.txt``,
``011_signoff_rcf_top.txt`` hold the check lines). The partition's routed
DEF is byte for byte the one that run 10 signed off; the top's differs by
the port buffers.

=======================================  ============  ============  ============
figure                                   limit         rcf_fit       rcf_top
=======================================  ============  ============  ============
setup slack, every mode and corner       at least 0    +0.5 ps       +14.8 ps
hold slack, every mode and corner        at least 0    +9.6 ps       +10.5 ps
static drop, VDD                         0.8% / 1.6%   0.464%        1.469%
static drop, VSS                         0.8% / 1.6%   0.585%        1.461%
power at the virus workload                            74.95 mW      317.24 mW
DRC windows checked, violations                        54 of 270, 0  286 of 1,426, 0
port buffers (``electrical``)            every port    pass          pass
=======================================  ============  ============  ============

The partition's worst drop points are leaf clock buffers at its pin edge,
``clkbuf_leaf_111_clk`` at (172.91, 105.57) on VDD and
``clkbuf_leaf_108_clk`` at (172.91, 117.72) on VSS. The top's lie on the
partitions' load nodes, ``u_fit2`` at (367.74, 72.31) on VDD and ``u_fit1``
at (87.48, 231.69) on VSS.

Own checks
----------

Every own check passed: floorplan and scan targets, routed DRC and slack
against the pending list, flat timing (insertion 617.9 ps and skew 55.7 ps
at the slow corner, setup +12.3 ps and hold +10.5 ps over all registers of
all levels), coefficient latency (5 cycles), the scan-port false paths, the
bump points, the threshold-voltage share (0.0% SLVT), the four-state reset
check, the scan flush of every chain at both levels, and the equivalence of
both final netlists with the RTL.

The flat drop of the die (``make flat-ir``):

=============================  ==========================  ==========================  =====
figure                         VDD                         VSS                         limit
=============================  ==========================  ==========================  =====
die                            0.93% (6.5 mV) at           0.97% (6.8 mV) at           2.4%
                               ``u_fit2/u_sweep_ctrl``     ``u_fit1/clkbuf_leaf_108``
top's share                    0.91% (6.4 mV) at           0.88% (6.1 mV) at           1.6%
                               ``clkbuf_7_1_0_clk``        ``clkbuf_11_0_0_clk``
=============================  ==========================  ==========================  =====

The drop maps ``rcf_fit_ir_*.png``, ``rcf_top_ir_*.png`` and
``die_flat_ir_*.png`` are those of this run (``make run-pictures`` with the
run's folders). ``signoff.csv`` holds the figures that it recorded for
``rcf_fit`` and ``rcf_top``. These layouts and figures are the "before" of
the static drop ECO (:doc:`012_ir_eco`).
