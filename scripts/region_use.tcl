# Cell area and utilization of the top's floorplan regions, from a placed or routed database
#   ODB=build/saimaa_sdm/results/3_place.odb TILE_LEF=... SRAM_LEF=... openroad -exit -no_init scripts/region_use.tcl

foreach name {ODB TILE_LEF SRAM_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "REGION_USE FAIL: $name is not set or not readable"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow saimaa_sdm geometry.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# regions as {name x0 y0 x1 y1}, in the order of the data flow
set g geometry
set regions [list \
  [list west [set ${g}::core_x0] [set ${g}::core_y0] [set ${g}::tile_x0] [set ${g}::core_y1]] \
  [list south_tiles [set ${g}::tile_x0] [set ${g}::core_y0] [set ${g}::tiles_x1] [set ${g}::spine_y0]] \
  [list spine [set ${g}::tile_x0] [set ${g}::spine_y0] [set ${g}::tiles_x1] [set ${g}::spine_y1]] \
  [list north_tiles [set ${g}::tile_x0] [set ${g}::spine_y1] [set ${g}::tiles_x1] [set ${g}::core_y1]] \
  [list east [set ${g}::tiles_x1] [set ${g}::core_y0] [set ${g}::core_x1] [set ${g}::core_y1]]]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {abs($die_width - [set ${g}::die_width]) > 0.001 || abs($die_height - [set ${g}::die_height]) > 0.001} {
  puts [format "REGION_USE FAIL: die %.3f x %.3f um is not the geometry's %.3f x %.3f um" $die_width $die_height \
    [set ${g}::die_width] [set ${g}::die_height]]
  exit 1
}

foreach region $regions {
  lassign $region name
  dict set logic $name 0.0
  dict set macro $name 0.0
  dict set cells $name 0
}
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
  set found ""
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set found $name
      break
    }
  }
  if {$found eq ""} {
    incr outside
    continue
  }
  if {[$master isBlock]} {
    dict set macro $found [expr {[dict get $macro $found] + $area}]
  } else {
    dict set logic $found [expr {[dict get $logic $found] + $area}]
    dict incr cells $found
  }
}
if {$outside} {
  puts "REGION_USE FAIL: $outside cells outside every region"
  exit 1
}

puts [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "%-12s %9s %9s %9s %9s %7s %9s" region width height area macros cells "cell um2" ]
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set free [expr {$area - [dict get $macro $name]}]
  set use [expr {$free > 0 ? 100.0 * [dict get $logic $name] / $free : 0.0}]
  puts [format "%-12s %9.3f %9.3f %9.1f %9.1f %7d %9.1f  %5.1f%% of the area outside macros" $name \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $area [dict get $macro $name] [dict get $cells $name] \
    [dict get $logic $name] $use]
}

# the modulator's fence, kept as a block property by the flow after global placement
set recorded [odb::dbStringProperty_find $block modulator_fence]
if {$recorded ne "NULL"} {
  lassign [$recorded getValue] x0 y0 x1 y1
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first modulator/ [$inst getName]] != 0} continue
    set box [$inst getBBox]
    set area [expr {$area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
    incr count
  }
  set fence_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
  puts [format "modulator fence %.3f x %.3f um, %d cells of %.1f um2, %.1f%%" [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] $count $area [expr {100.0 * $area / $fence_area}]]
}
puts "REGION_USE PASS"
