# Resize and detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage 3_2_scan_stitch

# Buffer the ports
buffer_ports

# Keep a buffer at each reset pin
# Setup repair took out synthesis's buffer of ring_rst_n in one layout, whose
# paths to the synchronizer clears are far from critical, and sign-off wants a
# buffer at every digital port.
foreach port {rst_n ring_rst_n} {
  set loads [get_pins -of_objects [get_nets $port]]
  set buffer ""
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
    set buffer [get_cells -of_objects $loads]
  } else {
    set buffer [insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_port \
      -net_name ${port}_port]
  }
  set_dont_touch $buffer
}

# Repair slew, load and long wires, then setup
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_supplies placed
report_setup "Setup after resize and detailed placement" 10
set worst [sta::worst_slack -max]
puts [format "Setup: worst slack %.1f ps against the placement goal of %.0f ps, %s" $worst $setup_goal_ps \
  [expr {$worst >= $setup_goal_ps ? "met" : "missed"}]]
report_design_area

# Count the share of each threshold flavour
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "Cells: %d of flavour %s, %.1f%%" $count $flavour [expr {100.0 * $count / $cells}]]
}

save_stage 3_3_detail_place def verilog

# Estimate routing congestion on a scratch global route
global_route -allow_congestion -verbose -congestion_report_file $results_dir/3_3_congestion.rpt
