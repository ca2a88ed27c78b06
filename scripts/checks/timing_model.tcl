# Port timing of the routed block or of its Liberty model at one corner

set_thread_count 1

# Read the block flat, or its model behind a wrapper
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
if {[info exists ::env(CHECK_MODEL)]} {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
} else {
  read_def $::env(CHECK_DEF)
  read_spef $::env(CHECK_SPEF)
}

# Read the mode's constraints before the tree is marked as built, so that the
# port delays count from the clock edge at the port and not from a register's
# clock pin, which the model does not have.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Count every port arc from its clock's edge at the clock port
foreach {group clock patterns} $::env(CHECK_GROUPS) {
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  # A reset port's maximum delay ignores the clock latency, which no Liberty
  # arc can hold. Time it as the recovery check that the model gives instead.
  if {[string match *reset $group]} {
    unset_path_exceptions -from $inputs
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
}

# Slack of each port and edge, in ps
set_cmd_units -time ps
report_checks -path_delay min_max -group_path_count 1 > /dev/null
foreach {group clock patterns} $::env(CHECK_GROUPS) {
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      foreach edge {rise fall} {
        puts "SLACK $group $clock $name $direction $edge [get_property $port slack_max_$edge] [get_property $port slack_min_$edge]"
      }
    }
  }
}
foreach clock [all_clocks] {
  puts "PERIOD [get_name $clock] [get_property $clock period]"
}
puts "PORTS [llength [all_inputs]] [llength [all_outputs]]"
