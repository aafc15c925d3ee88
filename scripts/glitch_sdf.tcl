foreach name {GLITCH_ODB GLITCH_SPEF GLITCH_PORTS GLITCH_NETLIST GLITCH_SDF} {
  if {![info exists ::env($name)]} {
    puts stderr "glitch_sdf: FAIL $name is not set"
    exit 1
  }
}

# typical corner, as in the sign-off power run
set libraries [glob -nocomplain /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib*]
set libraries [lsearch -all -inline -not $libraries *FAKE*]
if {[llength $libraries] != 15} {
  puts stderr "glitch_sdf: FAIL expected 15 TT libraries, found [llength $libraries]"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(GLITCH_ODB)
write_verilog $::env(GLITCH_NETLIST)

# the extractor may write | as its divider, because the flat instance names carry slashes
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GLITCH_SPEF)] 1]
read_spef $::env(GLITCH_SPEF)
sta::set_path_divider /
report_parasitic_annotation -report_unannotated

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(GLITCH_PORTS)
create_clock -name clk -period 0.8889 [get_ports clk]
set_propagated_clock [get_clocks clk]
report_clock_min_period

write_sdf -digits 4 -no_timestamp $::env(GLITCH_SDF)
puts "GLITCH_SDF written"
