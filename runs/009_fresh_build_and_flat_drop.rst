Fresh build, repeated sign-off and the flat static drop
=======================================================

The flow and both whole sign-off runs were repeated from an empty build
folder on a new machine, on the files that landed as commits df4b84b to
254f684. The run also adds a flat static-drop analysis of the whole die,
which shows that the top's drop miss is real and where it comes from.

Rebuild and sign-off
--------------------

``make check`` rebuilt every result from the committed files and ended
``19 passed, 0 failed``. The whole sign-off runs then gave the same figures
as run 8, to the last digit of the report:

=========================  ======================  =========================
figure                     rcf_fit                 rcf_top
=========================  ======================  =========================
verdict                    SIGNOFF PASS, 27        SIGNOFF OPEN, 27
                           passed                  passed, open: ir,
                                                   mutants
setup slack                +7.6 ps                 +9.7 ps
hold slack                 +10.0 ps                +11.3 ps
power, virus workload      74.3 mW                 314.9 mW (whole die)
static drop                0.66% VDD, 0.65% VSS    3.02% VDD, 2.62% VSS
                           (limit 0.8%)            (limit 1.6%)
coverage, lines/branches   99.6% / 99.3%           95.6% / 90.9%
mutants, all/control       93.3% / 85%             83.3% / 75%
=========================  ======================  =========================

The recorded figures are in ``signoff.csv``. The partition's run took 47
minutes and the top's 62, longer than in run 8, because the machine ran the
flat analysis below and a clean-clone ``make check`` at the same time.

BIST failure test
-----------------

The top's mutation score stayed at 25 of 30. One survivor makes partition
0's BIST engine end early (``rcf_mbist.sv``, the last-compare flag), which
no run could see: every run used good memories, so the engine's early end
changed nothing but a ``done`` that the other engines' later end hid. No run
had checked BIST's ``failed`` flag at all.

The SRAM simulation models now take ``+sram_fault=NAME`` and
``+sram_fault_ns=T``: from time T, bit 0 of word 200 reads as 0 in every
instance whose path holds NAME. The ``+test=bist`` run ends with one more
BIST after bank 3 of partition 0 turns faulty at 40 us, and checks that
STATUS and the MBIST capture show done and failed. The fault is found in
March C-'s second element, after the point where the mutant's engine stops.
The check was seen to fail with a fault name that matches no instance
(``BIST with a fault in u_fit0.u_banks.u_bank9 ended with STATUS
00000008``) and with the fault present from 20 us, during the good-memory
runs. The sign-off command allows 12 bench runs, so the check joined the
existing run rather than a run of its own.

The sign-off command's lock, design, bench, coverage, gatesim and mutants
checks then ran again on commit bc9af10 (``--only``, 20 minutes):

=========================  =================  =================
figure                     before             after
=========================  =================  =================
mutants, all               25 of 30 (83.3%)   26 of 30 (86.7%)
mutants, control           15 of 20 (75%)     15 of 20 (75%)
coverage, lines/branches   95.6% / 90.9%      95.6% / 90.9%
bench, gatesim             pass               pass
=========================  =================  =================

A last whole run of the top on commit 254f684, with the new bench and the
new pending list, ended ``SIGNOFF OPEN rcf_top (not signed off): 29 passed;
open: ir`` in 64 minutes. Its ``record`` check found all 18 main figures
within 2% of ``signoff.csv``. Its verdict lines replace the earlier run's in
``009_signoff_rcf_top.txt``.

The four survivors of the whole design are partition 1's unused
``selected_valid`` (the partitions run in lockstep and the top reads
partition 0's), a sweep start four cycles earlier (``settle_count``, still
after the coefficients have arrived), the AHB request toggle cleared one
cycle later inside the minimum core reset, and a lane clock gate's test
enable inverted, which keeps the lane clock running in func mode. None
changes a port value under stimulus that the specification allows. The
pending row ``rcf_top:mutants:all`` was removed.

Flat static drop
----------------

The sign-off solver treats each partition as one load: it attaches the
partition's 74.3 mW at one node on each of its M6 straps, on the partition's
centre line. Run 8 read the top's miss as an effect of that model. To test
that reading, ``make flat-ir`` (``flow/rcf_top/flat_ir.tcl``,
``scripts/flat_ir.py``) builds a flat copy of the die: the four routed
partitions' 157,744 instances each and their M1 to M6 supply wires are
placed into the routed top through each partition's transform, every
instance gets the power of its own level's sign-off run (314.9 mW in all,
the die's sign-off figure), and the die is fed at the same 243 bump points
per rail as in sign-off, with the same sheet and via resistances. The
solver is OpenROAD's static analysis, as in sign-off. The run takes about
ten minutes.

The top's share of the drop is taken cell by cell as the flat drop less the
same cell's drop in the partition's own sign-off run, whose M6 pins are
ideal supplies.

============================  ===============  ===============  ==========
figure                        VDD              VSS              limit
============================  ===============  ===============  ==========
drop of the die, flat         2.33%            2.70%            2.4%
top's share, flat             2.20%            2.57%            1.6%
top's drop, sign-off          3.02%            2.62%            1.6%
============================  ===============  ===============  ==========

