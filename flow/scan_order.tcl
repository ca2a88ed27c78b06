# Scan chain order by clock leaf

# Read the chains as stitched
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "scan chain file names $name, which is not in the design"
      }
      lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
    } else {
      error "scan chain file line not understood: $line"
    }
  }
  close $file
  foreach chain $chains {
    if {[llength [lindex $chain 2]] < 3} {
      error "scan chain [lindex $chain 0] is too short to order"
    }
  }
  return $chains
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock net"
  }
  return [$net getName]
}

# Visit the flops of each leaf in a row
# A chain climbs the west half of its band and comes down the east half. Each
# leaf's flops go to the half that holds most of them, and the leaves are
# taken by their mean height, upwards in the west half and downwards in the
# east half. The head stays first with its leaf's flops behind it, and the
# tail stays last with its leaf's flops before it, so the ports and the rule
# on first synchronizer stages still hold.
proc order_by_leaf {order} {
  set head [lindex $order 0]
  set tail [lindex $order end]
  set head_leaf [clock_leaf $head]
  set tail_leaf [clock_leaf $tail]
  set half [expr {[llength $order] / 2}]
  set members {}
  set sides {}
  set heights {}
  set position 0
  foreach inst [lrange $order 1 end-1] {
    incr position
    set leaf [clock_leaf $inst]
    dict lappend members $leaf $inst
    dict lappend sides $leaf [expr {$position < $half ? 1 : -1}]
    dict lappend heights $leaf [lindex [$inst getLocation] 1]
  }
  set keyed {}
  dict for {leaf list} $heights {
    set height [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
    if {$leaf eq $head_leaf} {
      set key [list 0 0]
    } elseif {$leaf eq $tail_leaf} {
      set key [list 3 0]
    } elseif {[tcl::mathop::+ {*}[dict get $sides $leaf]] >= 0} {
      set key [list 1 $height]
    } else {
      set key [list 2 [expr {-$height}]]
    }
    lappend keyed [list $leaf {*}$key]
  }
  set result [list $head]
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend result {*}[nearest_first [lindex $result end] [dict get $members [lindex $item 0]]]
  }
  lappend result $tail
  return $result
}

# Take a leaf's flops nearest first, from the flop before them
proc nearest_first {previous insts} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[$inst getLocation]]
  }
  set result {}
  lassign [$previous getLocation] x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend result $inst
    set left [lreplace $left $best $best]
  }
  return $result
}

proc link_length {order} {
  set length 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

proc count_leaf_changes {order} {
  set changes 0
  foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    if {[clock_leaf $previous] ne [clock_leaf $next]} {
      incr changes
    }
  }
  return $changes
}

proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no QN net"
  }
  return $net
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Take out buffers and inverters left without loads
proc remove_unloaded {nets} {
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[net_loads $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      incr removed
      if {$upstream ne "NULL"} {
        lappend nets $upstream
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Stitch each chain again in its new order
set chains [read_chains $results_dir/scan_chains.txt]
set chain_file [open $results_dir/4_1_scan_chains.txt w]
set changes_before 0
set changes_after 0
set length_before 0
set length_after 0
set freed {}
foreach chain $chains {
  lassign $chain index clock order
  set new_order [order_by_leaf $order]
  set before [count_leaf_changes $order]
  set after [count_leaf_changes $new_order]
  incr changes_before $before
  incr changes_after $after
  set length_before [expr {$length_before + [link_length $order]}]
  set length_after [expr {$length_after + [link_length $new_order]}]

  foreach previous [lrange $new_order 0 end-1] inst [lrange $new_order 1 end] {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    set new [scan_output_net $previous]
    if {$old ne $new} {
      $scan_input disconnect
      $scan_input connect $new
      if {$old ne "NULL"} {
        lappend freed $old
      }
    }
  }

  puts $chain_file "chain $index clock $clock length [llength $new_order]"
  foreach inst $new_order {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "Scan order: chain %2d on %s, %d flops, leaf changes %d before and %d after" \
    $index $clock [llength $new_order] $before $after]
}
close $chain_file
puts "Scan order: leaf changes along the chains $changes_before before and $changes_after after"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "Scan order: flop-to-flop distance along the chains %.0f um before and %.0f um after" \
  [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
puts "Scan order: [remove_unloaded $freed] buffers and inverters left without loads taken out"
