proc fail {message} {
  puts "CLOCK_GATING FAIL: $message"
  exit 1
}

foreach name {CLOCK_GATING_ODB CLOCK_GATING_LIBS CLOCK_GATING_ACTIVITY CLOCK_GATING_POWER CLOCK_GATING_NETS
    CLOCK_GATING_CLOCKS CLOCK_GATING_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_GATING_ODB) $::env(CLOCK_GATING_LIBS) $::env(CLOCK_GATING_ACTIVITY) \
    $::env(CLOCK_GATING_POWER) $::env(CLOCK_GATING_NETS)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing $file"
  }
}
set work $::env(CLOCK_GATING_WORK)
file mkdir $work

# Activity and power name every instance with dots for the hierarchy and no escapes, so every lookup
# goes through this form.
proc plain {name} {
  return [string map {\\ {} / .} $name]
}

# workload activity
set path $::env(CLOCK_GATING_ACTIVITY)
set stream [open $path]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  # the file closes with sign-off's own loop that applies the values to pins and ports
  if {[string match "foreach {objects setter} *" $line]} {
    if {[regexp -line {^set "::so::activity} [read $stream]]} {
      fail "$path:$number: activity lines follow the closing loop"
    }
    break
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]
      || ![string is double -strict $rate] || ![string is double -strict $duty]
      || $rate < 0 || $duty < 0 || $duty > 1} {
    fail "$path:$number: unparsed activity line: $line"
  }
  set activity([subst -nocommands -novariables $key]) [list $rate $duty]
}
close $stream
if {![array size activity]} {
  fail "$path holds no activity"
}

proc pin_activity {inst pin} {
  set key [plain [$inst getName]].$pin
  if {![info exists ::activity($key)]} {
    fail "no activity for $key in $::env(CLOCK_GATING_ACTIVITY)"
  }
  return $::activity($key)
}

# per-instance power
set path $::env(CLOCK_GATING_POWER)
set stream [open $path]
set header {instance cell internal_w switching_w leakage_w total_w}
if {[gets $stream line] < 0 || [split $line \t] ne $header} {
  fail "$path: header is not [join $header \t]"
}
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$path:$number: unparsed power line: $line"
  }
  set key [plain [lindex $fields 0]]
  if {[info exists power($key)]} {
    fail "$path:$number: $key is listed twice"
  }
  set power($key) [lindex $fields 5]
}
close $stream

proc inst_power {inst} {
  set key [plain [$inst getName]]
  if {![info exists ::power($key)]} {
    fail "no power for $key in $::env(CLOCK_GATING_POWER)"
  }
  return $::power($key)
}

# final database
foreach lib $::env(CLOCK_GATING_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_GATING_ODB)
set block [ord::get_db_block]
set level [$block getName]

# cell kinds
# Buffers and inverters carry the clock on, clock gates start a gated clock, and a register is any
# cell with a register clock pin in its Liberty view. Cells without a view are macros or physical cells.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set kind [dict create]
set clock_pin [dict create]
dict for {name master} $masters {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {[string match BLOCK* [$master getType]]} {
      dict set kind $name macro
    } elseif {!$signals} {
      dict set kind $name physical
    } else {
      fail "$name has no Liberty view"
    }
    continue
  }
  set clocks {}
  foreach port [sta::get_lib_pins -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      lappend clocks [get_name $port]
    }
  }
  if {[string match ICG* $name]} {
    dict set kind $name gate
  } elseif {[get_property $cell is_buffer]} {
    dict set kind $name buffer
  } elseif {[get_property $cell is_inverter]} {
    dict set kind $name inverter
  } elseif {[llength $clocks] == 1} {
    dict set kind $name register
    dict set clock_pin $name [lindex $clocks 0]
  } elseif {[llength $clocks] > 1} {
    fail "$name has register clock pins $clocks"
  } else {
    dict set kind $name logic
  }
}

proc add {sums key value} {
  upvar #0 $sums sum
  if {![info exists sum($key)]} {
    set sum($key) 0
  }
  set sum($key) [expr {$sum($key) + $value}]
}

proc total {sums key} {
  upvar #0 $sums sum
  return [expr {[info exists sum($key)] ? $sum($key) : 0}]
}

proc kind_of {inst} {
  return [dict get $::kind [[$inst getMaster] getName]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# clock trees
# Each clock is followed from its port through buffers and inverters. A clock gate's output starts its
# own walk, so that every register and tree cell belongs to the nearest gate above it or to the port.
set roots $::env(CLOCK_GATING_CLOCKS)
set pending {}
foreach port $roots {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "$level has no clock port $port"
  }
  if {![info exists activity($port)]} {
    fail "no activity for clock port $port"
  }
  lappend pending [list [$bterm getNet] $port $port]
}
set gates [dict create]
set behind [dict create]
set tree [dict create]
set sinks {}
set strays {}
set seen [dict create]
while {[llength $pending]} {
  lassign [lindex $pending end] net clock owner
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    fail "clock net [$net getName] is reached twice"
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend strays [list [$bterm getName] port - $clock $owner]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    switch [kind_of $inst] {
      buffer - inverter {
        dict set tree [$inst getName] [list $inst [kind_of $inst] $clock $owner]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] $clock $owner]
          }
        }
      }
      gate {
        if {$pin ne "CLK"} {
          lappend strays [list [$inst getName] $pin $master $clock $owner]
          continue
        }
        dict set gates [$inst getName] [list $inst $clock $owner]
        dict set tree [$inst getName] [list $inst gate $clock $owner]
        lappend pending [list [output_net $inst GCLK] $clock [$inst getName]]
      }
      register {
        if {$pin ne [dict get $clock_pin $master]} {
          lappend strays [list [$inst getName] $pin $master $clock $owner]
          continue
        }
        dict set behind [$inst getName] [list $clock $owner]
      }
      macro {
        lappend sinks [list [$inst getName] $pin $master $clock $owner]
      }
      default {
        lappend strays [list [$inst getName] $pin $master $clock $owner]
      }
    }
  }
}

