# Timing repair on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] port_buffers.tcl]

# Pick the mode
# The shift constraints can't be laid over the functional ones, so each
# mode repairs in a session of its own (ROUTE_ECO_MODE), and shift starts
# from the functional session's result. The clock balance (mode clock)
# comes first, in a session of its own too, since a repair in the session
# of the balance's database edits stopped with EST-0104 after global
# routing; func then starts from its result.
set mode func
if { [env_var_exists_and_non_empty ROUTE_ECO_MODE] } {
  set mode $::env(ROUTE_ECO_MODE)
}
if { $mode ni {clock func shift} } {
  error "ROUTE_ECO_MODE must be clock, func or shift, not $mode."
}
set_thread_count $::env(NUM_CORES)
set report_file $::env(REPORTS_DIR)/5_4_route_eco.rpt

proc eco_log { line } {
  puts "Route ECO: $line"
  set report [open $::env(REPORTS_DIR)/5_4_route_eco.rpt a]
  puts $report $line
  close $report
}

proc seconds_since { start } {
  return [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# List setup and hold at each corner
proc slack_lines { title } {
  set lines {}
  foreach scene [sta::scenes] {
    set found [sta::find_scene $scene]
    lappend lines [format "%-13s %-5s setup WNS %8.1f ps  TNS %10.3f ns   hold WNS %7.1f ps  TNS %8.3f ns" \
      $title $scene \
      [expr {min(0, [sta::worst_slack_scene $found max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
      [expr {min(0, [sta::worst_slack_scene $found min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
  }
  return $lines
}

# Record the master and signal nets of every cell
proc cell_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

proc cell_snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [cell_nets $inst]]
  }
  return $cells
}

# List the signal nets without wires
proc unwired_nets { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Estimate nets from the global route
proc estimate_nets { names } {
  foreach name $names {
    set net [sta::find_net $name]
    if { $net ne "NULL" && $net ne "" } {
      est::estimate_parasitic_net $net
    }
  }
}

# Load the route
if { $mode eq "clock" } {
  load_design 5_route_pre_eco.odb 5_route.sdc
  file delete $report_file
} elseif { $mode eq "func" } {
  if { [file exists $::env(RESULTS_DIR)/5_4_route_eco_clock.odb] } {
    load_design 5_4_route_eco_clock.odb 5_route.sdc
  } else {
    load_design 5_route_pre_eco.odb 5_route.sdc
    file delete $report_file
  }
} else {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_4_route_eco_func.odb
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC_FILE)
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take out the fillers
# They are placed again after detailed routing, so that the legalizer
# finds the free sites.
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fillers
  }
}
if { $fillers > 0 } {
  remove_fillers
}
puts "Route ECO: $fillers fillers removed"

# Find the SPEF of flow/route_eco_extract.tcl
set spef $::env(RESULTS_DIR)/5_4_route_eco_$mode.spef
if { ![file exists $spef] } {
  error "Route ECO: $spef is missing."
}

# Read the extraction into each corner
# The placement estimate comes first, because it sets up the estimator
# that the repair uses for the nets it changes. The SPEF replaces it, so
# nets without wires (changed by an earlier session) are estimated again
# after it. With the global route's estimate instead, repair_design built
# each net's tree from the saved guides and stopped (RSZ-0074, a guide
# reaching 7 of a net's 8 pins) on the fourth layout's converged route.
set start [clock milliseconds]
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set unwired [unwired_nets]
estimate_nets $unwired
set parasitics_seconds [seconds_since $start]
eco_log "$mode: parasitics read in $parasitics_seconds s, [llength $unwired] nets without wires estimated"

set before [slack_lines "$mode before"]
foreach line $before {
  eco_log $line
}
set start [clock milliseconds]
set cells [cell_snapshot]
puts "Route ECO: cells recorded in [seconds_since $start] s"

# Balance the clock tree on the extracted wires
# As after global routing (scripts/flow/clock_balance.tcl), in one round
# with the window CLOCK_BALANCE_ECO_WIDTH. The nets it changes lose their
# wires below and are routed again.
set times {}
if { $mode eq "clock" } {
  source [file join [file dirname [info script]] .. scripts flow clock_balance.tcl]
  set start [clock milliseconds]
  set changes [clock_balance_round slow $::env(CLOCK_BALANCE_ECO_WIDTH) \
    $::env(CLOCK_BALANCE_PORT_HALF_WIDTH) 1]
  lappend times "clock balance [seconds_since $start] s, $changes leaf changes"
}

# Repair the functional mode
# scan_en and test_mode are freed for repair_design and scan_en for hold,
# as after the tree and after global routing.
if { $mode eq "func" } {
  # Let the repair size the scan flops up, on request
  # SDF* stays out of synthesis and the earlier repairs, so that every
  # flop is an SDFHx1 after scan replacement. ROUTE_ECO_SIZE_FLOPS=1 lets
  # the repair use the stronger sizes, which have the same pins. On the
  # raised-stack route it left 30 flops above SDFHx1 (6 before) and took
  # the session's estimate from -32.8 to -29.7 ps, but the route then
  # ended at -37.8 ps against -30.0 ps without it, so it is off by default.
  if { [env_var_exists_and_non_empty ROUTE_ECO_SIZE_FLOPS] && $::env(ROUTE_ECO_SIZE_FLOPS) } {
    unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
  }

  set setup_percent 10
  if { [env_var_exists_and_non_empty ROUTE_ECO_SETUP_TNS_PERCENT] } {
    set setup_percent $::env(ROUTE_ECO_SETUP_TNS_PERCENT)
  }

  # Repair slew and load with a margin (ROUTE_ECO_SLEW_MARGIN,
  # ROUTE_ECO_CAP_MARGIN, in percent)
  # The repair finds its violations on the extraction but builds each
  # repaired net's buffers on the placement estimate, which the next
  # extraction exceeds on long nets: on the raised-stack route the repair
  # left every net under 320 ps on its estimate, and sign-off then found
  # 140 pins over it at SS, up to 399.3 ps. The margin sets the repair's
  # aim below the limit by that much, for the check and for the buffers.
  set start [clock milliseconds]
  set saved_margins {}
  foreach {own orfs} {ROUTE_ECO_SLEW_MARGIN SLEW_MARGIN ROUTE_ECO_CAP_MARGIN CAP_MARGIN} {
    if { [info exists ::env($orfs)] } {
      lappend saved_margins $orfs $::env($orfs)
    }
    if { [env_var_exists_and_non_empty $own] } {
      set ::env($orfs) $::env($own)
    }
  }
  # Scale the estimate of the wires that the repair builds
  # (ROUTE_ECO_REPAIR_RES_SCALE, ROUTE_ECO_REPAIR_CAP_SCALE)
  # A margin alone does not cover the gap. On the raised-stack route after
  # the timing ECO, the extraction put 158 pins over 320 ps and the
  # placement estimate 2; 145 of the 158 read under 200 ps on the estimate.
  # The scan enable nets to the clock gates (net55898, 84 SE pins) had the
  # same wire capacitance on both (35.8 and 34.3 fF) but 128 ps of wire
  # delay against 53 ps, so about twice the resistance, and the point to
  # point nets at the banks and the read crossbar had 2.1 to 2.7 times
  # the estimated capacitance (a route around the macros that the Steiner
  # estimate crosses). The platform's signal wire RC is scaled by these
  # factors while repair_design runs, and restored for the timing repairs.
  set rc_file $::env(PLATFORM_DIR)/setRC.tcl
  set rc_stream [open $rc_file]
  set rc_text [read $rc_stream]
  close $rc_stream
  if { ![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc_text \
         -> signal_res signal_cap] } {
    error "Route ECO: no signal wire RC found in $rc_file."
  }
  set res_scale 1.0
  set cap_scale 1.0
  if { [env_var_exists_and_non_empty ROUTE_ECO_REPAIR_RES_SCALE] } {
    set res_scale $::env(ROUTE_ECO_REPAIR_RES_SCALE)
  }
  if { [env_var_exists_and_non_empty ROUTE_ECO_REPAIR_CAP_SCALE] } {
    set cap_scale $::env(ROUTE_ECO_REPAIR_CAP_SCALE)
  }
  set_wire_rc -signal -resistance [expr {$signal_res * $res_scale}] \
    -capacitance [expr {$signal_cap * $cap_scale}]
  eco_log "$mode: repair_design with the signal wire RC scaled by $res_scale and $cap_scale,\
slew margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]%,\
load margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]%"

  # Keep repair_design off the nets of near-critical paths
  # (ROUTE_ECO_DESIGN_KEEP_SLACK, in ps at any corner)
  # With the scaled estimate and the margin, the repair buffered 228 nets
  # and the route ended with 2 pins over the limit at SS instead of 158,
  # but setup fell from -30.0 to -51.3 ps: two BUFx16f that it put on the
  # u_pairer net from place28629 to w2_bank_inverted[19] took 156 ps. The
  # nets of every path with less slack than this keep their buffering.
  set keep_slack 20
  if { [env_var_exists_and_non_empty ROUTE_ECO_DESIGN_KEEP_SLACK] } {
    set keep_slack $::env(ROUTE_ECO_DESIGN_KEEP_SLACK)
  }
  set kept [dict create]
  set kept_paths 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $keep_slack \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    incr kept_paths
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if { $net ne "NULL" && $net ne "" } {
        dict set kept [get_full_name $net] $net
      }
    }
  }
  set kept_nets [dict values $kept]
  if { [llength $kept_nets] > 0 } {
    set_dont_touch $kept_nets
  }
  eco_log "$mode: repair_design keeps off [llength $kept_nets] nets of $kept_paths paths under $keep_slack ps"

  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  if { [llength $kept_nets] > 0 } {
    unset_dont_touch $kept_nets
  }
  source $rc_file

  # Estimate the nets that repair_design built again at the platform's RC
  # Left on the scaled estimate, the 228 nets that it repaired on the
  # raised-stack route read slower than they route, and the setup repair
  # after it ended at -39.3 ps on its estimate against -32.8 ps without
  # the scaling.
  set designed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name] || [cell_nets $inst] ne [lindex [dict get $cells $name] 1] } {
      foreach {pin net} [cell_nets $inst] {
        dict set designed $net 1
      }
    }
  }
  estimate_nets [dict keys $designed]
  eco_log "$mode: [dict size $designed] nets of repair_design estimated again at the platform's RC"
  foreach orfs {SLEW_MARGIN CAP_MARGIN} {
    unset -nocomplain ::env($orfs)
  }
  foreach {orfs value} $saved_margins {
    set ::env($orfs) $value
  }
  lappend times "repair_design [seconds_since $start] s"

  # The setup repair may stop with GRT-0703 (no route segment at a pin).
  # On the raised-stack layout's converged route it did so in six runs,
  # each time after the main loop of the repair: past pass 130 when the
  # loop ran out, and 11 passes after the loop's end when it was held to
  # 100 or to 120, with or without the last gasp and the swap of critical
  # cells to faster threshold voltages. The passes of the main loop were
  # the same in every run, and the cause inside the repair is not known.
  # The loop is held to ROUTE_ECO_SETUP_ITERATIONS passes, the phases after
  # it are left out, and a GRT-0703 in what is left is logged and the
  # session goes on with the changes made so far; any other error stops it.
  set setup_iterations 120
  if { [env_var_exists_and_non_empty ROUTE_ECO_SETUP_ITERATIONS] } {
    set setup_iterations $::env(ROUTE_ECO_SETUP_ITERATIONS)
  }
  set start [clock milliseconds]
  set before_setup [cell_snapshot]
  set ::env(SKIP_LAST_GASP) 1
  set ::env(SKIP_CRIT_VT_SWAP) 1
  set failed [catch { repair_timing_helper -setup -repair_tns $setup_percent \
    -max_iterations $setup_iterations } result options]
  unset ::env(SKIP_LAST_GASP) ::env(SKIP_CRIT_VT_SWAP)
  if { $failed && [string match *GRT-0703* $result] } {
    eco_log "$mode: the setup repair stopped with GRT-0703; its changes so far are kept"

    # Put back the cells that the stopped repair left without signal nets
    # The error can come in the middle of a buffer removal, after the
    # buffer's pins were disconnected and its loads moved to its input
    # net, and before the cell was deleted. On the raised-stack route that
    # left place29652 unconnected, and place29653 drove its 231 um net to
    # u_pairer/w2_valid_inverted[6] alone: slew 399 to 555 ps at the D pin
    # and, in one run, setup -90.9 ps on that path. Deleting the cell left
    # that net as it was; the removal is undone instead, from the cells'
    # nets recorded before the setup repair: the cell's pins go back on
    # their nets, made again if the repair deleted them, and every other
    # pin that was on one of those nets and is now on another of them goes
    # back too. A cell that the repair itself had added is deleted.
    set unconnected {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "CORE" && [cell_nets $inst] eq {} } {
        lappend unconnected $inst
      }
    }
    foreach inst $unconnected {
      set name [$inst getName]
      if { ![dict exists $before_setup $name] } {
        eco_log "$mode: deleted $name ([[$inst getMaster] getName]), added by the repair and left unconnected"
        odb::dbInst_destroy $inst
        continue
      }
      set own_nets [lindex [dict get $before_setup $name] 1]
      set wanted [dict create]
      foreach {pin net_name} $own_nets {
        dict set wanted $net_name 1
      }
      set moves {}
      dict for {other record} $before_setup {
        foreach {pin net_name} [lindex $record 1] {
          if { [dict exists $wanted $net_name] } {
            lappend moves $other $pin $net_name
          }
        }
      }
      set moved 0
      foreach {other pin net_name} $moves {
        set net [$block findNet $net_name]
        if { $net eq "NULL" } {
          set net [odb::dbNet_create $block $net_name]
          eco_log "$mode: made $net_name again"
        }
        set other_inst [$block findInst $other]
        if { $other_inst eq "NULL" } {
          eco_log "$mode: $other, on $net_name before the setup repair, is gone"
          continue
        }
        set iterm [$other_inst findITerm $pin]
        set current [$iterm getNet]
        if { $other ne $name && ($current eq "NULL" || [$current getName] eq $net_name
                                 || ![dict exists $wanted [$current getName]]) } {
          continue
        }
        if { $current ne "NULL" } {
          $iterm disconnect
        }
        $iterm connect $net
        incr moved
      }
      set touched [dict keys $wanted]
      estimate_nets $touched
      eco_log "$mode: put back $name ([[$inst getMaster] getName]), left unconnected:\
$moved pins moved back onto [join $touched {, }]"
    }
  } elseif { $failed } {
    error $result [dict get $options -errorinfo]
  }
  lappend times "setup repair [seconds_since $start] s"

  set start [clock milliseconds]
  unset_case_analysis [get_ports scan_en]
  repair_timing_helper -hold
  set_case_analysis 0 [get_ports scan_en]
  lappend times "hold repair [seconds_since $start] s"
}

# Repair hold in shift
if { $mode eq "shift" } {
  set start [clock milliseconds]
  repair_timing_helper -hold
  lappend times "shift hold repair [seconds_since $start] s"
}
eco_log "$mode: [join $times {, }]"

# Sort the cells that the repair changed
set added {}
set resized {}
set rewired {}
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    lappend added $inst
    continue
  }
  incr found
  lassign [dict get $cells $name] master nets
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $inst
  }
  if { [cell_nets $inst] ne $nets } {
    lappend rewired $name
  }
}
set removed [expr {[dict size $cells] - $found}]

