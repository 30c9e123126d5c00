# Damage a placed database for the negative run of the floorplan check
#
# Writes a copy in which three targets are missed, each by a clear margin:
# utilization (decap cells added), SLVT share (cells swapped to SLVT) and
# scan balance (the head of chain 0 moved to the head of chain 1). The
# floorplan check must then fail on each of the three.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Utilization: add decap cells worth 3% of the core
set decap [$db findMaster DECAPx10_ASAP7_75t_R]
set decap_area [expr {[$decap getWidth] * [$decap getHeight] / double($dbu * $dbu)}]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set count [expr {int(ceil(0.03 * $core_area / $decap_area))}]
for { set i 0 } { $i < $count } { incr i } {
  set inst [odb::dbInst_create $block $decap damage_decap_$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
global_connect
puts "Added $count decap cells, [format %.0f [expr {$count * $decap_area}]] um2"

# SLVT share: swap cells to their SLVT twin until 40% are SLVT
set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] } {
    lappend cells $inst
  }
}
set slvt 0
foreach inst $cells {
  if { [string match *_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
set target [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
  if { $slvt >= $target } {
    break
  }
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { $twin == "NULL" } {
    continue
  }
  $inst swapMaster $twin
  incr slvt
}
puts "SLVT cells now $slvt of [llength $cells]"

# Scan balance: follow a chain from its scan input, through buffers
proc next_scan_pin { net } {
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
      if { [string match BUF* [$master getName]] } {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return ""
}
proc chain_head { chain } {
  next_scan_pin [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
}

# Move the first 200 flops of chain 0 ahead of chain 1's first flop
set moved 200
set first0 [chain_head 0]
set first1 [chain_head 1]
set pin $first0
for { set i 0 } { $i < $moved } { incr i } {
  set pin [next_scan_pin [[[$pin getInst] findITerm QN] getNet]]
}
set head0 [$first0 getNet]
set head1 [$first1 getNet]
set after [$pin getNet]
$pin disconnect
$pin connect $head0
$first0 disconnect
$first0 connect $head1
$first1 disconnect
$first1 connect $after
puts "Moved the first $moved flops of chain 0 to the head of chain 1"

write_db $::env(DAMAGED_DB)
