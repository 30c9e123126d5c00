# After global placement

# Connect the supply pins of the buffers that placement added
global_connect

source [file join [file dirname [info script]] scan_stitch.tcl]
