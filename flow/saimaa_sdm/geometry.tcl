# Sizes of the top floorplan, read by config.mk (tclsh geometry.tcl die|core) and by the floorplan hooks.
# All lengths in um, die coordinates. Outlines come from the LEFs in TILE_LEF and SRAM_LEF.

proc lef_size {path macro} {
  set lef [open $path]
  set text [read $lef]
  close $lef
  if {![regexp "MACRO\\s+$macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
    error "no SIZE for $macro in $path"
  }
  return [list $width $height]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# least value at or above the given one that lies on offset + k pitch, in whole nm
proc align_up {value pitch offset} {
  set value [expr {round($value * 1000)}]
  set pitch [expr {round($pitch * 1000)}]
  set offset [expr {round($offset * 1000)}]
  return [expr {($value + (($offset - $value) % $pitch + $pitch) % $pitch) / 1000.0}]
}

namespace eval geometry {
  variable tile_width
  variable tile_height
  variable sram_width
  variable sram_height
  lassign [lef_size $::env(TILE_LEF) sdm_tile] tile_width tile_height
  lassign [lef_size $::env(SRAM_LEF) fakeram7_256x32] sram_width sram_height

  # placement grid
  variable site 0.054
  variable row 0.27

  # A tile origin on a multiple of 0.432 um puts its M5 pins on the top's M5 tracks (0.048) and keeps it on
  # the site grid (0.054).
  variable tile_grid 0.432

  # sram origins on the M4 track pitch, so that their M4 pins stay on track when mirrored
  variable sram_grid 0.048

  # The tile's reserved M6 stripes must fall on the top's M6 tracks (0.016 + k 0.064). A north tile (R0)
  # needs its origin on a multiple of 0.064, a south tile (MX) its top edge at 0.032 + k 0.064.
  variable m6_pitch 0.064

  # die edge to core: room for the edge pins
  variable margin 2.16

  # Spine: 36 rows between the two tile rows. It carries the feeder stage, the column sums and the reset and
  # clock trunks, and stays under the 10 um channel limit once the tiles are snapped to the M6 tracks.
  variable spine 9.72

  # between tiles of a row: spacing and a few M7 tracks, no cells
  variable channel 4.32

  # east of each sram: pin escape and hold buffers, about five per input (42 inputs)
  variable sram_gap 6.48

  # bank to first tile column: the west end of the spine, where the clock enters
  variable bank_gap 4.32

  # East of the last tile column: sum tree band, modulator fence and egress strip. The modulator synthesizes to
  # about 1,900 um2 of cells. The global placer books a further 1,700 um2 of fixed area inside any region,
  # so the fence is sized at 40% of the cell area, about 4,700 um2. At 640 sites (34.56 um) wide it stands
  # about 136 um tall, 86% of the core's height, centred on the spine; the floorplan hook sets the height
  # from the real area. At 51.84 um wide and 91 um tall, global routing read the loop paths 2.5 ps lower.
  variable sum_band 8.64
  variable fence_width 34.56
  variable fence_utilization [expr {[info exists ::env(FENCE_UTILIZATION)] ? $::env(FENCE_UTILIZATION) : 0.40}]
  variable egress_strip 2.16

  # Rows above the north tiles hold the buffers and ties of the north edge's scan ports, which would otherwise
  # be placed over the tiles: 12 rows, of which the tiles' row halo takes 4.
  variable north_strip 3.24

  # vertical: south tiles on the core's bottom edge, north tiles under the north strip
  variable core_y0 $margin
  variable south_y [expr {[align_up [expr {$core_y0 + $tile_height}] $m6_pitch 0.032] - $tile_height}]
  variable north_y [align_up [expr {$south_y + $tile_height + $spine}] $m6_pitch 0.0]
  variable core_y1 [snap_up [expr {$north_y + $tile_height + $north_strip}] $row]
  variable die_height [expr {$core_y1 + $margin}]
  variable spine_y0 [expr {$south_y + $tile_height}]
  variable spine_y1 $north_y
  variable spine_center [expr {($spine_y0 + $spine_y1) / 2}]

  # horizontal: bank of two rows of four srams, four tile columns, east region
  variable core_x0 $margin
  variable sram_pitch [snap_up [expr {$sram_width + $sram_gap}] $site]
  variable bank_x1 [expr {$core_x0 + 4 * $sram_pitch}]
  variable tile_x0 [snap_up [expr {$bank_x1 + $bank_gap}] $tile_grid]
  variable tile_pitch [snap_up [expr {$tile_width + $channel}] $tile_grid]
  variable tiles_x1 [expr {$tile_x0 + 3 * $tile_pitch + $tile_width}]
  variable core_x1 [snap_up [expr {$tiles_x1 + $sum_band + $fence_width + $egress_strip}] $site]
  variable die_width [expr {$core_x1 + $margin}]

  variable fence_x1 [expr {$core_x1 - $egress_strip}]
  variable fence_x0 [expr {$fence_x1 - $fence_width}]

  # tile t sits in column t/2, north for even t
  proc tile_origin {index} {
    variable tile_x0
    variable tile_pitch
    variable north_y
    variable south_y
    set x [expr {$tile_x0 + ($index / 2) * $tile_pitch}]
    return [list $x [expr {$index % 2 ? $south_y : $north_y}] [expr {$index % 2 ? "MX" : "R0"}]]
  }

  # sram of carrier c: north row for even c, column c/2 from the west edge, pins east
  proc sram_origin {index} {
    variable core_x0
    variable core_y0
    variable core_y1
    variable sram_pitch
    variable sram_height
    variable sram_grid
    set x [expr {$core_x0 + ($index / 2) * $sram_pitch}]
    # Both rows face their pins east. The north row is turned half way rather than mirrored, so that
    # the clock pin, which lies at one end of the pin column, faces the logic between the rows. Turned,
    # the pins fall between the M4 tracks unless the row stands half a track pitch off the grid.
    if {$index % 2} {
      return [list $x [snap_up $core_y0 $sram_grid] MY]
    }
    set y [expr {[snap_down [expr {$core_y1 - $sram_height}] $sram_grid] - $sram_grid / 2}]
    return [list $x $y R180]
  }
}

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  switch -- [lindex $argv 0] {
    die { puts [format "0 0 %.3f %.3f" $geometry::die_width $geometry::die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $geometry::core_x0 $geometry::core_y0 $geometry::core_x1 $geometry::core_y1] }
    default { error "usage: tclsh geometry.tcl die|core" }
  }
}
