# Before the first resizing after global placement

# Buffer the scan enable
# The functional SDC holds scan_en at 0, and repair_design leaves a net
# under case analysis alone, so scan_en would reach its 24,000 scan flops
# and clock gates as one net. In shift mode it switches, and sign-off holds
# it to Liberty's slew and capacitance limits there. Freeing it for this
# stage lets repair_design build its buffer tree; later stages read the SDC
# again with the case analysis in place.
unset_case_analysis [get_ports scan_en]
