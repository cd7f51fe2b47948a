Solver trees and synthesis aim
==============================

The solver missed the clock in synthesis by 27 to 68 ps, in the multiply-add's
alignment and add and in the reciprocal square root's product sum. Its
multiply-add, interpolation and multiplier were rewritten as Booth digits and
carry-save trees, bit-exact with the model, and then met 740.7 ps in
synthesis (solve 161 cycles instead of 169).

Placed, the top still read -62.1 ps in func mode, on solver paths::

    Startpoint: u_solver.feed_count[0]$_SDFFE_PP0P_
    Endpoint: u_solver.u_convert.inc1$_DFF_P_
                                -62.08   slack (VIOLATED)

Synthesis spends every picosecond that its estimate leaves on area, so a
path that the estimate puts at zero slack loses whatever the placed wires add.
Synthesis now aims at 92% of the period (``SYNTH_AIM``).

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
rcf_fit cells (synthesis)  69,606      73,416
rcf_top cells (synthesis)  28,169      28,135
rcf_fit WNS, func          +13.4 ps    +12.3 ps
rcf_top WNS, func          -62.1 ps    +9.1 ps
SLVT share                 0%          0%
=========================  ==========  ==========

Both levels now meet the clock at placement. The margin is small for the
clock tree that comes next, whose skew and the fast corner's hold repair are
not yet known.
