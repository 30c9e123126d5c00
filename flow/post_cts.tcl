# After the clock tree

source [file join [file dirname [info script]] .. scripts flow clock_hang.tcl]

# Drive the gated registers from their gates
flatten_gated_subtrees

# Hang the SRAMs on the register tree
hang_srams [register_tree_leaves]
global_connect

# Legalize the clock gate clones and the SRAM clock buffers
detailed_placement
check_placement -verbose
