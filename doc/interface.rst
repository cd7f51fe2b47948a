Dervock-RCF interface
=====================

This page gives what is seen at the ports and registers of ``rcf_top`` and
of the partition ``rcf_fit``, fully enough to verify the design from it.
Numbers and formats of the fit itself are in :doc:`specification`.

Top-level ports
---------------

=====================  ===  =====  ====  =============================================
port                   dir  width  edge  function
=====================  ===  =====  ====  =============================================
clk                    in   1      S     core clock, 740.7 ps
hclk                   in   1      S     AHB clock, 2 ns, asynchronous
tck                    in   1      S     TAP clock, 20 ns, asynchronous
rst_n                  in   1      S     core reset, active low, asynchronous assert
hresetn                in   1      S     AHB reset, active low, synchronous to hclk
trst_n                 in   1      S     TAP reset, active low, asynchronous assert
ingest_valid           in   1      W     beat valid
ingest_ready           out  1      W     beat accepted when valid and ready are high
ingest_first           in   1      W     first beat of a tile
ingest_data            in   128    W     beat
result_valid           out  1      E     record beat valid
result_ready           in   1      E     record beat taken when valid and ready are high
result_last            out  1      E     marks beat 1 of a record
result_data            out  128    E     record beat
ahb_hsel               in   1      S     AHB-Lite slave select
ahb_haddr              in   16     S     byte address
ahb_htrans             in   2      S     transfer type
ahb_hwrite             in   1      S     write
ahb_hsize              in   3      S     size, only 2 (32 bits) is accepted
ahb_hburst             in   3      S     burst type, each beat is taken alone
ahb_hprot              in   4      S     ignored
ahb_hwdata             in   32     S     write data
ahb_hready             in   1      S     bus ready
ahb_hreadyout          out  1      S     slave ready
ahb_hresp              out  1      S     0 OKAY, 1 ERROR
ahb_hrdata             out  32     S     read data
tap_tms                in   1      S     TAP mode select
tap_tdi                in   1      S     TAP data in
tap_tdo                out  1      S     TAP data out, changes on the falling edge of tck
scan_en                in   1      S     scan shift enable
test_mode              in   1      S     test mode, high in scan shift
scan_in                in   144    S     scan chain inputs
scan_out               out  144    S     scan chain outputs
=====================  ===  =====  ====  =============================================

Scan chains ``32p`` to ``32p + 31`` run through partition ``u_fitp`` and
chains 128 to 143 through the top's own registers. In the RTL the chains are
not stitched and ``scan_out`` is low.

Both streams use a valid/ready handshake. A source holds valid and its data
until the beat is taken, and may not drop valid before then. The top holds a
record beat in its output register while ``result_ready`` is low.

AHB-Lite
~~~~~~~~

The slave takes 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses. Every register lives in the core clock domain, so every access
crosses to ``clk`` and back: the slave holds ``ahb_hreadyout`` low for the
crossing, which takes 4 to 10 ``hclk`` cycles. IDLE and BUSY transfers get a
zero-wait OKAY response. An ERROR response takes two cycles, as AHB-Lite
requires, and leaves every register unchanged. These get ERROR:

* any access while the core is in reset, or one that is waiting when the core
  reset arrives;
* another size than 32 bits, or an address outside the map;
* ``TABLE_WRITE`` or ``TABLE_READ`` while a tile is in flight or BIST runs.

A write to a read-only register is ignored and gets OKAY.

``hresetn`` may fall at any time and must rise just after a rising edge of
``hclk``, as AHB-Lite requires. The slave takes an address phase at every
rising edge at which ``hresetn`` is high, the first one after the release
included, and answers with ``ahb_hreadyout`` high at each edge at which
``hresetn`` is low.

Registers
~~~~~~~~~

============  ======  ====  ==============  =================================================
register      offset  type  reset           function
============  ======  ====  ==============  =================================================
ID            0x000   RO    0x52434631      design identifier
STATUS        0x004   RO    0               bit 0 tile in flight, bit 1 table valid, bit 2 BIST
                                            running, bit 3 BIST done, bit 4 BIST failed
TILE_COUNT    0x008   RO    0               records sent since reset
ERR_COUNT     0x00C   RO    0               restart errors since reset, holds at 0xFFFFFFFF
PARAM_B       0x010   RW    0x00000000      start bias, FP32
PARAM_S       0x014   RW    0x00000000      start blur width in table steps, FP32
PARAM_G       0x018   RW    0x3F800000      start gain, FP32
PARAM_O       0x01C   RW    0x00000000      start offset, FP32
LAMBDA        0x020   RW    0x00000000      damping, FP32
EPS_B         0x024   RW    0x00000000      pivot floor of ``b``, FP32
EPS_S         0x028   RW    0x00000000      pivot floor of ``s``, FP32
EPS_G         0x02C   RW    0x00000000      pivot floor of ``g``, FP32
EPS_O         0x030   RW    0x00000000      pivot floor of ``o``, FP32
TABLE_CTRL    0x034   RW    0               bit 0 table valid; BIST and core reset clear it
COEF0-11      0x040   RW    0               coefficient staging, one a word at 0x040 + 4c;
                                            bits 20:0 are written, reads return them
                                            sign-extended. ``c`` 0 to 5 are K, 6 to 11 K'
TABLE_WRITE   0x070   WO    \-              writes the staging words into table step
                                            bits 7:0 of both macros; reads return 0
TABLE_READ    0x074   WO    \-              loads table step bits 7:0 into the staging
                                            words; reads return 0
