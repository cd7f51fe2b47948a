First placement of both levels
==============================

The first full-size run took both levels from RTL through synthesis,
floorplan, scan swap and stitching to placement, at two lanes.

=========================  ==============  ===============
figure                     rcf_fit         rcf_top (own)
=========================  ==============  ===============
cells after synthesis      69,606          28,169
registers                  10,292          6,504
die                        169.5 x 141.6   441.5 x 294.3
setup WNS, all paths       +2.1 ps         -162.1 ps
setup WNS, func paths      +2.1 ps         -36.8 ps
=========================  ==============  ===============

The partition met the clock. At the top, every path worse than -37 ps started
at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_fit1 (rising edge-triggered flip-flop clocked by clk)
                            -503.14  215.56   library setup time
                                     -162.12   slack (VIOLATED)

The partition's timing view charges 503 ps of setup on ``scan_en``, which is
its buffer tree to 10,292 scan flops. ``scan_en`` is held at 0 in func mode
and changes only in shift mode at 10 ns, so these paths are not func paths.
The fix was to make the placement report time func mode as sign-off does,
with ``scan_en`` and ``test_mode`` held at 0 by case analysis, and to report
those paths apart. The remaining func misses of about 37 ps are the subject of
:doc:`002_ingest_configuration_copy`.

Not run: clock tree, hold, routing. The flow SDC then budgeted 20% of the
period outside the partition's ``scan_en``.
