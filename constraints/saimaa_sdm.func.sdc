# functional mode of saimaa_sdm, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan enable held low in the functional mode
# The implementation flow exports FLOW_SCAN_EN_FREE and reads this file with scan_en free,
# so that the shift paths are timed at this clock too and get hold repair with the rest.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# test mode held low, so the reset synchronizers work
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cell delays get 10% either way in place of a slow and a fast view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports apb_*]

# ingress and egress on clk
# The flow's ECO times both corners in one session, where at_mean_arrival would pick the register nearest
# the mean at both together. It names a corner instead, and takes the register that sign-off picks there.
set core_inputs [get_ports {in_valid in_tag[*] in_data[*]}]
if {[info exists ::env(FLOW_BUDGET_CORNER)]} {
  set core_side [port_reference clk $::env(FLOW_BUDGET_CORNER)]
} else {
  set core_side [at_mean_arrival clk]
}
set_input_delay {*}$core_side -max 400 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 400 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]
set_output_delay {*}$core_side -max 310 [get_ports out_*]
set_output_delay {*}$core_side -min 0 [get_ports out_*]

# Scan ports are idle with scan_en at 0 and are timed here only to keep them constrained. Chain 35 is on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[35]}]
set apb_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core_side -max 300 $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max 300 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out

# apb on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
if {[info exists ::env(FLOW_BUDGET_CORNER)]} {
  set apb_side [port_reference pclk $::env(FLOW_BUDGET_CORNER)]
} else {
  set apb_side [at_mean_arrival pclk]
}
set_input_delay {*}$apb_side -max 4000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 4000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
set_input_delay {*}$apb_side -max 4000 $apb_scan_in
set_input_delay {*}$apb_side -min 0 $apb_scan_in
set_output_delay {*}$apb_side -max 4000 $apb_scan_out
set_output_delay {*}$apb_side -min 0 $apb_scan_out

# Resets are asynchronous and reach only their reset synchronizers. One clk period bounds the assertion path,
# and no hold check applies because the synchronizer releases the reset.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The configuration and status cross between clk and pclk behind four-phase handshakes whose levels pass
# through two-stage synchronizers, and the data are held stable until the other side acknowledges. One clk
# period bounds the data and the first synchronizer stages, and hold is not checked across the crossing.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
