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
# The ports lie above the SRAM bank at the west end, so the chains fold back to end there.
set core_lengths [scan_stitch $core_flops {scan_in[32] scan_in[33] scan_in[34]} \
  {scan_out[32] scan_out[33] scan_out[34]} 8.64 1]
set apb_lengths [scan_stitch $apb_flops {scan_in[35]} {scan_out[35]} 8.64 1]
utl::report "scan chain lengths: clk $core_lengths, pclk $apb_lengths"

# port buffers
# The top's own scan ports had nothing to buffer when the flow buffered the ports.
foreach chain {32 33 34 35} {
  buffer_port "scan_in\[$chain\]"
  buffer_port "scan_out\[$chain\]"
}
