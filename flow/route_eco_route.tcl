# Detailed routing after the timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_eco_shift.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Block the gaps of the side-data stacks, on a floorplan made before they were
source [file join [file dirname [info script]] stack_gap_obstructions.tcl]
block_stack_gaps

proc eco_log { line } {
  puts "Route ECO: $line"
  set report [open $::env(REPORTS_DIR)/5_4_route_eco.rpt a]
  puts $report $line
  close $report
}

# Give guides to the nets without wires or guides
# A net that the setup repair changed in a pass that stopped with GRT-0703
# (flow/route_eco.tcl) can be left without guides, and the detailed router
# leaves such a net unrouted: on the raised-stack layout, u_pairer/net55962
# (8 pins, 16.8 x 16.5 um) after 60 minutes of routing. The incremental
# global route, with the net marked by taking a pin off and putting it
# back, gave it none either. Such a net gets a guide on every signal layer
# over the bounding box of its cells, so that the router may take any
# path within it.
set unguided {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 } {
    lappend unguided $net
  }
}
foreach net $unguided {
  if { [llength [$net getBTerms]] > 0 } {
    error "Route ECO: [$net getName] has no wires or guides and reaches a port."
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set rect [odb::Rect]
  $rect init [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low
         && [$layer getRoutingLevel] <= $high } {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  eco_log "route: guides over the cells of [$net getName], [llength [$net getITerms]] pins"
}

# Find the nets named by the router's DRT-1231 errors
proc access_nets { file } {
  set block [ord::get_db_block]
  set nets [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if { ![string match *DRT-1231* $line] } {
      continue
    }
    foreach token [regexp -all -inline {[^\s(),]+} $line] {
      set token [string trimright $token .]
      foreach name [list $token [string map {\\ {}} $token]] {
        set net [$block findNet $name]
        if { $net eq "NULL" && [string first / $name] > 0 } {
          set iterm [$block findITerm $name]
          if { $iterm ne "NULL" } {
            set net [$iterm getNet]
          }
        }
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# Route the changed nets and repair
# The steps are those of flow/detail_route.tcl, whose windows keep the
# router's memory within the machine at this size. The first step routes
# every net again from the global route (ALL), unless
# ROUTE_ECO_FIRST_MODE=INCR keeps every routed net and routes only the
# nets without wires. On the fourth layout's converged route, the ECO's
# incremental route stopped with DRT-1231 (a flop pin without an access
# point) in its first repair step, on a different untouched flop in each
# of three rounds of 15 to 20 minutes, while the full route had met no
# such pin.
source [file join [file dirname [info script]] route_steps.tcl]
set ripup_modes $route_ripup_modes
set steps $route_steps
set first_mode ALL
if { [env_var_exists_and_non_empty ROUTE_ECO_FIRST_MODE] } {
  set first_mode $::env(ROUTE_ECO_FIRST_MODE)
}
if { $first_mode ni {ALL INCR} } {
  error "Route ECO: ROUTE_ECO_FIRST_MODE is $first_mode, not ALL or INCR."
}
lset steps 0 7 $first_mode

# Destroy every signal wire before the route of every net
# Left in place, the old wires are the first step's starting point. On the
# route of 7eed9d7 that step then ended at 90,361 violations against
# 65,524 for the same step from the global route alone. With the wires
# destroyed, the step starts from track assignment on the guides, as the
# route before the ECO does, and ended at 71,169. ROUTE_ECO_KEEP_WIRES=1
# keeps them.
set keep_wires [expr {[env_var_exists_and_non_empty ROUTE_ECO_KEEP_WIRES] && $::env(ROUTE_ECO_KEEP_WIRES)}]
if { $first_mode eq "ALL" && !$keep_wires } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  eco_log "route: wires of $destroyed signal nets destroyed before the route of every net"

  # Route every net globally again, with the stage's congestion rounds
  # The ECO's incremental global routes allow congestion, and with the
  # resistance-aware layer choice they put the changed nets on M6 and M7
  # over the bank band, where M6 runs between the macro grid's straps: on
  # 7eed9d7 the guides on M6 over banks 4 and 5 grew from 7,255 to 9,031
  # and on M7 from 1,537 to 2,169, and the route of every net ended with
  # 689 violations there, 478 of them on M6. A full route that fails on
  # any overflow gives the detailed router guides that it can meet.
  source [file join [file dirname [info script]] global_route.tcl]
  set start [clock milliseconds]
  global_route {*}$::route_options -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_route_eco.rpt
  eco_log "route: global route of every net in [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]] min"
}

proc route_steps { steps ripup_modes } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1 -single_step_dr
  set ::router_open 1
  set index 0
  foreach step $steps {
    lassign $step size offset maze drc_cost marker_cost fixed_cost decay mode follow
    puts "Route ECO step $index: windows of $size cells at offset $offset, $mode"
    drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay \
      [dict get $ripup_modes $mode] $follow
    set violations [drt::detailed_route_num_drvs]
    puts "Route ECO step $index: $violations violations"
    incr index
    if { $violations == 0 } {
      break
    }
  }
  drt::step_end
  set ::router_open 0
  return $violations
}

# Route, and reroute the nets that lose their pin access
# A routed neighbour of a new cell can stop the router with DRT-1231
# (a pin without an access point) although its net was not changed.
# Its wires are destroyed too and the router runs again.
set rounds 3
if { [env_var_exists_and_non_empty ROUTE_ECO_ROUNDS] } {
  set rounds $::env(ROUTE_ECO_ROUNDS)
}
set transcript $::env(OBJECTS_DIR)/5_4_route_eco_router.txt
set rerouted {}
set ::router_open 0
set start [clock milliseconds]
for { set round 1 } { 1 } { incr round } {
  puts "Route ECO: routing, round $round of $rounds"
  utl::teeFileBegin $transcript
  set failed [catch { route_steps $steps $ripup_modes } result]
  utl::teeFileEnd
  if { !$failed } {
    set violations $result
    break
  }
  # Close the router only if it was opened: drt::step_end crashes otherwise
  if { $::router_open } {
    catch { drt::step_end }
    set ::router_open 0
  }
  if { $result ne "DRT-1231" } {
    error "Route ECO: detailed routing stopped with $result."
  }
  if { $round >= $rounds } {
    error "Route ECO: DRT-1231 is left after $rounds rounds."
  }
  set destroyed 0
  foreach name [access_nets $transcript] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      lappend rerouted $name
      incr destroyed
    }
  }
  if { $destroyed == 0 } {
    error "Route ECO: DRT-1231 names no routed net to reroute."
  }
  puts "Route ECO: wires of $destroyed more nets destroyed"
}
set route_minutes [format %.1f [expr {([clock milliseconds] - $start) / 60000.0}]]

eco_log "route: $round rounds in $route_minutes min, [llength $rerouted] more nets rerouted for DRT-1231,\
$violations violations"
if { [llength $rerouted] > 0 } {
  eco_log "route: rerouted for DRT-1231: [join $rerouted {, }]"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_eco_antennas.log
# A route with unrouted nets is written too, so that it can be read
if { ![design_is_routed -verbose] } {
  orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco_unrouted.odb
  error "Route ECO: the design has unrouted nets."
}

# Fill the free sites again
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb

# Stop on violations that are left, unless ROUTE_VIOLATIONS_STOP=0
# make signoff sets it to 0 to carry a route with violations on to the GDS
# and the sign-off, whose routing and drc checks then fail on it, and fails
# itself with the count from this step's report.
if { $violations > 0 } {
  if { ![env_var_exists_and_non_empty ROUTE_VIOLATIONS_STOP] || $::env(ROUTE_VIOLATIONS_STOP) } {
    error "Route ECO: $violations router violations are left\
(see $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt)."
  }
  puts "Route ECO: $violations router violations are left, and the flow goes on\
(ROUTE_VIOLATIONS_STOP=0, see $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt)"
}
