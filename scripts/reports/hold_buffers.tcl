# Hold buffers and the flow's hold slack

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set stage $::env(HOLD_STAGE)
set dump_file $::env(HOLD_DUMP)

# Open the stage as the change stage does
open_routed_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "Hold: $stage opened and extracted"

set out [open $dump_file w]
proc emit {args} {
  puts $::out [join $args \t]
}
emit database [file normalize $results_dir/$stage.odb]

# Record every cell's master
foreach inst [get_cells *] {
  emit cell [get_full_name $inst] [get_property $inst ref_name]
}

# Record the hold slack of every endpoint at the fast corner, in ps
# Path objects give their slack in seconds, whatever the command units.
set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
  emit slack [get_full_name [$end pin]] [format %.3f [expr {[$end slack] * 1e12}]] [$end check_role] \
    [get_full_name [get_property $end startpoint]]
}
puts "Hold: [llength $ends] endpoints timed for hold at the fast corner"
set_cmd_units -time ps
emit worst [format %.3f [sta::worst_slack -min]]

# Follow each hold buffer to the endpoints behind it
set buffers 0
foreach inst [get_cells -quiet hold*] {
  set name [get_full_name $inst]
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] == 0} {
    set driver [get_ports -quiet -of_objects [get_nets -of_objects $input]]
  }
  set reached [get_fanout -from $output -endpoints_only -flat]
  emit buffer $name [get_property $inst ref_name] [get_full_name $driver] {*}[lmap pin $reached { get_full_name $pin }]
  incr buffers
}
puts "Hold: $buffers hold buffers followed"
emit end
close $out
