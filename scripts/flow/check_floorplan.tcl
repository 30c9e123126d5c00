# Floorplan and scan check of the placed or final database

source [file join [file dirname [info script]] .. .. flow bump_array.tcl]

set passed 0
set failed 0
set open 0

# Read the open items of this check from the pending list, keyed floorplan.NAME
set pending_keys {}
if { [file exists signoff/pending] } {
  set pending_file [open signoff/pending r]
  foreach line [split [read $pending_file] "\n"] {
    if { [regexp {^floorplan\.(\S+)\s+\S} $line -> key] } {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

# Print one result line and count it; a check that cannot run fails, and a
# miss is open only while the pending list names it with a reason
proc check { name script } {
  if { [catch { uplevel 1 $script } result] } {
    set ok 0
    set detail "could not run: $result"
  } else {
    lassign $result ok detail
  }
  set key [string map {" " _} $name]
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-34s %s" $name $detail]
  } elseif { $key in $::pending_keys } {
    incr ::open
    puts [format "OPEN  %-34s %s (pending: floorplan.%s)" $name $detail $key]
  } else {
    incr ::failed
    puts [format "FAIL  %-34s %s" $name $detail]
  }
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text { box } {
  return [format "(%.3f, %.3f)-(%.3f, %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set db_file $::env(CHECK_DB)
puts "Checking $db_file"

# Choose the stage: placed (the first placement) or final (routed, with fill)
set stage placed
if { [info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) != "" } {
  set stage $::env(CHECK_STAGE)
}
if { $stage ni {placed final} } {
  puts "check_floorplan: unknown CHECK_STAGE $stage, use placed or final"
  exit 1
}
if { $stage == "final" } {
  puts "Stage final: fill, decap and tap cells are left out of the cell counts"
}
set sdc_file $::env(FLOW_SDC_FILE)
if { [info exists ::env(CHECK_SDC)] } {
  set sdc_file $::env(CHECK_SDC)
} elseif { $stage == "final" } {
  set sdc_file [file rootname $db_file].sdc
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Flow settings
check "routing layers in the settings" {
  list [expr {$::env(MAX_ROUTING_LAYER) == "M7" && $::env(MIN_ROUTING_LAYER) == "M2"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

check "die aspect ratio" {
  set ratio [expr {$die_width / $die_height}]
  list [expr {abs($ratio - $::env(FLOOR_ASPECT_RATIO)) < 0.01}] \
    [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]
}

# Return 1 for a cell without logic: fill, decap, tap, antenna or end cap
proc physical_only { master } {
  set name [$master getName]
  if { ![info exists ::physical($name)] } {
    set type [$master getType]
    set ::physical($name) [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* $type] || [string match DECAP* $name] || [string match FILLER* $name]
      || (![$master isBlock] && [sta::find_liberty_cell $name] == "NULL")}]
  }
  return $::physical($name)
}

if { $stage == "placed" } {
  # Utilization: standard cells, taps and macros over the core
  check "utilization" {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
    list [expr {abs($utilization - $::env(FLOOR_UTILIZATION)) <= 1.0}] \
      [format "%.2f%% against %s%% +/- 1" $utilization $::env(FLOOR_UTILIZATION)]
  }
} else {
  # Utilization: logic cells and macros over the core, outline against the goal
  # The 48% target holds at the first placement only. After repair, the
  # tree and fill, the outline is judged against the die area goal.
  check "utilization" {
    set logic_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { ![physical_only $master] } {
        set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set utilization [expr {100.0 * $logic_area / ([microns [$core dx]] * [microns [$core dy]])}]
    set limits_file signoff/qufu_fxrx.limits.toml
    set status [catch { exec python3 -c {
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
limits = [goal["max"] for goal in goals if goal.get("figure") == "die_area_um2" and "max" in goal]
if not limits:
    sys.exit("no die_area_um2 goal with a max")
print(limits[0])
} $limits_file } die_limit]
    if { $status || ![string is double -strict $die_limit] } {
      error "no die area goal read from $limits_file: [lindex [split $die_limit "\n"] end]"
    }
    set extent [$block getBBox]
    set outline_width [microns [expr {max([$die xMax], [$extent xMax]) - min([$die xMin], [$extent xMin])}]]
    set outline_height [microns [expr {max([$die yMax], [$extent yMax]) - min([$die yMin], [$extent yMin])}]]
    set outline_area [expr {$outline_width * $outline_height}]
    list [expr {$outline_area <= $die_limit}] \
      [format "logic cells and macros %.2f%% of the core; outline %.3f x %.3f um, %.1f um2 against the die_area_um2 goal of %s (48%% +/- 1 holds at the first placement only)" \
        $utilization $outline_width $outline_height $outline_area $die_limit]
  }
}

check "SLVT share of cells" {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { [string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]
         && !($stage == "final" && [physical_only [$inst getMaster]]) } {
      incr cells
      if { [string match *_ASAP7_75t_SL $name] } {
        incr slvt
      }
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  list [expr {$share <= 28.0}] [format "%d of %d cells, %.1f%% against 28%%" $slvt $cells $share]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set band_height [microns [[[lindex $macros 0] getMaster] getHeight]]
foreach master [list fakeram_256x128 fakeram7_256x32] {
  set height [microns [[[ord::get_db] findMaster $master] getHeight]]
  set band_height [expr {max($band_height, $height)}]
}

check "macro count" {
  list [expr {[llength $macros] == 14}] "[llength $macros] macros"
}

check "macro orientation and status" {
  set bad {}
  foreach inst $macros {
    if { [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "all R0 or MY and fixed" : [join $bad ", "]}]
}

check "macros inside the band" {
  set die_middle [expr {$die_height / 2}]
  set band_bottom [expr {$die_middle - $band_height / 2 - 1.1}]
  set band_top [expr {$die_middle + $band_height / 2 + 1.1}]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [microns [$box yMin]] < $band_bottom || [microns [$box yMax]] > $band_top
         || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] } {
      lappend bad "[$inst getName] [box_text $box]"
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? [format "within y %.3f to %.3f um" $band_bottom $band_top] : [join $bad ", "]}]
}

check "band centred on a bump row" {
  set lowest 1e9
  set highest 0
  foreach inst $macros {
    set lowest [expr {min($lowest, [microns [[$inst getBBox] yMin]])}]
    set highest [expr {max($highest, [microns [[$inst getBBox] yMax]])}]
  }
  set middle [expr {($lowest + $highest) / 2}]
  set distance 1e9
  foreach bump [bump_array $die_width $die_height] {
    set distance [expr {min($distance, abs([lindex $bump 2] - $middle))}]
  }
  list [expr {$distance <= 1.1}] [format "band middle at y = %.3f um, %.3f um from a bump row" $middle $distance]
}

check "macros on grid" {
  set grid [expr {max(1, round([$tech getManufacturingGrid]))}]
  set track_grid [$block findTrackGrid [$tech findLayer M4]]
  lassign [$track_grid getGridPatternY 0] origin count step
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] % $grid || [$box yMin] % $grid } {
      lappend bad "[$inst getName] off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      if { (([$pin yMin] + [$pin yMax]) / 2 - $origin) % $step } {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "every corner on the manufacturing grid, every pin on an M4 track" : [join $bad ", "]}]
}

check "macro halos and keep-outs" {
  set bad {}
  set rows [$block getRows]
  foreach inst $macros {
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      lappend bad "[$inst getName] has no halo"
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] - [$halo xMin]}]
    set bottom [expr {[$box yMin] - [$halo yMin]}]
    set right [expr {[$box xMax] + [$halo xMax]}]
    set top [expr {[$box yMax] + [$halo yMax]}]
    foreach row $rows {
      set row_box [$row getBBox]
      if { [$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom } {
        lappend bad "row [$row getName] enters the halo of [$inst getName]"
        break
      }
    }
  }
  if { $stage == "final" } {
    set halos {}
    foreach inst $macros {
      set halo [$inst getHalo]
      if { $halo != "NULL" } {
        set box [$inst getBBox]
        lappend halos [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      }
    }
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      foreach entry $halos {
        lassign $entry macro left bottom right top
        if { [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom } {
          lappend bad "[$inst getName] in the halo of $macro"
        }
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      if { [$first getId] < [$second getId] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
           && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend bad "[$first getName] overlaps [$second getName]"
      }
    }
  }
  set kept [expr {$stage == "final" ? "no row or cell enters" : "no row enters"}]
  list [expr {$bad == {}}] [expr {$bad == {} ? "every macro has a halo that $kept, none overlap" : [join [lrange $bad 0 9] ", "]}]
}

# Each bank's two macros face each other across its own channel
check "bank channels" {
  set bad {}
  set widths {}
  foreach inst $macros {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    dict set bank_macros $bank [[$inst getMaster] getName] $inst
  }
  dict for { bank pair } $bank_macros {
    set payload [dict get $pair fakeram_256x128]
    set side [dict get $pair fakeram7_256x32]
    set p [$payload getBBox]
    set s [$side getBBox]
    if { [$payload getOrient] == "MY" && [$side getOrient] == "R0" } {
      set gap [microns [expr {[$s xMin] - [$p xMax]}]]
      set left [$p xMax]
      set right [$s xMin]
    } elseif { [$payload getOrient] == "R0" && [$side getOrient] == "MY" } {
      set gap [microns [expr {[$p xMin] - [$s xMax]}]]
      set left [$s xMax]
      set right [$p xMin]
    } else {
      lappend bad "bank $bank pin edges do not face each other"
      continue
    }
    if { $gap < 9.0 || $gap > 11.0 } {
      lappend bad [format "bank %d channel %.3f um" $bank $gap]
    }
    foreach other $macros {
      set o [$other getBBox]
      if { [$o xMin] < $right && [$o xMax] > $left && [$o yMin] < [$p yMax] && [$o yMax] > [$p yMin] } {
        lappend bad "[$other getName] stands in the channel of bank $bank"
      }
    }
    lappend widths [format %.2f $gap]
  }
  list [expr {$bad == {} && [dict size $bank_macros] == 7}] \
    [expr {$bad == {} ? "7 channels of $widths um, each faced by its bank's two macros" : [join $bad ", "]}]
}

# Pins
proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box yMax] == [$die yMax] } { return north }
  return inside
}

proc pin_layer { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

check "pins on their edges" {
  set bad {}
  set counts [dict create west 0 east 0 south 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch -glob $name {
      lane_* { set expected west }
      out_* - credit_* { set expected east }
      default { set expected south }
    }
    set edge [pin_edge $bterm]
    set layer [$tech findLayer [pin_layer $bterm]]
    set direction [expr {$expected == "south" ? "VERTICAL" : "HORIZONTAL"}]
    if { $edge != $expected || $layer == "NULL" || [$layer getDirection] != $direction
         || [$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
      lappend bad "$name on the $edge edge on [pin_layer $bterm]"
    } else {
      dict incr counts $edge
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]" : [join [lrange $bad 0 9] ", "]}]
}

check "pins in bit order" {
  set buses {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit] } {
      set box [$bterm getBBox]
      set along [expr {[pin_edge $bterm] == "south" ? [$box xMin] : [$box yMin]}]
      dict lappend buses $bus [list $bit $along]
    }
  }
  set bad {}
  dict for { bus bits } $buses {
    set previous -1
    foreach entry [lsort -integer -index 0 $bits] {
      if { [lindex $entry 1] <= $previous } {
        lappend bad "$bus\[[lindex $entry 0]\]"
        break
      }
      set previous [lindex $entry 1]
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "[dict size $buses] buses ordered along their edges" : "out of order: [join $bad ", "]"}]
}

check "core_clk at the middle of the south edge" {
  set box [[$block findBTerm core_clk] getBBox]
  set offset [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $die_width / 2}]
  list [expr {[pin_edge [$block findBTerm core_clk]] == "south" && abs($offset) <= 0.1}] \
    [format "%.3f um from the middle" $offset]
}

# Layers: signals up to M7, M8 and M9 for the supplies alone
check "M8 and M9 carry power only" {
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set bad {}
  set straps [dict create]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { [$box isVia] || [$layer getRoutingLevel] <= $top_level } {
          continue
        }
        if { $supply } {
          dict set straps "[$net getName] [$layer getName]" 1
        } else {
          lappend bad "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  foreach needed {"VDD M8" "VDD M9" "VSS M8" "VSS M9"} {
    if { ![dict exists $straps $needed] } {
      lappend bad "no $needed straps"
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "straps of VDD and VSS on M8 and M9, no signal shape above $::env(MAX_ROUTING_LAYER)" : [join [lrange $bad 0 9] ", "]}]
}

# Read every signal and clock wire at the final stage. A via from M1 on
# one of the net's own pins, with its patch, is pin access. An M1 segment
# is routing.
if { $stage == "final" } {
  check "signal and clock wires on M2 to M7" {
    set start [clock milliseconds]
    set bottom_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set decoder [odb::dbWireDecoder]
    set bad {}
    set wires 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set level [[$box getTechLayer] getRoutingLevel]
          if { $level < $bottom_level || $level > $top_level } {
            lappend bad "[$net getName] special wire on [[$box getTechLayer] getName]"
          }
        }
      }
      set wire [$net getWire]
      if { $wire == "NULL" } {
        continue
      }
      incr wires
      set level 0
      set last ""
      set pins {}
      $decoder begin $wire
      while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
        switch -- $opcode \
          $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
            set last ""
            if { $level > $top_level } {
              lappend bad "[$net getName] wire on [$layer getName]"
            }
          } \
          $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
            set point [lrange [$decoder getPoint] 0 1]
            if { $level < $bottom_level && $last != "" && $point != $last } {
              lappend bad "[$net getName] segment on [$layer getName]"
            }
            set last $point
          } \
          $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if { [[$via getTopLayer] getRoutingLevel] > $top_level } {
              lappend bad "[$net getName] via [$via getName]"
            } elseif { [[$via getBottomLayer] getRoutingLevel] < $bottom_level } {
              if { $pins == {} } {
                foreach iterm [$net getITerms] {
                  set box [$iterm getBBox]
                  lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
              }
              lassign $last x y
              set on_pin 0
              foreach pin $pins {
                lassign $pin left bottom right top
                if { $x >= $left && $x <= $right && $y >= $bottom && $y <= $top } {
                  set on_pin 1
                  break
                }
              }
              if { !$on_pin } {
                lappend bad "[$net getName] via [$via getName] off its pins"
              }
            }
            set layer [$decoder getLayer]
            set level [$layer getRoutingLevel]
          } \
          $odb::dbWireDecoder_RECT {
            if { [[$decoder getLayer] getRoutingLevel] > $top_level } {
              lappend bad "[$net getName] patch on [[$decoder getLayer] getName]"
            }
          }
      }
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    list [expr {$bad == {} && $wires > 0}] [expr {$bad == {}
      ? [format "%d routed nets read in %.0f s, M1 for pin access only, nothing above %s" $wires $seconds $::env(MAX_ROUTING_LAYER)]
      : [format "%d shapes out of range, such as %s (%d nets read in %.0f s)" [llength $bad] [join [lrange $bad 0 4] ", "] $wires $seconds]}]
  }
}

