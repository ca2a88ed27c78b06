# Scan links and hold buffers, corner by corner

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set stage $::env(HOLD_STAGE)

# Open the stage as the change stage does
open_routed_stage $stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "Links: $stage opened and extracted"

# Time every scan link and every end behind a hold buffer
# The paths are written whole, clock paths included, and read by the report.
set ends [get_pins -hierarchical */SI]
set buffered {}
foreach inst [get_cells -quiet hold*] {
  foreach pin [get_fanout -from [get_pins [get_full_name $inst]/Y] -endpoints_only -flat] {
    dict set buffered [get_full_name $pin] 1
  }
}
foreach name [dict keys $buffered] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] && ![string match */SI $name]} {
    lappend ends $pin
  }
}
puts "Links: [llength $ends] ends"
foreach {corner file} [list fast $::env(HOLD_LINKS)_fast.json slow $::env(HOLD_LINKS)_slow.json] {
  report_checks -path_delay min -corner $corner -to $ends -group_path_count 100000000 -endpoint_path_count 1 \
    -format json > $file
  puts "Links: $corner corner written to $file"
}
