foreach name {GLITCH_ODB GLITCH_SPEF GLITCH_PORTS GLITCH_ACTIVITY GLITCH_POWER} {
  if {![info exists ::env($name)]} {
    puts stderr "glitch_power: FAIL $name is not set"
    exit 1
  }
}

# libraries, database and parasitics as in the sign-off power run
set libraries [glob -nocomplain /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib*]
set libraries [lsearch -all -inline -not $libraries *FAKE*]
if {[llength $libraries] != 15} {
  puts stderr "glitch_power: FAIL expected 15 TT libraries, found [llength $libraries]"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(GLITCH_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GLITCH_SPEF)] 1]
read_spef $::env(GLITCH_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(GLITCH_PORTS)

# activity per pin and input port, in transitions per second and fraction of time high
set file [open $::env(GLITCH_ACTIVITY)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    puts stderr "glitch_power: FAIL unparsed activity line '$line'"
    exit 1
  }
  lassign $fields key density duty
  set activity($key) [list $density $duty]
}
close $file

# every pin that the timer sees must have its activity, or the power would be low
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    sta::set_power_pin_activity $pin {*}$activity($name)
    incr annotated
  } elseif {[[$pin instance] liberty_cell] ne "NULL"} {
    lappend missing $name
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set name [string map {\\ {}} [get_full_name $port]]
  if {![info exists activity($name)]} {
    lappend missing $name
    continue
  }
  sta::set_power_input_port_activity $port {*}$activity($name)
}
puts "GLITCH_POWER $annotated pins annotated, [llength $missing] without activity"
if {[llength $missing]} {
  puts stderr "glitch_power: FAIL no activity for [llength $missing] pins, for example [lindex $missing 0]"
  exit 1
}

set table [open $::env(GLITCH_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set totals {0 0 0 0}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set totals [lmap total $totals part $power {expr {$total + $part}}]
}
close $table
puts [format "GLITCH_POWER internal %.4f switching %.4f leakage %.4f total %.4f mW" {*}[lmap part $totals {expr {$part * 1e3}}]]
