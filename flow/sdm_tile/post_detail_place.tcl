source $::env(FLOW_COMMON)/report.tcl

# placed timing and cell mix
report_stage 3_place
