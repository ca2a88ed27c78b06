# Engineering change on the routed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
open_routed_stage 5_2_route
set block [ord::get_db_block]

# Find what is left on the extracted wires
remove_fillers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Read the constraints again on the extracted wires
# Port delays count from the register nearest the mean clock arrival, and
# sign-off picks it on extracted wires. Picked before extraction, it arrived
# 7 ps late at the fast corner, and every port path looked that much better
# for hold than at sign-off. Extraction is redone for the new port loads.
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_setup_hold "Timing before the change"
tee -variable limit_log "report_check_types -max_slew -max_capacitance -violators"
set limit_misses [regexp -all -line {VIOLATED} $limit_log]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "Change: setup %.1f ps, hold %.1f ps against %d ps, %d limit violations" \
  $setup_slack $hold_slack $hold_margin_ps $limit_misses]

# Repair when setup fails, a limit is broken or hold is inside its margin
# The margin stands for the gap to sign-off's own extraction.
set change [expr {$setup_slack < 0 || $hold_slack < $hold_margin_ps || $limit_misses > 0}]

# Pin places and masters of every routed net, to find what the repair touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

if {$change} {
  set before {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the global routes of the nets it touches
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -skip_cell_moves
  # Pad no end that already meets the margin, because the wires are final
  # here. Padding added 1,440 buffers for 55 ends inside the margin.
  set hold_options {}
  if {[info exists ::env(HOLD_REPAIR_OPTIONS)]} {
    set hold_options $::env(HOLD_REPAIR_OPTIONS)
  }
  repair_hold $hold_margin_ps -skip_cell_moves {*}$hold_options

  # Move only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins changed or moved
  set destroyed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Change: wires of $destroyed nets taken out"
  global_route -end_incremental

  # Route the touched nets again
  detailed_route -output_drc $results_dir/5_3_eco_drc.rpt -verbose 1
  puts "Change: [count_route_violations $results_dir/5_3_eco_drc.rpt] route violations left"
} else {
  puts "Change: nothing to repair"
}

# Fill the rows again
filler_placement $fill_cells
global_connect

save_stage 5_3_eco

# Report
if {$change} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_setup_hold "Timing after the change"
  report_check_types -max_slew -max_capacitance -violators
}
