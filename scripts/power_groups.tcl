# Sorts every instance of a final database into a power group and a unit, for
# scripts/power_breakdown.py. Environment: ODB (database), OUT (table to write).

foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "power_groups: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [master_name $inst]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [master_name $inst]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# clock network
# Buffers, inverters and clock gates reached from a clock port, through their outputs, up to the
# clock pins of registers and macros.
set clock_cells [dict create]
set pending {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
if {![llength $pending]} {
  puts stderr "power_groups: no clock port in [$block getName]"
  exit 1
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [master_name $inst]
    set through [regexp {^(BUF|INV|CKINV|HB)} $master]
    if {[is_clock_gate $inst]} {
      set through [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
    if {!$through} continue
    dict set clock_cells [$inst getName] 1
    lappend pending {*}[output_nets $inst]
  }
}

# units
# A cell that synthesis named carries its unit in its name. Buffers that repair added at the top level
# take the unit of the first named cell that they drive.
proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([^/]+)/} $name -> head]} {
    return $head
  }
  if {[regexp {^((carrier|path|column)\[\d+\]\.[A-Za-z_]+)} $name -> head]} {
    return $head
  }
  if {[regexp {^([A-Za-z_]+)\.} $name -> head]} {
    return $head
  }
  return ""
}

proc driven_unit {inst depth} {
  if {$depth > 8} {
    return ""
  }
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set unit [unit_of_name [$load getName]]
      if {$unit ne ""} {
        return $unit
      }
      set unit [driven_unit $load [expr {$depth + 1}]]
      if {$unit ne ""} {
        return $unit
      }
    }
    foreach bterm [$net getBTerms] {
      return "port"
    }
  }
  return ""
}

# A clock cell belongs to a unit when every register and macro below it does, and to the shared tree
# otherwise.
set below [dict create]
proc clock_units {inst} {
  global below clock_cells
  set name [$inst getName]
  if {[dict exists $below $name]} {
    return [dict get $below $name]
  }
  set units {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $clock_cells [$load getName]]} {
        set found [clock_units $load]
      } else {
        set found [unit_of_name [$load getName]]
      }
      foreach unit $found {
        if {$unit ni $units} {
          lappend units $unit
        }
      }
    }
  }
  dict set below $name $units
  return $units
}

set table [open $::env(OUT) w]
puts $table "instance\tmaster\tgroup\tunit\tvt"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set mname [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    puts $table [join [list [string map {\\ {}} $name] $mname physical physical -] \t]
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[is_register $inst]} {
    set group register
  } else {
    set group combinational
  }
  if {$group eq "clock"} {
    set units [clock_units $inst]
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared clock tree"}]
  } else {
    set unit [unit_of_name $name]
  }
  if {$unit eq "" && $group ne "register"} {
    set unit [driven_unit $inst 0]
  }
  if {$unit eq ""} {
    set unit top
  }
  set vt -
  regexp {_ASAP7_75t_(SL|L|R)$} $mname -> vt
  puts $table [join [list [string map {\\ {}} $name] $mname $group $unit $vt] \t]
  incr count
}
close $table
puts "power_groups: $count instances, [dict size $clock_cells] in the clock network"
