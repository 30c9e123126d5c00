# IR hot-spot ECO

# Read a setting from the environment
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Convert between microns and database units
proc microns { value } {
  return [expr {$value / double($::dbu)}]
}

proc dbu { value } {
  return [expr {int(round($value * $::dbu))}]
}

# Read the closed database
set start_db [env_or ECO_DB build/qufu_fxrx/results/asap7/qufu_fxrx/base/6_final.odb]
puts "ECO: reading $start_db"
read_db $start_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the hot regions of the virus map
# A region is hot when its worst drop on either rail is over 80% of the
# specification's limit of 2.4%, so over 1.92% of the supply.
set region_file [env_or ECO_REGIONS runs/ir_virus_raised_regions.tsv]
set hot_pct 1.92
set hot_regions {}
set handle [open $region_file]
set line_number 0
while { [gets $handle line] >= 0 } {
  incr line_number
  if { [string match "#*" $line] || [string match "rail\t*" $line] || [string trim $line] eq "" } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 5
       || ![regexp {^([0-9.]+) to ([0-9.]+)$} [lindex $fields 1] -> x_low x_high]
       || ![regexp {^([0-9.]+) to ([0-9.]+)$} [lindex $fields 2] -> y_low y_high]
       || ![string is double -strict [lindex $fields 4]] } {
    utl::error FLW 980 "$region_file line $line_number is not a region row: $line"
  }
  if { [lindex $fields 4] > $hot_pct } {
    lappend hot_regions [list [lindex $fields 0] $x_low $y_low $x_high $y_high [lindex $fields 4]]
    puts "ECO: hot region [lindex $fields 0] x $x_low to $x_high, y $y_low to $y_high um, [lindex $fields 4]%"
  }
}
close $handle
if { $line_number == 0 } {
  utl::error FLW 981 "$region_file is empty."
}

