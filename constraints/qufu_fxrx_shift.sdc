# Qufu-FXRX scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Find the shared part beside this file. ORFS reads a copy from its results folder, so fall back to the folder of SDC_FILE there.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/qufu_fxrx_common.sdc] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints_dir/qufu_fxrx_common.sdc

# Hold test_mode at 1, so that the clock mux clocks the ring domain from core_clk and ring_clk reaches no register.
set_case_analysis 1 [get_ports test_mode]

# Leave scan_en free, so that this mode times capture (scan_en at 0) as well as shift. The specification's
# limits name only the modes func, shift and bist, so capture can't be a mode of its own. A free scan_en
# also keeps the clock gates passing rising edges, which OpenSTA loses where their SE is held at 1.

# Port budgets from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# core_clk: every port at 5 ns, resets included, since the tester drives them all on the shift clock
set_input_delay {*}$core_reference -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core_reference -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_reference -max 5000 [all_outputs]
set_output_delay {*}$core_reference -min 0 [all_outputs]
