source $::env(FLOW_COMMON)/scan.tcl

# scan flops
# The reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay off the chains.
utl::report "scan flops swapped: [scan_swap scan_en]"
