# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage 2_3_scan_swap

# Place for timing and routing room
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

# Add the spare cells
source [file join [file dirname [info script]] spares.tcl]

report_setup "Setup at global placement"
save_stage 3_1_place
