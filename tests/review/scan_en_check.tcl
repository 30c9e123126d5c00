# scan_en timing in the shift mode

# Read the arguments. -drop and -add change a copy of the SDC, to see the check fail.
set sdc [lindex $argv 0]
set drop ""
set add ""
foreach {option value} [lrange $argv 1 end] {
    switch -- $option {
        -drop { set drop $value }
        -add { set add $value }
        default { puts "usage: scan_en_check.tcl SDC \[-drop REGEXP\] \[-add COMMAND\]"; exit 2 }
    }
}
set root [file normalize [file join [file dirname [info script]] .. ..]]

# Read the top ports from the RTL
set inputs {}
set outputs {}
set top [open $root/rtl/qufu_fxrx.sv]
foreach line [split [read $top] \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*(\w+)} $line -> direction width name]} {
        lappend ${direction}s $name
    }
}
close $top
if {"scan_en" ni $inputs} {
    puts "REVIEW FAIL: scan_en is not an input of the top level"
    exit 1
}

# Record the commands that matter here
array set period {}
array set case_value {}
array set delay {}
set clock_ports {}

proc match_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [concat $::inputs $::outputs] {
            if {[string match $pattern $port] && $port ni $found} { lappend found $port }
        }
    }
    return $found
}
proc get_ports {args} { match_ports [lindex $args end] }
proc get_clocks {args} { lindex $args end }
proc get_pins {args} { lindex $args end }
proc get_lib_cells {args} { lindex $args end }
proc all_inputs {args} {
    if {"-no_clocks" in $args} {
        return [lmap port $::inputs { if {$port in $::clock_ports} continue; set port }]
    }
    return $::inputs
}
proc all_outputs {args} { return $::outputs }
proc create_clock {args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set ::period($name) [lindex $args [expr {[lsearch $args -period] + 1}]]
    lappend ::clock_ports {*}[lindex $args end]
}
proc set_case_analysis {value ports} {
    foreach port $ports { set ::case_value($port) $value }
}
proc set_input_delay {args} {
    set clock ""
    set value ""
    set sides {max min}
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock { set clock [lindex $args [incr i]] }
            -reference_pin { incr i }
            -max { set sides max }
            -min { set sides min }
            default { if {[string is double -strict $word]} { set value $word } }
        }
    }
    foreach port [lindex $args end] {
        foreach side $sides { set ::delay($port,$side) [list $clock $value] }
    }
}
proc at_mean_arrival {clock} { list -clock $clock }

# Source only the project's constraint files and skip the sign-off helpers
rename source real_source
proc source {file} {
    if {![file exists $file] || ![string match $::root/constraints/* [file normalize $file]]} {
        puts "\[scan_en\] skipping $file"
        return
    }
    uplevel #0 [list real_source $file]
}
proc unknown {args} {}

# Apply the changes to a copy, which finds the shared file through SDC_FILE
set read_file $sdc
if {$drop ne "" || $add ne ""} {
    set in [open $sdc]
    set lines [lmap line [split [read $in] \n] { if {$drop ne "" && [regexp -- $drop $line]} continue; set line }]
    close $in
    lappend lines $add
    file mkdir $root/build/review
    set read_file $root/build/review/[file rootname [file tail $sdc]]_changed.sdc
    set out [open $read_file w]
    puts $out [join $lines \n]
    close $out
    set ::env(SDC_FILE) [file normalize $sdc]
}
puts "\[scan_en\] reading $read_file"
real_source $read_file

# Judge scan_en
set failures {}
if {[info exists case_value(scan_en)]} {
    lappend failures "scan_en is held at $case_value(scan_en)"
}
foreach side {max min} {
    if {![info exists delay(scan_en,$side)]} {
        lappend failures "scan_en has no -$side input delay"
        continue
    }
    lassign $delay(scan_en,$side) clock value
    puts "\[scan_en\] -$side input delay $value on $clock"
    if {$clock ne "core_clk" || ![info exists period(core_clk)]} {
        lappend failures "scan_en's -$side input delay is not on core_clk"
    } elseif {$value < 0 || $value >= $period(core_clk)} {
        lappend failures "scan_en's -$side input delay $value is outside the core_clk period $period(core_clk)"
    }
}
if {[llength $failures]} {
    foreach failure $failures { puts "REVIEW FAIL: $failure" }
    exit 1
}
puts "REVIEW PASS: scan_en is free and has input delays on core_clk, period $period(core_clk)"