LOAD_CYCLES   0x080   RO    0               cycles from the first to the last accepted beat of
                                            the last tile
ITER_CYCLES   0x084   RO    0               cycles of the longest iteration of the last tile,
                                            from its prep_start to its solve_done
                                            (2,255; specification, Iteration timing)
TILE_CYCLES   0x088   RO    0               cycles from the first accepted beat of the last
                                            tile to its record's first valid beat
============  ======  ====  ==============  =================================================

The coefficient classes are in the order ``c00``, ``c01``, ``c11``, ``c02``,
``c12``, ``c22``. A tile copies ``PARAM_B`` to ``EPS_O`` in the cycle that
accepts its first beat, so a write that completes in that cycle or later
belongs to the next tile. Bits that a register does not define read 0.

Results record
~~~~~~~~~~~~~~

==== ========== ==================================================
beat bits       field
==== ========== ==================================================
0    31:0       bias ``b``, FP32
0    63:32      blur width ``s``, FP32
0    95:64      gain ``g``, FP32
0    127:96     offset ``o``, FP32
1    31:0       residual energy of the last sweep, FP32
1    47:32      tile sequence number, 0 for the first tile after reset
1    50:48      iterations run (4)
1    51         pivot flag ``b``
1    52         pivot flag ``s``
1    53         pivot flag ``g``
1    54         pivot flag ``o``
1    55         table step clamped
1    56         lane conversion saturated, or a parameter was NaN
1    57         table not valid when the tile started
1    58         restart error before this tile
1    127:59     zero
==== ========== ==================================================

A flag is set when its event occurred in any of the tile's four iterations.
The residual energy is ``rr`` scaled by 2^-16.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0001``. Test-Logic-Reset selects IDCODE. ``trst_n`` puts the
controller into Test-Logic-Reset at once, and the controller follows
``tap_tms`` from the first rising edge of ``tck`` after ``trst_n`` rises.

===========  ======  ======================================================
instruction  code    data register
===========  ======  ======================================================
IDCODE       0001    32 bits, 0x15243001
MBIST        1000    8 bits, described below
BYPASS       1111    1 bit; every other code selects it too
===========  ======  ======================================================

The MBIST register captures bit 0 request, bit 1 running, bit 2 done, bit 3
failed and zeros above. Update-DR loads bit 0 into the request. A rising
request asks for one BIST run, which the core starts once no tile is in
flight. Done and failed hold until the next run starts or the core is reset.
A capture that shows done also shows the failed bit that the run ended with.
``trst_n`` clears the request.

Partition ports
---------------

Every signal pin of ``rcf_fit`` lies on the edge that faces the spine. Inputs
go straight to registers (``wr_valid`` and ``sweep_start`` also through a gate
into ``wr_busy`` and ``sweep_busy``) and outputs come straight from registers.

=============  ===  =====  ==============================================
port           dir  width  function
=============  ===  =====  ==============================================
clk            in   1      core clock
rst_n          in   1      synchronous reset, active low, at least 2
                           cycles
wr_valid       in   1      beat to write
wr_capture     in   1      1 for a captured-pixel beat
wr_row         in   6      stripe row 0 to 35 of a reference-and-edge beat
wr_addr        in   8      beat ``j`` (bits 3:0) of a reference-and-edge
                           beat, or the captured macro's word address
wr_data        in   128    beat
wr_busy        out  1      bank writes pending, high from the cycle
                           after ``wr_valid`` through the cycle after
                           the beat's last bank write (w + 1 to w + 6
                           for a reference-and-edge beat in cycle w,
                           w + 1 to w + 2 for a captured beat)
coef_valid     in   1      load ``coef_data``
coef_data      in   252    K in bits 125:0, K' in 251:126, class ``c`` at
                           ``21c`` within each half
param_valid    in   1      load the three lane parameters
param_b        in   18     bias, 12 fraction bits
param_g        in   18     gain, 12 fraction bits
param_o        in   18     offset, 8 fraction bits
sweep_start    in   1      start a sweep (one cycle)
sweep_busy     out  1      sweep or readout running, high from the
                           cycle after ``sweep_start`` through the last
                           ``acc_valid``
acc_valid      out  1      a sum on ``acc_data``, 14 cycles in a row
acc_data       out  48     the sums in index order
bist_sel       in   1      macros driven by the BIST engine
bist_start     in   1      start March C- (one cycle)
bist_done      out  1      BIST has ended, until the second cycle after
                           the next ``bist_start``
bist_fail      out  1      a read did not match, until the second cycle
                           after the next ``bist_start``
scan_en        in   1      scan shift enable
test_mode      in   1      test mode
scan_in        in   32     scan chain inputs
scan_out       out  32     scan chain outputs
=============  ===  =====  ==============================================

A reference-and-edge beat for stripe row ``t`` and beat ``j`` is written to
bank ``t mod 9`` at the four words ``(t div 9) * 64 + 4j + k``, ``k`` = 0 to
3, word ``k`` from bits ``32k+31:32k``. The top sends at most two reference-and-edge
beats in any four cycles and at most one to a bank in any four cycles.
Captured beats can come in every cycle.
``coef_valid`` and ``param_valid`` come at least three cycles before
``sweep_start``, and ``sweep_start`` comes only while ``wr_busy`` and
``sweep_busy`` are low. No beat is written from ``sweep_start`` until
``sweep_busy`` falls, because a write takes the memory's single port and can
corrupt the running sweep's sums, even for a row that the sweep has passed.
The first ``acc_valid`` follows ``sweep_start`` by the same number of cycles
in every copy.
