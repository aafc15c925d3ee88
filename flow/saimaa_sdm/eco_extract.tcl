# Extraction of a routed database in a session of its own. The extractor drops the router's patches from
# the database in memory (a database written after it failed sign-off's routing check with 21,767 M2
# minimum-area markers, run top-3), so the ECO pass reads the SPEF in another session and never writes
# what an extraction has touched.
utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

# one read for each corner, or the fast corner keeps the first
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

source [file join [file dirname [info script]] eco_budgets.tcl]
count_port_budgets slow
source [file join [file dirname [info script]] clock_fix.tcl]
set setup [sta::worst_slack -max]
count_port_budgets fast
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set clock_pins [llength [concat {*}[dict values [clock_misses $::env(ECO_CLOCK_SLEW)]]]]
set line [format "setup %.1f hold %.1f slew %d capacitance %d clock_pins %d" \
  $setup $hold $slew $capacitance $clock_pins]
utl::report "[file tail $::env(ECO_DB)]: $line"
set stream [open $::env(ECO_STATUS) w]
puts $stream $line
close $stream
