# ---------------------------------------------------------------------------
# txs_top.toml - sign-off of the top level
# ---------------------------------------------------------------------------

include = "signoff/txs_top.limits.toml"
design  = "design.json"

# Build folder, which a working run may point elsewhere
[vars]
build = "build"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txs_top.sdc"]

# ---------------------------------------------------------------------------
# Ports that the specification leaves to the implementation
# ---------------------------------------------------------------------------

# Functional scan ports carry no data and get a token budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clocks and the asynchronous resets
[[timing.port]]
name   = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n"]
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# ---------------------------------------------------------------------------
# Macros and the hardened engine
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "txs_engine"
lef  = "$build/layout/txs_engine/txs_engine.lef"
gds  = "$build/layout/txs_engine/final.gds"
lib  = { slow = "$build/layout/txs_engine/txs_engine_slow.lib", typical = "$build/layout/txs_engine/txs_engine_typical.lib", fast = "$build/layout/txs_engine/txs_engine_fast.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains stitched after global placement"

# The RTL check does not pair the matching stage's two-dimensional register
# arrays with their netlist names. make equiv-top proves the final netlist
# equal to the RTL, these registers included.
[[retimed]]
registers = ["u_sublink_match.*"]
reason    = "named apart from the RTL by synthesis; proved by the equivalence check of the final netlist (make equiv-top)"

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "each asynchronous reset port enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_dest_table.init_done"]
modes  = ["func"]
reason = "the bridge's request and acknowledge and the core's ready status each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
modes  = ["func"]
reason = "the request fields are held while the request is high, and the core loads them through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_error", "u_apb_bridge.response_rdata"]
modes  = ["func"]
reason = "the response is held while the acknowledge is high, and the APB side loads it on the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

# Port fields that the interface reserves or that four classes leave unused
[[allow]]
what   = "constant_output"
names  = ["grant_class[2]", "grant_class[5]", "grant_class[8]", "grant_class[11]"]
reason = "the top bit of each sublink's 3-bit class field is 0 with at most four classes"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "enq_data[29]", "enq_data[30]", "enq_data[31]"]
reason = "registers are word aligned, and bits 31 to 29 of the enqueue record are reserved"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Activity of the workload run's measured window, as the bench prints it,
# with the table loaded at the APB clock's signed-off 10 ns
[power]
workload = "+test=workload +seed=1"
from_ns = "window_start_ns"
to_ns   = "window_end_ns"

