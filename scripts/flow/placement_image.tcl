# Placement density picture

# Draws the standard cell density of the placed database in 1 um bins, the
# macros in grey with their pin edges in blue, and the outlines of the bump
# pads (VDD red, VSS blue). Written as a PNG without the GUI.

source [file join [file dirname [info script]] .. .. flow bump_array.tcl]

set scale 4
set bin_size 1.0

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set width [expr {int(ceil($die_width * $scale))}]
set height [expr {int(ceil($die_height * $scale))}]
set bins_x [expr {int(ceil($die_width / $bin_size))}]
set bins_y [expr {int(ceil($die_height / $bin_size))}]

# Add up standard cell area in each bin
array set density {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
    continue
  }
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu}]
  set top [expr {[$box yMax] / $dbu}]
  for { set bx [expr {int($left / $bin_size)}] } { $bx <= int($right / $bin_size) } { incr bx } {
    set overlap_x [expr {min($right, ($bx + 1) * $bin_size) - max($left, $bx * $bin_size)}]
    for { set by [expr {int($bottom / $bin_size)}] } { $by <= int($top / $bin_size) } { incr by } {
      set overlap_y [expr {min($top, ($by + 1) * $bin_size) - max($bottom, $by * $bin_size)}]
      if { $overlap_x > 0 && $overlap_y > 0 } {
        set key $bx,$by
        set density($key) [expr {[info exists density($key)] ? $density($key) : 0.0}]
        set density($key) [expr {$density($key) + $overlap_x * $overlap_y / ($bin_size * $bin_size)}]
      }
    }
  }
}

# Map a density of 0 to 1 from white through yellow and orange to dark red
proc density_color { value } {
  set value [expr {min(1.0, max(0.0, $value))}]
  set stops {{0.0 255 255 255} {0.25 255 236 150} {0.5 253 141 60} {0.75 215 48 31} {1.0 103 0 13}}
  for { set i 1 } { $i < [llength $stops] } { incr i } {
    lassign [lindex $stops [expr {$i - 1}]] low r0 g0 b0
    lassign [lindex $stops $i] high r1 g1 b1
    if { $value <= $high } {
      set t [expr {($value - $low) / ($high - $low)}]
      return [list [expr {round($r0 + $t * ($r1 - $r0))}] [expr {round($g0 + $t * ($g1 - $g0))}] \
        [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

# Paint a rectangle in um, filled or as an outline, into the overlay
proc paint { left bottom right top color { outline 0 } } {
  upvar 1 overlay overlay
  set scale $::scale
  set x0 [expr {max(0, int($left * $scale))}]
  set x1 [expr {min($::width - 1, int($right * $scale))}]
  set y0 [expr {max(0, int($bottom * $scale))}]
  set y1 [expr {min($::height - 1, int($top * $scale))}]
  for { set x $x0 } { $x <= $x1 } { incr x } {
    for { set y $y0 } { $y <= $y1 } { incr y } {
      if { !$outline || $x == $x0 || $x == $x1 || $y == $y0 || $y == $y1 } {
        set overlay($x,$y) $color
      }
    }
  }
}

array set overlay {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu}]
  set top [expr {[$box yMax] / $dbu}]
  paint $left $bottom $right $top {190 190 190}
  paint $left $bottom $right $top {90 90 90} 1
  set edge [expr {[$inst getOrient] == "MY" ? $right - 0.4 : $left}]
  paint $edge $bottom [expr {$edge + 0.4}] $top {30 60 200}
}
foreach bump [bump_array $die_width $die_height] {
  lassign $bump net x y
  set half [expr {$::bump_pad / 2}]
  set pad_color [expr {$net == "VDD" ? {200 0 0} : {0 0 200}}]
  paint [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $pad_color 1
}
paint 0 0 $die_width $die_height {0 0 0} 1

# Build the rows from the top down and write the PNG
array set bin_color {}
set raw ""
for { set row [expr {$height - 1}] } { $row >= 0 } { incr row -1 } {
  set by [expr {int($row / $scale / $bin_size)}]
  set bytes [list 0]
  for { set x 0 } { $x < $width } { incr x } {
    if { [info exists overlay($x,$row)] } {
      lappend bytes {*}$overlay($x,$row)
    } else {
      set key [expr {int($x / $scale / $bin_size)}],$by
      if { ![info exists bin_color($key)] } {
        set bin_color($key) [density_color [expr {[info exists density($key)] ? $density($key) : 0.0}]]
      }
      lappend bytes {*}$bin_color($key)
    }
  }
  append raw [binary format c* $bytes]
}

proc png_chunk { type data } {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set out [open $::env(IMAGE_FILE) wb]
puts -nonewline $out [binary format H* 89504e470d0a1a0a]
puts -nonewline $out [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $out [png_chunk IDAT [zlib compress $raw]]
puts -nonewline $out [png_chunk IEND ""]
close $out
puts "Wrote a $width x $height picture to $::env(IMAGE_FILE)"
