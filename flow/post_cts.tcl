# After the clock tree

source [file join [file dirname [info script]] .. scripts flow clock_hang.tcl]

# Drive the gated registers from their gates
flatten_gated_subtrees

# Balance the ungated registers and the SRAMs against the gated registers
set leaves [register_tree_leaves]
delay_ungated_registers $leaves $::env(CLOCK_UNGATED_BUFFER)
hang_srams $leaves 1
global_connect

# Legalize the clock gate clones and the SRAM clock buffers
detailed_placement
check_placement -verbose
