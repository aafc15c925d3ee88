# Size the outline from the cell area that the tile will have once its flops are scan flops,
# since the swap follows the floorplan, and once every tie load has its own tie cell. The die is width:height = TILE_ASPECT_RATIO with a
# margin of TILE_CORE_MARGIN um on every side, and the core is snapped to rows and sites.
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master $master]
  set copies 1
  if {$twin ne ""} {
    set master $twin
  } elseif {[string match TIE* [$master getName]]} {
    set copies [expr {max([llength [[[$inst getFirstOutput] getNet] getITerms]] - 1, 1)}]
  }
  set area [expr {$area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set ratio $::env(TILE_ASPECT_RATIO)
set margin $::env(TILE_CORE_MARGIN)
set core_area [expr {$area * 100.0 / $::env(TILE_UTILIZATION)}]

# die height H from (ratio H - 2 margin)(H - 2 margin) = core area
set b [expr {-2.0 * $margin * ($ratio + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
set rows [expr {round(($height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# The die height is rounded up to an odd multiple of half the M6 pitch, so that a copy
# mirrored about x at an origin on the M6 grid keeps its tracks on the top's tracks.
set m6_pitch [expr {[[[ord::get_db_tech] findLayer M6] getPitch] / double($dbu)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {(ceil(($core_height + 2 * $margin) / $m6_pitch - 0.5) + 0.5) * $m6_pitch}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] \
  [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "tile outline %.3f x %.3f um, core %.3f x %.3f um, %d rows,\
  scan cell area %.1f um2" $die_width $die_height $core_width $core_height $rows $area]
