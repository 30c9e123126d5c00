# Detailed routing in steps of our own
#
# The stock step routes every net in windows of 7 global-route cells
# (about 4 um here), and a batch of windows keeps its nets until the
# batch ends. On this block its first pass grew from 6.8 GB after pin
# access to 25 GB at 10% and 49 GB at 40%, where the machine (48 GB) ran
# out of memory, with or without the maze log. In windows of 14 cells the
# first pass held 14.9 GB at 10% and 23.2 GB at 20% (42 GB in the stock
# windows). So the pass that reroutes every net uses windows of 14 cells,
# and so do the first repair passes, which open a window wherever a
# violation is and after the first pass that is nearly everywhere. A
# repair pass in windows of 7 cells right after the first pass reached
# 34 GB at 10% and would have taken over three hours.
#
# The steps and their costs are in flow/route_steps.tcl.
#
# A run can resume from its own 5_2_route.odb (ROUTE_RESUME=1, and
# ROUTE_FIRST_STEP for the step to start at). Its first step then keeps
# every routed net and only finds the violations, which the repair steps
# need.

source $::env(SCRIPTS_DIR)/load.tcl
set resume [expr {[env_var_exists_and_non_empty ROUTE_RESUME] && $::env(ROUTE_RESUME)}]
if { $resume } {
  load_design 5_2_route.odb 5_1_grt.sdc
} else {
  load_design 5_1_grt.odb 5_1_grt.sdc
}
if { ![grt::have_routes] } {
  error "Global routing has not run on 5_1_grt.odb."
}
set_propagated_clock [all_clocks]

# Reroute every net once, then repair
source [file join [file dirname [info script]] route_steps.tcl]
set ripup_modes $route_ripup_modes
set steps $route_steps
set first 0
if { $resume } {
  set first 1
}
if { [env_var_exists_and_non_empty ROUTE_FIRST_STEP] } {
  set first $::env(ROUTE_FIRST_STEP)
}
set last [expr {[llength $steps] - 1}]
if { [env_var_exists_and_non_empty ROUTE_STEPS] } {
  set last [expr {$first + $::env(ROUTE_STEPS) - 1}]
}
set steps [lrange $steps $first $last]

# Run the steps in one router session
proc route_steps { resume first steps ripup_modes } {
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -single_step_dr
  set ::router_open 1

  # Find the violations of the saved routing; nets without wires are
  # routed here too
  if { $resume } {
    drt::step_dr 14 0 3 8 0 8 0.95 [dict get $ripup_modes INCR] 1
    set violations [drt::detailed_route_num_drvs]
    puts "Route: $violations violations in 5_2_route.odb"
    if { $violations == 0 } {
      set steps {}
    }
  }

  set index $first
  foreach step $steps {
    lassign $step size offset maze drc_cost marker_cost fixed_cost decay mode follow
    puts "Route step $index: windows of $size cells at offset $offset, $mode"
    drt::step_dr $size $offset $maze $drc_cost $marker_cost $fixed_cost $decay \
      [dict get $ripup_modes $mode] $follow
    set violations [drt::detailed_route_num_drvs]
    puts "Route step $index: $violations violations"
    incr index
    if { $violations == 0 } {
      break
    }
    # A run that is not converging is ended after its current step by
    # creating this file; the routing so far is kept.
    if { [file exists $::env(RESULTS_DIR)/5_2_route.stop] } {
      puts "Route: 5_2_route.stop found, ending after step [expr {$index - 1}]"
      break
    }
  }
  drt::step_end
  set ::router_open 0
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

# Route, and on a resume reroute the nets that lose their pin access
# Reloading a saved route can stop the router with DRT-1231 (a pin
# without an access point) on pins that the first pass reached, because
# the neighbours' wires are now in place. Those nets' wires are destroyed
# and the router runs again; the first step then routes them.
set block [ord::get_db_block]
set transcript $::env(OBJECTS_DIR)/5_2_route_router.txt
set ::router_open 0
set rounds 3
for { set round 1 } { 1 } { incr round } {
  utl::teeFileBegin $transcript
  set failed [catch { route_steps $resume $first $steps $ripup_modes } result]
  utl::teeFileEnd
  if { !$failed } {
    break
  }
  # Close the router only if it was opened: drt::step_end crashes otherwise
  if { $::router_open } {
    catch { drt::step_end }
    set ::router_open 0
  }
  if { !$resume || $result ne "DRT-1231" } {
    error "Route: detailed routing stopped with $result."
  }
  if { $round >= $rounds } {
    error "Route: DRT-1231 is left after $rounds rounds."
  }
  set destroyed {}
  foreach name [access_nets $transcript] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      lappend destroyed $name
    }
  }
  if { [llength $destroyed] == 0 } {
    error "Route: DRT-1231 names no routed net to reroute."
  }
  puts "Route: wires destroyed for DRT-1231, round $round: [join $destroyed {, }]"
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
