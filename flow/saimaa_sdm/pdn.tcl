source [file join [file dirname [info script]] geometry.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and their M5 and M6 straps, cut away over the macros
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole core, down to the tiles' M6 straps and the cells' M6 straps
# Most of the top's drop lies in the tiles' own M6 supply straps (0.288 um), between the M7 straps that feed
# them: at one strap of each net every 10.8 um the top dropped 2.07% on VSS against its 2%, and 0.46% with
# M6 taken as ideal. One strap of each net every 5.4 um feeds the tiles twice as often.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $::env(TOP_M7_OFFSET)

# M8 and M9 mesh
# M8 and M9 carry the bumps' current across the die, and at 1.6 um every 10.8 um (M8) and every 20 um (M9)
# the top dropped 2.3% on VDD and 3.1% on VSS against its 2% (run top-3). Both layers end at 2.0 um of width
# (M8.W.5, M9.W.5), so the straps are 1.92 um wide and closer: M8 every 6 um, VSS and VDD 3 um apart
# (1.08 um of space, where straps this wide need 1.0), and M9 every 12 um, VSS 6 um after VDD, so that
# bumps on a 30 um array with alternating columns (VDD at 10 + 60k um, VSS at 40 + 60k um) all land on a
# strap of their own net (see the power sources of the sign-off configuration).
add_pdn_stripe -grid top -layer M8 -width 1.92 -spacing 1.08 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.92 -spacing 4.08 -pitch 12.0 -offset [expr {10.0 - $geometry::core_x0}] \
  -starts_with POWER

# via stacks
# V6 and V8 arrays at the default pitch break the cut spacing rules, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: M7 straps drop onto their M6 supply straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sdm_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams: the cell grid's M5 straps cross them and reach their M4 supply straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