# registers
set table [open $work/registers.tsv w]
puts $table [join {register cell clock gate clock_rate d_rate d_duty q_pin q_rate q_duty power_w} \t]
set unreached 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] ne "register"} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $behind [$inst getName]]} {
    lassign [dict get $behind [$inst getName]] clock owner
    set gate [expr {$owner in $roots ? "-" : [plain $owner]}]
  } else {
    set clock ?
    set gate ?
    incr unreached
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $outputs] != 1 || [$inst findITerm D] eq "NULL"} {
    fail "[$inst getName] ($master) has outputs {$outputs}, expected one and a D pin"
  }
  set clock_rate [lindex [pin_activity $inst [dict get $clock_pin $master]] 0]
  lassign [pin_activity $inst D] d_rate d_duty
  lassign [pin_activity $inst [lindex $outputs 0]] q_rate q_duty
  set watts [inst_power $inst]
  if {$gate ni {- ?}} {
    add register_power $owner $watts
  }
  puts $table [join [list [plain [$inst getName]] $master $clock $gate $clock_rate $d_rate $d_duty \
    [lindex $outputs 0] $q_rate $q_duty $watts] \t]
}
close $table

# clock gates
dict for {name entry} $tree {
  lassign $entry inst cell_kind clock owner
  add tree_power [expr {$cell_kind eq "gate" ? $name : $owner}] [inst_power $inst]
}
dict for {name entry} $behind {
  add counts [lindex $entry 1] 1
}
set table [open $work/gates.tsv w]
puts $table [join {gate clock parent registers clock_rate ena_rate ena_duty gclk_rate register_power_w tree_power_w} \t]
dict for {name entry} $gates {
  lassign $entry inst clock owner
  set parent [expr {$owner in $roots ? "-" : [plain $owner]}]
  lassign [pin_activity $inst ENA] ena_rate ena_duty
  puts $table [join [list [plain $name] $clock $parent [total counts $name] \
    [lindex [pin_activity $inst CLK] 0] $ena_rate $ena_duty [lindex [pin_activity $inst GCLK] 0] \
    [total register_power $name] [total tree_power $name]] \t]
}
close $table

# clock network cells
set table [open $work/tree.tsv w]
puts $table [join {instance cell kind clock owner power_w} \t]
dict for {name entry} $tree {
  lassign $entry inst cell_kind clock owner
  puts $table [join [list [plain $name] [[$inst getMaster] getName] $cell_kind $clock [plain $owner] [inst_power $inst]] \t]
}
close $table

# macro clock pins and anything else on a clock net
set table [open $work/sinks.tsv w]
puts $table [join {instance pin cell clock owner kind} \t]
foreach entry $sinks {
  puts $table [join [concat [lreplace $entry 0 0 [plain [lindex $entry 0]]] macro] \t]
}
foreach entry $strays {
  puts $table [join [concat [lreplace $entry 0 0 [plain [lindex $entry 0]]] other] \t]
}
close $table

# named nets
# A net is looked up by its plain name. The driver's pin gives the activity, or the port for an input.
set named [dict create]
foreach net [$block getNets] {
  dict set named [plain [$net getName]] $net
}
set stream [open $::env(CLOCK_GATING_NETS)]
set table [open $work/nets.tsv w]
puts $table [join {signal pin rate duty} \t]
while {[gets $stream signal] >= 0} {
  if {$signal eq ""} continue
  set found [list $signal - - -]
  if {[dict exists $named $signal]} {
    set net [dict get $named $signal]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [info exists activity([$bterm getName])]} {
        set found [list $signal [$bterm getName] {*}$activity([$bterm getName])]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [[$iterm getMTerm] getName]
        set found [list $signal [plain [[$iterm getInst] getName]].$pin {*}[pin_activity [$iterm getInst] $pin]]
      }
    }
  }
  puts $table [join $found \t]
}
close $stream
close $table

# level totals
set level_power 0.0
foreach key [array names power] {
  set level_power [expr {$level_power + $power($key)}]
}
set table [open $work/level.tsv w]
puts $table [join {level roots total_power_w instances unreached strays} \t]
set rates [lmap port $roots { string cat $port = [lindex $activity($port) 0] }]
puts $table [join [list $level [join $rates ,] $level_power [array size power] $unreached [llength $strays]] \t]
close $table

puts "CLOCK_GATING DONE $level: [dict size $gates] gates, [dict size $behind] registers on clock trees, $unreached unreached"
