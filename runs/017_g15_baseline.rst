1.5 GHz grade: baseline timing of release 1.1's layouts
=======================================================

Run 17 times release 1.1's final routed levels at the 1.5 GHz grade's clock
(666.6 ps) and outside budgets, before any layout of the grade was built
(doc/design_review.rst, G3). It classes the failing endpoints by path type,
swaps threshold voltage without any limit on the failing paths to see how
far that lever alone reaches, and states the lever for each class. It was
written before the grade's first placement.

What ran
--------

``make g15-baseline RELEASE_BUILD=<run 16's build folder> NUM_THREADS=4``
(flow/grade.mk), which runs flow/rcf_top/grade_baseline.tcl three times and
scripts/grade_baseline.py on its reports:

- run 16's final layouts, the metal-only ECO's top (``metal_eco``) with the
  partition's static drop ECO (``ir_eco``) under each of the four instances,
  read flat with their extracted wires, as flow/rcf_top/flat.tcl does;
- the func mode's constraints with ``RCF_CLK_PERIOD=666.6``,
  ``RCF_INGEST_BUDGET=297.04`` and ``RCF_RESULT_BUDGET=270.04``, the grade's
  values, and release 1.1's uncertainty (22 ps setup, 8 ps hold) and 5%
  derates;
- at the slow corner, setup as the layouts are; then with every cell of
  every failing data path swapped from regular to low Vt in rounds until no
  cell is left to swap, then from low to super-low Vt in the same way
  (registers included, clock trees and memories not; a partition cell is
  swapped in all four copies);
- at the fast corner, hold as the layouts are and with the slow corner's
  swaps.

An endpoint inside the partition counts once below for its four copies,
with the worst copy's slack. The make-up columns describe the worst path of
each class: cell and wire delay along the data path, the clock arrival at
the launching and the capturing register (late and early derated, so their
difference holds the derate), the common path credit, and the setup time
or the outside budget of a port.

Setup at the slow corner, as the layouts are
--------------------------------------------

WNS -61.8 ps, TNS -93,057 ps, 4,886 failing endpoints in the flat layout,
1,806 with each partition endpoint once.

=================================  =========  ========  ========  ========  ======  ======  =======  =====  ===============
class                              endpoints  worst ps  cells ps  wires ps  stages  launch  capture  CRPR   setup or budget
=================================  =========  ========  ========  ========  ======  ======  =======  =====  ===============
ingest port path                   1          -8.2      121.7     32.3      3       656.9   (port)   23.7   out 297.0
spine-to-partition write path      0          (+49.6)
bank rotation after the SRAM read  0
coefficient broadcast              1          -3.2      446.7     17.5      7       658.4   572.6    41.2   30.7
lane multipliers and adder trees   1,031      -61.8     539.9     4.7       18      625.4   527.4    64.1   27.0
solver                             723        -61.7     596.0     5.2       14      652.4   557.1    76.2   22.8
results path                       28         -18.4     191.3     34.5      4       657.1   (port)   23.7   out 270.0
anything else                      22         -26.1     488.4     23.3      9       618.2   536.6    53.0   50.0
=================================  =========  ========  ========  ========  ======  ======  =======  =====  ===============

