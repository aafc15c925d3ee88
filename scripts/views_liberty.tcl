source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The view is written without port drivers, because write_timing_model counts a port's driving cell into
# every arc from that port. On the tile the clock's driver moves the mean arrival from 205.8 to 242.4 ps.
set design $::env(DESIGN_NAME)
set source [open $::env(VIEWS_DIR)/$design.func.$::env(CORNERS).sdc]
set target [open $::env(VIEWS_WORK)/$design.func.undriven.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {!$dropped} {
  error "$design.func.$::env(CORNERS).sdc sets no driving cell, so the standalone SDC is not the one expected"
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/$design.func.undriven.sdc
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEWS_WORK)/${design}_$corner.lib.model

# The model's setup and hold at each input are scalars, taken with an ideal edge at the pin, so every
# input but the clocks gets a slew limit of 100 ps, as in the tile's flow view (flow/sdm_tile/abstract.tcl).
set clocks [lmap port [get_ports -quiet {clk pclk}] {get_name $port}]
set source [open $::env(VIEWS_WORK)/${design}_$corner.lib.model]
set target [open $::env(VIEWS_DIR)/${design}_$corner.lib w]
set pin ""
set limited 0
while {[gets $source line] >= 0} {
  puts $target $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
  if {$pin ne "" && $pin ni $clocks && [regexp {^(\s*)direction : input;} $line -> indent]} {
    puts $target "${indent}max_transition : 100;"
    incr limited
  }
}
close $source
close $target
if {$limited < 30} {
  error "only $limited input pins found in the $corner timing model of $design"
}
puts "views: $design $corner, max_transition 100 ps on $limited input pins"
