# Clock arrival at the port registers

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set corner $::env(PORT_CORNER)
set out_file $::env(PORT_OUT)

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
read_sdc [file join [file dirname [file normalize $sdc_file]] func.sdc]
set_propagated_clock [all_clocks]

# Time the tree alone, as check-clock does
unset_timing_derate
set_cmd_units -time ps
puts "Clock: [file normalize $results_dir/6_final.odb] at $corner"

# Collect the registers of each interface
set interfaces {
  nack     clk      {nack_valid nack_data*}   {nack_ready}
  trim     clk      {trim_valid trim_data*}   {trim_ready}
  burst    clk      {burst_ready}             {burst_valid burst_data*}
  window   clk      {window_ready}            {window_valid window_data*}
  ring     ring_clk {ring_in_*}               {ring_out_*}
}
set owner {}
foreach {name clock inputs outputs} $interfaces {
  set cells [get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]
  set cells [concat $cells [get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]]
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {[dict exists $owner $cell_name] && [dict get $owner $cell_name] ne $name} {
      puts "Clock: $cell_name serves both [dict get $owner $cell_name] and $name"
    }
    dict set owner $cell_name $name
  }
}

# Read the arrival at each register clock pin
# Clock gates belong to the tree and SRAMs sit on no port path, so both are left out.
set arrivals {}
foreach clock_name {clk ring_clk} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals all_$clock_name $arrival
    set cell_name [get_full_name $cell]
    if {[dict exists $owner $cell_name]} {
      dict lappend arrivals [dict get $owner $cell_name] $arrival
      if {$clock_name eq "clk"} {
        dict lappend arrivals core_ports $arrival
      }
    }
  }
}

# Report the mean and range of each group
set out [open $out_file w]
foreach group {nack trim burst window core_ports ring all_clk all_ring_clk} {
  set values [dict get $arrivals $group]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [join [list $group $corner $count [format %.2f $mean] [format %.2f $low] [format %.2f $high]] \t]
  puts [format "Clock: %-12s %5d registers, mean %.1f ps (%.1f to %.1f ps)" $group $count $mean $low $high]
}
close $out
