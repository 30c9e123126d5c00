# Qufu-FXRX IR hot-spot ECO sign-off configuration
include = ["signoff/qufu_fxrx.limits.toml", "signoff/qufu_fxrx.bumps.toml"]
name = "qufu_fxrx-eco"
design = "design.json"

# Flat block of 14 macros and some 50,000 cells
patience = 2

# The ECO database and its GDS from make ir-eco; synthesis is the frozen one
[files]
synth = "build/qufu_fxrx/results/asap7/qufu_fxrx/base/1_2_yosys.v"
odb = "build/eco/ir_eco.odb"
gds = "build/eco/ir_eco.gds"

# Unchanged since the closed database
# The ECO adds supply straps and vias and reroutes the signal nets that
# they cut. No cell is added, moved or resized, so the netlist, the clock
# tree and every cell's place stay as they were. M9 holds the bump straps,
# on which the feed points of the drop analysis lie, and keeps every shape.
[frozen]
start = "build/eco/closed.odb"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "logic", "clock_tree", "placement", "base_layers"]
layers = ["M9"]
reason = "a metal-only ECO of the supply grid on the closed routed database"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qufu_fxrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qufu_fxrx_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/qufu_fxrx_bist.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for SDFH scan flops after the floorplan and stitches 16 chains by location after global placement"

# Register crossing: request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.bridge_request*"]
to = ["*sync_stage*"]
reason = "four-phase request, raised by the ring stop and held until it sees the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.bridge_acknowledge*"]
to = ["*sync_stage*"]
reason = "four-phase acknowledge, raised by the core side when the access is done and dropped after the request falls"

# Register crossing: held fields
[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.bridge_write*", "u_ring_stop.bridge_address*", "u_register_bridge.bridge_read_data*", "u_register_bridge.bridge_status*"]
reason = "operation, address and data are held while the request is up and the answer while the acknowledge is up, and each side samples them only on the synchronized handshake"

# Core-in-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_stage[1]*"]
to = ["*sync_stage*"]
reason = "the ring stop answers core-register accesses with CORE_RESET while the synchronized core reset is low"

# Asynchronous ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through fxrx_reset_sync in their own domain. In shift the synchronizers are bypassed, and the tester drives the resets as inputs on core_clk"

# Drop under the virus: no hot spot left
# A hot spot is a region whose drop is over 80% of the limit of 2.4%.
[[goal]]
figure = "ir_drop_pct"
max = 1.92

# Slack no worse than the closed database's, in every mode and corner
# These are the sign-off figures of the closed database, the raised-stack
# route with the timing ECO rebuilt (runs/2026-12-27_closed_rebuilt.rst).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = -0.036339

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.143425

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.234265

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.597048

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 2.399181

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 2.853375

[[goal]]
figure = "setup_slack_bist_SS_ns"
min = -0.036339

[[goal]]
figure = "setup_slack_bist_TT_ns"
min = 0.143425

[[goal]]
figure = "setup_slack_bist_FF_ns"
min = 0.234265

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.016125

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.009115

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00271

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.016125

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.009115

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00271

[[goal]]
figure = "hold_slack_bist_SS_ns"
min = 0.016125

[[goal]]
figure = "hold_slack_bist_TT_ns"
min = 0.009115

[[goal]]
figure = "hold_slack_bist_FF_ns"
min = 0.00271
