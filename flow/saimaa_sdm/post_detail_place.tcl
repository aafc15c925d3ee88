source $::env(FLOW_COMMON)/report.tcl

# placement timing repair
# The modulator's loop closes within one clock through tables driven by its decision registers.
# Those drivers are sized here, with ideal clocks, so that the tree and its repair start near
# timing rather than 50 ps short of it.
report_stage 3_place_unrepaired
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
report_stage 3_place
