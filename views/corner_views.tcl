# Timing views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set sdc_file $views_dir/sdc/qufu_fxrx_model.sdc
set lib_lists {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
if { ![dict exists $lib_lists $corner] } {
  puts "views: unknown corner '$corner', expected one of [dict keys $lib_lists]"
  exit 1
}
foreach file [list $::env(VIEWS_DB) $sdc_file $::env(RCX_RULES)] {
  if { ![file exists $file] } {
    puts "views: $file is missing"
    exit 1
  }
}
file mkdir $views_dir/lib $views_dir/spef $views_dir/check
puts "Timing views of $::env(VIEWS_DB) at $corner"

# Load this corner alone
# With several corners in one session, a model can take another corner's
# clock-to-output, which hides hold at the chip.
foreach lib_file [concat $::env([dict get $lib_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(VIEWS_DB)

# Extract the routed wires
# Extraction leaves a total-capacitance file in the working folder, so it
# runs in the SPEF folder and the file is removed.
set spef_file $views_dir/spef/qufu_fxrx_$corner.spef
cd $views_dir/spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
file delete -force $views_dir/spef/$::env(DESIGN_NAME).totCap
read_spef $spef_file
puts "views: wrote $spef_file"

# Read the functional constraints without the outside driver
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Write the timing model
# views/anchor_liberty.py makes the late and early views from it.
set lib_file $views_dir/check/qufu_fxrx_${corner}_raw.lib
write_timing_model -library_name qufu_fxrx_$corner -cell_name qufu_fxrx $lib_file
puts "views: wrote $lib_file"

# Measure the ports of the flat block
# Inputs give the setup and hold constraint at the clock port, outputs the
# late and early clock-to-output, all in ps.
source $::env(VIEWS_SCRIPTS)/port_figures.tcl

set all_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set all_outputs [lmap port [all_outputs] { get_full_name $port }]
set input_sample {lane_valid[0] lane_valid[7] lane_slot[0] lane_slot[55] lane_block[0] lane_block[263]
  lane_block[527] credit_valid[0] credit_valid[3] credit_client[0] credit_client[19] ring_in_valid
  ring_in_data[0] ring_in_data[7]}

# Measure without uncertainty and derates, as write_timing_model does
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_timing_derate
set plain [dict merge [input_figures $input_sample] [output_figures $all_outputs]]

# Measure again with the block's derates, which the views carry
set sdc_handle [open $sdc_file]
foreach line [split [read $sdc_handle] "\n"] {
  if { [string match "set_timing_derate *" $line] } {
    eval $line
  }
}
close $sdc_handle
set derated [dict merge [input_figures $all_inputs] [output_figures $all_outputs]]

set figure_file $views_dir/check/qufu_fxrx_${corner}_flat.tsv
set out [open $figure_file w]
puts $out "# Port timing of the flat block at $corner with extracted wires, written by views/corner_views.tcl"
puts $out "# port\tfigure\ttransition\tclock\tplain_ps\tderated_ps"
foreach key [lsort -unique [concat [dict keys $plain] [dict keys $derated]]] {
  set values {}
  set clock -
  foreach figures [list $plain $derated] {
    if { [dict exists $figures $key] } {
      lassign [dict get $figures $key] clock value
      lappend values [format %.2f $value]
    } else {
      lappend values -
    }
  }
  puts $out [join [concat $key $clock $values] "\t"]
}
close $out
puts "views: wrote $figure_file ([dict size $derated] figures with derates)"
