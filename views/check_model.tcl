# Timing model check against the flat block

set tolerance $::env(CHECK_TOLERANCE_PS)
set column $::env(CHECK_COLUMN)
set early_lib $::env(CHECK_EARLY_LIB)
set inputs [list $::env(CHECK_LIB) $::env(CHECK_WRAPPER) $::env(CHECK_FLAT) $::env(CHECK_SDC)]
if { $early_lib ne "" } {
  lappend inputs $early_lib
}
if { $column ni {plain derated} } {
  puts "FAIL  CHECK_COLUMN must be plain or derated, not '$column'"
  exit 1
}
foreach file $inputs {
  if { ![file exists $file] } {
    puts "FAIL  $file is missing"
    exit 1
  }
}
puts "Timing model check: [file tail $::env(CHECK_LIB)] against the $column figures of [file tail $::env(CHECK_FLAT)],\
  tolerance $tolerance ps"

proc library_name { file } {
  set handle [open $file]
  set head [read $handle 4000]
  close $handle
  if { ![regexp -line {^library \((\S+)\)} $head -> name] } {
    puts "FAIL  $file has no library line"
    exit 1
  }
  return $name
}

# Read the flat block's figures
# Without an early model only the inputs are compared: write_timing_model's
# own clock-to-output is the late one alone.
set flat {}
set handle [open $::env(CHECK_FLAT)]
foreach line [split [read $handle] "\n"] {
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  lassign [split $line "\t"] port figure transition clock plain derated
  set value [expr {$column eq "plain" ? $plain : $derated}]
  if { $value eq "-" || $clock eq "-" || ($early_lib eq "" && $figure ni {setup hold}) } {
    continue
  }
  dict set flat [list $port $figure $transition] [list $clock $value]
}
close $handle
if { [dict size $flat] == 0 } {
  puts "FAIL  $::env(CHECK_FLAT) has no figures"
  exit 1
}

# Read the late and early models as a chip would
set late_name [library_name $::env(CHECK_LIB)]
read_liberty $::env(CHECK_LIB)
if { $early_lib ne "" } {
  set early_name [library_name $early_lib]
  read_liberty $early_lib
}
read_verilog $::env(CHECK_WRAPPER)
link_design qufu_fxrx_top
if { $early_lib ne "" } {
  define_scene model -mode default -liberty_min $early_name -liberty_max $late_name
}

# Take the clocks and loads of the block's SDC
set handle [open $::env(CHECK_SDC)]
foreach line [split [read $handle] "\n"] {
  if { [string match "create_clock *" $line] || [string match "set_load *" $line] } {
    eval $line
  }
}
close $handle
set_propagated_clock [all_clocks]

# Time every measured port from its clock at the model's pin
set input_ports {}
set output_ports {}
dict for {key value} $flat {
  lassign $key port figure
  set clock [lindex $value 0]
  if { $figure in {setup hold} } {
    if { $port ni $input_ports } {
      set_input_delay 0 -clock $clock [get_ports $port]
      lappend input_ports $port
    }
  } elseif { $port ni $output_ports } {
    set_output_delay 0 -clock $clock [get_ports $port]
    lappend output_ports $port
  }
}
source [file join [file dirname [info script]] port_figures.tcl]
set model [dict merge [input_figures $input_ports] [output_figures $output_ports]]

# Compare each figure
set failures 0
set worst {}
dict for {key value} $flat {
  lassign $key port figure transition
  lassign $value clock expected
  if { ![dict exists $model $key] } {
    puts "FAIL  $port $figure $transition: no path in the model"
    incr failures
    continue
  }
  set model_value [lindex [dict get $model $key] 1]
  set difference [expr {$model_value - $expected}]
  if { ![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 0]) } {
    dict set worst $figure [list $difference $port $transition]
  }
  set line [format "%-18s %-5s %-4s flat %8.2f ps  model %8.2f ps  difference %6.2f" \
    $port $figure $transition $expected $model_value $difference]
  if { abs($difference) > $tolerance } {
    puts "FAIL  $line"
    incr failures
  } elseif { [dict size $flat] <= 64 } {
    puts "PASS  $line"
  }
}

# Summarize
puts "      [llength $input_ports] inputs checked for setup and hold, [llength $output_ports] outputs for late and early clock-to-output"
dict for {figure entry} $worst {
  lassign $entry difference port transition
  puts [format "      worst %-5s difference %6.2f ps at %s %s" $figure $difference $port $transition]
}
if { $failures > 0 } {
  puts "FAIL  timing model: $failures of [dict size $flat] figures beyond $tolerance ps or missing"
  exit 1
}
puts "PASS  timing model: [dict size $flat] figures within $tolerance ps of the flat block"
