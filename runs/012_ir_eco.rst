Static drop ECO on the frozen database
======================================

Run 12 clears the static-drop hot spots of the frozen layouts (commit
79fe749, signed off in :doc:`011_frozen_signoff`) as an ECO, with
``eco/`` and the make rules of ``flow/ir_eco.mk`` (``eco/README.rst``). The
ECO ran on a build whose frozen routed layouts are byte for byte those of
run 11's clean clone (same MD5 of both DEFs), with the hot windows taken
from run 11's drop files, on the scripts of commit e74e7e6 (its sign-off
configurations as of commit 92a5e9c). The whole sign-off run of each ECO
level then ran with ``--record``, and ``rcf_fit_eco`` once more with
``--release``; the own checks and the flat drop ran on the ECO layouts
(``make ir-eco-own-checks ir-eco-equivalence ir-eco-scan-flush
flat-ir-eco``). The one ``make signoff`` from a clean checkout that runs
the frozen and the ECO levels together is run 13 (:doc:`013_release`).

Hot spots before the ECO
------------------------

Windows of 20 um around the worst cells of each rail (``eco/ir_regions.py``:
down to 80% of the rail's worst, at most four a rail, every one above 80%
of the limit). The partition's come from its sign-off drop map. The top's
come from its sign-off map and from the flat map of the die, over the top's
own cells: the sign-off command's worst points at the top are the
partitions' load nodes, which no strap of the top reaches, and the flat map
puts the top's worst cell in the spine's centre, where the sign-off map
does not.

=======  ====  ================================  ========  =============================================
level    rail  window centre and worst cell      drop      what stands in it
=======  ====  ================================  ========  =============================================
rcf_fit  VSS   (172.9, 117.7) clkbuf_leaf_108    0.585%    pin edge: sweep controller's coefficient
                                                           registers, lane 0's convolution and kernel
                                                           slope, port and hold buffers (1,264 cells)
rcf_fit  VDD   (172.9, 105.6) clkbuf_leaf_111    0.464%    the same, south of it (1,351 cells)
rcf_fit  VDD   (173.3, 125.0) clkbuf_0_clk       0.437%    the clock root and lane 0's convolution
rcf_fit  VDD   (113.7, 103.4) clkbuf_leaf_92     0.393%    window buffer (``u_window``) and lane 0
rcf_top  VDD   (367.8, 147.7) rebuffer2937       0.850%    repair buffers in the channel between
                                                           ``u_fit2`` and ``u_fit3``
rcf_top  both  (256.8, 146.6) clkbuf_7_1_0_clk   0.806%,   spine centre: solver, results and clock
                                                 0.765%    buffers (964 cells); flat: 0.908% VDD
rcf_top  both  (218.5, 128.8) clkbuf_11_0_0_clk  0.777%,   the register file and kernel table's
                                                 0.817%    registers and broadcast (921 cells)
rcf_top  VDD   (357.8, 148.2) load_slew18912     0.741%    channel repair buffers
rcf_top  VSS   (89.0, 152.8) rebuffer22          0.741%    repair buffers in the channel between
                                                           ``u_fit0`` and ``u_fit1``
rcf_top  VSS   (99.2, 155.0) hold20509           0.673%    the same
rcf_top  VSS   (218.7, 147.4) table_data[108]    0.714%    kernel table registers (flat map)
=======  ====  ================================  ========  =============================================

