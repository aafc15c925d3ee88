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
write_timing_model -scene $corner $::env(RESULTS_DIR)/sdm_tile_$corner.lib.model

# The model's setup and hold at each input are scalars, measured with an ideal edge at the pin, and its
# inputs carry no slew limit. The top then drove carrier[6]'s feed_data[12] over 410 um from one BUFx3:
# 762 ps at the pin, which the view neither flagged nor timed, and flat timing missed setup by 2.9 ps
# there while the view passed it by 30 ps (run signoff-2's database). Every input but the clock gets a
# limit of 100 ps, so that the top's repair buffers such wires and the scalars hold.
set input_slew 100
set source [open $::env(RESULTS_DIR)/sdm_tile_$corner.lib.model]
set target [open $::env(RESULTS_DIR)/sdm_tile_$corner.lib w]
set pin ""
set limited 0
while {[gets $source line] >= 0} {
  puts $target $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
  if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    puts $target "${indent}max_transition : $input_slew;"
    incr limited
  }
}
close $source
close $target
file delete $::env(RESULTS_DIR)/sdm_tile_$corner.lib.model
if {$limited < 30} {
  utl::error FLW 940 "only $limited input pins found in the $corner timing model"
}
utl::report "tile view $corner: max_transition $input_slew ps on $limited input pins"

# Mean clock arrival at the registers, which the top balances its own registers against, for a range of
# transitions at the clock pin: one line each of transition and mean arrival, in ps. Measured with an ideal
# edge alone (205.8 ps at the slow corner), it left the top's registers 13 ps before the tiles' in flat
# timing (run signoff-5), where the top drives each tile's clock pin with 36 to 56 ps of slew (214.6 ps at
# 45 ps). The top reads the line for the slew at each tile's pin.
set latency [open $::env(RESULTS_DIR)/sdm_tile_clock_latency_$corner.txt w]
foreach transition {0 20 40 60 80} {
  set_input_transition $transition [get_ports clk]
  puts $latency [format "%d %.1f" $transition [mean_clock_arrival clk]]
}
close $latency
set_input_transition 0 [get_ports clk]

# The reservation blockages would merge into one M6 obstruction over the whole tile, so they
# are dropped before the abstract is written. The default bloat also joins the wires beside a
# stripe across it: shapes are written as they are, and the reserved tracks stay open.
if {$corner eq "slow"} {
  foreach blockage [[ord::get_db_block] getObstructions] {
    if {[[[$blockage getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $blockage
    }
  }
  write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/sdm_tile_shapes.lef

  # The abstract then holds every wire of the tile, 1.2 million rectangles, and the top's detailed
  # router took 17 minutes for a tenth of its first pass over eight copies. The top routes nothing
  # below M6 over a tile, so M1 to M5 become one obstruction each, and M6 keeps its shapes so that
  # the reserved tracks stay open. The implant layers are left out.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set full [format "RECT 0 0 %.3f %.3f ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  set source [open $::env(RESULTS_DIR)/sdm_tile_shapes.lef]
  set target [open $::env(RESULTS_DIR)/sdm_tile.lef w]
  set section ""
  set keep 1
  while {[gets $source line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {$section eq "" && [lindex $words 0] eq "OBS"} {
      set section obstructions
      puts $target $line
      foreach layer {M1 M2 M3 M4 M5} {
        puts $target "    LAYER $layer ;"
        puts $target "     $full"
      }
      continue
    }
    if {$section eq "obstructions"} {
      if {[lindex $words 0] eq "LAYER"} {
        set keep [expr {[lindex $words 1] eq "M6"}]
      } elseif {[lindex $words 0] eq "END"} {
        set section done
        set keep 1
      }
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
}