The flat figures fail too, so the miss is not an effect of the partition
model alone. The map of the worst drop per 16 um square shows where it
lies (VSS, bottom rows of the die, in mV)::

     9  9  9  7  6  0  4  4  5  4  4  3  1  1  2  1  2  3  4  5  4  4  4  7  7  8 10 10 10
    13 13 12 11  6  4  4  4  5  5  4  2  1  1  1  1  1  3  4  5  5  4  4  5  7 12 10 14 10
    15 14 13 11  7  0  5  5  5  5  4  1  1  1  1  1  1  2  4  5  5  5  4  5  8 12 15 14 19
    13 13 11 10  6  0  5  5  5  5  4  1  1  1  2  1  1  3  4  5  5  5  4  7  6 12  0 15  0

Most of the die drops 2 to 6 mV. The misses lie in the four die corners,
each about 60 x 50 um: VSS in the two bottom corners and VDD in the two top
corners, mirrored. The bump array has 9 columns and 6 rows, so in the
checkerboard both bottom corner bumps are VDD and both top corner bumps are
VSS. The corner's cells of the other rail are 50 to 70 um from its nearest
bumps, fed from two sides only, and that current crosses M8 and M9 at
0.4 ohm a square (a 2 um strap has 0.2 ohm a micron). The partition's SRAMs
in those corners are the worst loads (``u_banks.u_bank4`` of ``u_fit2`` on
VSS and of ``u_fit3`` on VDD).

The sign-off figures lie 0.8 points above the flat top share on VDD and
0.05 points on VSS, which is what the partition model adds. The pending row
``rcf_top:ir`` now gives this cause, and the flat check stands in
``signoff/pending`` as its own miss (``flat_ir``).

Every corner of a checkerboard holds a bump of one rail only, whatever the
array's size, so a remedy lies in the top's M8 and M9 plan: corner windows
in which more straps belong to the rail without a corner bump. The straps
are already at the kit's widest. A scratch copy of the flat analysis tried
this on the database alone (not in the flow, and with no DRC check): in a
70 x 60 um window at each corner, the other rail's M8 and M9 straps were
given to the short rail, except those within 10 um of the corner bump, with
new vias at their crossings.

========================================  ===============  ===============
window straps given to the short rail     die VDD / VSS    top share
========================================  ===============  ===============
none (the landed layout)                  2.33% / 2.70%    2.20% / 2.57%
every second one                          2.03% / 2.37%    1.90% / 2.24%
all                                       1.84% / 2.20%    1.71% / 2.07%
========================================  ===============  ===============

Both die figures then pass, but the top's share still misses 1.6% on both
rails, and the other rail's drop in each window rises from about 6 to
12 mV. The corner SRAMs stay the worst loads. The windows alone do not
close the item.

Own checks on bad inputs
------------------------

Each of the project's own checks was run once on a bad copy of its input,
in a scratch folder, and failed as it should:

====================  ==========================================  ==========================================
check                 bad input                                   result
====================  ==========================================  ==========================================
``route_check.py``    setup WNS of -3.2 ps in the ECO report;     ``FAIL eco_bad.rpt: setup WNS slow -3.2
                      4 router DRC violations in the route        ps``; ``FAIL router DRC violations: 4``
                      report
``flat_check.py``     setup WNS of -4.1 ps (func, slow); clock    ``FAIL func slow setup WNS -4.1 ps``;
                      insertion of 661.9 ps (shift, fast); a      ``FAIL shift fast clk insertion 661.9
                      missing report                              ps``; ``FAIL bist fast: no report``
``vt_share.py``       the partition's DEF with every regular-Vt   54.1% in ``rcf_fit``, 48.5% overall,
                      cell made super-low Vt                      ``FAIL``
``coef_latency.py``   the top synthesized with four more          ``2016 coefficient paths over 5 cycles``
                      register stages in the coefficient          (9 cycles), ``FAIL``
                      broadcast
``scan_flush.py``     one flop's ``SI`` tied low in the           chain 6: 181 of 369 bits differ,
                      partition's routed netlist                  ``FAIL``
``xcheck_reset.sh``   ``result_valid`` without its reset          ``STATUS reads 0x0000000X``, 211 failed
                                                                  samples, ``FAIL``
``flat_ir.py``        the real layout                             fails, as above
====================  ==========================================  ==========================================

The floorplan check failed on the real partition in run 3. Each check also
passed on the real input in ``make check``, except ``flat_ir.py``.

CI and what was not run
-----------------------

``.ci/run`` in a clean clone of commit 254f684, with an empty ``HOME``,
ended ``19 passed, 0 failed`` in 38.7 minutes, the top's mutation test
passing with no pending row.

``make signoff`` was not run as one command: its parts were (the flow in
``make check``, each level's whole sign-off run, ``make flat-ir`` and the
own checks). The DRC deck ran on its sample of windows (54 of 270 in the
partition, 286 of 1,426 at the top), as the sign-off command does for dies
of this size; the other windows were not checked. The unit tests
(``make unit-tests``) passed.
