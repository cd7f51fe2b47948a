Scan chains per clock
=====================

The early sign-off run of the top (``signoff run --early`` on the placed DEF)
failed its constraint check::

    FAIL  constrained  24 of 26 items passed
      fail crossings/func: clk to hclk: no bound on the paths to
           u_ahb.request_wdata[2]$_DFFE_PP_/SI

The chains were stitched by location alone, so one chain passed from clk
flops into the AHB slave's hclk flops. The TAP's tck flops were also on a
chain, which the plan does not allow.

The stitching now finds each flop's clock port, gives each clock its own
chains in proportion to its flops, and takes the clocks in name order, so
that chain 143 holds the 86 hclk flops. Its scan ports are timed against
hclk. The TAP is left out of the swap and the chains.

==========================  ============================  ===========================
rcf_top                     before                        after
==========================  ============================  ===========================
chains                      16 mixed, 411 to 415 flops    15 on clk (425 to 436), 1
                                                          on hclk (86)
early ``constrained``       24 of 26                      26 of 26
==========================  ============================  ===========================
