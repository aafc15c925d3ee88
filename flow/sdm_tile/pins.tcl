# All pins are on the south edge on M5, which faces the spine. Inputs take the west half in
# the order of the data flow, the clock sits at the centre of the edge for the top's tap, and
# outputs take the east half.
source $::env(FLOW_COMMON)/pins.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set centre [expr {$width / 2}]
set edge_gap 2.0
set clock_gap 2.0

set inputs [concat scan_en [bus scan_in] rst_n feed_valid feed_config [bus feed_data]]
set outputs [concat [bus tile_out] [bus scan_out]]

place_edge_pins south M5 $inputs $edge_gap [expr {$centre - $clock_gap}]
place_edge_pins south M5 clk $centre $centre
place_edge_pins south M5 $outputs [expr {$centre + $clock_gap}] [expr {$width - $edge_gap}]
