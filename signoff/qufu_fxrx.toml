# Qufu-FXRX sign-off configuration
include = ["signoff/qufu_fxrx.limits.toml", "signoff/qufu_fxrx.bumps.toml"]
design = "design.json"

# Flat block of 14 macros and some 50,000 cells
patience = 2

# ORFS results: WORK_HOME build/qufu_fxrx, FLOW_VARIANT base
[files]
synth = "build/qufu_fxrx/results/asap7/qufu_fxrx/base/1_2_yosys.v"
odb = "build/qufu_fxrx/results/asap7/qufu_fxrx/base/6_final.odb"
gds = "build/qufu_fxrx/results/asap7/qufu_fxrx/base/6_final.gds"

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

# Burst client on client 12
# The main bench runs no client of many slots in a row but client 2, so
# this run puts the lead on another client number.
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=read_pace_burst_client +client=12 +phase=5 +window=3200"]

# Burst client on client 4 at phase 12
# The seed is fixed at 1, the phase and seed at which client 4 fell behind
# on an earlier form of the arbiter.
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=read_pace_burst_client +client=4 +phase=12 +seed=1"]

# Burst client on client 9, 32 slots in a row
# Client 9 on 32 slots at the least pace limit of 36, the longest run of
# slots at its least limit in the sign-off bench.
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=read_pace_burst_client +client=9 +slots=32 +limit=36 +phase=15 +seed=1"]

# Lead client stopped while client 10 runs
# Client 2 underflows while it holds the lead, and it sends its local-fault
# pairs only if a lead that leaves the running state is replaced. Client 10
# runs throughout, so no other client being read keeps the old lead.
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=read_lead_fault"]

# Credit return to a stalled lead, 2 slots
# A client of 2 slots spends a pool of 2 and waits for credit as the lead.
# Each of 24 returns of 1 to 4 credits must bring its first pair out 11
# cycles later.
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=review_credit_return_lead +slots=2"]

# Credit return to a stalled lead, 6 slots
[[extra_bench]]
top = "qufu_fxrx_tb"
files = [
  "tb/fxrx_tb_pkg.sv",
  "tb/fxrx_stream_model.sv",
  "tb/fxrx_scoreboard.sv",
  "tb/fxrx_ring_master.sv",
  "tb/fxrx_lane_driver.sv",
  "tb/fxrx_credit_driver.sv",
  "tb/qufu_fxrx_tb.sv"
]
plusargs = ["+test=review_credit_return_lead +slots=6"]
