source $::env(TILE_HOOKS)/m6.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps, the tile's supply pins
# They lie in the open tracks between the reserved stripes: one strap every
# TILE_M6_STRAP_PERIODS stripes, VDD and VSS alternating half that apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set strap_width 0.288
set stripes [m6_stripes]
set period [expr {([lindex $stripes 1 0] - [lindex $stripes 0 0]) / double($dbu)}]
set first 0
while {[m6_open_centre [lindex $stripes $first]] - $strap_width * $dbu / 2 < $core_bottom} {
  incr first
}
set offset [expr {([m6_open_centre [lindex $stripes $first]] - $core_bottom) / double($dbu)}]
set pitch [expr {$::env(TILE_M6_STRAP_PERIODS) * $period}]
add_pdn_stripe -grid tile -layer M6 -width $strap_width -pitch $pitch \
  -spacing [expr {$pitch / 2 - $strap_width}] -offset $offset -starts_with POWER

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
