# Clock tree and timing repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
open_corner_stage 3_3_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, and the
# tree builder would pay for it with deeper trees.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the SRAMs off the clock
# The tree builder puts macros on a tree of their own, which arrives far from
# the registers. They are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$inst getName]/clk is not on the clk net"
  }
  $iterm disconnect
  lappend sram_clock_pins $iterm
}
puts "Tree: [llength $sram_clock_pins] SRAM clock pins taken off clk"

# Build the trees
set tree_skew_ps 40
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $tree_skew_ps -apply_ndr none

# Find the leaf nets of the ungated clk tree and where their drivers stand
proc on_ungated_tree {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

set leaf_nets {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaf_nets [$net getName]]} {
    continue
  }
  if {[on_ungated_tree $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaf_nets [$net getName] [list $net [$iterm getAvgXY] [$iterm getInst]]
      }
    }
  }
}
puts "Tree: [dict size $leaf_nets] leaf nets on the ungated clk tree"

# Give each SRAM a buffer of its own at leaf depth
# An SRAM clock pin loads as much as 40 flops, so it is not put on a leaf
# net. Its buffer hangs on the net that drives the nearest leaf buffer, and
# so sits at the same depth as that leaf.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set leaf ""
  set leaf_distance 1e12
  dict for {name record} $leaf_nets {
    lassign [lindex $record 1] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf [lindex $record 2]
    }
  }
  set parent [[$leaf findITerm A] getNet]
  $iterm connect $parent
  set inst [$iterm getInst]
  set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set load_pin [get_pins [$inst getName]/clk]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pin \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_sram_$label -net_name clknet_sram_$label
  puts [format "Tree: %s/clk buffered from %s, beside leaf %s %.1f um away" [$inst getName] [$parent getName] \
    [$leaf getName] [expr {double($leaf_distance) / $dbu}]]
}

# Order the scan chains by clock leaf
# Links between flops on different leaves carried 97% of the scan-link hold
# buffers of release 1.1, with up to 19 ps of skew at the fast corner, so
# each chain now takes the flops of one leaf in a row.
source [file join [file dirname [info script]] scan_order.tcl]

# Measure the tree alone
# Derates are taken off while the tree is judged, because its targets are
# for the tree itself, and come back with the constraints below.
estimate_parasitics -placement
set_cmd_units -time ps
unset_timing_derate
check_tree "Clock tree as built"

# Read the constraints again with the tree built
# The port delays then count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair limits and setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup
repair_hold $hold_margin_early_ps

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Check the scan enable tree
# The scan stitch builds it, and the repairs above must have kept it.
set scan_enable_loads 0
set scan_enable_nets 0
set widest 0
set pending [list [get_nets -of_objects [get_ports $scan_enable_port]]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr scan_enable_nets
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set widest [expr {max($widest, [llength $loads])}]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      incr scan_enable_loads
    }
  }
}
puts "Scan enable: $scan_enable_loads pins behind $scan_enable_nets nets, at most $widest loads a net"
set scan_enable_fanout_limit 64
if {$widest > $scan_enable_fanout_limit} {
  error "$scan_enable_port has a net of $widest loads in its buffer tree, over $scan_enable_fanout_limit"
}

# Report
check_constraints
report_setup_hold "Timing after the clock tree" 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
unset_timing_derate
check_tree "Clock tree after repair, without derates"

save_stage 4_1_cts