# Supply bumps at 32.4 um pitch, power and ground by turns, 16 um pads.
# Each bump feeds the M9 straps of its net under its pad at both ends of
# the pad and at its middle, as the floorplan writes them to
# reports/power_sources.toml.
sources.VDD = [
  ["M9", 15.714, 20.340], ["M9", 15.714, 27.540], ["M9", 15.714, 34.740], ["M9", 21.114, 20.340], ["M9", 21.114, 27.540], ["M9", 21.114, 34.740], ["M9", 26.514, 20.340], ["M9", 26.514, 27.540], ["M9", 26.514, 34.740],
  ["M9", 15.714, 85.140], ["M9", 15.714, 92.340], ["M9", 15.714, 99.540], ["M9", 21.114, 85.140], ["M9", 21.114, 92.340], ["M9", 21.114, 99.540], ["M9", 26.514, 85.140], ["M9", 26.514, 92.340], ["M9", 26.514, 99.540],
  ["M9", 15.714, 149.940], ["M9", 15.714, 157.140], ["M9", 15.714, 164.340], ["M9", 21.114, 149.940], ["M9", 21.114, 157.140], ["M9", 21.114, 164.340], ["M9", 26.514, 149.940], ["M9", 26.514, 157.140], ["M9", 26.514, 164.340],
  ["M9", 48.114, 52.740], ["M9", 48.114, 59.940], ["M9", 48.114, 67.140], ["M9", 53.514, 52.740], ["M9", 53.514, 59.940], ["M9", 53.514, 67.140], ["M9", 58.914, 52.740], ["M9", 58.914, 59.940], ["M9", 58.914, 67.140],
  ["M9", 48.114, 117.540], ["M9", 48.114, 124.740], ["M9", 48.114, 131.940], ["M9", 53.514, 117.540], ["M9", 53.514, 124.740], ["M9", 53.514, 131.940], ["M9", 58.914, 117.540], ["M9", 58.914, 124.740], ["M9", 58.914, 131.940],
  ["M9", 48.114, 182.340], ["M9", 48.114, 189.540], ["M9", 48.114, 196.740], ["M9", 53.514, 182.340], ["M9", 53.514, 189.540], ["M9", 53.514, 196.740], ["M9", 58.914, 182.340], ["M9", 58.914, 189.540], ["M9", 58.914, 196.740],
  ["M9", 80.514, 20.340], ["M9", 80.514, 27.540], ["M9", 80.514, 34.740], ["M9", 85.914, 20.340], ["M9", 85.914, 27.540], ["M9", 85.914, 34.740], ["M9", 91.314, 20.340], ["M9", 91.314, 27.540], ["M9", 91.314, 34.740],
  ["M9", 80.514, 85.140], ["M9", 80.514, 92.340], ["M9", 80.514, 99.540], ["M9", 85.914, 85.140], ["M9", 85.914, 92.340], ["M9", 85.914, 99.540], ["M9", 91.314, 85.140], ["M9", 91.314, 92.340], ["M9", 91.314, 99.540],
  ["M9", 80.514, 149.940], ["M9", 80.514, 157.140], ["M9", 80.514, 164.340], ["M9", 85.914, 149.940], ["M9", 85.914, 157.140], ["M9", 85.914, 164.340], ["M9", 91.314, 149.940], ["M9", 91.314, 157.140], ["M9", 91.314, 164.340],
  ["M9", 112.914, 52.740], ["M9", 112.914, 59.940], ["M9", 112.914, 67.140], ["M9", 118.314, 52.740], ["M9", 118.314, 59.940], ["M9", 118.314, 67.140], ["M9", 123.714, 52.740], ["M9", 123.714, 59.940], ["M9", 123.714, 67.140],
  ["M9", 112.914, 117.540], ["M9", 112.914, 124.740], ["M9", 112.914, 131.940], ["M9", 118.314, 117.540], ["M9", 118.314, 124.740], ["M9", 118.314, 131.940], ["M9", 123.714, 117.540], ["M9", 123.714, 124.740], ["M9", 123.714, 131.940],
  ["M9", 112.914, 182.340], ["M9", 112.914, 189.540], ["M9", 112.914, 196.740], ["M9", 118.314, 182.340], ["M9", 118.314, 189.540], ["M9", 118.314, 196.740], ["M9", 123.714, 182.340], ["M9", 123.714, 189.540], ["M9", 123.714, 196.740],
  ["M9", 145.314, 20.340], ["M9", 145.314, 27.540], ["M9", 145.314, 34.740], ["M9", 150.714, 20.340], ["M9", 150.714, 27.540], ["M9", 150.714, 34.740], ["M9", 156.114, 20.340], ["M9", 156.114, 27.540], ["M9", 156.114, 34.740],
  ["M9", 145.314, 85.140], ["M9", 145.314, 92.340], ["M9", 145.314, 99.540], ["M9", 150.714, 85.140], ["M9", 150.714, 92.340], ["M9", 150.714, 99.540], ["M9", 156.114, 85.140], ["M9", 156.114, 92.340], ["M9", 156.114, 99.540],
  ["M9", 145.314, 149.940], ["M9", 145.314, 157.140], ["M9", 145.314, 164.340], ["M9", 150.714, 149.940], ["M9", 150.714, 157.140], ["M9", 150.714, 164.340], ["M9", 156.114, 149.940], ["M9", 156.114, 157.140], ["M9", 156.114, 164.340],
  ["M9", 177.714, 52.740], ["M9", 177.714, 59.940], ["M9", 177.714, 67.140], ["M9", 183.114, 52.740], ["M9", 183.114, 59.940], ["M9", 183.114, 67.140], ["M9", 188.514, 52.740], ["M9", 188.514, 59.940], ["M9", 188.514, 67.140],
  ["M9", 177.714, 117.540], ["M9", 177.714, 124.740], ["M9", 177.714, 131.940], ["M9", 183.114, 117.540], ["M9", 183.114, 124.740], ["M9", 183.114, 131.940], ["M9", 188.514, 117.540], ["M9", 188.514, 124.740], ["M9", 188.514, 131.940],
  ["M9", 177.714, 182.340], ["M9", 177.714, 189.540], ["M9", 177.714, 196.740], ["M9", 183.114, 182.340], ["M9", 183.114, 189.540], ["M9", 183.114, 196.740], ["M9", 188.514, 182.340], ["M9", 188.514, 189.540], ["M9", 188.514, 196.740],
  ["M9", 210.114, 20.340], ["M9", 210.114, 27.540], ["M9", 210.114, 34.740], ["M9", 215.514, 20.340], ["M9", 215.514, 27.540], ["M9", 215.514, 34.740], ["M9", 220.914, 20.340], ["M9", 220.914, 27.540], ["M9", 220.914, 34.740],
  ["M9", 210.114, 85.140], ["M9", 210.114, 92.340], ["M9", 210.114, 99.540], ["M9", 215.514, 85.140], ["M9", 215.514, 92.340], ["M9", 215.514, 99.540], ["M9", 220.914, 85.140], ["M9", 220.914, 92.340], ["M9", 220.914, 99.540],
  ["M9", 210.114, 149.940], ["M9", 210.114, 157.140], ["M9", 210.114, 164.340], ["M9", 215.514, 149.940], ["M9", 215.514, 157.140], ["M9", 215.514, 164.340], ["M9", 220.914, 149.940], ["M9", 220.914, 157.140], ["M9", 220.914, 164.340],
  ["M9", 242.514, 52.740], ["M9", 242.514, 59.940], ["M9", 242.514, 67.140], ["M9", 247.914, 52.740], ["M9", 247.914, 59.940], ["M9", 247.914, 67.140], ["M9", 253.314, 52.740], ["M9", 253.314, 59.940], ["M9", 253.314, 67.140],
  ["M9", 242.514, 117.540], ["M9", 242.514, 124.740], ["M9", 242.514, 131.940], ["M9", 247.914, 117.540], ["M9", 247.914, 124.740], ["M9", 247.914, 131.940], ["M9", 253.314, 117.540], ["M9", 253.314, 124.740], ["M9", 253.314, 131.940],
  ["M9", 242.514, 182.340], ["M9", 242.514, 189.540], ["M9", 242.514, 196.740], ["M9", 247.914, 182.340], ["M9", 247.914, 189.540], ["M9", 247.914, 196.740], ["M9", 253.314, 182.340], ["M9", 253.314, 189.540], ["M9", 253.314, 196.740],
  ["M9", 274.914, 20.340], ["M9", 274.914, 27.540], ["M9", 274.914, 34.740], ["M9", 280.314, 20.340], ["M9", 280.314, 27.540], ["M9", 280.314, 34.740], ["M9", 285.714, 20.340], ["M9", 285.714, 27.540], ["M9", 285.714, 34.740],
  ["M9", 274.914, 85.140], ["M9", 274.914, 92.340], ["M9", 274.914, 99.540], ["M9", 280.314, 85.140], ["M9", 280.314, 92.340], ["M9", 280.314, 99.540], ["M9", 285.714, 85.140], ["M9", 285.714, 92.340], ["M9", 285.714, 99.540],
  ["M9", 274.914, 149.940], ["M9", 274.914, 157.140], ["M9", 274.914, 164.340], ["M9", 280.314, 149.940], ["M9", 280.314, 157.140], ["M9", 280.314, 164.340], ["M9", 285.714, 149.940], ["M9", 285.714, 157.140], ["M9", 285.714, 164.340],
  ["M9", 307.314, 52.740], ["M9", 307.314, 59.940], ["M9", 307.314, 67.140], ["M9", 312.714, 52.740], ["M9", 312.714, 59.940], ["M9", 312.714, 67.140], ["M9", 318.114, 52.740], ["M9", 318.114, 59.940], ["M9", 318.114, 67.140],
  ["M9", 307.314, 117.540], ["M9", 307.314, 124.740], ["M9", 307.314, 131.940], ["M9", 312.714, 117.540], ["M9", 312.714, 124.740], ["M9", 312.714, 131.940], ["M9", 318.114, 117.540], ["M9", 318.114, 124.740], ["M9", 318.114, 131.940],
  ["M9", 307.314, 182.340], ["M9", 307.314, 189.540], ["M9", 307.314, 196.740], ["M9", 312.714, 182.340], ["M9", 312.714, 189.540], ["M9", 312.714, 196.740], ["M9", 318.114, 182.340], ["M9", 318.114, 189.540], ["M9", 318.114, 196.740],
  ["M9", 339.714, 20.340], ["M9", 339.714, 27.540], ["M9", 339.714, 34.740], ["M9", 345.114, 20.340], ["M9", 345.114, 27.540], ["M9", 345.114, 34.740], ["M9", 350.514, 20.340], ["M9", 350.514, 27.540], ["M9", 350.514, 34.740],
  ["M9", 339.714, 85.140], ["M9", 339.714, 92.340], ["M9", 339.714, 99.540], ["M9", 345.114, 85.140], ["M9", 345.114, 92.340], ["M9", 345.114, 99.540], ["M9", 350.514, 85.140], ["M9", 350.514, 92.340], ["M9", 350.514, 99.540],
  ["M9", 339.714, 149.940], ["M9", 339.714, 157.140], ["M9", 339.714, 164.340], ["M9", 345.114, 149.940], ["M9", 345.114, 157.140], ["M9", 345.114, 164.340], ["M9", 350.514, 149.940], ["M9", 350.514, 157.140], ["M9", 350.514, 164.340],
  ["M9", 372.114, 52.740], ["M9", 372.114, 59.940], ["M9", 372.114, 67.140], ["M9", 377.514, 52.740], ["M9", 377.514, 59.940], ["M9", 377.514, 67.140], ["M9", 382.914, 52.740], ["M9", 382.914, 59.940], ["M9", 382.914, 67.140],
  ["M9", 372.114, 117.540], ["M9", 372.114, 124.740], ["M9", 372.114, 131.940], ["M9", 377.514, 117.540], ["M9", 377.514, 124.740], ["M9", 377.514, 131.940], ["M9", 382.914, 117.540], ["M9", 382.914, 124.740], ["M9", 382.914, 131.940],
  ["M9", 372.114, 182.340], ["M9", 372.114, 189.540], ["M9", 372.114, 196.740], ["M9", 377.514, 182.340], ["M9", 377.514, 189.540], ["M9", 377.514, 196.740], ["M9", 382.914, 182.340], ["M9", 382.914, 189.540], ["M9", 382.914, 196.740],
  ["M9", 404.514, 20.340], ["M9", 404.514, 27.540], ["M9", 404.514, 34.740], ["M9", 409.914, 20.340], ["M9", 409.914, 27.540], ["M9", 409.914, 34.740], ["M9", 415.314, 20.340], ["M9", 415.314, 27.540], ["M9", 415.314, 34.740],
  ["M9", 404.514, 85.140], ["M9", 404.514, 92.340], ["M9", 404.514, 99.540], ["M9", 409.914, 85.140], ["M9", 409.914, 92.340], ["M9", 409.914, 99.540], ["M9", 415.314, 85.140], ["M9", 415.314, 92.340], ["M9", 415.314, 99.540],
  ["M9", 404.514, 149.940], ["M9", 404.514, 157.140], ["M9", 404.514, 164.340], ["M9", 409.914, 149.940], ["M9", 409.914, 157.140], ["M9", 409.914, 164.340], ["M9", 415.314, 149.940], ["M9", 415.314, 157.140], ["M9", 415.314, 164.340],
]
sources.VSS = [
  ["M9", 18.414, 52.740], ["M9", 18.414, 59.940], ["M9", 18.414, 67.140], ["M9", 23.814, 52.740], ["M9", 23.814, 59.940], ["M9", 23.814, 67.140], ["M9", 29.214, 52.740], ["M9", 29.214, 59.940], ["M9", 29.214, 67.140],
  ["M9", 18.414, 117.540], ["M9", 18.414, 124.740], ["M9", 18.414, 131.940], ["M9", 23.814, 117.540], ["M9", 23.814, 124.740], ["M9", 23.814, 131.940], ["M9", 29.214, 117.540], ["M9", 29.214, 124.740], ["M9", 29.214, 131.940],
  ["M9", 18.414, 182.340], ["M9", 18.414, 189.540], ["M9", 18.414, 196.740], ["M9", 23.814, 182.340], ["M9", 23.814, 189.540], ["M9", 23.814, 196.740], ["M9", 29.214, 182.340], ["M9", 29.214, 189.540], ["M9", 29.214, 196.740],
  ["M9", 50.814, 20.340], ["M9", 50.814, 27.540], ["M9", 50.814, 34.740], ["M9", 56.214, 20.340], ["M9", 56.214, 27.540], ["M9", 56.214, 34.740], ["M9", 61.614, 20.340], ["M9", 61.614, 27.540], ["M9", 61.614, 34.740],
  ["M9", 50.814, 85.140], ["M9", 50.814, 92.340], ["M9", 50.814, 99.540], ["M9", 56.214, 85.140], ["M9", 56.214, 92.340], ["M9", 56.214, 99.540], ["M9", 61.614, 85.140], ["M9", 61.614, 92.340], ["M9", 61.614, 99.540],
  ["M9", 50.814, 149.940], ["M9", 50.814, 157.140], ["M9", 50.814, 164.340], ["M9", 56.214, 149.940], ["M9", 56.214, 157.140], ["M9", 56.214, 164.340], ["M9", 61.614, 149.940], ["M9", 61.614, 157.140], ["M9", 61.614, 164.340],
  ["M9", 83.214, 52.740], ["M9", 83.214, 59.940], ["M9", 83.214, 67.140], ["M9", 88.614, 52.740], ["M9", 88.614, 59.940], ["M9", 88.614, 67.140], ["M9", 94.014, 52.740], ["M9", 94.014, 59.940], ["M9", 94.014, 67.140],
  ["M9", 83.214, 117.540], ["M9", 83.214, 124.740], ["M9", 83.214, 131.940], ["M9", 88.614, 117.540], ["M9", 88.614, 124.740], ["M9", 88.614, 131.940], ["M9", 94.014, 117.540], ["M9", 94.014, 124.740], ["M9", 94.014, 131.940],
  ["M9", 83.214, 182.340], ["M9", 83.214, 189.540], ["M9", 83.214, 196.740], ["M9", 88.614, 182.340], ["M9", 88.614, 189.540], ["M9", 88.614, 196.740], ["M9", 94.014, 182.340], ["M9", 94.014, 189.540], ["M9", 94.014, 196.740],
  ["M9", 115.614, 20.340], ["M9", 115.614, 27.540], ["M9", 115.614, 34.740], ["M9", 121.014, 20.340], ["M9", 121.014, 27.540], ["M9", 121.014, 34.740], ["M9", 126.414, 20.340], ["M9", 126.414, 27.540], ["M9", 126.414, 34.740],
  ["M9", 115.614, 85.140], ["M9", 115.614, 92.340], ["M9", 115.614, 99.540], ["M9", 121.014, 85.140], ["M9", 121.014, 92.340], ["M9", 121.014, 99.540], ["M9", 126.414, 85.140], ["M9", 126.414, 92.340], ["M9", 126.414, 99.540],
  ["M9", 115.614, 149.940], ["M9", 115.614, 157.140], ["M9", 115.614, 164.340], ["M9", 121.014, 149.940], ["M9", 121.014, 157.140], ["M9", 121.014, 164.340], ["M9", 126.414, 149.940], ["M9", 126.414, 157.140], ["M9", 126.414, 164.340],
  ["M9", 148.014, 52.740], ["M9", 148.014, 59.940], ["M9", 148.014, 67.140], ["M9", 153.414, 52.740], ["M9", 153.414, 59.940], ["M9", 153.414, 67.140], ["M9", 158.814, 52.740], ["M9", 158.814, 59.940], ["M9", 158.814, 67.140],
  ["M9", 148.014, 117.540], ["M9", 148.014, 124.740], ["M9", 148.014, 131.940], ["M9", 153.414, 117.540], ["M9", 153.414, 124.740], ["M9", 153.414, 131.940], ["M9", 158.814, 117.540], ["M9", 158.814, 124.740], ["M9", 158.814, 131.940],
  ["M9", 148.014, 182.340], ["M9", 148.014, 189.540], ["M9", 148.014, 196.740], ["M9", 153.414, 182.340], ["M9", 153.414, 189.540], ["M9", 153.414, 196.740], ["M9", 158.814, 182.340], ["M9", 158.814, 189.540], ["M9", 158.814, 196.740],
  ["M9", 180.414, 20.340], ["M9", 180.414, 27.540], ["M9", 180.414, 34.740], ["M9", 185.814, 20.340], ["M9", 185.814, 27.540], ["M9", 185.814, 34.740], ["M9", 191.214, 20.340], ["M9", 191.214, 27.540], ["M9", 191.214, 34.740],
  ["M9", 180.414, 85.140], ["M9", 180.414, 92.340], ["M9", 180.414, 99.540], ["M9", 185.814, 85.140], ["M9", 185.814, 92.340], ["M9", 185.814, 99.540], ["M9", 191.214, 85.140], ["M9", 191.214, 92.340], ["M9", 191.214, 99.540],
  ["M9", 180.414, 149.940], ["M9", 180.414, 157.140], ["M9", 180.414, 164.340], ["M9", 185.814, 149.940], ["M9", 185.814, 157.140], ["M9", 185.814, 164.340], ["M9", 191.214, 149.940], ["M9", 191.214, 157.140], ["M9", 191.214, 164.340],
  ["M9", 212.814, 52.740], ["M9", 212.814, 59.940], ["M9", 212.814, 67.140], ["M9", 218.214, 52.740], ["M9", 218.214, 59.940], ["M9", 218.214, 67.140], ["M9", 223.614, 52.740], ["M9", 223.614, 59.940], ["M9", 223.614, 67.140],
  ["M9", 212.814, 117.540], ["M9", 212.814, 124.740], ["M9", 212.814, 131.940], ["M9", 218.214, 117.540], ["M9", 218.214, 124.740], ["M9", 218.214, 131.940], ["M9", 223.614, 117.540], ["M9", 223.614, 124.740], ["M9", 223.614, 131.940],
  ["M9", 212.814, 182.340], ["M9", 212.814, 189.540], ["M9", 212.814, 196.740], ["M9", 218.214, 182.340], ["M9", 218.214, 189.540], ["M9", 218.214, 196.740], ["M9", 223.614, 182.340], ["M9", 223.614, 189.540], ["M9", 223.614, 196.740],
  ["M9", 245.214, 20.340], ["M9", 245.214, 27.540], ["M9", 245.214, 34.740], ["M9", 250.614, 20.340], ["M9", 250.614, 27.540], ["M9", 250.614, 34.740], ["M9", 256.014, 20.340], ["M9", 256.014, 27.540], ["M9", 256.014, 34.740],
  ["M9", 245.214, 85.140], ["M9", 245.214, 92.340], ["M9", 245.214, 99.540], ["M9", 250.614, 85.140], ["M9", 250.614, 92.340], ["M9", 250.614, 99.540], ["M9", 256.014, 85.140], ["M9", 256.014, 92.340], ["M9", 256.014, 99.540],
  ["M9", 245.214, 149.940], ["M9", 245.214, 157.140], ["M9", 245.214, 164.340], ["M9", 250.614, 149.940], ["M9", 250.614, 157.140], ["M9", 250.614, 164.340], ["M9", 256.014, 149.940], ["M9", 256.014, 157.140], ["M9", 256.014, 164.340],
  ["M9", 277.614, 52.740], ["M9", 277.614, 59.940], ["M9", 277.614, 67.140], ["M9", 283.014, 52.740], ["M9", 283.014, 59.940], ["M9", 283.014, 67.140], ["M9", 288.414, 52.740], ["M9", 288.414, 59.940], ["M9", 288.414, 67.140],
  ["M9", 277.614, 117.540], ["M9", 277.614, 124.740], ["M9", 277.614, 131.940], ["M9", 283.014, 117.540], ["M9", 283.014, 124.740], ["M9", 283.014, 131.940], ["M9", 288.414, 117.540], ["M9", 288.414, 124.740], ["M9", 288.414, 131.940],
  ["M9", 277.614, 182.340], ["M9", 277.614, 189.540], ["M9", 277.614, 196.740], ["M9", 283.014, 182.340], ["M9", 283.014, 189.540], ["M9", 283.014, 196.740], ["M9", 288.414, 182.340], ["M9", 288.414, 189.540], ["M9", 288.414, 196.740],
  ["M9", 310.014, 20.340], ["M9", 310.014, 27.540], ["M9", 310.014, 34.740], ["M9", 315.414, 20.340], ["M9", 315.414, 27.540], ["M9", 315.414, 34.740], ["M9", 320.814, 20.340], ["M9", 320.814, 27.540], ["M9", 320.814, 34.740],
  ["M9", 310.014, 85.140], ["M9", 310.014, 92.340], ["M9", 310.014, 99.540], ["M9", 315.414, 85.140], ["M9", 315.414, 92.340], ["M9", 315.414, 99.540], ["M9", 320.814, 85.140], ["M9", 320.814, 92.340], ["M9", 320.814, 99.540],
  ["M9", 310.014, 149.940], ["M9", 310.014, 157.140], ["M9", 310.014, 164.340], ["M9", 315.414, 149.940], ["M9", 315.414, 157.140], ["M9", 315.414, 164.340], ["M9", 320.814, 149.940], ["M9", 320.814, 157.140], ["M9", 320.814, 164.340],
  ["M9", 342.414, 52.740], ["M9", 342.414, 59.940], ["M9", 342.414, 67.140], ["M9", 347.814, 52.740], ["M9", 347.814, 59.940], ["M9", 347.814, 67.140], ["M9", 353.214, 52.740], ["M9", 353.214, 59.940], ["M9", 353.214, 67.140],
  ["M9", 342.414, 117.540], ["M9", 342.414, 124.740], ["M9", 342.414, 131.940], ["M9", 347.814, 117.540], ["M9", 347.814, 124.740], ["M9", 347.814, 131.940], ["M9", 353.214, 117.540], ["M9", 353.214, 124.740], ["M9", 353.214, 131.940],
  ["M9", 342.414, 182.340], ["M9", 342.414, 189.540], ["M9", 342.414, 196.740], ["M9", 347.814, 182.340], ["M9", 347.814, 189.540], ["M9", 347.814, 196.740], ["M9", 353.214, 182.340], ["M9", 353.214, 189.540], ["M9", 353.214, 196.740],
  ["M9", 374.814, 20.340], ["M9", 374.814, 27.540], ["M9", 374.814, 34.740], ["M9", 380.214, 20.340], ["M9", 380.214, 27.540], ["M9", 380.214, 34.740], ["M9", 385.614, 20.340], ["M9", 385.614, 27.540], ["M9", 385.614, 34.740],
  ["M9", 374.814, 85.140], ["M9", 374.814, 92.340], ["M9", 374.814, 99.540], ["M9", 380.214, 85.140], ["M9", 380.214, 92.340], ["M9", 380.214, 99.540], ["M9", 385.614, 85.140], ["M9", 385.614, 92.340], ["M9", 385.614, 99.540],
  ["M9", 374.814, 149.940], ["M9", 374.814, 157.140], ["M9", 374.814, 164.340], ["M9", 380.214, 149.940], ["M9", 380.214, 157.140], ["M9", 380.214, 164.340], ["M9", 385.614, 149.940], ["M9", 385.614, 157.140], ["M9", 385.614, 164.340],
  ["M9", 407.214, 52.740], ["M9", 407.214, 59.940], ["M9", 407.214, 67.140], ["M9", 412.614, 52.740], ["M9", 412.614, 59.940], ["M9", 412.614, 67.140], ["M9", 418.014, 52.740], ["M9", 418.014, 59.940], ["M9", 418.014, 67.140],
  ["M9", 407.214, 117.540], ["M9", 407.214, 124.740], ["M9", 407.214, 131.940], ["M9", 412.614, 117.540], ["M9", 412.614, 124.740], ["M9", 412.614, 131.940], ["M9", 418.014, 117.540], ["M9", 418.014, 124.740], ["M9", 418.014, 131.940],
  ["M9", 407.214, 182.340], ["M9", 407.214, 189.540], ["M9", 407.214, 196.740], ["M9", 412.614, 182.340], ["M9", 412.614, 189.540], ["M9", 412.614, 196.740], ["M9", 418.014, 182.340], ["M9", 418.014, 189.540], ["M9", 418.014, 196.740],
]

# ---------------------------------------------------------------------------
# Build products
# ---------------------------------------------------------------------------

[files]
synth = "$build/synth/txs_top/txs_top.v"
def   = "$build/layout/txs_top/final.def"
gds   = "$build/layout/txs_top/final.gds"
