source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/pins.tcl

# scan chains
set lengths [scan_stitch [scan_flops] [bus scan_in] [bus scan_out] $::env(TILE_SCAN_COLUMN)]
utl::report "scan chain lengths: $lengths"

# port buffers
# The scan ports had nothing to buffer when the flow buffered the ports.
foreach port [concat [bus scan_in] [bus scan_out]] {
  buffer_port $port
}
estimate_parasitics -placement
