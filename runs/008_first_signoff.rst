First whole sign-off runs
=========================

The sign-off command ran in full on both routed levels, first on the layouts
of run 7 and then after the fixes below. The first runs read the layout of
commit dd539fa with the configurations pointed at the routed DEF and GDS.

First runs
----------

Partition, 26 minutes. ``slack`` passed (setup +6.1 ps, hold +11.7 ps), as
did placement, grid, crossings, equivalence, ``rtl``, electrical, corners,
routing and LVS. It failed on these:

* ``gatesim``: every run of the final netlist stopped with ``scan_out is not
  low``. The bench expected the RTL's tied-off scan outputs, which the
  stitched netlist drives from each chain's last flop.
* ``power`` and ``ir`` could not run for the same reason.
* ``drc``: 34 markers of ``M4.S.2`` at the SRAMs' pins, for example
  ``M4.S.2 39.072 39.12 39.072 39.144``. The kit ships no GDS of its SRAMs,
  and the stand-in drawn from the LEF put each signal pin 24 nm from a
  supply bar.
* Four pending rows that no longer held (routing, parasitics, clocks, LVS).

Top, 28 minutes. ``slack`` passed (setup +11.1 ps, hold +11.3 ps). It failed
on these:

* ``gatesim``: from a random start the write port's collision assertion
  (``write port slots collide on one bank``) fired at 0 ns, before any reset.
* ``structure``: ``ahb_htrans[0]`` is unread, because the slave handles SEQ
  as NONSEQ and BUSY as IDLE.
* ``crossings``: ``hresetn to u_ahb.ack_last: stage 1 of 2 ... must feed one
  flip-flop`` and 1,274 more. Synthesis built each reset synchronizer's test
  bypass multiplexer as an ``OA222`` with a consensus term, so the raw reset
  reached every register it clears with ``test_mode`` low. The partitions'
  scan inputs were also unlisted crossings in func and bist modes.
* ``ir``: 2.34% on VDD and 1.92% on VSS against 1.6%, at the table macros'
  10.8 um pin channel, with the partitions' power still missing.
* ``drc``: 430 markers of ``M4.S.2`` at the table macros, as above.
* ``mutants``: 25 of 30 (open, as before). ``levels`` waited for the
  partition.

Fixes
-----

===============================  =============================================
finding                          fix
===============================  =============================================
scan_out in gate-level runs      the bench checks ``scan_out`` for X and Z only
write-port assertions            moved into the partition's unit bench
                                 (design review F2)
reset bypass consensus term      bypass as a kit ``AO22x1`` cell (F1)
scan inputs in func and bist     a ``static`` crossing entry: ``scan_en`` low
                                 deselects the first scan flops' SI
``ahb_htrans[0]`` unread         listed under ``[[allow]]`` with the reason
SRAM pin stand-ins               the GDS keeps only the outline and pin labels
                                 of a macro without layout
kit cell in the partition's      the partition's bench list names the cell's
bench                            functional model
===============================  =============================================

Static drop
-----------

The limits are 0.8% in the partition and 1.6% at the top, at virus power.
Each figure is from the sign-off command's ``power`` and ``ir`` groups on a
scratch build.

