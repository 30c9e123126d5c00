# Die size from the synthesis area report

# The core holds the synthesized cells with the growth of the scan swap and
# of placement, the tap cells and the macros at FLOOR_UTILIZATION percent.
# The die is FLOOR_ASPECT_RATIO times as wide as it is high, and the core
# sits FLOOR_CORE_MARGIN inside it.

set report_file $::env(REPORTS_DIR)/synth_stat.txt
set utilization [expr {$::env(FLOOR_UTILIZATION) / 100.0}]
set placement_growth [expr {$::env(FLOOR_PLACEMENT_GROWTH) / 100.0}]
set aspect $::env(FLOOR_ASPECT_RATIO)
set margin $::env(FLOOR_CORE_MARGIN)
set row_height 0.27

# Read cell counts and areas from the report
set cell_area 0.0
set flop_counts {}
set macro_counts {}
set report [open $report_file r]
set report_text [read $report]
close $report

# Keep only the totals of a hierarchical report, which follow its last header
set hierarchy_start [string last "=== design hierarchy ===" $report_text]
if { $hierarchy_start >= 0 } {
  set report_text [string range $report_text $hierarchy_start end]
}
foreach line [split $report_text "\n"] {
  if { ![regexp {^\s+(\d+)\s+(\d[0-9.Ee+-]*)\s+(\S+)\s*$} $line -> count area cell] } {
    continue
  }
  if { [string match *_ASAP7_75t_* $cell] } {
    set cell_area [expr {$cell_area + $area}]
    if { [string match DFFHQN* $cell] } {
      dict set flop_counts $cell $count
    }
  } elseif { [[ord::get_db] findMaster $cell] != "NULL" } {
    dict set macro_counts $cell $count
  }
}
if { $cell_area == 0.0 } {
  utl::error FLW 921 "No standard cells found in $report_file."
}

proc master_area { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 922 "Cell $name has no LEF."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Take macro areas from their LEF outlines, which is what they cover in the core
set macro_area 0.0
dict for { name count } $macro_counts {
  set macro_area [expr {$macro_area + $count * [master_area $name]}]
}

# Add the growth of the scan swap, which turns each DFFHQN into the SDFH of
# the same drive and threshold voltage
set scan_growth 0.0
set flop_count 0
dict for { name count } $flop_counts {
  set scan_name [string map {DFFHQN SDFH} $name]
  set scan_growth [expr {$scan_growth + $count * ([master_area $scan_name] - [master_area $name])}]
  incr flop_count $count
}

# Leave room for the tap and endcap cells, which the platform's 25 um rule and
# the rows cut by the band make about half a percent of the core.
set tap_share 0.005

set placed_cell_area [expr {($cell_area + $scan_growth) * (1 + $placement_growth)}]
set core_area [expr {($placed_cell_area + $macro_area) / ($utilization - $tap_share)}]

# Solve (aspect * H - 2 m)(H - 2 m) = core area for the die height H, then
# round H to two rows so that the core holds whole rows and W stays on sites.
set height [expr {((1 + $aspect) * $margin + sqrt(pow((1 - $aspect) * $margin, 2) + $aspect * $core_area)) / $aspect}]
set height [expr {round($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {$aspect * $height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Die from synthesis: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "  cells after placement %.1f um2, core %.1f um2 at %.0f%% utilization, die %.3f x %.3f um" \
  $placed_cell_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}] [expr {$utilization * 100}] $width $height]
