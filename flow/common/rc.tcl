source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. The tree runs on M5 and above, at 19.
set_wire_rc -clock -layer M5
