# Shared stage steps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

proc read_libraries {} {
  foreach file $::lef_files {
    read_lef $file
  }
  foreach file $::liberty_files {
    read_liberty $file
  }
}

# Read the constraints and stop on any that match nothing
proc read_constraints {} {
  tee -variable sdc_log "read_sdc $::sdc_file"
  set unmatched [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_log]
  if {[llength $unmatched] > 0} {
    error "$::sdc_file has [llength $unmatched] warnings of constraints that match nothing"
  }

  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops any drop analysis.
  foreach {layer resistance} $::top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_dont_use $::dont_use_cells
}

# Stop on unconstrained endpoints, unclocked registers, loops or clock faults
# An input without a delay passes when every path from it is bounded otherwise, as the resets are.
proc check_constraints {} {
  tee -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -clock_gating"
  # Accept the spare flops as unclocked, because their clock pins are tied low.
  set count 0
  foreach warning [regexp -all -inline -line {^Warning:.*(?:\n  .*)*} $setup_log] {
    set pins [lrange [split $warning \n] 1 end]
    if {[string match "*unclocked register/latch pins*" $warning] && [llength $pins] > 0
        && [llength [lsearch -all -not -regexp $pins "^  $::spare_prefix\\d+_\\d+_flop_\\d+/CLK\$"]] == 0} {
      puts "Constraints: [llength $pins] spare flops with their clock tied low"
      continue
    }
    incr count
  }
  if {$count > 0} {
    error "check_setup found $count kinds of gaps in the constraints"
  }
  puts "Constraints: every endpoint is constrained"
}

proc open_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name args} {
  write_db $::results_dir/$name.odb
  if {"def" in $args} {
    write_def $::results_dir/$name.def
  }
  if {"verilog" in $args} {
    write_verilog $::results_dir/$name.v
  }
  puts "Saved $name"
}

# Every supply pin must sit on its net and every net must be whole
proc check_supplies {stage} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr loose
        if {$loose <= 10} {
          puts "Loose supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not on a supply net"
  }
  foreach net $::supply_nets {
    if {$stage == "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  puts "Supplies: every supply pin is connected"
}

# Keep every port but the clock on its side
# Expand the pin plan into {name group edge layer offset}, with the offset along the edge in database units
proc read_pin_plan {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set stream [open $::pin_plan_file]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] < 6} {
      error "pin plan: short line: $line"
    }
    lassign $fields group edge layer first pitch
    set index 0
    foreach item [lrange $fields 5 end] {
      set names [list $item]
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base from to]} {
        set step [expr {$to >= $from ? 1 : -1}]
        set names {}
        for {set bit $from} {$bit != $to + $step} {incr bit $step} {
          lappend names "$base\[$bit\]"
        }
      }
      foreach name $names {
        set offset [expr {round(($first + $index * $pitch) * $dbu)}]
        lappend pins [list $name $group $edge $layer $offset]
        incr index
      }
    }
  }
  close $stream
  return $pins
}

# Place every port where the pin plan puts it, fixed
# The plan must name each signal port once, on its side and on a track of its layer.
proc apply_pin_plan {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set placed {}
  set counts {}
  foreach pin [read_pin_plan] {
    lassign $pin name group edge layer offset
    if {[dict exists $placed $name]} {
      error "pin plan: $name is planned twice"
    }
    if {[$block findBTerm $name] == "NULL"} {
      error "pin plan: no port $name"
    }
    set patterns [expr {$name eq $::clock_port ? [list $::clock_port] : [dict get $::pin_sides $edge]}]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      error "pin plan: $name is planned on the $edge edge"
    }
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    set grid [expr {$edge eq "bottom" ? [$tracks getGridX] : [$tracks getGridY]}]
    if {[lsearch -exact -integer -sorted $grid $offset] < 0} {
      error "pin plan: $name at [expr {double($offset) / $dbu}] um is off the $layer tracks"
    }
    switch $edge {
      left {
        set location [list [$die xMin] $offset]
        set size [list $::pin_depth $::pin_width]
      }
      right {
        set location [list [$die xMax] $offset]
        set size [list $::pin_depth $::pin_width]
      }
      bottom {
        set location [list $offset [$die yMin]]
        set size [list $::pin_width $::pin_depth]
      }
    }
    set location [lmap value $location { expr {double($value) / $dbu} }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    dict set placed $name 1
    dict incr counts $edge
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pin plan: port [$bterm getName] is not planned"
    }
  }
  dict for {edge count} $counts {
    puts "Pins: $count fixed on the $edge edge"
  }
}

proc report_setup {title {paths 5}} {
  estimate_parasitics -placement
  puts "$title"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