# Find the bank channels between the macro columns
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
if { [llength $macros] == 0 } {
  utl::error FLW 982 "The database has no macro."
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
set band_top [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]
set columns {}
foreach box [lsort -command { apply {{a b} { expr {[$a xMin] - [$b xMin]} }} } $macros] {
  set last [lindex $columns end]
  if { $last ne "" && [$box xMin] < [lindex $last 1] } {
    lset columns end 1 [expr {max([lindex $last 1], [$box xMax])}]
  } else {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if { [lindex $right 0] - [lindex $left 1] > [dbu 5.0] } {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}
puts "ECO: band [microns $band_bottom] to [microns $band_top] um, [llength $channels] channels"

# Pick the channels under a hot region
# Each chosen channel gets its straps over the rows of its hot regions and
# 5 um around them, since the map's regions are 20 um bins. At the band's
# edges they run 3 um on, to the first rails and M6 straps outside it.
set margin [dbu 5.0]
set reach [dbu 3.0]
set chosen {}
foreach channel $channels {
  lassign $channel left right
  set spans {}
  foreach region $hot_regions {
    lassign $region rail x_low y_low x_high y_high
    if { [dbu $x_low] < $right && [dbu $x_high] > $left && [dbu $y_low] < $band_top && [dbu $y_high] > $band_bottom } {
      lappend spans [list [expr {max([dbu $y_low] - $margin, $band_bottom - $reach)}] \
        [expr {min([dbu $y_high] + $margin, $band_top + $reach)}]]
      puts "ECO: channel [microns $left] to [microns $right] um lies under the $rail region at x $x_low, y $y_low"
    }
  }
  if { $spans eq "" } {
    continue
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if { $merged ne "" && [lindex $span 0] <= [lindex $merged end 1] } {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  lappend chosen [list $left $right $merged]
}

# Collect the supply shapes by net and layer
proc supply_shapes { net_name } {
  set shapes [dict create]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via eq "NULL" } {
          set via [$box getTechVia]
        }
        set origin_x [expr {[$box xMin] - [[$via getBBox] xMin]}]
        set origin_y [expr {[$box yMin] - [[$via getBBox] yMin]}]
        dict lappend shapes via [list $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] $origin_x $origin_y]
      } else {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

proc via_layers { via } {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Learn the via stacks that the grid already uses
# The new straps have the widths of the old ones, so the grid's own vias fit
# them. A rail's stack from M2 to M5 is copied from a core M5 strap, with
# its M3 fill, as every part of it is centred on the crossing.
set templates [dict create]
foreach net_name {VDD VSS} {
  set supply($net_name) [supply_shapes $net_name]
  set shapes $supply($net_name)
  set centred [dict create]
  foreach via [dict get $shapes via] {
    lassign $via object x0 y0 x1 y1 origin_x origin_y
    set layers [via_layers $object]
    dict set templates $net_name [join $layers -] [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] $object
    if { [lindex $layers 0] in {M2 M3 M4} } {
      dict lappend centred [expr {($x0 + $x1) / 2}],[expr {($y0 + $y1) / 2}] \
        [list via $object [expr {$origin_x - ($x0 + $x1) / 2}] [expr {$origin_y - ($y0 + $y1) / 2}]]
    }
  }
  foreach layer {M3 M4} {
    if { [dict exists $shapes $layer] } {
      foreach fill [dict get $shapes $layer] {
        lassign $fill x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        dict lappend centred $x,$y [list $layer [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]]
      }
    }
  }
  set rails {}
  foreach rail [dict get $shapes M2] {
    if { [lindex $rail 4] eq "FOLLOWPIN" } {
      lappend rails $rail
    }
  }
  set stack {}
  foreach strap [dict get $shapes M5] {
    lassign $strap x0 y0 x1 y1
    if { $x1 - $x0 != [dbu 0.12] } {
      continue
    }
    set x [expr {($x0 + $x1) / 2}]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set y [expr {($ry0 + $ry1) / 2}]
      if { $rx0 <= $x0 && $rx1 >= $x1 && $ry0 >= $y0 && $ry1 <= $y1 && [dict exists $centred $x,$y] } {
        set stack [dict get $centred $x,$y]
        break
      }
    }
    if { [llength $stack] >= 3 } {
      break
    }
  }
  if { [llength $stack] < 3 } {
    utl::error FLW 984 "No via stack from a $net_name rail to M5 to copy."
  }
  dict set templates $net_name stack $stack
  puts "ECO: $net_name rail stack of [llength $stack] shapes: [lmap part $stack { expr {[lindex $part 0] eq "via" ? [[lindex $part 1] getName] : [lindex $part 0]} }]"
}

# Create the ECO's own special wires
set new_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set eco_wire $net_name [odb::dbSWire_create $net ROUTED]
}

# Add a strap or a via to a net's ECO wire
proc add_strap { net_name layer x0 y0 x1 y1 } {
  set layer_object [$::tech findLayer $layer]
  odb::dbSBox_create [dict get $::eco_wire $net_name] $layer_object $x0 $y0 $x1 $y1 STRIPE
  lappend ::new_shapes [list $layer $x0 $y0 $x1 $y1]
}

proc add_via { net_name via x y } {
  odb::dbSBox_create [dict get $::eco_wire $net_name] $via $x $y STRIPE
  foreach box [$via getBoxes] {
    lappend ::new_shapes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  incr ::via_count
}

# Return the via of the grid for a crossing of the given widths
proc crossing_via { net_name layers width height } {
  set vias [dict get $::templates $net_name]
  if { ![dict exists $vias $layers [list $width $height]] } {
    utl::error FLW 985 "The grid has no $layers via of [microns $width] x [microns $height] um on $net_name."
  }
  return [dict get $vias $layers [list $width $height]]
}

# Index shapes by layer in bins of 2 um
set bin [dbu 2.0]
set spacing [dict create]
foreach layer [$tech getLayers] {
  dict set spacing [$layer getName] [$layer getSpacing]
}

proc index_add { name layer x0 y0 x1 y1 } {
  upvar #0 $name index
  for { set bx [expr {$x0 / $::bin}] } { $bx <= $x1 / $::bin } { incr bx } {
    for { set by [expr {$y0 / $::bin}] } { $by <= $y1 / $::bin } { incr by } {
      dict lappend index $layer,$bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}

# Return whether a shape lies within its layer's spacing of an indexed one
proc index_hits { name layer x0 y0 x1 y1 } {
  upvar #0 $name index
  set gap [dict get $::spacing $layer]
  set x0 [expr {$x0 - $gap}]
  set y0 [expr {$y0 - $gap}]
  set x1 [expr {$x1 + $gap}]
  set y1 [expr {$y1 + $gap}]
  for { set bx [expr {$x0 / $::bin}] } { $bx <= $x1 / $::bin } { incr bx } {
    for { set by [expr {$y0 / $::bin}] } { $by <= $y1 / $::bin } { incr by } {
      if { ![dict exists $index $layer,$bx,$by] } {
        continue
      }
      foreach box [dict get $index $layer,$bx,$by] {
        if { [overlaps $box $x0 $y0 $x1 $y1] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Return the shapes of a net's routed wire, the layers of its vias included
proc wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $shapes
  }
  $::iterator begin $wire
  while { [$::iterator getNextPath $::path] } {
    while { [$::iterator getNextShape $::path_shape] } {
      set shape [$::path_shape cget -shape]
      if { ![$shape isVia] } {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$origin_x + [$box xMin]}] \
          [expr {$origin_y + [$box yMin]}] [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]

# Add a rail's stack to M5
proc add_stack { net_name x y } {
  foreach part [dict get $::templates $net_name stack] {
    if { [lindex $part 0] eq "via" } {
      lassign $part - via dx dy
      add_via $net_name $via [expr {$x + $dx}] [expr {$y + $dy}]
    } else {
      lassign $part layer dx0 dy0 dx1 dy1
      add_strap $net_name $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
    }
  }
}

# Place a via at every crossing of two straps of a net, unless one is there
proc connect { net_name lower_layer lower upper_layer upper } {
  set layers $lower_layer-$upper_layer
  foreach low $lower {
    lassign $low lx0 ly0 lx1 ly1
    foreach high $upper {
      lassign $high hx0 hy0 hx1 hy1
      set x0 [expr {max($lx0, $hx0)}]
      set x1 [expr {min($lx1, $hx1)}]
      set y0 [expr {max($ly0, $hy0)}]
      set y1 [expr {min($ly1, $hy1)}]
      if { $x0 >= $x1 || $y0 >= $y1 } {
        continue
      }
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if { [dict exists $::placed_vias $net_name $layers $x $y] } {
        continue
      }
      # A strap that ends inside another one gets no via there.
      if { ![dict exists $::templates $net_name $layers [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]] } {
        incr ::partial_crossings
        continue
      }
      add_via $net_name [crossing_via $net_name $layers [expr {$x1 - $x0}] [expr {$y1 - $y0}]] $x $y
      dict set ::placed_vias $net_name $layers $x $y 1
    }
  }
}

# Return the longest of a list of boxes
proc longest { boxes } {
  set best ""
  set best_length -1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { max($x1 - $x0, $y1 - $y0) > $best_length } {
      set best $box
      set best_length [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  return $best
}

# Test boxes and rows
proc inside { box left bottom right top } {
  lassign $box x0 y0 x1 y1
  return [expr {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top}]
}

proc in_spans { y spans } {
  foreach span $spans {
    if { $y > [lindex $span 0] && $y < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

proc overlaps { box left bottom right top } {
  lassign $box x0 y0 x1 y1
  return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

# Return whether a new strap would come within a track of a supply strap
proc blocked { layer x0 y0 x1 y1 } {
  set gap [[$::tech findLayer $layer] getPitch]
  foreach net_name {VDD VSS} {
    foreach box [dict get $::supply($net_name) $layer] {
      if { [overlaps $box [expr {$x0 - $gap}] $y0 [expr {$x1 + $gap}] $y1] } {
        return 1
      }
    }
  }
  return 0
}

# Record the vias that the grid already has
set placed_vias [dict create]
set via_count 0
set partial_crossings 0
foreach net_name {VDD VSS} {
  foreach via [dict get $supply($net_name) via] {
    lassign $via object x0 y0 x1 y1
    dict set placed_vias $net_name [join [via_layers $object] -] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] 1
  }
}

# Strap the chosen channels
# A channel's cells hang on M1 and M2 rails about 8 um long, which the core
# grid feeds from one M5 pair, 3 to 5 um from the rail ends, with short M6
# stubs to one M7 pair. The SRAM clock buffers and the bank registers sit
# there. With the resistance of M8 and M9, then of M7, of M5 and M6, and of
# M1 to M4 each set to nothing in turn, the worst VSS drop of the second
# layout fell from 2.33% to 1.42, 1.79, 1.29 and 1.28%, and M6 and M7 pairs
# alone in the channels took it only to 2.30%. So the ECO adds M5 pairs on
# both sides of the core pair, 2.7 um apart as in the macro grid, with a
# stack to every rail. It runs the M6 stubs across the channel and adds M7
# pairs up to the M8 straps. In the channels M7 carries 1% to 14% of its
# tracks in signal wiring, against 27% to 38% on M5 and 30% to 40% on M3,
# so the straps stay within the hot rows to spare M3 to M5.
set m5_pitch [dbu 2.7]
set m7_pitch [dbu 2.688]
foreach channel $chosen {
  lassign $channel left right spans

  # Find the rails and straps in the channel
  set rail_left $right
  set rail_right $left
  foreach rail [dict get $supply(VSS) M2] {
    if { [inside $rail $left $band_bottom $right $band_top] } {
      set rail_left [expr {min($rail_left, [lindex $rail 0])}]
      set rail_right [expr {max($rail_right, [lindex $rail 2])}]
    }
  }
  if { $rail_left >= $rail_right } {
    utl::error FLW 986 "No rail in the channel at [microns $left] um."
  }
  puts "ECO: channel rails [microns $rail_left] to [microns $rail_right] um, rows [lmap span $spans { format {%.2f to %.2f} [microns [lindex $span 0]] [microns [lindex $span 1]] }] um"
  foreach net_name {VDD VSS} {
    foreach layer {M5 M6 M7} {
      set found($net_name,$layer) {}
      foreach box [dict get $supply($net_name) $layer] {
        if { [overlaps $box $rail_left $band_bottom $rail_right $band_top] } {
          lappend found($net_name,$layer) [lrange $box 0 3]
        }
      }
      if { $layer ne "M6" && $found($net_name,$layer) eq "" } {
        utl::error FLW 987 "No core $layer strap of $net_name in the channel at [microns $left] um."
      }
    }
  }

  # Add M5 pairs on the track phase of the core pair
  set core_vdd [longest $found(VDD,M5)]
  set m5_width [expr {[lindex $core_vdd 2] - [lindex $core_vdd 0]}]
  set m5_offset [expr {[lindex [longest $found(VSS,M5)] 0] - [lindex $core_vdd 0]}]
  set m5_track [[$tech findLayer M5] getPitch]
  set anchor [lindex $core_vdd 0]
  for { set k -3 } { $k <= 3 } { incr k } {
    set x [expr {$anchor + int(round($k * $m5_pitch / double($m5_track))) * $m5_track}]
    if { $k == 0 || $x < $rail_left + [dbu 0.2] || $x + $m5_offset + $m5_width > $rail_right - [dbu 0.2] } {
      continue
    }
    foreach span $spans {
      lassign $span span_bottom span_top
      if { [blocked M5 $x $span_bottom [expr {$x + $m5_offset + $m5_width}] $span_top] } {
        continue
      }
      foreach net_name {VDD VSS} {
        set x0 [expr {$net_name eq "VDD" ? $x : $x + $m5_offset}]
        set strap [list $x0 $span_bottom [expr {$x0 + $m5_width}] $span_top]
        add_strap $net_name M5 {*}$strap
        lappend found($net_name,M5) $strap
        foreach rail [dict get $supply($net_name) M2] {
          lassign $rail rx0 ry0 rx1 ry1 type
          if { $type eq "FOLLOWPIN" && $rx0 <= $x0 && $rx1 >= $x0 + $m5_width && $ry0 > $span_bottom && $ry1 < $span_top } {
            add_stack $net_name [expr {$x0 + $m5_width / 2}] [expr {($ry0 + $ry1) / 2}]
          }
        }
      }
      puts "ECO: M5 pair at [microns $x] um, [microns $span_bottom] to [microns $span_top] um"
    }
  }

  # Run the M6 stubs across the channel
  foreach net_name {VDD VSS} {
    set rows {}
    foreach box $found($net_name,M6) {
      lappend rows [list [lindex $box 1] [lindex $box 3]]
    }
    foreach row [lsort -unique $rows] {
      lassign $row y0 y1
      if { ![in_spans $y0 $spans] } {
        continue
      }
      set strap [list $rail_left $y0 $rail_right $y1]
      add_strap $net_name M6 {*}$strap
      lappend found($net_name,M6) $strap
    }
  }

  # Add M7 pairs on the track phase of the core pair
  set core_vdd [longest $found(VDD,M7)]
  set m7_width [expr {[lindex $core_vdd 2] - [lindex $core_vdd 0]}]
  set m7_offset [expr {[lindex [longest $found(VSS,M7)] 0] - [lindex $core_vdd 0]}]
  set m7_track [[$tech findLayer M7] getPitch]
  set anchor [lindex $core_vdd 0]
  for { set k -3 } { $k <= 3 } { incr k } {
    set x [expr {$anchor + int(round($k * $m7_pitch / double($m7_track))) * $m7_track}]
    if { $k == 0 || $x < $rail_left || $x + $m7_offset + $m7_width > $rail_right } {
      continue
    }
    foreach span $spans {
      lassign $span span_bottom span_top
      if { [blocked M7 $x $span_bottom [expr {$x + $m7_offset + $m7_width}] $span_top] } {
        continue
      }
      foreach net_name {VDD VSS} {
        set x0 [expr {$net_name eq "VDD" ? $x : $x + $m7_offset}]
        set strap [list $x0 $span_bottom [expr {$x0 + $m7_width}] $span_top]
        add_strap $net_name M7 {*}$strap
        lappend found($net_name,M7) $strap
      }
      puts "ECO: M7 pair at [microns $x] um, [microns $span_bottom] to [microns $span_top] um"
    }
  }

  # Join the layers
  foreach net_name {VDD VSS} {
    set m6_all [concat $found($net_name,M6) [lmap box [dict get $supply($net_name) M6] { lrange $box 0 3 }]]
    set m8_all [lmap box [dict get $supply($net_name) M8] { lrange $box 0 3 }]
    connect $net_name M5 $found($net_name,M5) M6 $m6_all
    connect $net_name M6 $found($net_name,M6) M7 $found($net_name,M7)
    connect $net_name M7 $found($net_name,M7) M8 $m8_all
  }
}
puts "ECO: [llength $new_shapes] new shapes, $via_count vias, $partial_crossings partial crossings left without a via"

# Find the signal wires that the new shapes cut
# A signal shape conflicts when it lies within the layer's spacing of a new
# shape on its layer. Cut layers count too, for the stacks' vias.
set new_index [dict create]
foreach shape $new_shapes {
  index_add new_index {*}$shape
}
set cut_nets {}
set cut_layers [dict create]
set cut_clocks 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach shape [wire_shapes $net] {
    if { [index_hits new_index {*}$shape] } {
      lappend cut_nets $net
      dict incr cut_layers [lindex $shape 0]
      incr cut_clocks [expr {[$net getSigType] eq "CLOCK"}]
      break
    }
  }
}
puts "ECO: the new shapes cut [llength $cut_nets] signal nets, $cut_clocks of them clock nets (first cut by layer: $cut_layers)"

# List the cut nets
set out_db [env_or ECO_OUT build/eco/results/asap7/qufu_fxrx/ir_eco/5_4_route_eco_shift.odb]
set report [open [file dirname $out_db]/ir_eco_cut_nets.txt w]
foreach net $cut_nets {
  puts $report [$net getName]
}
close $report

# Free the cut nets for the router
# Their wires go and their global-route guides stay. The flow's route ECO
# step then routes them again within the guides around the new shapes, and
# fails on any router violation. No cell moves and no port, pin or outline
# changes. The supply nets gain shapes on M3 to M7 and vias up to M8, and
# signal wiring changes on M1 to M7 only where a cut net is rerouted. M9
# keeps every shape.
foreach net $cut_nets {
  odb::dbWire_destroy [$net getWire]
}
write_db $out_db
puts "ECO: wrote $out_db with [llength $cut_nets] nets to route"
