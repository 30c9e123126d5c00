# Scan flop swap

# Every DFFHQN outside SCAN_EXCLUDE becomes the SDFH of the same drive and
# threshold voltage. SDFH computes QN = !(SE ? SI : D) as DFFHQN computes
# QN = !D, so the function is unchanged while SE is low. SE goes to scan_en
# now; SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set exclude [split $::env(SCAN_EXCLUDE)]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  utl::error FLW 931 "Port scan_en is missing or drives nothing."
}
set scan_enable_net [$scan_enable getNet]

proc excluded { name patterns } {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if { [string match $pattern $plain] } {
      return 1
    }
  }
  return 0
}

# Collect the flops first, since the swap creates and destroys instances
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match DFFHQN* [$master getName]] } {
    continue
  }
  if { [excluded [$inst getName] $exclude] } {
    lappend kept [$inst getName]
  } else {
    lappend flops $inst
  }
}

set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set scan_master_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 932 "No scan twin $scan_master_name for $name."
  }

  # Record the connections, replace the instance and connect it again
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  dict incr swapped $scan_master_name
}

# Report the swap and every sequential cell left without scan
puts "Scan swap: [llength $flops] flops"
dict for { master count } $swapped {
  puts [format "  %6d %s" $count $master]
}
puts "Left out by SCAN_EXCLUDE: [llength $kept]"
foreach name $kept {
  puts "  $name"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match {SDFH*} [$master getName]]
       && ![string match {ICG*} [$master getName]] && ![excluded [$inst getName] $exclude] } {
    utl::warn FLW 933 "[$inst getName] ([$master getName]) has no scan twin and stays out of the chains."
  }
}