# Supplies
check "supply pins connected" {
  set bad {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "every supply pin on a net of its kind" : "[llength $bad] open, such as [join [lrange $bad 0 4] ", "]"}]
}

# Scan
# Hold repair after the tree puts delay cells (HB*) into the chains, so the
# final stage follows them as it follows buffers.
set buffer_pattern [expr {$stage == "final" ? {^(BUF|HB)} : {^BUF}}]

# Return the nets that a net reaches through buffers, itself included
proc buffered_nets { net } {
  set found [list $net]
  for { set i 0 } { $i < [llength $found] } { incr i } {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp $::buffer_pattern [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Return the scan inputs {flop inst} and output ports {port name} that a net reaches
proc scan_sinks { net } {
  set sinks {}
  foreach reached [buffered_nets $net] {
    foreach bterm [$reached getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$reached getITerms] {
      if { [string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "SI" } {
        lappend sinks [list flop [$iterm getInst]]
      }
    }
  }
  return $sinks
}

check "scan chains" {
  set bad {}
  set lengths {}
  set seen [dict create]
  for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      lappend bad "scan_in\[$chain\] drives nothing"
      continue
    }
    set sinks [scan_sinks [$bterm getNet]]
    set length 0
    set last ""
    while { [llength $sinks] == 1 && [lindex $sinks 0 0] == "flop" } {
      set inst [lindex $sinks 0 1]
      if { [dict exists $seen [$inst getName]] } {
        lappend bad "[$inst getName] on two chains"
        break
      }
      dict set seen [$inst getName] $chain
      incr length
      set last [$inst getName]
      set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    }
    if { $sinks != [list [list port "scan_out\[$chain\]"]] } {
      lappend bad "chain $chain reaches {$sinks} after $length cells"
    } elseif { [string match *sync_stage* $last] } {
      lappend bad "chain $chain ends on a synchronizer stage"
    }
    lappend lengths $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      incr scan_flops
      if { ![dict exists $seen [$inst getName]] } {
        lappend bad "[$inst getName] on no chain"
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest > 1.1 * $shortest } {
    lappend bad "lengths $shortest to $longest are more than 10% apart"
  }
  list [expr {$bad == {} && [llength $lengths] == $::env(SCAN_CHAINS)}] \
    [expr {$bad == {} ? "[llength $lengths] chains of $shortest to $longest cells hold all $scan_flops scan flops" : [join [lrange $bad 0 5] ", "]}]
}

check "scan enable and flop swap" {
  set bad {}
  set enable_nets [dict create]
  foreach net [buffered_nets [[$block findBTerm scan_en] getNet]] {
    dict set enable_nets [$net getName] 1
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set net [[$inst findITerm SE] getNet]
      if { $net == "NULL" || ![dict exists $enable_nets [$net getName]] } {
        lappend bad "[$inst getName]/SE not on scan_en"
      }
      foreach pin {CLK D QN} {
        if { [[$inst findITerm $pin] getNet] == "NULL" } {
          lappend bad "[$inst getName]/$pin open"
        }
      }
    } elseif { [string match DFFHQN* $master] } {
      set excluded 0
      foreach pattern [split $::env(SCAN_EXCLUDE)] {
        if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
          set excluded 1
        }
      }
      if { !$excluded } {
        lappend bad "[$inst getName] was not swapped"
      }
    }
  }
  list [expr {$bad == {}}] [expr {$bad == {} ? "every SDFH connected with SE on scan_en, every DFFHQN outside SCAN_EXCLUDE swapped" : [join [lrange $bad 0 5] ", "]}]
}

# Constraints: every name in the SDC matches, every endpoint is constrained
check "constraints match the design" {
  utl::teeStringBegin
  set status [catch { read_sdc $sdc_file } message]
  set text [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $text]
  list [expr {$status == 0 && $unmatched == {}}] \
    [expr {$status != 0 ? $message : $unmatched == {} ? "[file tail $sdc_file] read without an unmatched name" : [join [lrange $unmatched 0 4] "; "]}]
}

check "no unconstrained endpoint" {
  set endpoints {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    set endpoints [concat $endpoints [lrange $error 1 end]]
  }
  list [expr {$endpoints == {}}] [expr {$endpoints == {} ? "check_setup finds none" : "[llength $endpoints], such as [join [lrange $endpoints 0 4] ", "]"}]
}

# Bump feed points in the sign-off settings
if { [info exists ::env(CHECK_BUMPS)] } {
  check "bump feed points current" {
    set file [open $::env(CHECK_BUMPS) r]
    set committed [read $file]
    close $file
    list [expr {$committed == [bump_sources_toml scripts/flow/write_bumps.tcl]}] \
      [expr {$committed == [bump_sources_toml scripts/flow/write_bumps.tcl] ? "[file tail $::env(CHECK_BUMPS)] matches the grid" : "[file tail $::env(CHECK_BUMPS)] is stale: run make bumps"}]
  }
}

puts "check_floorplan: $open open items named in signoff/pending"
puts "check_floorplan: $passed passed, $failed failed"
if { $failed } {
  exit 1
}
