# Global route a tree database at given layer adjustments, without repair,
# and write its overflow, its congestion markers and a table of placement
# and pin density by region, for the route-crowding record.
#
# Environment: GRT_DB (odb), GRT_SDC, GRT_ADJ ("M2 0.5 M3 0.5 M4-M7 0.3", or
# empty for the density table alone), GRT_WRITE (optional database to write),
# GRT_OUT (folder), REGION (um, default 20).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_DB) $::env(GRT_SDC)
set out $::env(GRT_OUT)
file mkdir $out
if { $::env(GRT_ADJ) ne "" } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layers adj} $::env(GRT_ADJ) {
    set_global_routing_layer_adjustment $layers $adj
  }
  set t0 [clock seconds]
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt
  puts "GRT time: [expr {[clock seconds] - $t0}] s"
  if { [info exists ::env(GRT_WRITE)] && $::env(GRT_WRITE) ne "" } {
    write_db $::env(GRT_WRITE)
  }
}

# Placement density and pin density by region
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set region [expr {[info exists ::env(REGION)] ? $::env(REGION) : 20.0}]
set die [$block getDieArea]
set nx [expr {int(ceil([$die xMax] / double($dbu) / $region))}]
set ny [expr {int(ceil([$die yMax] / double($dbu) / $region))}]
array set area {}
array set pins {}
array set macro {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key "[expr {int($cx / $region)}],[expr {int($cy / $region)}]"
  if { [$m isBlock] } {
    # Spread the macro's area over the regions that it covers
    for {set i [expr {int([$box xMin] / $dbu / $region)}]} {$i <= int([$box xMax] / $dbu / $region)} {incr i} {
      for {set j [expr {int([$box yMin] / $dbu / $region)}]} {$j <= int([$box yMax] / $dbu / $region)} {incr j} {
        set x0 [expr {max([$box xMin] / double($dbu), $i * $region)}]
        set x1 [expr {min([$box xMax] / double($dbu), ($i + 1) * $region)}]
        set y0 [expr {max([$box yMin] / double($dbu), $j * $region)}]
        set y1 [expr {min([$box yMax] / double($dbu), ($j + 1) * $region)}]
        if { $x1 > $x0 && $y1 > $y0 } {
          set k "$i,$j"
          if { ![info exists macro($k)] } { set macro($k) 0 }
          set macro($k) [expr {$macro($k) + ($x1 - $x0) * ($y1 - $y0)}]
        }
      }
    }
    continue
  }
  if { [$m getType] ne "CORE" } { continue }
  if { ![info exists area($key)] } { set area($key) 0; set pins($key) 0 }
  set area($key) [expr {$area($key) + [$m getWidth] * [$m getHeight] / double($dbu) / $dbu}]
  set n 0
  foreach mt [$m getMTerms] {
    if { [$mt getSigType] ni {POWER GROUND} } { incr n }
  }
  incr pins($key) $n
}
set f [open $out/density.tsv w]
puts $f "# written by scripts/analysis/grt_capacity.tcl"
puts $f "x_um\ty_um\tcell_area_um2\tmacro_area_um2\tfree_util\tpins_per_um2"
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    set k "$i,$j"
    set a [expr {[info exists area($k)] ? $area($k) : 0}]
    set p [expr {[info exists pins($k)] ? $pins($k) : 0}]
    set mac [expr {[info exists macro($k)] ? $macro($k) : 0}]
    set free [expr {$region * $region - $mac}]
    set u [expr {$free > 1 ? $a / $free : 0}]
    set pd [expr {$free > 1 ? $p / $free : 0}]
    puts $f [format "%g\t%g\t%.1f\t%.1f\t%.3f\t%.3f" [expr {$i * $region}] [expr {$j * $region}] $a $mac $u $pd]
  }
}
close $f
