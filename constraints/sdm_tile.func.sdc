source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable held off
# The implementation flow exports FLOW_SCAN_EN_FREE and reads this file with scan_en free,
# so that the shift paths are timed at this clock too and get hold repair with the rest.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The tile's timing views are written without drivers (FLOW_TIMING_VIEW), because
# write_timing_model would add the clock driver's delay to every arc of the view.
if {![info exists ::env(FLOW_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
# Every port is registered at the pin inside the tile. In the spine one channel away, the inputs
# come from registers, and tile_out passes the column adder (sdm_column_sum) before its register.
# The 861.9 ps left after setup uncertainty is split evenly: 431 ps outside the tile and 431 ps
# inside. Inside, a port buffer, a few um of wire and the flop's setup take about 100 ps at SS.
# Outside, the spine flop's clock to output, one channel and the top's buffering take about
# 150 ps, and tile_out has the column adder besides. Hold is budgeted to the tile alone: data may change right at the mean
# clock arrival.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 431 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 431 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
