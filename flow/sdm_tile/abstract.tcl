# One corner is loaded per session, so that each view gets its own clock to output.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Views are written in func mode and without port drivers: write_timing_model would count the
# clock's driving cell into every arc.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::env(FLOW_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/sdm_tile_$corner.lib

# mean clock arrival at the registers, which the top balances its own registers against
set latency [open $::env(RESULTS_DIR)/sdm_tile_clock_latency_$corner.txt w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# The reservation blockages would merge into one M6 obstruction over the whole tile, so they
# are dropped before the abstract is written. The default bloat also joins the wires beside a
# stripe across it: shapes are written as they are, and the reserved tracks stay open.
if {$corner eq "slow"} {
  foreach blockage [[ord::get_db_block] getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $blockage
    }
  }
  write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/sdm_tile.lef
}
