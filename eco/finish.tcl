# Metal change final database

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]

# Open the spliced layout with every corner
set ::clock_tree_built 1
read_corner_libraries
read_def $results_dir/6_3_splice.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check cells, supplies and routes
check_placement -verbose
check_supplies final
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set violations [count_route_violations $results_dir/6_final_drc.rpt]
puts "Route: $violations violations in the final check"
if {$violations > 0} {
  error "the changed layout has $violations routing violations"
}

# Save the database, DEF and netlist before extraction
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results_dir/6_final.v
puts "Saved 6_final"

# Write the parasitics for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $parasitic_corners {
  write_spef $results_dir/6_final_$corner.spef
}

# Report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
check_constraints
report_setup_hold "Timing of the changed database" 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
unset_timing_derate
check_tree "Clock tree of the changed database, without derates"
