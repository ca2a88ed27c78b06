# Global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]
open_routed_stage 4_1_cts

# Reserve tracks on the pin layers
# The trial route after placement used at most 17% of any layer, and its
# tightest gcells lie along the SRAM pin edges, where M2 and M3 carry the pin
# access. Taking over 40% of M2 and a third of M3 from the global router leaves
# those tracks to the detailed router, and the upper layers keep most of theirs.
# Half of M2 left one gcell of the lane logic one track over. M6 and M7 carry
# under a fifth of their tracks and no pin access, and a reserve of 20% there
# left four M6 gcells of revision 3's lane logic one track over with free tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# Route without overflow
# The router accepts a few gcells over the reduced capacity, so the markers
# in its congestion report are counted too. The report is written only when
# there are markers, so an old one is removed first.
file delete $results_dir/5_1_grt_congestion.rpt
global_route -verbose -congestion_report_file $results_dir/5_1_grt_congestion.rpt
set overflow [count_route_violations $results_dir/5_1_grt_congestion.rpt]
puts "Route: $overflow gcells over capacity"
if {$overflow > 0} {
  error "global route left $overflow gcells over capacity"
}
estimate_parasitics -global_routing
report_setup_hold "Timing at global route"

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_hold $hold_margin_early_ps
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# Repair antennas
# The ASAP7 technology LEF has no antenna rules, so nothing is found here. The
# kit has no diode cell either, so a repair would use bridges and repeaters.
repair_antennas
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
  error "$antenna_nets antenna violations are left after repair"
}

# Report
check_constraints
report_setup_hold "Timing after repair at global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
unset_timing_derate
check_tree "Clock tree at global route, without derates"

save_stage 5_1_grt
