# Qufu-FXRX functional mode

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Find the shared part beside this file. ORFS reads a copy from its results folder, so fall back to the folder of SDC_FILE there.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/qufu_fxrx_common.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints_dir/qufu_fxrx_common.sdc

# Hold the test pins at their operating values. The ring domain is then clocked by ring_clk and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port budgets from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# core_clk: west lanes
set_input_delay {*}$core_reference -max 320 [get_ports {lane_valid* lane_slot* lane_block*}]
set_input_delay {*}$core_reference -min 0 [get_ports {lane_valid* lane_slot* lane_block*}]

# core_clk: east credits and pairs
set_input_delay {*}$core_reference -max 400 [get_ports {credit_valid* credit_client*}]
set_input_delay {*}$core_reference -min 0 [get_ports {credit_valid* credit_client*}]
set_output_delay {*}$core_reference -max 360 [get_ports {out_valid* out_client* out_block*}]
set_output_delay {*}$core_reference -min 0 [get_ports {out_valid* out_client* out_block*}]

# core_clk: test pins
set_input_delay {*}$core_reference -max 5000 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_reference -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Nothing samples scan data in operation, and a chain can start or end in either clock domain. Bound every
# path from and to the scan ports to one 100 MHz shift period, as in shift, in place of the core_clk cycle
# and the crossing bound. Their hold checks stay.
set_max_delay 10000 -from [get_ports scan_in*]
set_max_delay 10000 -to [get_ports scan_out*]

# ring_clk: register ring
set_input_delay {*}$ring_reference -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Between ring_clk and core_clk: the four-phase request and acknowledge, the fields held under them, and the
# core-in-reset flag. Bound each path to one core_clk period from the launching clock pin, so that held fields
# have settled when their request or acknowledge leaves the two synchronizer stages, a full core_clk cycle
# before they are sampled. Hold has no meaning across the crossing.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets: asserted asynchronously at the synchronizers' clear pins and released through their two stages.
# Bound the port to pin delay to one core_clk period, as for the crossing, which keeps the raw reset net
# local to the synchronizers. Drop the removal check, which the synchronized release makes safe.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
