# Netlist, abstract and scan chains of the final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set views_dir $::env(VIEWS_DIR)
set db_file $::env(VIEWS_DB)
set chain_file $::env(VIEWS_CHAINS)
foreach file [list $db_file $chain_file] {
  if { ![file exists $file] } {
    puts "views: $file is missing"
    exit 1
  }
}
file mkdir $views_dir/netlist $views_dir/lef $views_dir/test
puts "Layout views of $db_file"

# Put a title line above a written file
proc write_with_title { title scratch file } {
  set out [open $file w]
  puts $out $title
  set in [open $scratch]
  fcopy $in $out
  close $in
  close $out
  file delete $scratch
  puts "views: wrote $file"
}

# Read the database with the typical libraries
# The netlist leaves out physical-only cells, which are told apart by
# having no Liberty cell.
foreach lib_file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $db_file
set block [ord::get_db_block]
set source_name [file tail $db_file]

# Write the netlist with its scan chains
write_verilog -remove_cells [find_physical_only_masters] $views_dir/netlist/scratch.v
write_with_title "// Final netlist of qufu_fxrx with scan, written by views/layout_views.tcl from $source_name" \
  $views_dir/netlist/scratch.v $views_dir/netlist/qufu_fxrx.v

# Write the abstract
write_abstract_lef -bloat_occupied_layers $views_dir/lef/scratch.lef
write_with_title "# Abstract of qufu_fxrx, written by views/layout_views.tcl from $source_name" \
  $views_dir/lef/scratch.lef $views_dir/lef/qufu_fxrx.lef

# Take the escapes out of a name, as the flow's chain file has them
proc plain_name { name } {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

# Follow a net through buffers and inverters to scan inputs and scan outputs
# Returns {cell instance inversions} and {port name inversions} entries.
proc scan_sinks { net inversions } {
  set found {}
  set pending [list [list $net $inversions]]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list cell $inst $inversions]
      } elseif { [regexp {^(BUF|HB|INV)} $master] } {
        set step [string match "INV*" $master]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Read the chains that the flow stitched
set stitched {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^chain (\d+) (\S+) (\S+) length (\d+) inverted (\d)} $line -> chain scan_in scan_out length inverted] } {
    dict set stitched $chain [list $scan_in $scan_out $length $inverted {}]
  } elseif { [regexp {^\s+(\d+) (\d) (\S+)$} $line -> position cell_inverted name] } {
    set entry [dict get $stitched $chain]
    lset entry 4 [concat [lindex $entry 4] [list [list $name $cell_inverted]]]
    dict set stitched $chain $entry
  }
}
close $handle
if { [dict size $stitched] == 0 } {
  puts "views: no chains in $chain_file"
  exit 1
}

# Trace each chain in the database and hold it to the stitched order
set failures 0
set description {}
dict for {chain entry} $stitched {
  lassign $entry scan_in scan_out length inverted cells
  set bterm [$block findBTerm $scan_in]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    puts "FAIL  chain $chain: no port $scan_in"
    incr failures
    continue
  }
  set traced {}
  set sinks [scan_sinks [$bterm getNet] 0]
  set end ""
  while { 1 } {
    if { [llength $sinks] != 1 } {
      set names [lmap sink $sinks { expr {[lindex $sink 0] eq "cell" ? [[lindex $sink 1] getName] : [lindex $sink 1]} }]
      puts "FAIL  chain $chain: [llength $sinks] scan sinks after position [llength $traced]: [join $names {, }]"
      incr failures
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    if { $kind eq "port" } {
      set end [list $object [expr {$inversions % 2}]]
      break
    }
    lappend traced [list [plain_name [$object getName]] [expr {$inversions % 2}]]
    if { [llength $traced] > $length } {
      puts "FAIL  chain $chain: longer than its $length cells"
      incr failures
      break
    }
    set sinks [scan_sinks [[$object findITerm QN] getNet] [expr {$inversions + 1}]]
  }
  if { $end eq "" } {
    continue
  }
  if { $traced ne $cells || $end ne [list $scan_out $inverted] } {
    set position 0
    set longest [expr {max([llength $traced], [llength $cells])}]
    while { $position < $longest && [lindex $traced $position] eq [lindex $cells $position] } {
      incr position
    }
    puts "FAIL  chain $chain: traced [llength $traced] cells to [lindex $end 0], the flow's file has $length to $scan_out;\
      first difference at position $position ([lindex $traced $position 0] against [lindex $cells $position 0])"
    incr failures
    continue
  }
  puts "PASS  chain $chain: $scan_in to $scan_out through $length cells, inverted $inverted"
  lappend description "chain $chain $scan_in $scan_out length $length inverted $inverted"
  set position 0
  foreach cell $traced {
    lappend description "  $position [lindex $cell 1] [lindex $cell 0]"
    incr position
  }
}
if { $failures > 0 } {
  puts "FAIL  scan chains: $failures chains differ from $chain_file"
  exit 1
}

# Write the scan description
set scan_file $views_dir/test/qufu_fxrx_scan.txt
set out [open $scan_file w]
puts $out "# Scan chains of qufu_fxrx in shift order from scan_in, traced in $source_name by views/layout_views.tcl."
puts $out "# Shift on core_clk with test_mode and scan_en at 1. An SDFH drives the complement of its SI"
puts $out "# on QN, so a cell holds its scan_in bit inverted where the second column is 1, and a chain"
puts $out "# with 'inverted 1' gives the complement of its scan_in bits at scan_out."
puts $out "# chain N scan_in scan_out length L inverted I, then: position inverted instance"
puts $out [join $description "\n"]
close $out
puts "views: wrote $scan_file ([dict size $stitched] chains)"
