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

# ---------------------------------------------------------------------------
# Build products
# ---------------------------------------------------------------------------

[files]
synth = "$build/synth/txs_top/txs_top.v"
def   = "$build/layout/txs_top/final.def"
gds   = "$build/layout/txs_top/final.gds"
