# Activity of an RTL run on the netlist

# Express the toggle rates per period of the fastest clock, as set_power_activity takes them.
set_cmd_units -time ns
set period 0.0
foreach clock [all_clocks] {
  set clock_period [get_property $clock period]
  if {$period == 0.0 || $clock_period < $period} {
    set period $clock_period
  }
}
if {$period <= 0.0} {
  error "no clock to scale the activity by"
}

# Find instances by their plain names
set instances [dict create]
foreach cell [get_cells *] {
  dict set instances [string map {\\ {}} [get_full_name $cell]] $cell
}

# Set the register, SRAM output and input port activity
set annotated 0
set outputs [dict create]
set stream [open $::env(CHECK_ACTIVITY)]
while {[gets $stream line] >= 0} {
  set kind [lindex $line 0]
  if {$kind eq "PIN"} {
    lassign $line kind name pin_name toggles duty
    if {![dict exists $instances $name]} {
      error "no instance $name in the layout"
    }
    set pin ""
    foreach candidate [get_pins -of_objects [dict get $instances $name]] {
      if {[get_property $candidate lib_pin_name] eq $pin_name} {
        set pin $candidate
        break
      }
    }
    if {$pin eq ""} {
      error "no pin $pin_name on $name"
    }
    set_power_activity -pins $pin -activity [expr {$toggles * $period}] -duty $duty
    dict set outputs "$name $pin_name" $pin
  } elseif {$kind eq "PORT"} {
    lassign $line kind name toggles duty
    set_power_activity -input_ports [get_ports $name] -activity [expr {$toggles * $period}] -duty $duty
  } else {
    error "unparsed activity line: $line"
  }
  incr annotated
}
close $stream
puts "ACTIVITY annotated $annotated"

# Read back every output set above and every register output in use
foreach register [all_registers -cells] {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin direction] eq "output" && [$pin net] ne "NULL"} {
      dict set outputs "[string map {\\ {}} [get_full_name $register]] [get_property $pin lib_pin_name]" $pin
    }
  }
}
set unset 0
dict for {name pin} $outputs {
  if {[lindex [get_property $pin activity] 2] ne "user"} {
    puts "ACTIVITY unset $name"
    incr unset
  }
}
puts "ACTIVITY unset_count $unset"
