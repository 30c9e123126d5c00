# Bump feed points for sign-off

source [file join [file dirname [info script]] .. .. flow bump_array.tcl]

read_db $::env(BUMPS_DB)
set text [bump_sources_toml scripts/flow/write_bumps.tcl]

set out [open $::env(BUMPS_FILE) w]
puts -nonewline $out $text
close $out
puts "Wrote [regexp -all {"M9"} $text] feed points to $::env(BUMPS_FILE)"
