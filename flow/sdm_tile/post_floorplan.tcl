source $::env(FLOW_COMMON)/scan.tcl
source $::env(TILE_HOOKS)/m6.tcl

# scan flops
# The tile has no reset synchronizer, so every flop is swapped.
utl::report "scan flops swapped: [scan_swap scan_en]"

# M6 reservation
# Each stripe is one routing blockage with an effective width of the minimum wire, so the
# router keeps only the minimum spacing from it. Taken at its real width, a stripe would ask
# for the wide-wire spacing and cost the tile a further track on each side.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
foreach stripe [m6_stripes] {
  set blockage [odb::dbObstruction_create $block $layer [$die xMin] [lindex $stripe 0] \
    [$die xMax] [lindex $stripe 1]]
  $blockage setEffectiveWidth [$layer getWidth]
}
utl::report "M6 stripes reserved: [llength [m6_stripes]]"
