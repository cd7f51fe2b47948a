Integration notes
=================

This page tells you how to bring Dervock-RCF up in a system. The ports and
registers are in :doc:`interface` and the fit itself in
:doc:`specification`.

Bring-up
--------

1. Hold ``rst_n``, ``hresetn`` and ``trst_n`` low for at least their minimum
   lengths (16 ns, 16 ns and 40 ns) with all three clocks running, then
   release them in any order.
2. Load the kernel table over AHB. For each table step, write the twelve
   coefficients to ``COEF0`` to ``COEF11`` and the step number to
   ``TABLE_WRITE``. Then write 1 to ``TABLE_CTRL``.
3. Write the start parameters, ``LAMBDA`` and the four floors.
4. Send tiles on the ingest port and take records from the results port.

A tile takes its parameters in the cycle that accepts its first beat, so you
can write the next tile's settings while a tile is loading or being fitted.
Table writes are refused with ERROR while a tile is in flight, so load or
change the table only between tiles.

Keep ``result_ready`` high, or take each record within the next tile's load:
the fourth solve of a tile waits until the previous record has left.

Memory BIST
-----------

Shift ``1000`` into the TAP's instruction register and write 1 to bit 0 of
the MBIST register. The run starts once no tile is in flight and takes about
2,600 ``clk`` cycles. Poll the MBIST register (or ``STATUS``) for done and
failed. BIST overwrites the kernel table, so reload it and set ``TABLE_CTRL``
again afterwards; a tile started before that carries the table-invalid flag.

Scan
----

In scan shift, hold ``test_mode`` and ``scan_en`` high and run ``clk`` and
``hclk`` at 10 ns. Chains 0 to 127 run through the partitions (32 each, in
instance order), chains 128 to 142 through the top's clk registers and chain
143 through its hclk registers. ``QN`` scan flops invert the data at each
stage. The TAP and the reset synchronizers are not on the chains, and
``test_mode`` takes the resets straight from their pins.

Physical integration
--------------------

The top is 456.1 x 304.0 um and routes signals up to M7. Power enters from a
VDD/VSS bump array at a 50 um pitch on M9. The ingest pins sit on the west
edge, the results pins on the east edge and everything else on the south edge
of the spine. ``make gds`` builds the routed databases, netlists, extracted
parasitics and GDS of both levels, and the partition's abstract and timing
views from its routed layout. The top's own LEF and Liberty views are not
built yet. The kit has no GDS for its SRAM macros, so the GDS holds them as
outlines with their pins.
