# Dervock-RCF top level sign-off
include = "signoff/rcf_top.limits.toml"
design = "designs/rcf_top.json"

[files]
synth = "build/rcf_top/synth/rcf_top.v"
def = "build/rcf_top/eco.def"
gds = "build/rcf_top/rcf_top.gds"

# Memories and partitions
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "rcf_fit"
lef = "build/rcf_fit/routed_views/rcf_fit.lef"
gds = "build/rcf_fit/rcf_fit.gds"
lib = { slow = "build/rcf_fit/routed_views/rcf_fit_slow.lib", typical = "build/rcf_fit/routed_views/rcf_fit_typical.lib", fast = "build/rcf_fit/routed_views/rcf_fit_fast.lib" }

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

# Clocks and resets
[[timing.port]]
name = ["clk", "hclk", "tck", "rst_n", "hresetn", "trst_n"]
driver = "BUFx2_ASAP7_75t_R"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through its own rcf_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.ack_toggle", "u_tap.bist_request", "u_rst_core.stage2", "u_rst_ahb.stage2", "u_rst_tap.stage2"]
reason = "request and acknowledge toggles and each side's synchronized reset, through a two-stage rcf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.bist_running", "u_sequencer.bist_done", "u_sequencer.bist_failed"]
reason = "BIST status bits, read by the TAP at Capture-DR through a two-stage rcf_sync"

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
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["bist"]
reason = "BIST runs with the functional reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift"]
reason = "test_mode takes each reset around its synchronizer, and the tester holds the resets during shift"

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

