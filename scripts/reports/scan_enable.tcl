# Scan enable timing in shift

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set_thread_count 1

# Choose the corner and the constraints, the shift mode's unless a case names others
set corner $::env(SCAN_ENABLE_CORNER)
set out_file $::env(SCAN_ENABLE_OUT)
set constraints [file join [file dirname [file normalize $sdc_file]] shift.sdc]
if {[info exists ::env(SCAN_ENABLE_SDC)] && $::env(SCAN_ENABLE_SDC) ne ""} {
  set constraints [file normalize $::env(SCAN_ENABLE_SDC)]
}

# Read the routed design at one corner
foreach file $lef_files {
  read_lef $file
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_cmd_units -time ps
puts "Scan enable: [file normalize $results_dir/6_final.odb] at $corner with $constraints"

# Print each failure and count it
set misses 0
proc miss {text} {
  incr ::misses
  puts "FAIL $text"
}

# Trace the scan_en tree through its buffers and inverters
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "the design has no scan_en port or net"
}
set buffers 0
set inverters 0
set depth 0
set widest 0
set widest_net ""
set sinks {}
set masters {}
set pending [list [list [$port getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net level
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $widest} {
    set widest [llength $loads]
    set widest_net [$net getName]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      if {[get_property $cell is_buffer]} {
        incr buffers
      } else {
        incr inverters
      }
      dict incr masters [[$inst getMaster] getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
      continue
    }
    set depth [expr {max($depth, $level)}]
    lappend sinks [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  }
}
puts "Scan enable: $buffers buffers and $inverters inverters in $depth levels, widest net $widest_net with $widest loads"
puts "Scan enable: tree cells [lsort -stride 2 $masters]"

# Sort the SE pins by cell kind and clock
set groups {}
set other {}
foreach sink $sinks {
  lassign $sink name master pin
  if {$pin ne "SE" || ![regexp {^(SDF|ICG)} $master kind]} {
    lappend other "$name/$pin"
    continue
  }
  set clocks [get_property [get_pins $name/CLK] clocks]
  set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : "none"}]
  dict lappend groups "[expr {$kind eq "SDF" ? "flop" : "gate"}]/$clock" "$name/$pin"
}
dict for {group pins} $groups {
  puts "Scan enable: $group [llength $pins] SE pins"
}
if {[llength $other]} {
  miss "scan_en reaches [llength $other] pins that are no SE pin of a scan flop or clock gate, first [lindex $other 0]"
}
foreach group {flop/clk flop/ring_clk gate/clk} {
  if {![dict exists $groups $group]} {
    miss "scan_en reaches no $group SE pin"
  }
}
foreach group [dict keys $groups] {
  if {[string match */none $group]} {
    miss "[llength [dict get $groups $group]] SE pins belong to a cell with no single clock"
  }
}

# Find the worst slack and arrival over each group's SE pins
report_checks -path_delay min_max -group_path_count 1 > /dev/null
# Take the port's own arrival, so that the tree's delay can be given apart from the budget
set port_late [get_property [get_ports scan_en] arrival_max_rise]
set port_early [get_property [get_ports scan_en] arrival_min_fall]
foreach edge {rise fall} {
  set port_late [expr {max($port_late, [get_property [get_ports scan_en] arrival_max_$edge])}]
  set port_early [expr {min($port_early, [get_property [get_ports scan_en] arrival_min_$edge])}]
}
puts [format "Scan enable: port arrival %.1f to %.1f ps" $port_early $port_late]

# Write the figures one a line
set out [open $out_file w]
puts $out [join {kind name corner value detail} \t]
puts $out [join [list tree buffers $corner $buffers "$inverters inverters"] \t]
puts $out [join [list tree levels $corner $depth ""] \t]
puts $out [join [list tree widest_fanout $corner $widest $widest_net] \t]
puts $out [join [list port earliest_arrival $corner [format %.1f $port_early] scan_en] \t]
puts $out [join [list port latest_arrival $corner [format %.1f $port_late] scan_en] \t]

foreach group [lsort [dict keys $groups]] {
  set pins [dict get $groups $group]
  set untimed {}
  set setup {}
  set hold {}
  set late {}
  set early {}
  foreach name $pins {
    set pin [get_pins $name]
    set max_slack [get_property $pin slack_max]
    set min_slack [get_property $pin slack_min]
    if {![string is double -strict $max_slack] || ![string is double -strict $min_slack]
        || abs($max_slack) > 1e29 || abs($min_slack) > 1e29} {
      lappend untimed $name
      continue
    }
    set shown [get_full_name $pin]
    lappend setup [list $max_slack $shown]
    lappend hold [list $min_slack $shown]
    foreach edge {rise fall} {
      lappend late [list [get_property $pin arrival_max_$edge] $shown]
      lappend early [list [get_property $pin arrival_min_$edge] $shown]
    }
  }
  if {[llength $untimed]} {
    miss "$group: [llength $untimed] of [llength $pins] SE pins are untimed, first [lindex $untimed 0]"
  }
  if {[llength $setup] == 0} {
    continue
  }
  lassign [lindex [lsort -real -index 0 $setup] 0] worst_setup setup_pin
  lassign [lindex [lsort -real -index 0 $hold] 0] worst_hold hold_pin
  lassign [lindex [lsort -real -index 0 -decreasing $late] 0] latest late_pin
  lassign [lindex [lsort -real -index 0 $early] 0] earliest early_pin
  puts $out [join [list $group timed $corner [llength $setup] "of [llength $pins]"] \t]
  puts $out [join [list $group setup_slack $corner [format %.1f $worst_setup] $setup_pin] \t]
  puts $out [join [list $group hold_slack $corner [format %.1f $worst_hold] $hold_pin] \t]
  puts $out [join [list $group latest_arrival $corner [format %.1f $latest] $late_pin] \t]
  puts $out [join [list $group earliest_arrival $corner [format %.1f $earliest] $early_pin] \t]
  puts [format "Scan enable: %-13s %5d of %5d SE pins timed, setup %+.1f ps (%s), hold %+.1f ps (%s)" \
    $group [llength $setup] [llength $pins] $worst_setup $setup_pin $worst_hold $hold_pin]
  puts [format "Scan enable: %-13s arrival %.1f to %.1f ps, %.1f to %.1f ps after the port" \
    $group $earliest $latest [expr {$earliest - $port_early}] [expr {$latest - $port_late}]]
  if {$worst_setup < 0 || $worst_hold < 0} {
    miss "$group: negative SE slack at $corner (setup $worst_setup ps, hold $worst_hold ps)"
  }
}

# Find the worst capture path of each clock, from its registers to their data pins but SI and SE
foreach clock_name {clk ring_clk} {
  set clock [get_clocks $clock_name]
  set capture {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] ni {SI SE}} {
      lappend capture $pin
    }
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [all_registers -clock $clock] -to $capture -path_delay $delay \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      miss "no $check capture path on $clock_name"
      continue
    }
    set path [lindex $paths 0]
    set slack [format %.1f [expr {[$path slack] * 1e12}]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [join [list capture_$clock_name ${check}_slack $corner $slack "$start to $end"] \t]
    puts "Scan enable: capture on $clock_name, $check $slack ps ($start to $end)"
    if {$slack < 0} {
      miss "capture on $clock_name: negative $check slack $slack ps"
    }
  }
}
close $out

# Pass only when every SE pin is timed and every slack is met
if {$misses} {
  puts "FAIL"
  exit 1
}
puts "PASS"
