# Qufu-FXRX receive client buffer: limits of the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
# 3% of 0.63 V at 1.25 times the power-virus power. The static solution is
# linear in current, so this is 2.4% at the virus power itself.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power from the bump array
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Virus power at the slow corner, over the run's steady state
mode = "func"
corner = "SS"
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

# Core clock: 1.25 GHz in operation and BIST, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Ring clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Outside drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Lanes from the abutted neighbour
[[timing.port]]
name = ["lane_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.320]

# Credits from the packet side
[[timing.port]]
name = ["credit_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]

# Block lanes and client IDs to the packet side
[[timing.port]]
name = ["out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.360]

# Register ring
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

# Scan and test pins
[[timing.port]]
name = ["scan_*", "test_mode"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 10.0

# Every other port in scan shift, at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained rate of the power-virus run: five blocks a cycle in and out
[[goal]]
figure = "bench_blocks_in_per_cycle"
min = 4.99

[[goal]]
figure = "bench_blocks_out_per_cycle"
min = 4.99

# Outline at RTL freeze: 48% starting utilization of the frozen netlist,
# 347.49 x 231.66 um at 1.5:1. The die may not grow.
[[goal]]
figure = "die_area_um2"
max = 80500
