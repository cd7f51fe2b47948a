# Dervock-RCF top level: settings that the sign-off configurations of the
# frozen layout (rcf_top.toml) and of the static drop ECO (rcf_top_eco.toml)
# share. Paths use the $build entry of the including configuration.
design = "designs/rcf_top.json"

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rcf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcf_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rcf_top/bist.sdc"]

# Port budgets beyond the specification's
# The interfaces keep their functional budgets in shift mode.
[[timing.port]]
name = ["ingest_*"]
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["result_*"]
modes = ["shift"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# TAP, a quarter of the tck period outside
[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains, a fifth of the period outside
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB reset, released just after a rising hclk edge and timed as an AHB input
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"

# Clocks and asynchronous resets
[[timing.port]]
name = ["clk", "hclk", "tck", "rst_n", "trst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Crossings
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["func"]
reason = "trst_n resets the TAP's controller, instruction and request asynchronously (IEEE 1149.1). tap_tms is high while trst_n rises, so in Test-Logic-Reset every one of these registers takes its reset value again at the edge that may see the release, and none can change there"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func"]
reason = "rst_n is released through rcf_reset_sync, and trst_n resets the TAP at once and reaches the core through a two-stage rcf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.ack_toggle", "u_tap.bist_request", "u_rst_core.stage2", "u_ahb.ahb_live"]
reason = "request and acknowledge toggles, the synchronized core reset and the AHB side's reset state, through a two-stage rcf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.bist_running", "u_sequencer.bist_done", "u_sequencer.bist_failed"]
reason = "BIST status bits, each through a two-stage rcf_sync into tck; the TAP takes the three as one value only when two successive synchronized samples agree, and their paths are bounded to one clk period, far below a tck period, so a captured value never mixes old and new bits"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_addr", "u_ahb.request_wdata", "u_ahb.response_error", "u_ahb.response_rdata"]
reason = "request fields and the response are held from one toggle until the other side has acknowledged it"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_fit*.scan_in"]
modes = ["func", "bist"]
reason = "the partitions' scan inputs reach only the SI pins of their first scan flops, which scan_en low deselects in these modes"

# Crossings in the test modes
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["bist"]
reason = "as in func: the TAP's registers take their reset values again at the edge that may see the release of trst_n"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["bist"]
reason = "BIST runs with the functional reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode takes rst_n around its synchronizer, and the tester holds the resets during shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave takes each beat alone, so SEQ is handled as NONSEQ and BUSY as IDLE, and it ignores the protection bits"

# Bound checks
# The design's bench must stay at the ports, so the checks bound inside the
# design (clock-gate cells, register file) run as a second bench with the
# same runs. The design's bench checks the clock gates too, in its model of
# the clock-gate cell (tb/README.rst). Keep its plusargs equal to those of
# designs/rcf_top.json.
[[extra_bench]]
top = "rcf_tb"
files = ["tb/rcf_tb_mode.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/rcf_stream_check.sv", "tb/rcf_tb.sv", "tb/rcf_bound_checks.sv"]
plusargs = [
  "+test=virus",
  "+test=random +seed=1",
  "+test=backpressure +seed=2",
  "+test=ahb",
  "+test=bist +sram_fault=u_fit0.u_banks.u_bank3.u_macro +sram_fault_ns=40000",
  "+test=reset_core",
  "+test=reset_ahb",
  "+test=reset_all +seed=3",
  "+test=singular",
  "+test=width",
  "+test=restart",
  "+test=params"
]

# Power
# Each rail is fed at its own bumps, 9 x 6 at a 50 um pitch in a checkerboard.
# A bump's 16 um pad lands on every M9 strap of its net under it, with points
# at its centre and a quarter pad above and below. The lists below are a copy
# of build/rcf_top/power_sources.toml, which the top floorplan writes
# (flow/common/power.tcl). Copy them with scripts/flat_ir.py bumps --write
# when the grid changes; make own-checks compares the two.
[power]
workload = "test=virus"
sources.VDD = [["M9", 23.003, 22.740], ["M9", 23.003, 26.740], ["M9", 23.003, 30.740], ["M9", 29.253, 22.740], ["M9", 29.253, 26.740], ["M9", 29.253, 30.740], ["M9", 35.503, 22.740], ["M9", 35.503, 26.740], ["M9", 35.503, 30.740], ["M9", 123.003, 22.740], ["M9", 123.003, 26.740], ["M9", 123.003, 30.740], ["M9", 129.253, 22.740], ["M9", 129.253, 26.740], ["M9", 129.253, 30.740], ["M9", 135.503, 22.740], ["M9", 135.503, 26.740], ["M9", 135.503, 30.740], ["M9", 223.003, 22.740], ["M9", 223.003, 26.740], ["M9", 223.003, 30.740], ["M9", 229.253, 22.740], ["M9", 229.253, 26.740], ["M9", 229.253, 30.740], ["M9", 235.503, 22.740], ["M9", 235.503, 26.740], ["M9", 235.503, 30.740], ["M9", 323.003, 22.740], ["M9", 323.003, 26.740], ["M9", 323.003, 30.740], ["M9", 329.253, 22.740], ["M9", 329.253, 26.740], ["M9", 329.253, 30.740], ["M9", 335.503, 22.740], ["M9", 335.503, 26.740], ["M9", 335.503, 30.740], ["M9", 423.003, 22.740], ["M9", 423.003, 26.740], ["M9", 423.003, 30.740], ["M9", 429.253, 22.740], ["M9", 429.253, 26.740], ["M9", 429.253, 30.740], ["M9", 435.503, 22.740], ["M9", 435.503, 26.740], ["M9", 435.503, 30.740], ["M9", 73.003, 72.740], ["M9", 73.003, 76.740], ["M9", 73.003, 80.740], ["M9", 79.253, 72.740], ["M9", 79.253, 76.740], ["M9", 79.253, 80.740], ["M9", 85.503, 72.740], ["M9", 85.503, 76.740], ["M9", 85.503, 80.740], ["M9", 173.003, 72.740], ["M9", 173.003, 76.740], ["M9", 173.003, 80.740], ["M9", 179.253, 72.740], ["M9", 179.253, 76.740], ["M9", 179.253, 80.740], ["M9", 185.503, 72.740], ["M9", 185.503, 76.740], ["M9", 185.503, 80.740], ["M9", 273.003, 72.740], ["M9", 273.003, 76.740], ["M9", 273.003, 80.740], ["M9", 279.253, 72.740], ["M9", 279.253, 76.740], ["M9", 279.253, 80.740], ["M9", 285.503, 72.740], ["M9", 285.503, 76.740], ["M9", 285.503, 80.740], ["M9", 373.003, 72.740], ["M9", 373.003, 76.740], ["M9", 373.003, 80.740], ["M9", 379.253, 72.740], ["M9", 379.253, 76.740], ["M9", 379.253, 80.740], ["M9", 385.503, 72.740], ["M9", 385.503, 76.740], ["M9", 385.503, 80.740], ["M9", 23.003, 122.740], ["M9", 23.003, 126.740], ["M9", 23.003, 130.740], ["M9", 29.253, 122.740], ["M9", 29.253, 126.740], ["M9", 29.253, 130.740], ["M9", 35.503, 122.740], ["M9", 35.503, 126.740], ["M9", 35.503, 130.740], ["M9", 123.003, 122.740], ["M9", 123.003, 126.740], ["M9", 123.003, 130.740], ["M9", 129.253, 122.740], ["M9", 129.253, 126.740], ["M9", 129.253, 130.740], ["M9", 135.503, 122.740], ["M9", 135.503, 126.740], ["M9", 135.503, 130.740], ["M9", 223.003, 122.740], ["M9", 223.003, 126.740], ["M9", 223.003, 130.740], ["M9", 229.253, 122.740], ["M9", 229.253, 126.740], ["M9", 229.253, 130.740], ["M9", 235.503, 122.740], ["M9", 235.503, 126.740], ["M9", 235.503, 130.740], ["M9", 323.003, 122.740], ["M9", 323.003, 126.740], ["M9", 323.003, 130.740], ["M9", 329.253, 122.740], ["M9", 329.253, 126.740], ["M9", 329.253, 130.740], ["M9", 335.503, 122.740], ["M9", 335.503, 126.740], ["M9", 335.503, 130.740], ["M9", 423.003, 122.740], ["M9", 423.003, 126.740], ["M9", 423.003, 130.740], ["M9", 429.253, 122.740], ["M9", 429.253, 126.740], ["M9", 429.253, 130.740], ["M9", 435.503, 122.740], ["M9", 435.503, 126.740], ["M9", 435.503, 130.740], ["M9", 73.003, 172.740], ["M9", 73.003, 176.740], ["M9", 73.003, 180.740], ["M9", 79.253, 172.740], ["M9", 79.253, 176.740], ["M9", 79.253, 180.740], ["M9", 85.503, 172.740], ["M9", 85.503, 176.740], ["M9", 85.503, 180.740], ["M9", 173.003, 172.740], ["M9", 173.003, 176.740], ["M9", 173.003, 180.740], ["M9", 179.253, 172.740], ["M9", 179.253, 176.740], ["M9", 179.253, 180.740], ["M9", 185.503, 172.740], ["M9", 185.503, 176.740], ["M9", 185.503, 180.740], ["M9", 273.003, 172.740], ["M9", 273.003, 176.740], ["M9", 273.003, 180.740], ["M9", 279.253, 172.740], ["M9", 279.253, 176.740], ["M9", 279.253, 180.740], ["M9", 285.503, 172.740], ["M9", 285.503, 176.740], ["M9", 285.503, 180.740], ["M9", 373.003, 172.740], ["M9", 373.003, 176.740], ["M9", 373.003, 180.740], ["M9", 379.253, 172.740], ["M9", 379.253, 176.740], ["M9", 379.253, 180.740], ["M9", 385.503, 172.740], ["M9", 385.503, 176.740], ["M9", 385.503, 180.740], ["M9", 23.003, 222.740], ["M9", 23.003, 226.740], ["M9", 23.003, 230.740], ["M9", 29.253, 222.740], ["M9", 29.253, 226.740], ["M9", 29.253, 230.740], ["M9", 35.503, 222.740], ["M9", 35.503, 226.740], ["M9", 35.503, 230.740], ["M9", 123.003, 222.740], ["M9", 123.003, 226.740], ["M9", 123.003, 230.740], ["M9", 129.253, 222.740], ["M9", 129.253, 226.740], ["M9", 129.253, 230.740], ["M9", 135.503, 222.740], ["M9", 135.503, 226.740], ["M9", 135.503, 230.740], ["M9", 223.003, 222.740], ["M9", 223.003, 226.740], ["M9", 223.003, 230.740], ["M9", 229.253, 222.740], ["M9", 229.253, 226.740], ["M9", 229.253, 230.740], ["M9", 235.503, 222.740], ["M9", 235.503, 226.740], ["M9", 235.503, 230.740], ["M9", 323.003, 222.740], ["M9", 323.003, 226.740], ["M9", 323.003, 230.740], ["M9", 329.253, 222.740], ["M9", 329.253, 226.740], ["M9", 329.253, 230.740], ["M9", 335.503, 222.740], ["M9", 335.503, 226.740], ["M9", 335.503, 230.740], ["M9", 423.003, 222.740], ["M9", 423.003, 226.740], ["M9", 423.003, 230.740], ["M9", 429.253, 222.740], ["M9", 429.253, 226.740], ["M9", 429.253, 230.740], ["M9", 435.503, 222.740], ["M9", 435.503, 226.740], ["M9", 435.503, 230.740], ["M9", 73.003, 272.740], ["M9", 73.003, 276.740], ["M9", 73.003, 280.740], ["M9", 79.253, 272.740], ["M9", 79.253, 276.740], ["M9", 79.253, 280.740], ["M9", 85.503, 272.740], ["M9", 85.503, 276.740], ["M9", 85.503, 280.740], ["M9", 173.003, 272.740], ["M9", 173.003, 276.740], ["M9", 173.003, 280.740], ["M9", 179.253, 272.740], ["M9", 179.253, 276.740], ["M9", 179.253, 280.740], ["M9", 185.503, 272.740], ["M9", 185.503, 276.740], ["M9", 185.503, 280.740], ["M9", 273.003, 272.740], ["M9", 273.003, 276.740], ["M9", 273.003, 280.740], ["M9", 279.253, 272.740], ["M9", 279.253, 276.740], ["M9", 279.253, 280.740], ["M9", 285.503, 272.740], ["M9", 285.503, 276.740], ["M9", 285.503, 280.740], ["M9", 373.003, 272.740], ["M9", 373.003, 276.740], ["M9", 373.003, 280.740], ["M9", 379.253, 272.740], ["M9", 379.253, 276.740], ["M9", 379.253, 280.740], ["M9", 385.503, 272.740], ["M9", 385.503, 276.740], ["M9", 385.503, 280.740]]
sources.VSS = [["M9", 69.878, 22.740], ["M9", 69.878, 26.740], ["M9", 69.878, 30.740], ["M9", 76.128, 22.740], ["M9", 76.128, 26.740], ["M9", 76.128, 30.740], ["M9", 82.378, 22.740], ["M9", 82.378, 26.740], ["M9", 82.378, 30.740], ["M9", 169.878, 22.740], ["M9", 169.878, 26.740], ["M9", 169.878, 30.740], ["M9", 176.128, 22.740], ["M9", 176.128, 26.740], ["M9", 176.128, 30.740], ["M9", 182.378, 22.740], ["M9", 182.378, 26.740], ["M9", 182.378, 30.740], ["M9", 269.878, 22.740], ["M9", 269.878, 26.740], ["M9", 269.878, 30.740], ["M9", 276.128, 22.740], ["M9", 276.128, 26.740], ["M9", 276.128, 30.740], ["M9", 282.378, 22.740], ["M9", 282.378, 26.740], ["M9", 282.378, 30.740], ["M9", 369.878, 22.740], ["M9", 369.878, 26.740], ["M9", 369.878, 30.740], ["M9", 376.128, 22.740], ["M9", 376.128, 26.740], ["M9", 376.128, 30.740], ["M9", 382.378, 22.740], ["M9", 382.378, 26.740], ["M9", 382.378, 30.740], ["M9", 19.878, 72.740], ["M9", 19.878, 76.740], ["M9", 19.878, 80.740], ["M9", 26.128, 72.740], ["M9", 26.128, 76.740], ["M9", 26.128, 80.740], ["M9", 32.378, 72.740], ["M9", 32.378, 76.740], ["M9", 32.378, 80.740], ["M9", 119.878, 72.740], ["M9", 119.878, 76.740], ["M9", 119.878, 80.740], ["M9", 126.128, 72.740], ["M9", 126.128, 76.740], ["M9", 126.128, 80.740], ["M9", 132.378, 72.740], ["M9", 132.378, 76.740], ["M9", 132.378, 80.740], ["M9", 219.878, 72.740], ["M9", 219.878, 76.740], ["M9", 219.878, 80.740], ["M9", 226.128, 72.740], ["M9", 226.128, 76.740], ["M9", 226.128, 80.740], ["M9", 232.378, 72.740], ["M9", 232.378, 76.740], ["M9", 232.378, 80.740], ["M9", 319.878, 72.740], ["M9", 319.878, 76.740], ["M9", 319.878, 80.740], ["M9", 326.128, 72.740], ["M9", 326.128, 76.740], ["M9", 326.128, 80.740], ["M9", 332.378, 72.740], ["M9", 332.378, 76.740], ["M9", 332.378, 80.740], ["M9", 419.878, 72.740], ["M9", 419.878, 76.740], ["M9", 419.878, 80.740], ["M9", 426.128, 72.740], ["M9", 426.128, 76.740], ["M9", 426.128, 80.740], ["M9", 432.378, 72.740], ["M9", 432.378, 76.740], ["M9", 432.378, 80.740], ["M9", 69.878, 122.740], ["M9", 69.878, 126.740], ["M9", 69.878, 130.740], ["M9", 76.128, 122.740], ["M9", 76.128, 126.740], ["M9", 76.128, 130.740], ["M9", 82.378, 122.740], ["M9", 82.378, 126.740], ["M9", 82.378, 130.740], ["M9", 169.878, 122.740], ["M9", 169.878, 126.740], ["M9", 169.878, 130.740], ["M9", 176.128, 122.740], ["M9", 176.128, 126.740], ["M9", 176.128, 130.740], ["M9", 182.378, 122.740], ["M9", 182.378, 126.740], ["M9", 182.378, 130.740], ["M9", 269.878, 122.740], ["M9", 269.878, 126.740], ["M9", 269.878, 130.740], ["M9", 276.128, 122.740], ["M9", 276.128, 126.740], ["M9", 276.128, 130.740], ["M9", 282.378, 122.740], ["M9", 282.378, 126.740], ["M9", 282.378, 130.740], ["M9", 369.878, 122.740], ["M9", 369.878, 126.740], ["M9", 369.878, 130.740], ["M9", 376.128, 122.740], ["M9", 376.128, 126.740], ["M9", 376.128, 130.740], ["M9", 382.378, 122.740], ["M9", 382.378, 126.740], ["M9", 382.378, 130.740], ["M9", 19.878, 172.740], ["M9", 19.878, 176.740], ["M9", 19.878, 180.740], ["M9", 26.128, 172.740], ["M9", 26.128, 176.740], ["M9", 26.128, 180.740], ["M9", 32.378, 172.740], ["M9", 32.378, 176.740], ["M9", 32.378, 180.740], ["M9", 119.878, 172.740], ["M9", 119.878, 176.740], ["M9", 119.878, 180.740], ["M9", 126.128, 172.740], ["M9", 126.128, 176.740], ["M9", 126.128, 180.740], ["M9", 132.378, 172.740], ["M9", 132.378, 176.740], ["M9", 132.378, 180.740], ["M9", 219.878, 172.740], ["M9", 219.878, 176.740], ["M9", 219.878, 180.740], ["M9", 226.128, 172.740], ["M9", 226.128, 176.740], ["M9", 226.128, 180.740], ["M9", 232.378, 172.740], ["M9", 232.378, 176.740], ["M9", 232.378, 180.740], ["M9", 319.878, 172.740], ["M9", 319.878, 176.740], ["M9", 319.878, 180.740], ["M9", 326.128, 172.740], ["M9", 326.128, 176.740], ["M9", 326.128, 180.740], ["M9", 332.378, 172.740], ["M9", 332.378, 176.740], ["M9", 332.378, 180.740], ["M9", 419.878, 172.740], ["M9", 419.878, 176.740], ["M9", 419.878, 180.740], ["M9", 426.128, 172.740], ["M9", 426.128, 176.740], ["M9", 426.128, 180.740], ["M9", 432.378, 172.740], ["M9", 432.378, 176.740], ["M9", 432.378, 180.740], ["M9", 69.878, 222.740], ["M9", 69.878, 226.740], ["M9", 69.878, 230.740], ["M9", 76.128, 222.740], ["M9", 76.128, 226.740], ["M9", 76.128, 230.740], ["M9", 82.378, 222.740], ["M9", 82.378, 226.740], ["M9", 82.378, 230.740], ["M9", 169.878, 222.740], ["M9", 169.878, 226.740], ["M9", 169.878, 230.740], ["M9", 176.128, 222.740], ["M9", 176.128, 226.740], ["M9", 176.128, 230.740], ["M9", 182.378, 222.740], ["M9", 182.378, 226.740], ["M9", 182.378, 230.740], ["M9", 269.878, 222.740], ["M9", 269.878, 226.740], ["M9", 269.878, 230.740], ["M9", 276.128, 222.740], ["M9", 276.128, 226.740], ["M9", 276.128, 230.740], ["M9", 282.378, 222.740], ["M9", 282.378, 226.740], ["M9", 282.378, 230.740], ["M9", 369.878, 222.740], ["M9", 369.878, 226.740], ["M9", 369.878, 230.740], ["M9", 376.128, 222.740], ["M9", 376.128, 226.740], ["M9", 376.128, 230.740], ["M9", 382.378, 222.740], ["M9", 382.378, 226.740], ["M9", 382.378, 230.740], ["M9", 19.878, 272.740], ["M9", 19.878, 276.740], ["M9", 19.878, 280.740], ["M9", 26.128, 272.740], ["M9", 26.128, 276.740], ["M9", 26.128, 280.740], ["M9", 32.378, 272.740], ["M9", 32.378, 276.740], ["M9", 32.378, 280.740], ["M9", 119.878, 272.740], ["M9", 119.878, 276.740], ["M9", 119.878, 280.740], ["M9", 126.128, 272.740], ["M9", 126.128, 276.740], ["M9", 126.128, 280.740], ["M9", 132.378, 272.740], ["M9", 132.378, 276.740], ["M9", 132.378, 280.740], ["M9", 219.878, 272.740], ["M9", 219.878, 276.740], ["M9", 219.878, 280.740], ["M9", 226.128, 272.740], ["M9", 226.128, 276.740], ["M9", 226.128, 280.740], ["M9", 232.378, 272.740], ["M9", 232.378, 276.740], ["M9", 232.378, 280.740], ["M9", 319.878, 272.740], ["M9", 319.878, 276.740], ["M9", 319.878, 280.740], ["M9", 326.128, 272.740], ["M9", 326.128, 276.740], ["M9", 326.128, 280.740], ["M9", 332.378, 272.740], ["M9", 332.378, 276.740], ["M9", 332.378, 280.740], ["M9", 419.878, 272.740], ["M9", 419.878, 276.740], ["M9", 419.878, 280.740], ["M9", 426.128, 272.740], ["M9", 426.128, 276.740], ["M9", 426.128, 280.740], ["M9", 432.378, 272.740], ["M9", 432.378, 276.740], ["M9", 432.378, 280.740]]