# Legalize the new and resized cells only
# Every other placed cell is locked for the legalizer and placed again
# after it, so that no routed cell moves. The cells with M2 shapes are
# padded, as in every legalization of the flow.
global_connect
set movable [dict create]
foreach inst [concat $added $resized] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if { [env_var_exists_and_non_empty CELL_PAD_M2_SITES] } {
  source [file join [file dirname [info script]] padding.tcl]
}
set start [clock milliseconds]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check the placement without the padding
# A route placed before the padding rule has padded cells that abut, and
# check_placement fails on them (DPL-0033) although none of them moved.
if { [info exists padded_masters] } {
  set_placement_padding -masters $padded_masters -left 0 -right 0
}
check_placement -verbose
set legalize_seconds [seconds_since $start]

# Collect the nets whose pins changed or moved
set changed [dict create]
foreach inst [concat $added $resized] {
  foreach {pin name} [cell_nets $inst] {
    dict set changed $name 1
  }
}
foreach name $rewired {
  foreach {pin net} [lindex [dict get $cells $name] 1] {
    dict set changed $net 1
  }
  foreach {pin net} [cell_nets [$block findInst $name]] {
    dict set changed $net 1
  }
}

# Destroy their wires
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# Route the changed nets globally
# Congestion is allowed, because a new cell in a full row can leave an
# overflow of one or two tracks on M2 (seen on a small block). The
# detailed route decides, and the stage fails on any violation it leaves.
# The global router and the repair also take the wires off some nets
# (the repair's trials among them), so the nets to route are counted after
# it. Nets that it rerouted keep their wires: the router's repair steps
# take those up where they conflict.
global_route -end_incremental {*}$::route_options -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_route_eco_$mode.rpt

set unwired [unwired_nets]
estimate_nets $unwired

eco_log "$mode: [llength $added] cells added, [llength $resized] resized, $removed removed,\
[llength $rewired] rewired; legalized in $legalize_seconds s; wires of $destroyed changed nets\
destroyed, [llength $unwired] nets without wires"
foreach line [slack_lines "$mode after"] {
  eco_log $line
}

check_scan_port_buffers
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco_$mode.odb
file delete $spef
