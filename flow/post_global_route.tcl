# After global routing

source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]

report_stage "global route"
