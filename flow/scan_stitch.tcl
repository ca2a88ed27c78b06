# Scan stitch

source [file join [file dirname [info script]] common.tcl]
open_stage 3_1_place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin != "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set input [single_input $inst]
      if {$input == "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Find the register that drives a net, through buffers and inverters
proc register_behind {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input == "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set domains {}
set flop_clock {}
# Spare flops have their clock tied and join no chain.
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL" || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend domains $clock $inst
  dict set flop_clock $inst $clock
}
set total [llength [dict keys $flop_clock]]

# Mark first synchronizer stages, whose D comes straight from a register of the other clock
set first_stages {}
dict for {inst clock} $flop_clock {
  set source [register_behind [[$inst findITerm D] getNet]]
  if {$source != "NULL" && [dict exists $flop_clock $source]
      && [dict get $flop_clock $source] != $clock} {
    dict set first_stages $inst 1
  }
}
puts "Scan: $total flops on [dict size $domains] clocks, [dict size $first_stages] first synchronizer stages"

# Share the chains between the clocks so that the longest chain is as short as it can be
# The clock with most flops takes the first chains, as the constraints expect.
set by_size {}
dict for {clock flops} $domains {
  lappend by_size [list $clock [llength $flops]]
}
set sorted {}
foreach item [lsort -integer -decreasing -index 1 $by_size] {
  dict set sorted [lindex $item 0] [dict get $domains [lindex $item 0]]
}
set domains $sorted
set chains_of {}
dict for {clock flops} $domains {
  dict set chains_of $clock 1
}
for {set spare [expr {$scan_chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {clock flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Order each chain by location
# Each chain takes an equal share of its clock's flops as a band from west to
# east, so that chain k of a clock lies west of chain k + 1. The chain climbs
# the west half of its band in narrow rows and comes down the east half, so
# both ends lie at the bottom edge, where the pin plan puts its scan pair.
proc climb {items bottom row_pitch descending} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {($y - $bottom) / $row_pitch}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $key]
  }
  set rows [lsort -integer -index 1 {*}[expr {$descending ? "-decreasing" : ""}] [lsort -integer -index 2 $keyed]]
  return [lmap item $rows { lindex $item 0 }]
}

set row_pitch [expr {round($scan_row_pitch * [$block getDbUnitsPerMicron])}]
set chains {}
dict for {clock flops} $domains {
  set count [dict get $chains_of $clock]
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set size [llength $placed]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $size / $count}]
    set last [expr {($k + 1) * $size / $count - 1}]
    set band [lrange $placed $first $last]
    set half [expr {[llength $band] / 2}]
    set bottom [lindex [lsort -integer -index 2 $band] 0 2]
    set order [concat [climb [lrange $band 0 [expr {$half - 1}]] $bottom $row_pitch 0] \
      [climb [lrange $band $half end] $bottom $row_pitch 1]]
    lappend chains [list $clock $order]
  }
}

# End each chain at the flop nearest its scan output
# The band's order ends at its bottom corner, which can lie far along the edge
# from the chain's pin. A first synchronizer stage never ends a chain.
set reordered {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set bterm [$block findBTerm "$scan_out_port\[$index\]"]
  if {$bterm == "NULL"} {
    error "no port $scan_out_port\[$index\]"
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set end -1
  set nearest 0
  for {set position 0} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    if {[dict exists $first_stages $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$end < 0 || $distance < $nearest} {
      set end $position
      set nearest $distance
    }
  }
  if {$end < 0} {
    error "chain on $clock holds only first synchronizer stages"
  }
  set tail [lindex $order $end]
  set order [lreplace $order $end $end]
  lappend order $tail
  lappend reordered [list $clock $order]
  incr index
}
set chains $reordered

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] == "NULL"} {
    $bterm connect [odb::dbNet_create $::block $name]
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_qn]
    $qn connect $net
  }
  return $net
}

# Remove cells that drive nothing after the rewiring, such as the ties behind the old scan outputs
proc remove_dangling {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    set next [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each chain from its scan input to its scan output
set file [open $results_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in_net [port_net "$scan_in_port\[$index\]"]
  set scan_out_net [port_net "$scan_out_port\[$index\]"]
  set head [lindex $order 0]
  set tail [lindex $order end]

  # Wire the chain, and let the ports take the first SI and the last QN
  # The ports get their buffers with all the others in the resize stage.
  [$head findITerm SI] connect $scan_in_net
  set previous $head
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [output_net $previous]
    set previous $inst
  }
  [$block findBTerm "$scan_out_port\[$index\]"] connect [output_net $tail]
  remove_dangling $scan_out_net

  puts $file "chain $index clock $clock length [llength $order]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
  puts [format "Scan: chain %2d on %s, %d flops" $index $clock [llength $order]]
  incr index
}
close $file
if {$index != $scan_chain_count} {
  error "stitched $index chains, not $scan_chain_count"
}

check_constraints
report_setup "Setup after scan stitch" 3
save_stage 3_2_scan_stitch