The lanes' multiply-accumulate arrays and the SRAMs are not among the hot
spots: the partition's worst cells stand at its pin edge, where the port
and hold buffers of the 60% port budgets and the clock root crowd the rows,
and the banks stand in one row on the north edge. The die's worst points in
the flat analysis are partition cells at the same pin edge (``u_fit1``'s
``clkbuf_leaf_108``, ``u_fit2``'s sweep controller), not the die corners.

What the ECO did
----------------

==================================  ===================  ===================
item                                rcf_fit              rcf_top
==================================  ===================  ===================
hot windows                         3 VDD, 1 VSS         4 VDD, 5 VSS
new M5 straps, VDD / VSS            9 / 8 (216 um)       16 / 16 (421 um)
new M6 straps, VDD / VSS            4 / 6 (84 um)        14 / 14 (346 um)
new M7 straps, VDD / VSS                                 7 / 7 (161 um)
V2 to V4 stacks to the M2 rails     358                  765
V5 vias (M5 to M6)                  72                   198
V6 vias (M6 to M7)                                       73
V7 vias (M7 to M8)                                       22
vias left out beside critical nets  45                   14
leaf clock buffers moved            0                    2
nets routed again                   357                  629
repair round                        none                 4 hold buffers, one
                                                         buffer to low Vt
router DRC, overflow, antennas      0, 0, 0              0, 0, 0
==================================  ===================  ===================

Figures from ``build/LEVEL/reports/ir_eco_changes.rpt`` and
``ir_eco_corners.rpt``. The sign-off command counts 376 and 798 rerouted
nets, since it also counts the nets whose wires the detailed router moved.
The first top run of the stage took the grid's most common V6 via, the
partitions' arrays on their wider pins, and left 214 router violations on
the new M6 straps; a via now counts only where its metal fits the core
straps (commit 65cac15).

Static drop before and after
----------------------------

At the virus workload. Sign-off figures are the whole runs of the levels
(``rcf_fit``, ``rcf_top`` in run 11; ``rcf_fit_eco``, ``rcf_top_eco`` in run
12); flat figures are ``make flat-ir`` (run 11) and ``make flat-ir-eco``
(run 12), which load every instance at its level's run power.

========================  ====  =====  ====================  ====================  ========
figure                    rail  limit  before (run 11)       after (run 12)        change
========================  ====  =====  ====================  ====================  ========
rcf_fit, sign-off         VDD   0.8%   0.464% (3.25 mV)      0.442% (3.09 mV)      -0.022
rcf_fit, sign-off         VSS   0.8%   0.585% (4.10 mV)      0.518% (3.63 mV)      -0.067
rcf_top, sign-off         VDD   1.6%   1.469% (10.28 mV)     1.470% (10.29 mV)     +0.001
rcf_top, sign-off         VSS   1.6%   1.461% (10.22 mV)     1.461% (10.22 mV)     0.000
rcf_top's own cells,      VDD          0.850%                0.848%                -0.002
sign-off map              VSS          0.817%                0.748%                -0.069
die, flat                 VDD   2.4%   0.929%                0.889%                -0.040
die, flat                 VSS   2.4%   0.972%                0.905%                -0.067
top's share, flat         VDD   1.6%   0.908%                0.667%                -0.241
top's share, flat         VSS   1.6%   0.878%                0.675%                -0.204
========================  ====  =====  ====================  ====================  ========

The partition's worst points stay on the same two clock buffers at its pin
edge: the midway VSS strap beside them (x = 171.5 um) was not added, since
the port nets there are within 25 ps of setup and keep their wires, so the
drop there falls less than at the windows' other cells. The top's sign-off
figure stays on the partitions' load nodes, whose drop lies in M8 and M9
from the bumps and in the V6 array under the node (run 10's split); that
goal stays open (below). The top's own cells and the flat figures fall on
both rails.

The maps are ``rcf_fit_ir_eco_vdd.png``, ``rcf_fit_ir_eco_vss.png``,
``rcf_top_ir_eco_vdd.png``, ``rcf_top_ir_eco_vss.png``,
``die_flat_ir_eco_vdd.png`` and ``die_flat_ir_eco_vss.png`` (``make
run-pictures-eco``), beside run 11's maps without ``_eco``; the layouts are
``rcf_fit_ir_eco.png`` and ``rcf_top_ir_eco.png``.

Timing, insertion and skew after the ECO
----------------------------------------

===================================  ==============  ==============  =======
figure                               before          after           limit
===================================  ==============  ==============  =======
rcf_fit setup, sign-off              +0.5 ps         +0.1 ps         0
rcf_fit hold, sign-off               +9.6 ps         +9.5 ps         0
rcf_top setup, sign-off              +14.8 ps        +13.6 ps        0
rcf_top hold, sign-off               +10.5 ps        +10.5 ps        0
flat setup, all levels (slow)        +12.3 ps        +12.3 ps        0
flat hold, all levels                +10.5 ps        +10.5 ps        0
insertion, all registers (slow)      617.9 ps        623.9 ps        650 ps
skew, all registers (slow / fast)    55.7 / 20.7 ps  57.4 / 21.9 ps  120 ps
===================================  ==============  ==============  =======

The partition's worst setup path is the same port path before and after
(``wr_data[30]`` to ``u_write_port.beat_data[30]``); it lost 0.4 ps to the
new shapes' coupling and keeps +0.1 ps. Insertion rose by 6 ps where clock
nets beside the new straps were routed again.

Sign-off
--------

=====================  ===========  ==========================================
run                    verdict      open or failed
=====================  ===========  ==========================================
rcf_fit_eco --record   PASS         29 passed (record written)
rcf_fit_eco --release  PASS         30 passed, figures within the record
rcf_top_eco --record   OPEN         29 passed; goals: ir_drop_pct 1.4697
                                    (at most 1.46), listed in signoff/pending
=====================  ===========  ==========================================

``012_signoff_rcf_fit_eco.txt``, ``012_release_rcf_fit_eco.txt`` and
``012_signoff_rcf_top_eco.txt`` hold the check lines. The ``frozen`` check
passes at both levels: no change of logic, ports, pins, pin order, outline
or clock tree, and at the top two moved leaf clock buffers, listed under
``except``; M9 is unchanged. The four hold buffers and the Vt swap of the
top's repair round change none of the kept items, and ``frozen`` refuses
them under ``except`` (it names an entry that matches no change), so they
are written in the configuration's comment instead.

The top's goal on its worse rail's drop is a tool row of ``signoff/pending``:
the command's worst points are the partitions' load nodes, and the flat
analysis, in which the ECO lowered the die's drop and the top's share on
both rails, stands in (``make flat-ir-eco`` fails unless every figure comes
out below the frozen one; it was seen to fail on two equal inputs).

Own checks on the ECO layouts: route figures, flat timing, coefficient
latency (5 cycles), scan ports, Vt share (0.0% SLVT), equivalence of both
ECO netlists with the RTL, and the scan flush of every chain all passed.

Hand-off views
--------------

``make handoff`` wrote both levels' views from the ECO databases (the
top's on the partition's hand-off views), and ``make handoff-check`` read
them back: each file against its list and the database's SHA-256; the pins
of each LEF abstract against its three Liberty models, and the partition
pins that the top's netlist connects against the partition's abstract;
then, one session each, each level's netlist linked to the kit and its
views (the top to the partition's LEF and Liberty), its SPEF of that corner
and the mode's SDC, timed in func mode at the slow, typical and fast
corners and in shift and bist mode at the slow corner. All ten read-backs
passed with no cell or pin without a view and no unannotated net (func
slow: setup +7.7 ps and hold +28.6 ps in the partition, +8.0 and +31.7 ps
at the top, the flow's timer, not sign-off's). Not read back: the GDS files
(the same merge as the sign-off runs' GDS, which ``drc`` compared with the
database), and the LEF's obstructions and pin shapes beyond the pin names.

Weaknesses
----------

* The partition's setup margin at sign-off is +0.1 ps.
* The ECO leaves the top's sign-off figure where it was; only the flat
  analysis measures the top's gain.
* The whole runs of the ECO levels used the stage on a build other than a
  clean checkout's, with byte-identical frozen layouts. The one ``make
  signoff`` that runs every level from a clean checkout is run 13
  (:doc:`013_release`), which gave the same check lines and figures, and
  the ``--release`` run of ``rcf_top_eco`` there, which fails on the open
  goal.
