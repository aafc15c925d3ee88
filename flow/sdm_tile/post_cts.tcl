# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

# power recovery
# Synthesis maps with every size, the sizes below x1 included (config.mk). After the tree every
# logic cell of TILE_RECOVERY_CELLS takes the smallest size of its function, and the repairs that
# follow give drive back where slew, capacitance or timing need it (runs/power-1.rst).
if {$::env(TILE_RECOVERY_CELLS) ne ""} {
  source $::env(FLOW_COMMON)/downsize.tcl
  utl::report "power recovery: [downsize_logic $::env(TILE_RECOVERY_CELLS)] logic cells downsized"
  estimate_parasitics -placement
  log_cmd repair_design -slew_margin $::env(TILE_RECOVERY_SLEW_MARGIN) -verbose
}

set ::env(SETUP_SLACK_MARGIN) $::env(TILE_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
