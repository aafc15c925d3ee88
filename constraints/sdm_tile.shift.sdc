source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable held on
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Split evenly as in func: (10000 - 27) / 2 ps on each side of the pin. Hold stays with the tile.
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4986 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4986 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
