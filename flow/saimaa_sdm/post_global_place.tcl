source $::env(FLOW_COMMON)/scan.tcl

# scan chains
# Chains 32 to 34 take the clk flops and chain 35 the pclk flops, so no chain crosses between clocks.
set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [clock_root $flop] {
    clk {lappend core_flops $flop}
    pclk {lappend apb_flops $flop}
    default {utl::error FLW 920 "[$flop getName] is on neither clk nor pclk"}
  }
}
# The ports lie above the SRAM bank at the west end, so the chains fold back to end there. Each chain
# takes its share of the west region, the spine and the east region, so that it goes east and comes back
# through the spine. Cut into bands by height over the whole core, a band of the modulator's lower third
# and the bank's lower flops had no spine flop, and its link from the bank to the modulator ran straight
# over the south tiles, where repair put buffers that no row could take (DPL-0036).
source [file join [file dirname [info script]] geometry.tcl]
set cuts [list $geometry::tile_x0 $geometry::tiles_x1]
set core_lengths [scan_stitch $core_flops {scan_in[32] scan_in[33] scan_in[34]} \
  {scan_out[32] scan_out[33] scan_out[34]} 8.64 1 $cuts]
set apb_lengths [scan_stitch $apb_flops {scan_in[35]} {scan_out[35]} 8.64 1 $cuts]
utl::report "scan chain lengths: clk $core_lengths, pclk $apb_lengths"

# port buffers
# The top's own scan ports had nothing to buffer when the flow buffered the ports.
foreach chain {32 33 34 35} {
  buffer_port "scan_in\[$chain\]"
  buffer_port "scan_out\[$chain\]"
}

# modulator fence
# The fence holds the modulator during global placement only, and is then dissolved. Kept, it failed in
# two ways (run top-2, sixth attempt): the buffers that the timing-driven placer adds join no group, so the
# exclusive region kept them out, 10 to 50 um from the loop they serve; and when one cell of a group finds
# no place near its own, the detailed placer legalizes the whole group by packing it into the region's
# corners, which left the fence's corners at 85 to 96% and its middle nearly empty. The modulator's cells
# outside the fence are moved to the mean position of the cells they connect to, and the legalizer places
# them from there. The fence's box stays on the block as the property modulator_fence, which the
# floorplan check reads.
set block [ord::get_db_block]
set region [$block findRegion modulator]
if {$region eq "NULL"} {
  utl::error FLW 921 "no modulator region to dissolve"
}
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] fence_x0 fence_y0 fence_x1 fence_y1
odb::dbStringProperty_create $block modulator_fence [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]
set members 0
foreach group [$region getGroups] {
  incr members [llength [$group getInsts]]
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

set moved 0
foreach inst [$block getInsts] {
  if {![string match "modulator/*" [$inst getName]] || [$inst isFixed]} continue
  set bbox [$inst getBBox]
  if {[$bbox xMin] >= $fence_x0 && [$bbox xMax] <= $fence_x1 && [$bbox yMin] >= $fence_y0 && [$bbox yMax] <= $fence_y1} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set peer_box [$peer getBBox]
      lappend xs [expr {([$peer_box xMin] + [$peer_box xMax]) / 2}]
      lappend ys [expr {([$peer_box yMin] + [$peer_box yMax]) / 2}]
    }
  }
  if {![llength $xs]} continue
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$bbox getDX] / 2.0)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$bbox getDY] / 2.0)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 922 "modulator fence dissolved after global placement ($members cells); $moved cells outside it moved to their connections"
