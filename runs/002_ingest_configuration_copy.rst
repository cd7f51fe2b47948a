Ingest configuration copy
=========================

After the output data registers got their reset, the top's func-mode slack at
placement was -49.1 ps (TNS -2,897 ps). All of the worst paths started at
``ingest_first``::

    Startpoint: ingest_first (input port clocked by clk)
    Endpoint: u_ingest.beat_count[7]$_SDFFE_PP0P_
                        330.00  330.00 v input external delay
       ... four buffers across the west channel ...
                                744.31   data arrival time
                                -49.10   slack (VIOLATED)

The ingest port has 330 ps of outside delay and its pins sit at the west die
edge, 170 um from the ingest unit in the spine. The accepted first beat also
enabled the 288-bit copy of the tile's configuration, so the same net drove a
large buffer tree.

The copy now loads from a register that follows the configuration one cycle
behind, enabled by a registered copy of the start. It still holds the values
of the cycle that accepted the first beat, which the bench's configuration
test (``+test=ahb``, cases ``config_a`` and ``config_b``) checks.

=========================  =========  =========
rcf_top, func mode         before     after
=========================  =========  =========
setup WNS                  -49.1 ps   +15.9 ps
setup TNS                  -2,897 ps  0
=========================  =========  =========
