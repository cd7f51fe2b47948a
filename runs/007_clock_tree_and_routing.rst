Clock trees, routing and GDS of both levels
===========================================

Both levels were taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge with ``make route gds``. The top was
built on views written from the routed partition. Every slack below is
propagated, with the specification's derates and uncertainty, in func mode
unless stated otherwise.

Final run
---------

====================================  ==============  ==============
figure                                rcf_fit         rcf_top
====================================  ==============  ==============
setup WNS slow, tree                  +0.4 ps         -29.8 ps
setup WNS slow, routed                +12.0 ps        +2.3 ps
setup WNS fast, routed                +140.8 ps       +188.0 ps
hold WNS slow, routed                 +22.0 ps        +31.7 ps
hold WNS fast, routed                 +11.7 ps        +11.3 ps
TNS setup and hold, routed            0               0
clk arrival slow, routed              334.5 to        562.1 to
                                      357.6 ps        590.9 ps
global route overflow                 0               0
router DRC violations after fill      0               0
antenna violations                    0               0
ports without buffer                  0               0
clock tree stage                      32 s, 1.3 GB    105 s, 1.5 GB
routing stage                         25 s, 1.9 GB    24 s + 5 s,
                                                      2.0 GB
GDS merge                             6 s, 0.3 GB     12 s, 0.5 GB
====================================  ==============  ==============

Flat timing of both routed netlists with their extracted wires
(``make flat-top``, 15 s, 3.1 GB) reads over all 47,749 registers:

=========================  ===============  ===============
figure                     slow             fast
=========================  ===============  ===============
clk insertion              551.2 to 590.9   299.4 to 318.1
                           ps               ps
clk spread                 39.8 ps          18.7 ps
setup WNS                  +3.8 ps          +184.7 ps
hold WNS                   +31.7 ps         +11.3 ps
=========================  ===============  ===============

The limits are 650 ps of insertion and 120 ps of skew. The top's tree runs
from the clock pin at the south end up the spine towards the die centre
(buffers at y = 1, 46, 90 and 126 um, the centre being at 152 um), splits
there into a west and an east branch and then into four branches of equal
depth to the partitions' clock pins, which it reaches 229 to 232 ps after the
pin at the slow corner (229 to 232 ps in the final run). The spine's registers hang 14 levels deep, balanced
to the partitions' own insertion of about 350 ps. The hclk tree is delayed
by 14 buffers at its root to a mean arrival of 575 ps, against 587 ps for
clk.

The sign-off command's ``slack`` and ``electrical`` groups ran once on each
level. On the partition ``slack`` passed (54 of 54 items, setup +7.0 ps, hold
+12.1 ps). On the top the partition is timed by its routed views, and setup
passed at +25.0 ps. Both failed ``electrical`` on ports that meet a gate or a
partition pin with no buffer::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         bist_sel, coef_valid, param_valid, sweep_start
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_out[0], scan_out[67], scan_out[68], scan_out[70]

These ports were bare at placement too. The clock-tree stage now puts a BUFx2
at every such port and keeps it from later repair (5 at the partition, 67 at
the top). The stage reports count bare ports, and both levels read 0.

The top also failed hold in shift mode::

    fail hold/shift/SS: -0.41742 ns (at least 0), u_ahb.request_toggle$_DFFE_PP_/QN
         to u_ahb.u_request_sync.stage1$_DFF_P_/D; 588 of 15498 endpoints miss

The shift constraints then timed clk and hclk in phase, and the hclk tree was
about 420 ps shorter than the clk tree. The clock-tree stage now delays the
hclk root to the clk mean (the miss fell to -28 ps at the fast corner), and
a last routing session repairs hold between the two trees under the shift
constraints. Run without a limit it added 291 hold buffers and brought shift
hold to +8.4 ps, but also put hold buffers on func port paths and left flat
func setup at -40.7 ps, so it now repairs only the paths between the trees.
The shift constraints have since been changed to keep the crossings' bounds
in shift mode as well, so these paths are no longer timed and the session
finds nothing to repair.

Scan controls and func mode
---------------------------

With ``scan_en`` and ``test_mode`` free, the scan flops' setup reads up to
32 ps better than with ``scan_en`` held at 0, as sign-off times func mode.
A tree stage that repaired with the controls free left func at -16.8 ps.
Repairing under the case analysis last gave +0.4 ps, but tore down the
``scan_en`` buffer tree, which then read -431 ps at the func period. The
stages now keep the ``scan_en`` tree untouched during the func pass and cut
the paths from ``scan_en`` and ``test_mode`` once the tree stands, because
sign-off holds both constant in every mode.

=========================  ==============  ==============
rcf_top, routed            before the cut  after the cut
=========================  ==============  ==============
setup WNS slow, func       +6.0 ps         +7.1 ps
setup WNS slow, all paths  -262.4 ps       +7.1 ps
flat setup WNS slow        -0.9 ps         +7.1 ps
=========================  ==============  ==============

A try with 10 ps of setup margin at the top, before the cut, ended at
-36.4 ps in func mode, and was dropped.

Routing
-------

Global routing at the kit's capacity left 1 or 2 tracks of overflow on M6 in
the partition and on M3 at the top, always on edges with free tracks. The
partition keeps 20% of M2 to M5 and 10% of M6 in reserve, and the top 10% of
M2 to M7.

The first detailed route of the top stopped at once::

    [ERROR DRT-0073] No access point for u_fit1/bist_done (rcf_fit). 1150 pins have none

The partitions mirrored about x (``u_fit1`` and ``u_fit3``) have their pins
12 nm off the top's M4 tracks, because the partition's height is no whole
number of M4 pitches. The routing stage now adds a second set of M4 tracks
over each such partition, in step with its pins. The top then routed with 0
violations. Placing the north partitions on the track grid in the floorplan
would remove the extra tracks, and is left to the floorplan.

GDS
---

The platform holds GDS for the standard cells only. Neither
``fakeram7_256x32`` nor ``fakeram_256x128`` has a GDS, so both keep their
LEF pins and outline in the merged files, and the merge names them on every
run. The top's GDS holds the partition's GDS in full. A merge without the
SRAMs allowed stops with ``no layout for fakeram7_256x32, fakeram_256x128``.

Not checked
-----------

The sign-off ``slack`` and ``electrical`` groups ran once on each level
before the port buffers, the hclk delay and the shift-mode session went in,
and have not been run since. The shift-mode session has not been seen to
repair a path under its limit to the paths between the trees. ASAP7's LEFs
carry no antenna rules, so the antenna count of 0 says nothing. No DRC or LVS
deck ran on the GDS. The top's views of the partition and the flat timing
share the partition's tree, but the sign-off run of the top reads the views.
