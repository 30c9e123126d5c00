# Clone each clock gate into one gate a cluster of its registers
#
# A clock gate's enable is timed to the gate's clock pin, which the tree
# reaches ahead of the gated registers by the gate's own delay and by the
# subtree below it. With 150 registers behind a gate that subtree has two or
# three levels, and the enable paths lost up to 300 ps. A gate of at most
# CLOCK_GATE_SINKS registers, of the stronger CLOCK_GATE_MASTER, drives
# its registers itself.
# The registers are split by recursive halving along the wider side of
# their spread, also while they spread over more than CLOCK_GATE_SPAN um
# (width plus height), and each clone sits at the middle of its own
# registers. Without the span limit, a clone of the first tree drove ten
# registers of one write queue entry over a long wire, with a slew of
# 600 ps and 180 ps of wire delay at global route.
# A clone has the same inputs as its original, so the function is the same.

set ::clock_gate_sinks $::env(CLOCK_GATE_SINKS)
set ::clock_gate_span $::env(CLOCK_GATE_SPAN)
set ::clock_gate_master $::env(CLOCK_GATE_MASTER)

# Split a list of {iterm x y} into clusters of at most the limit, each
# spread over at most span (width plus height, in dbu)
proc clock_gate_clusters { sinks limit span } {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] <= $limit && $width + $height <= $span } {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_gate_clusters [lrange $sorted 0 $half-1] $limit $span] \
    [clock_gate_clusters [lrange $sorted $half end] $limit $span]]
}

proc clone_clock_gates { } {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set clones 0
  set split 0
  foreach inst $gates {
    $inst swapMaster [[ord::get_db] findMaster $::clock_gate_master]
    set master [$inst getMaster]
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
    set span [expr {round($::clock_gate_span * [$block getDbUnitsPerMicron])}]
    set clusters [clock_gate_clusters $sinks $::clock_gate_sinks $span]
    set index 0
    foreach cluster $clusters {
      if { $index == 0 } {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || ![$iterm isInputSignal] } {
            continue
          }
          [$gate findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType [$gated getSigType]
        [$gate findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $cluster {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $cluster]
      $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
      $gate setPlacementStatus PLACED
      incr index
    }
    if { [llength $clusters] > 1 } {
      incr split
    }
  }
  puts [format "Clock gates: %d, %d of them split into %d clones, at most %d registers over %s um a gate" \
    [llength $gates] $split $clones $::clock_gate_sinks $::clock_gate_span]
}

clone_clock_gates
