# Power grid

source [file join [file dirname [info script]] bump_array.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and the M5 to M7 mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0

# Bump straps on M8 and M9
# Both nets repeat every 10 um, a fifth of the bump pitch, with VDD 2.5 um
# below or left of each bump centre and VSS 2.5 um above or right of it.
# Every 16 um pad then covers a strap of its own net on M9 whatever its row
# and column, and its feed points are where those straps lie under it.
# The straps are 2.0 um wide, the deck's widest on M8 and M9, because they
# carry the largest share of the static drop.
set strap_width 2.0
set strap_pitch [expr {$::bump_pitch / 5}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
lassign [lindex [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] 0] net bump_x bump_y
if { $net != "VDD" } {
  utl::error FLW 941 "The first bump of the array must be VDD."
}
# The offset places the first strap's centre line relative to the core.
set offset_x [expr {fmod($bump_x - $strap_pitch / 4 - $core_left + 10 * $strap_pitch, $strap_pitch)}]
set offset_y [expr {fmod($bump_y - $strap_pitch / 4 - $core_bottom + 10 * $strap_pitch, $strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $offset_x

# Keep the vias of M6 to M7 and of M8 to M9 apart as the deck requires
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Straps on M5 cross the macros' M4 supply pins. M6 over the band is kept for
# power, so its straps run there at twice the density of the core mesh. The
# grid carries its own M7 straps up to the M8 bump straps, because the core
# mesh on M7 can miss a macro only 8.36 um wide.
# The halo is 0.5 um above and below the macros. At 1.0 um the core straps
# stopped just short of the first VDD rail above the band, which was then fed
# only from the channels, up to 43 um apart.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 0.5} -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves at zero and which the grid analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
