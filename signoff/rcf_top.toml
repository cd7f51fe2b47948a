# Dervock-RCF top level sign-off
include = "signoff/rcf_top.limits.toml"
design = "designs/rcf_top.json"

[files]
synth = "build/rcf_top/synth/rcf_top.v"
def = "build/rcf_top/place.def"

# Memories and partitions
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "rcf_fit"
lef = "build/rcf_fit/views/rcf_fit.lef"
lib = { slow = "build/rcf_fit/views/rcf_fit_slow.lib", typical = "build/rcf_fit/views/rcf_fit_typical.lib", fast = "build/rcf_fit/views/rcf_fit_fast.lib" }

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
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave takes each beat alone and ignores the protection bits"

# Power
# Each rail is fed at its own bumps, 9 x 6 at a 50 um pitch in a checkerboard,
# on the nearest M9 strap of its net, as the top floorplan writes them to
# build/rcf_top/power_sources.toml.
[power]
workload = "test=virus"
sources.VDD = [["M9", 29.922, 27.010], ["M9", 129.922, 27.010], ["M9", 229.922, 27.010], ["M9", 329.922, 27.010], ["M9", 429.922, 27.010], ["M9", 79.922, 77.010], ["M9", 179.922, 77.010], ["M9", 279.922, 77.010], ["M9", 379.922, 77.010], ["M9", 29.922, 127.010], ["M9", 129.922, 127.010], ["M9", 229.922, 127.010], ["M9", 329.922, 127.010], ["M9", 429.922, 127.010], ["M9", 79.922, 177.010], ["M9", 179.922, 177.010], ["M9", 279.922, 177.010], ["M9", 379.922, 177.010], ["M9", 29.922, 227.010], ["M9", 129.922, 227.010], ["M9", 229.922, 227.010], ["M9", 329.922, 227.010], ["M9", 429.922, 227.010], ["M9", 79.922, 277.010], ["M9", 179.922, 277.010], ["M9", 279.922, 277.010], ["M9", 379.922, 277.010]]
sources.VSS = [["M9", 76.722, 27.010], ["M9", 176.722, 27.010], ["M9", 276.722, 27.010], ["M9", 376.722, 27.010], ["M9", 26.722, 77.010], ["M9", 126.722, 77.010], ["M9", 226.722, 77.010], ["M9", 326.722, 77.010], ["M9", 426.722, 77.010], ["M9", 76.722, 127.010], ["M9", 176.722, 127.010], ["M9", 276.722, 127.010], ["M9", 376.722, 127.010], ["M9", 26.722, 177.010], ["M9", 126.722, 177.010], ["M9", 226.722, 177.010], ["M9", 326.722, 177.010], ["M9", 426.722, 177.010], ["M9", 76.722, 227.010], ["M9", 176.722, 227.010], ["M9", 276.722, 227.010], ["M9", 376.722, 227.010], ["M9", 26.722, 277.010], ["M9", 126.722, 277.010], ["M9", 226.722, 277.010], ["M9", 326.722, 277.010], ["M9", 426.722, 277.010]]
