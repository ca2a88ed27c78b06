# Shared steps after placement

# Corners
# Setup is repaired at the slow corner and hold at the slow and fast ones.
# The SRAMs have a typical view only, which serves both.
set timing_corners {slow SS fast FF}
set parasitic_corners {SS TT FF}

# Clock tree
set clock_estimate_layer M5

# Hold margins
# On the release 1.1 database sign-off's hold slack was at most 7.4 ps below
# the change stage's at the same endpoint (port paths; 5.8 to 6.7 ps for SRAM
# inputs, scan links and register paths), so the routed design is repaired to
# 8 ps. One margin serves every class, because their worst gaps lie within
# 1.6 ps. The tree and global route stages add 3 ps for the drop from
# estimated to extracted wires (2.6 ps at global route).
set hold_margin_ps 8
set hold_margin_early_ps 11

# Hold cells
# The kit's delay cells are barred with the other thin cells, but one of them
# gives the delay of two or three small buffers, which the SRAM inputs need
# for their 50 ps of hold. They are allowed in hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin args} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::hold_delay_cells
}

# Fill
# Fill takes the flavour of its neighbours' implant, so every flavour is given.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Read the libraries of every corner
proc corner_liberty_files {corner} {
  set folder $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vt_flavours {
    set name [dict get $::vt_names $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob $folder/asap7sc7p5t_${group}_${name}_${corner}_nldm_2*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  foreach master $::macro_masters {
    lappend files $folder/$master.lib
  }
  return $files
}

proc read_corner_libraries {} {
  define_corners {*}[dict keys $::timing_corners]
  foreach file $::lef_files {
    read_lef $file
  }
  dict for {name corner} $::timing_corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $name $file
    }
  }
}

proc open_corner_stage {name} {
  read_corner_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open a stage after the clock tree
# The port delays count from the mean arrival at the registers once the tree
# is built, so the flag must be set before the constraints are read.
proc open_routed_stage {name} {
  set ::clock_tree_built 1
  open_corner_stage $name
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_propagated_clock [all_clocks]
}

# Find the registers on port paths, by the edge of their ports
# Clock, reset, scan and test ports are left out, as sign-off does.
proc find_port_registers {} {
  set edges {}
  foreach {edge patterns} {west {nack_* trim_*} east {burst_* window_*} south {ring_in_* ring_out_*}} {
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        dict set edges [get_full_name $port] $edge
      }
    }
  }
  set registers {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $edges $name]} {
      foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
        dict set registers [get_full_name $cell] [dict get $edges $name]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $edges $name]} {
      foreach cell [get_fanin -to $port -startpoints_only -flat -only_cells] {
        dict set registers [get_full_name $cell] [dict get $edges $name]
      }
    }
  }
  return $registers
}

# Arrival of the rising edge at every register and SRAM clock pin
# Late arrivals are the slow corner's and early ones the fast corner's. Clock
# gates belong to the tree and are left out.
proc clock_sinks {clock port_registers} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match fakeram* $master]} {
      set kind macro
    } elseif {[dict exists $port_registers $name]} {
      set kind [dict get $port_registers $name]
    } else {
      set kind register
    }
    dict set sinks [get_full_name $pin] [list $kind \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $sinks
}

# Report insertion, skew and the port registers' offsets, and stop on a miss
# Call it with the derates removed, because the targets are for the tree.
proc check_tree {title} {
  puts $title
  set_cmd_units -time ps
  set port_registers [find_port_registers]
  set misses {}
  foreach clock {clk ring_clk} {
    set sinks [clock_sinks $clock $port_registers]
    foreach {corner index} {slow 1 fast 2} {
      set arrivals {}
      set groups {}
      dict for {pin record} $sinks {
        set arrival [lindex $record $index]
        lappend arrivals $arrival
        dict lappend groups [lindex $record 0] [list $pin $arrival]
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
      puts [format "Tree: %s %s, %d sinks, insertion %.1f ps, skew %.1f ps, mean %.1f ps" \
        $clock $corner [llength $arrivals] $latest $skew $mean]
      if {$latest > $::insertion_limit_ps} {
        lappend misses [format "%s %s insertion %.1f ps" $clock $corner $latest]
      }
      if {$skew > $::skew_limit_ps} {
        lappend misses [format "%s %s skew %.1f ps" $clock $corner $skew]
      }
      dict for {group members} $groups {
        set offset 0.0
        set offset_pin ""
        set sum 0.0
        foreach member $members {
          lassign $member pin arrival
          set sum [expr {$sum + $arrival}]
          if {abs($arrival - $mean) >= $offset} {
            set offset [expr {abs($arrival - $mean)}]
            set offset_pin $pin
          }
        }
        puts [format "Tree: %s %s %s, %d sinks, mean %.1f ps, farthest %.1f ps from the clock's mean at %s" \
          $clock $corner $group [llength $members] [expr {$sum / [llength $members]}] $offset $offset_pin]
        if {$group in {west east south} && $offset > $::port_offset_limit_ps} {
          lappend misses [format "%s %s port register %s %.1f ps from the mean" $clock $corner $offset_pin $offset]
        }
      }
    }
  }
  if {[llength $misses] > 0} {
    error "clock tree targets missed: [join $misses {, }]"
  }
  puts "Tree: insertion, skew and port registers within $::insertion_limit_ps, $::skew_limit_ps and $::port_offset_limit_ps ps"
}

# Report setup and hold on the parasitics already in hand
proc report_setup_hold {title {paths 5}} {
  puts $title
  set_cmd_units -time ps
  report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded -digits 1
  puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Count the markers in the router's violation report
proc count_route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
