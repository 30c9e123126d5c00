# Stage summary

source [file join [file dirname [info script]] clock_arrivals.tcl]

# Print the cell count, the slack at each corner, the clock tree's reach
# and the port registers' spread, and append them to the reports folder
proc report_stage { title } {
  set lines [list "== $title"]
  set block [ord::get_db_block]

  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
      continue
    }
    incr cells
    if { [string match BUF* [$master getName]] } {
      incr buffers
    }
  }
  lappend lines [format "cells %d (buffers %d)" $cells $buffers]

  foreach scene [sta::scenes] {
    set found [sta::find_scene $scene]
    lappend lines [format "%-5s setup WNS %8.1f ps  TNS %10.1f ns   hold WNS %7.1f ps  TNS %8.1f ns" $scene \
      [expr {min(0, [sta::worst_slack_scene $found max]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found max] * 1e9}] \
      [expr {min(0, [sta::worst_slack_scene $found min]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $found min] * 1e9}]]
  }

  set sides [port_register_sides]
  foreach scene [sta::scenes] {
    set latencies [flop_clock_latencies core_clk $scene]
    lassign [spread_of [dict values $latencies]] count low mean high
    lappend lines [format "%-5s core_clk flops %d: latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $scene $count $low $high $mean [expr {$high - $low}]]
    set port_values {}
    dict for {side pins} $sides {
      set values {}
      foreach pin $pins {
        if { [dict exists $latencies $pin] } {
          lappend values [dict get $latencies $pin]
        }
      }
      lappend port_values {*}$values
      lassign [spread_of $values] side_count side_low side_mean side_high
      lappend lines [format "%-5s   %s port registers %d: %.1f to %.1f ps, mean %.1f" \
        $scene $side $side_count $side_low $side_high $side_mean]
    }
    lassign [spread_of $port_values] count low mean high
    lappend lines [format "%-5s   port registers: %.1f ps below and %.1f ps above their mean of %.1f ps" \
      $scene [expr {$mean - $low}] [expr {$high - $mean}] $mean]
  }

  set report [open $::env(REPORTS_DIR)/stage_summary.rpt a]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}
