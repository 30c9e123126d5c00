# Padding of cells with M2 shapes

# Pad flops, latches, clock gates and the few logic cells whose pins or
# blockages reach M2, so that no two of them abut. In the second layout's
# first detailed-route pass, most M2 end-of-line and spacing markers next
# to a cell sat between abutting flops of the register arrays.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern {SDF* DFF* DHL* DLL* ICG* FAx1_* XOR2x1_* XNOR2x1_* NAND3x2_* NOR3x2_*} {
      if { [string match $pattern $name] } {
        lappend padded_masters $name
        break
      }
    }
  }
}
set_placement_padding -masters $padded_masters \
  -left $::env(CELL_PAD_M2_SITES) -right $::env(CELL_PAD_M2_SITES)
puts "Padded [llength $padded_masters] masters by $::env(CELL_PAD_M2_SITES) sites a side"
