# Port buffers for the scan and test ports
#
# The flow buffers the ports during global placement, before the scan
# chains are stitched, so scan_in and scan_out reach their flops directly.
# One buffer goes between each scan or test port and its logic after the
# clock tree. It is not dont_touch, because hold repair must be free to
# buffer the port's own net, so each later stage checks that every such
# port still meets exactly one buffer.

proc buffer_port { bterm master } {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 960 "Port $name has no net."
  }
  set iterms [$net getITerms]
  # Skip a port whose only other pin is a buffer's
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
  }
  set safe [string map {[ _ ] _} $name]
  set inner [odb::dbNet_create $block "${safe}_port_net"]
  set buffer [odb::dbInst_create $block $master "${safe}_port_buffer"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  # At the pin, pulled into the core; detailed placement legalizes it
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

proc buffer_scan_ports { master_name } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 961 "Buffer $master_name is missing."
  }
  set added 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if { ![string match scan_* [$bterm getName]] && [$bterm getName] != "test_mode" } {
      continue
    }
    incr ports
    incr added [buffer_port $bterm $master]
  }
  puts "Port buffers: $added added on $ports scan and test ports"
}

# Fail unless every scan and test port meets exactly one buffer
proc check_scan_port_buffers { } {
  set block [ord::get_db_block]
  set bad {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_* [$bterm getName]] && [$bterm getName] != "test_mode" } {
      continue
    }
    set net [$bterm getNet]
    set ok 0
    if { $net != "NULL" } {
      set iterms [$net getITerms]
      if { [llength $iterms] == 1
           && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
        set ok 1
      }
    }
    if { !$ok } {
      lappend bad [$bterm getName]
    }
  }
  if { [llength $bad] > 0 } {
    utl::error FLW 962 "Ports without a buffer of their own: [join $bad {, }]"
  }
  puts "Port buffers: every scan and test port meets one buffer"
}
