source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The carrier or tile number is the first index in the instance name (carrier[3].tile, carrier[3].sram/memory).
proc instance_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 901 "no index in the name of [$inst getName]"
  }
  return $index
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 8} {
    utl::error FLW 902 "expected 8 instances of $master, found [llength $found]"
  }
  return [lsort -command compare_index $found]
}

proc compare_index {a b} {
  return [expr {[instance_index $a] - [instance_index $b]}]
}

# tiles and srams
foreach inst [instances_of sdm_tile] {
  lassign [geometry::tile_origin [instance_index $inst]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
foreach inst [instances_of fakeram7_256x32] {
  lassign [geometry::sram_origin [instance_index $inst]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# sram pin gaps
# Every SRAM pin lies in the gap east of its SRAM. The placer keeps logic out of these gaps, so that
# they hold only the hold buffers of the SRAM inputs and the router can reach the pins. With a 32-bit
# register group placed in one of them, the router found no path to that SRAM's pins.
foreach inst [instances_of fakeram7_256x32] {
  set box [$inst getBBox]
  set gap_x1 [expr {[$box xMin] + [to_dbu $geometry::sram_pitch]}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] $gap_x1 [$box yMax]]
  $blockage setSoft
}

# modulator fence
# The netlist is linked flat, so the modulator's instance is looked up in the synthesized netlist's top
# module and its cells are those named under it. The fence is sized from their area at the fence
# utilization and centred on the spine.
proc top_instances_of {module} {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  set start [string first "\nmodule $::env(DESIGN_NAME)(" $text]
  if {$start < 0} {
    utl::error FLW 906 "no module $::env(DESIGN_NAME) in the synthesized netlist"
  }
  set top [string range $text $start [string first "\nendmodule" $text $start]]
  set paths {}
  foreach line [split $top "\n"] {
    if {[regexp "^\\s*\\\\?$module\[\$ \]\\S*\\s+(\\S+)\\s*\\(" $line -> path]} {
      lappend paths $path
    }
  }
  return $paths
}

set modulator_paths [top_instances_of sdm_modulator]
if {[llength $modulator_paths] != 1} {
  utl::error FLW 903 "expected one sdm_modulator in $::env(DESIGN_NAME), found [llength $modulator_paths]"
}
set modulator_path [lindex $modulator_paths 0]
set modulator {}
set modulator_area 0.0
foreach inst [$block getInsts] {
  if {[string first "$modulator_path/" [$inst getName]] == 0} {
    lappend modulator $inst
    set master [$inst getMaster]
    set modulator_area [expr {$modulator_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $modulator]} {
  utl::error FLW 907 "no cell under $modulator_path"
}
set fence_height [snap_up [expr {$modulator_area / $geometry::fence_utilization / $geometry::fence_width}] $geometry::row]
set fence_height [expr {min(max($fence_height, 4 * $geometry::spine), $geometry::core_y1 - $geometry::core_y0)}]
set fence_y0 [snap_down [expr {$geometry::spine_center - $fence_height / 2}] $geometry::row]
set fence_y0 [expr {max($fence_y0, $geometry::core_y0)}]
set fence_y1 [expr {min($fence_y0 + $fence_height, $geometry::core_y1)}]
set region [odb::dbRegion_create $block modulator]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $geometry::fence_x0] [to_dbu $fence_y0] [to_dbu $geometry::fence_x1] [to_dbu $fence_y1]
set group [odb::dbGroup_create $region modulator]
foreach inst $modulator {
  $group addInst $inst
}
utl::info FLW 904 [format "modulator fence %.2f x %.2f um for %d cells of %.1f um2" \
  $geometry::fence_width [expr {$fence_y1 - $fence_y0}] [llength $modulator] $modulator_area]

# pins
source $::env(FLOW_COMMON)/pins.tcl

proc port_names {pattern} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  if {![llength $names]} {
    utl::error FLW 905 "no port matches $pattern"
  }
  return $names
}

# The clock enters on the spine's axis. Ingress pins run north of it and APB pins south, both between the
# two sram rows, so that no pin sits in front of an sram.
set pin_step 0.288
set clock_y $geometry::spine_center
set bank_y0 [expr {$geometry::core_y0 + $geometry::sram_height + 1.0}]
set bank_y1 [expr {$geometry::core_y1 - $geometry::sram_height - 1.0}]
place_edge_pins west M4 clk $clock_y $clock_y
set ingress [concat rst_n [port_names in_*]]
set ingress_y0 [expr {$clock_y + 2 * $pin_step}]
place_edge_pins west M4 $ingress $ingress_y0 \
  [expr {min($ingress_y0 + ([llength $ingress] - 1) * $pin_step, $bank_y1)}]
set apb [concat pclk presetn [port_names apb_*]]
set apb_y1 [expr {$clock_y - 2 * $pin_step}]
place_edge_pins west M4 $apb [expr {max($apb_y1 - ([llength $apb] - 1) * $pin_step, $bank_y0)}] $apb_y1
set egress [port_names out_*]
place_edge_pins east M4 $egress [expr {$clock_y - ([llength $egress] - 1) * $pin_step / 2}] \
  [expr {$clock_y + ([llength $egress] - 1) * $pin_step / 2}]

# Chains 4t to 4t+3 belong to tile t and leave north above its column, on M7 to cross the tile row. The
# top's own chains and the test controls leave above the sram bank.
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach tile [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend names "scan_in\[[expr {4 * $tile + $chain}]\]" "scan_out\[[expr {4 * $tile + $chain}]\]"
    }
  }
  set x0 [expr {$geometry::tile_x0 + $column * $geometry::tile_pitch}]
  place_edge_pins north M7 $names [expr {$x0 + 4.0}] [expr {$x0 + $geometry::tile_width - 4.0}]
}
set names {scan_en test_mode}
for {set chain 32} {$chain < 36} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins north M7 $names [expr {$geometry::core_x0 + 4.0}] [expr {$geometry::bank_x1 - 4.0}]
