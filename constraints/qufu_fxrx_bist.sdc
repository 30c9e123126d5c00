# Qufu-FXRX memory BIST mode

# The BIST controller reaches the macros through the wrappers' test multiplexers, selected by the
# register u_bist.bist_active. Both legs of every multiplexer and the select itself switch at speed,
# so the mode keeps the functional constraints and sets no case analysis on the select.
source [file join [file dirname [file normalize [info script]]] qufu_fxrx_func.sdc]