=========================================  ===========  ===========
grid                                       rcf_fit      rcf_top
=========================================  ===========  ===========
M5/M6 at 10.8 um (run 7)                   1.53%        2.34% [#]_
M5/M6 at 5.4 um                            0.66%        1.64% [#]_
and a 21.6 um table channel                            1.46% [#]_
with the partitions' 74.3 mW each                      11.9%
and M8/M9 2 um pairs at 6.25 um, pads                  3.02%
=========================================  ===========  ===========

.. [#] VSS 1.92%.
.. [#] VSS passed.
.. [#] Without the partitions' power, which their own runs had not yet
   given.

The partition draws 74.3 mW at virus power (its SRAMs 3.8 mW each, from the
kit's Liberty), so the four partitions are 95% of the die's 315 mW. With
1.6 um M8 and M9 straps at 0.4 ohm a square, one source point per bump read
11.9%. The top now has 2 um straps (the widest the kit allows) in pairs at
a 6.25 um pitch and feeds each bump's 16 um pad onto every strap of its net
under it. The worst drop is then 21.2 mV at the partitions. In the sign-off
command's current file the partition's current enters each of its M6 power
pins at one node, at the partition's centre line, and 12 of the 21 mV lie
in the 2 um of M6 between that node and the nearest M7 via. The item stays
open in ``signoff/pending``.

Setup after the grid changes
----------------------------

The denser grids took routing tracks, and both levels came out of routing
with thin setup margins: the partition at +2.7 ps, with one input path at
-0.07 ps in sign-off, and the top at -14 to -19 ps over three builds. The
top's worst paths run from the ``ingest_`` ports on the west edge to the
spine's ingest registers: four 12x buffers over 175 um, nine gates, and
about 90 ps lost to the 5% derate on the 600 ps clock latency that the port
budget counts from. Setup margins of 5 and 10 ps in the tree and routing
repairs made the top worse (-14 to -28 ps), so they were dropped.

A threshold-voltage ECO on the routed layouts now closes them without
touching wires (figures of the final build, after the route stage buffers
the ports again, see below): cells of paths within 10 ps at the slow corner go from
regular to low Vt, and on paths that still fail from low to super-low Vt.

=========================  ===============  ===============
figure                     rcf_fit          rcf_top
=========================  ===============  ===============
setup WNS, routed          +2.7 ps          -18.9 ps
cells to low Vt            421              36
cells to super-low Vt      0                83 (0.2%)
setup WNS after the ECO    +10.0 ps         +10.1 ps
hold WNS (fast)            +10.0 ps         +11.3 ps
flat setup WNS (slow)                       +8.0 ps
flat hold WNS (fast)                        +10.0 ps
flat clk arrival (slow)                     586.4 to 611.9 ps
=========================  ===============  ===============

A second whole run of the top then failed ``electrical`` on one port:
``port_buffers: 1 ports meet logic with no buffer or pad between: hresetn``.
The tree stage's repair had removed the placement buffer at ``hresetn``,
which left the port on the reset bypass cell. The route stage now buffers
bare ports again after its own repair.

Final runs
----------

Both runs read the files of commit 42ba5e0 of an earlier history, which was
not kept. The same files landed as commits df4b84b to 3c7c199, and run 9
(``009_fresh_build_and_flat_drop``) repeats both runs on them with the same
figures. The verdict lines are in ``008_signoff_rcf_fit.txt`` and
``008_signoff_rcf_top.txt``.

=========================  ======================  =========================
figure                     rcf_fit                 rcf_top
=========================  ======================  =========================
verdict                    SIGNOFF PASS, 27        SIGNOFF OPEN, 27 passed,
                           passed                  open: ir, mutants
setup slack                +7.6 ps                 +9.7 ps
hold slack                 +10.0 ps                +11.3 ps
power, virus workload      74.3 mW                 314.9 mW (whole die)
static drop                0.66% (limit 0.8%)      3.02% VDD, 2.62% VSS
                                                   (limit 1.6%)
DRC, LVS, routing          clean                   clean
clock skew, latency        17.8 ps, 390 ps         22.2 ps, 615 ps (own
                                                   registers)
coverage, lines/branches   99.6% / 99.3%           95.6% / 90.9%
mutants, all/control       93% / 85%               83% / 75%
run time                   about 15 minutes        about 25 minutes
=========================  ======================  =========================

Excerpts of the top's open items::

    OPEN  ir           0 of 2 items passed, 666 s
            fail drop/VDD: 3.0227 % (at most 1.6), 21.2 mV at u_fit2 (368.388, 72.177)
            fail drop/VSS: 2.618 % (at most 1.6), 18.3 mV at u_fit1 (87.696, 232.227)
    OPEN  mutants      1 of 2 items passed, 1492 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN rcf_top (not signed off): 27 passed; open: mutants, ir

The five surviving mutants of the top are the same as in run 6
(``006_bench_and_mutants``). The DRC deck ran on a sample of windows (54 of
270 in the partition, 286 of 1,426 at the top), as the sign-off command
does for dies of this size; the other windows were not checked.

``make check`` in a clean clone of commit 5438ff2 (of the same earlier
history), with an empty ``HOME``,
ended ``19 passed, 0 failed`` in 38.6 minutes (flow to GDS at both levels
336 s, the top's mutation test most of the rest). Its final DEFs of both
levels equal those of the runs above.