# Power
# Each rail is fed at its own bumps, 9 x 6 at a 50 um pitch in a checkerboard.
# A bump's 16 um pad lands on every M9 strap of its net under it, with points
# at its centre and a quarter pad above and below. The lists below are a copy
# of build/rcf_top/power_sources.toml, which the top floorplan writes
# (flow/common/power.tcl); copy it again when the grid changes.
[power]
workload = "test=virus"
sources.VDD = [["M9", 23.435, 23.010], ["M9", 23.435, 27.010], ["M9", 23.435, 31.010], ["M9", 29.685, 23.010], ["M9", 29.685, 27.010], ["M9", 29.685, 31.010], ["M9", 35.935, 23.010], ["M9", 35.935, 27.010], ["M9", 35.935, 31.010], ["M9", 123.435, 23.010], ["M9", 123.435, 27.010], ["M9", 123.435, 31.010], ["M9", 129.685, 23.010], ["M9", 129.685, 27.010], ["M9", 129.685, 31.010], ["M9", 135.935, 23.010], ["M9", 135.935, 27.010], ["M9", 135.935, 31.010], ["M9", 223.435, 23.010], ["M9", 223.435, 27.010], ["M9", 223.435, 31.010], ["M9", 229.685, 23.010], ["M9", 229.685, 27.010], ["M9", 229.685, 31.010], ["M9", 235.935, 23.010], ["M9", 235.935, 27.010], ["M9", 235.935, 31.010], ["M9", 323.435, 23.010], ["M9", 323.435, 27.010], ["M9", 323.435, 31.010], ["M9", 329.685, 23.010], ["M9", 329.685, 27.010], ["M9", 329.685, 31.010], ["M9", 335.935, 23.010], ["M9", 335.935, 27.010], ["M9", 335.935, 31.010], ["M9", 423.435, 23.010], ["M9", 423.435, 27.010], ["M9", 423.435, 31.010], ["M9", 429.685, 23.010], ["M9", 429.685, 27.010], ["M9", 429.685, 31.010], ["M9", 435.935, 23.010], ["M9", 435.935, 27.010], ["M9", 435.935, 31.010], ["M9", 73.435, 73.010], ["M9", 73.435, 77.010], ["M9", 73.435, 81.010], ["M9", 79.685, 73.010], ["M9", 79.685, 77.010], ["M9", 79.685, 81.010], ["M9", 85.935, 73.010], ["M9", 85.935, 77.010], ["M9", 85.935, 81.010], ["M9", 173.435, 73.010], ["M9", 173.435, 77.010], ["M9", 173.435, 81.010], ["M9", 179.685, 73.010], ["M9", 179.685, 77.010], ["M9", 179.685, 81.010], ["M9", 185.935, 73.010], ["M9", 185.935, 77.010], ["M9", 185.935, 81.010], ["M9", 273.435, 73.010], ["M9", 273.435, 77.010], ["M9", 273.435, 81.010], ["M9", 279.685, 73.010], ["M9", 279.685, 77.010], ["M9", 279.685, 81.010], ["M9", 285.935, 73.010], ["M9", 285.935, 77.010], ["M9", 285.935, 81.010], ["M9", 373.435, 73.010], ["M9", 373.435, 77.010], ["M9", 373.435, 81.010], ["M9", 379.685, 73.010], ["M9", 379.685, 77.010], ["M9", 379.685, 81.010], ["M9", 385.935, 73.010], ["M9", 385.935, 77.010], ["M9", 385.935, 81.010], ["M9", 23.435, 123.010], ["M9", 23.435, 127.010], ["M9", 23.435, 131.010], ["M9", 29.685, 123.010], ["M9", 29.685, 127.010], ["M9", 29.685, 131.010], ["M9", 35.935, 123.010], ["M9", 35.935, 127.010], ["M9", 35.935, 131.010], ["M9", 123.435, 123.010], ["M9", 123.435, 127.010], ["M9", 123.435, 131.010], ["M9", 129.685, 123.010], ["M9", 129.685, 127.010], ["M9", 129.685, 131.010], ["M9", 135.935, 123.010], ["M9", 135.935, 127.010], ["M9", 135.935, 131.010], ["M9", 223.435, 123.010], ["M9", 223.435, 127.010], ["M9", 223.435, 131.010], ["M9", 229.685, 123.010], ["M9", 229.685, 127.010], ["M9", 229.685, 131.010], ["M9", 235.935, 123.010], ["M9", 235.935, 127.010], ["M9", 235.935, 131.010], ["M9", 323.435, 123.010], ["M9", 323.435, 127.010], ["M9", 323.435, 131.010], ["M9", 329.685, 123.010], ["M9", 329.685, 127.010], ["M9", 329.685, 131.010], ["M9", 335.935, 123.010], ["M9", 335.935, 127.010], ["M9", 335.935, 131.010], ["M9", 423.435, 123.010], ["M9", 423.435, 127.010], ["M9", 423.435, 131.010], ["M9", 429.685, 123.010], ["M9", 429.685, 127.010], ["M9", 429.685, 131.010], ["M9", 435.935, 123.010], ["M9", 435.935, 127.010], ["M9", 435.935, 131.010], ["M9", 73.435, 173.010], ["M9", 73.435, 177.010], ["M9", 73.435, 181.010], ["M9", 79.685, 173.010], ["M9", 79.685, 177.010], ["M9", 79.685, 181.010], ["M9", 85.935, 173.010], ["M9", 85.935, 177.010], ["M9", 85.935, 181.010], ["M9", 173.435, 173.010], ["M9", 173.435, 177.010], ["M9", 173.435, 181.010], ["M9", 179.685, 173.010], ["M9", 179.685, 177.010], ["M9", 179.685, 181.010], ["M9", 185.935, 173.010], ["M9", 185.935, 177.010], ["M9", 185.935, 181.010], ["M9", 273.435, 173.010], ["M9", 273.435, 177.010], ["M9", 273.435, 181.010], ["M9", 279.685, 173.010], ["M9", 279.685, 177.010], ["M9", 279.685, 181.010], ["M9", 285.935, 173.010], ["M9", 285.935, 177.010], ["M9", 285.935, 181.010], ["M9", 373.435, 173.010], ["M9", 373.435, 177.010], ["M9", 373.435, 181.010], ["M9", 379.685, 173.010], ["M9", 379.685, 177.010], ["M9", 379.685, 181.010], ["M9", 385.935, 173.010], ["M9", 385.935, 177.010], ["M9", 385.935, 181.010], ["M9", 23.435, 223.010], ["M9", 23.435, 227.010], ["M9", 23.435, 231.010], ["M9", 29.685, 223.010], ["M9", 29.685, 227.010], ["M9", 29.685, 231.010], ["M9", 35.935, 223.010], ["M9", 35.935, 227.010], ["M9", 35.935, 231.010], ["M9", 123.435, 223.010], ["M9", 123.435, 227.010], ["M9", 123.435, 231.010], ["M9", 129.685, 223.010], ["M9", 129.685, 227.010], ["M9", 129.685, 231.010], ["M9", 135.935, 223.010], ["M9", 135.935, 227.010], ["M9", 135.935, 231.010], ["M9", 223.435, 223.010], ["M9", 223.435, 227.010], ["M9", 223.435, 231.010], ["M9", 229.685, 223.010], ["M9", 229.685, 227.010], ["M9", 229.685, 231.010], ["M9", 235.935, 223.010], ["M9", 235.935, 227.010], ["M9", 235.935, 231.010], ["M9", 323.435, 223.010], ["M9", 323.435, 227.010], ["M9", 323.435, 231.010], ["M9", 329.685, 223.010], ["M9", 329.685, 227.010], ["M9", 329.685, 231.010], ["M9", 335.935, 223.010], ["M9", 335.935, 227.010], ["M9", 335.935, 231.010], ["M9", 423.435, 223.010], ["M9", 423.435, 227.010], ["M9", 423.435, 231.010], ["M9", 429.685, 223.010], ["M9", 429.685, 227.010], ["M9", 429.685, 231.010], ["M9", 435.935, 223.010], ["M9", 435.935, 227.010], ["M9", 435.935, 231.010], ["M9", 73.435, 273.010], ["M9", 73.435, 277.010], ["M9", 73.435, 281.010], ["M9", 79.685, 273.010], ["M9", 79.685, 277.010], ["M9", 79.685, 281.010], ["M9", 85.935, 273.010], ["M9", 85.935, 277.010], ["M9", 85.935, 281.010], ["M9", 173.435, 273.010], ["M9", 173.435, 277.010], ["M9", 173.435, 281.010], ["M9", 179.685, 273.010], ["M9", 179.685, 277.010], ["M9", 179.685, 281.010], ["M9", 185.935, 273.010], ["M9", 185.935, 277.010], ["M9", 185.935, 281.010], ["M9", 273.435, 273.010], ["M9", 273.435, 277.010], ["M9", 273.435, 281.010], ["M9", 279.685, 273.010], ["M9", 279.685, 277.010], ["M9", 279.685, 281.010], ["M9", 285.935, 273.010], ["M9", 285.935, 277.010], ["M9", 285.935, 281.010], ["M9", 373.435, 273.010], ["M9", 373.435, 277.010], ["M9", 373.435, 281.010], ["M9", 379.685, 273.010], ["M9", 379.685, 277.010], ["M9", 379.685, 281.010], ["M9", 385.935, 273.010], ["M9", 385.935, 277.010], ["M9", 385.935, 281.010]]
sources.VSS = [["M9", 70.310, 23.010], ["M9", 70.310, 27.010], ["M9", 70.310, 31.010], ["M9", 76.560, 23.010], ["M9", 76.560, 27.010], ["M9", 76.560, 31.010], ["M9", 82.810, 23.010], ["M9", 82.810, 27.010], ["M9", 82.810, 31.010], ["M9", 170.310, 23.010], ["M9", 170.310, 27.010], ["M9", 170.310, 31.010], ["M9", 176.560, 23.010], ["M9", 176.560, 27.010], ["M9", 176.560, 31.010], ["M9", 182.810, 23.010], ["M9", 182.810, 27.010], ["M9", 182.810, 31.010], ["M9", 270.310, 23.010], ["M9", 270.310, 27.010], ["M9", 270.310, 31.010], ["M9", 276.560, 23.010], ["M9", 276.560, 27.010], ["M9", 276.560, 31.010], ["M9", 282.810, 23.010], ["M9", 282.810, 27.010], ["M9", 282.810, 31.010], ["M9", 370.310, 23.010], ["M9", 370.310, 27.010], ["M9", 370.310, 31.010], ["M9", 376.560, 23.010], ["M9", 376.560, 27.010], ["M9", 376.560, 31.010], ["M9", 382.810, 23.010], ["M9", 382.810, 27.010], ["M9", 382.810, 31.010], ["M9", 20.310, 73.010], ["M9", 20.310, 77.010], ["M9", 20.310, 81.010], ["M9", 26.560, 73.010], ["M9", 26.560, 77.010], ["M9", 26.560, 81.010], ["M9", 32.810, 73.010], ["M9", 32.810, 77.010], ["M9", 32.810, 81.010], ["M9", 120.310, 73.010], ["M9", 120.310, 77.010], ["M9", 120.310, 81.010], ["M9", 126.560, 73.010], ["M9", 126.560, 77.010], ["M9", 126.560, 81.010], ["M9", 132.810, 73.010], ["M9", 132.810, 77.010], ["M9", 132.810, 81.010], ["M9", 220.310, 73.010], ["M9", 220.310, 77.010], ["M9", 220.310, 81.010], ["M9", 226.560, 73.010], ["M9", 226.560, 77.010], ["M9", 226.560, 81.010], ["M9", 232.810, 73.010], ["M9", 232.810, 77.010], ["M9", 232.810, 81.010], ["M9", 320.310, 73.010], ["M9", 320.310, 77.010], ["M9", 320.310, 81.010], ["M9", 326.560, 73.010], ["M9", 326.560, 77.010], ["M9", 326.560, 81.010], ["M9", 332.810, 73.010], ["M9", 332.810, 77.010], ["M9", 332.810, 81.010], ["M9", 420.310, 73.010], ["M9", 420.310, 77.010], ["M9", 420.310, 81.010], ["M9", 426.560, 73.010], ["M9", 426.560, 77.010], ["M9", 426.560, 81.010], ["M9", 432.810, 73.010], ["M9", 432.810, 77.010], ["M9", 432.810, 81.010], ["M9", 70.310, 123.010], ["M9", 70.310, 127.010], ["M9", 70.310, 131.010], ["M9", 76.560, 123.010], ["M9", 76.560, 127.010], ["M9", 76.560, 131.010], ["M9", 82.810, 123.010], ["M9", 82.810, 127.010], ["M9", 82.810, 131.010], ["M9", 170.310, 123.010], ["M9", 170.310, 127.010], ["M9", 170.310, 131.010], ["M9", 176.560, 123.010], ["M9", 176.560, 127.010], ["M9", 176.560, 131.010], ["M9", 182.810, 123.010], ["M9", 182.810, 127.010], ["M9", 182.810, 131.010], ["M9", 270.310, 123.010], ["M9", 270.310, 127.010], ["M9", 270.310, 131.010], ["M9", 276.560, 123.010], ["M9", 276.560, 127.010], ["M9", 276.560, 131.010], ["M9", 282.810, 123.010], ["M9", 282.810, 127.010], ["M9", 282.810, 131.010], ["M9", 370.310, 123.010], ["M9", 370.310, 127.010], ["M9", 370.310, 131.010], ["M9", 376.560, 123.010], ["M9", 376.560, 127.010], ["M9", 376.560, 131.010], ["M9", 382.810, 123.010], ["M9", 382.810, 127.010], ["M9", 382.810, 131.010], ["M9", 20.310, 173.010], ["M9", 20.310, 177.010], ["M9", 20.310, 181.010], ["M9", 26.560, 173.010], ["M9", 26.560, 177.010], ["M9", 26.560, 181.010], ["M9", 32.810, 173.010], ["M9", 32.810, 177.010], ["M9", 32.810, 181.010], ["M9", 120.310, 173.010], ["M9", 120.310, 177.010], ["M9", 120.310, 181.010], ["M9", 126.560, 173.010], ["M9", 126.560, 177.010], ["M9", 126.560, 181.010], ["M9", 132.810, 173.010], ["M9", 132.810, 177.010], ["M9", 132.810, 181.010], ["M9", 220.310, 173.010], ["M9", 220.310, 177.010], ["M9", 220.310, 181.010], ["M9", 226.560, 173.010], ["M9", 226.560, 177.010], ["M9", 226.560, 181.010], ["M9", 232.810, 173.010], ["M9", 232.810, 177.010], ["M9", 232.810, 181.010], ["M9", 320.310, 173.010], ["M9", 320.310, 177.010], ["M9", 320.310, 181.010], ["M9", 326.560, 173.010], ["M9", 326.560, 177.010], ["M9", 326.560, 181.010], ["M9", 332.810, 173.010], ["M9", 332.810, 177.010], ["M9", 332.810, 181.010], ["M9", 420.310, 173.010], ["M9", 420.310, 177.010], ["M9", 420.310, 181.010], ["M9", 426.560, 173.010], ["M9", 426.560, 177.010], ["M9", 426.560, 181.010], ["M9", 432.810, 173.010], ["M9", 432.810, 177.010], ["M9", 432.810, 181.010], ["M9", 70.310, 223.010], ["M9", 70.310, 227.010], ["M9", 70.310, 231.010], ["M9", 76.560, 223.010], ["M9", 76.560, 227.010], ["M9", 76.560, 231.010], ["M9", 82.810, 223.010], ["M9", 82.810, 227.010], ["M9", 82.810, 231.010], ["M9", 170.310, 223.010], ["M9", 170.310, 227.010], ["M9", 170.310, 231.010], ["M9", 176.560, 223.010], ["M9", 176.560, 227.010], ["M9", 176.560, 231.010], ["M9", 182.810, 223.010], ["M9", 182.810, 227.010], ["M9", 182.810, 231.010], ["M9", 270.310, 223.010], ["M9", 270.310, 227.010], ["M9", 270.310, 231.010], ["M9", 276.560, 223.010], ["M9", 276.560, 227.010], ["M9", 276.560, 231.010], ["M9", 282.810, 223.010], ["M9", 282.810, 227.010], ["M9", 282.810, 231.010], ["M9", 370.310, 223.010], ["M9", 370.310, 227.010], ["M9", 370.310, 231.010], ["M9", 376.560, 223.010], ["M9", 376.560, 227.010], ["M9", 376.560, 231.010], ["M9", 382.810, 223.010], ["M9", 382.810, 227.010], ["M9", 382.810, 231.010], ["M9", 20.310, 273.010], ["M9", 20.310, 277.010], ["M9", 20.310, 281.010], ["M9", 26.560, 273.010], ["M9", 26.560, 277.010], ["M9", 26.560, 281.010], ["M9", 32.810, 273.010], ["M9", 32.810, 277.010], ["M9", 32.810, 281.010], ["M9", 120.310, 273.010], ["M9", 120.310, 277.010], ["M9", 120.310, 281.010], ["M9", 126.560, 273.010], ["M9", 126.560, 277.010], ["M9", 126.560, 281.010], ["M9", 132.810, 273.010], ["M9", 132.810, 277.010], ["M9", 132.810, 281.010], ["M9", 220.310, 273.010], ["M9", 220.310, 277.010], ["M9", 220.310, 281.010], ["M9", 226.560, 273.010], ["M9", 226.560, 277.010], ["M9", 226.560, 281.010], ["M9", 232.810, 273.010], ["M9", 232.810, 277.010], ["M9", 232.810, 281.010], ["M9", 320.310, 273.010], ["M9", 320.310, 277.010], ["M9", 320.310, 281.010], ["M9", 326.560, 273.010], ["M9", 326.560, 277.010], ["M9", 326.560, 281.010], ["M9", 332.810, 273.010], ["M9", 332.810, 277.010], ["M9", 332.810, 281.010], ["M9", 420.310, 273.010], ["M9", 420.310, 277.010], ["M9", 420.310, 281.010], ["M9", 426.560, 273.010], ["M9", 426.560, 277.010], ["M9", 426.560, 281.010], ["M9", 432.810, 273.010], ["M9", 432.810, 277.010], ["M9", 432.810, 281.010]]