The worst paths: ingest, ``u_ingest.ingest_ready`` to the port; broadcast,
``u_table.coef_ready`` to ``u_broadcast.coef_data[235]``; lanes,
``gen_lane[1].u_lane.u_residual.mid_q[72]`` to ``result[13]`` in a
partition; solver, ``u_solver.u_rsqrt.seed[5]`` to ``carry_row[18]``;
results, ``u_results.result_data[76]`` to its port; anything else, the
partition's ``bist_select`` register to bank 4's write data pins (a func-mode
path through the memory wrappers' BIST multiplexers). The other members of
that class are the top's memory BIST, register file, sequencer and ingest
registers, one reset synchronizer path, and two AHB-to-core crossings,
whose bound is one core period. The lane class holds 60 endpoints fed by
the sweep window's registers (the data after the bank rotation) and 16 of
the lane sum; the rest lie inside the lanes' multipliers and adder trees.

No path into a partition fails. The worst path through each group of the
partition's pins, flat, as the layouts are: ``wr_*`` +49.6 ps, ``coef_*``
+7.0, ``param_*`` +16.1, ``rst_n`` +31.9, ``bist_sel`` +49.9,
``bist_start`` +74.2, ``sweep_start`` +103.4; out of it ``acc_*`` +42.7,
``bist_done`` +25.3, ``wr_busy`` +108.3, ``sweep_busy`` +250.9,
``bist_fail`` +187.0. The design review expected the write path to end about
60 ps short (G3): that figure took the partition's own sign-off margin,
+0.1 ps at release 1.1, for the flat path's. The partition's margin comes
from its port budget, which gives the top 60% of the cycle outside the
pins; the flat path through ``wr_*`` spends about 353 ps from the top's
clock edge to the pin and about 150 ps inside, against 666.6 ps. The top's
registers are clocked about 117 ps after the partition's on that path
(657.8 ps against 541.0 ps, derated).

With the Vt swap unrestricted
-----------------------------

=========  ======  =================  =============  ==========  ==========
pass       rounds  failing endpoints  cells swapped  WNS ps      TNS ps
                   at the start
=========  ======  =================  =============  ==========  ==========
R to L     17      4,886              3,420          -49.6       -16,843
L to SL    6       1,187              3,178          +0.2        0
R to SL    1       0                  0              +0.2        0
=========  ======  =================  =============  ==========  ==========

Every class closes. The swapped cells, counted once per level: the
partition 1,821 to low and 1,925 to super-low Vt (2.4% of its 81,054 cells
super-low), the top 1,013 and 1,247 (3.3% of its 37,983); over the die
(four partitions) about 2.5% super-low, against the 32% allowed. Hold at
the fast corner goes from +10.5 ps with no endpoint below zero to -4.8 ps
on 4 endpoints (TNS -19.1 ps) with the swaps, so the swapped cells that
meet hold paths need a hold margin or repair.

Levers
------

=================================  =========================================================
class                              lever
=================================  =========================================================
ingest port path                   Vt on the three cells after ``u_ingest.ingest_ready``;
                                   the port register stays at the west edge
spine-to-partition write path      none needed flat; the partition's port budget is derived
                                   again (below)
bank rotation after the SRAM read  none needed; the window's paths into the lanes close with
                                   the lanes' Vt
coefficient broadcast              Vt on seven stages after ``u_table.coef_ready``
lane multipliers and adder trees   Vt (cells are 99% of the delay, wires 5 ps), then sizing;
                                   synthesis at the grade's period
solver                             Vt, then sizing; synthesis at the grade's period
results path                       Vt on the four stages to the east ports; the 34.5 ps of
                                   wire, from the port register to the edge, by placing the
                                   port registers at the east edge
anything else                      Vt; the BIST select into bank 4 also by its placement
=================================  =========================================================

No class needs a change of the clock tree, useful skew or the RTL: on
release 1.1's own layouts, Vt alone closes every failing path with the
super-low share under 4%. The grade is therefore built as release 1.1 is,
at the grade's period: synthesis aimed at 666.6 ps (G2), repair at
placement and after the tree with regular and low Vt, and the routed Vt
ECO taking low to super-low Vt on what still fails, with a hold guard.
No path was found that only an RTL change could close, so none is recorded
for a later release.

The partition's port budget at the grade: the flat paths above take at
most about 353 ps outside the pins and 150 ps inside on the write path,
and the partition's own sign-off at release 1.1 kept +0.1 ps with 296.3 ps
inside. The grade gives the top 55% outside (366.6 ps) and the partition
45% inside (300.0 ps), which keeps the partition's inside budget at
release 1.1's and leaves the top's side 13 ps over the write path's
flat figure.

Not checked here
----------------

The bist and shift modes, the typical corner, the partition alone against
its port budgets, and the top's own sign-off view were not timed in this
run; hold was timed at the fast corner only. The swaps were made in the
timer alone, not in a layout, and were not routed, extracted or
legalized again.
