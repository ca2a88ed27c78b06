# Hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_common.tcl]

# One session writes one view. With several corners loaded, the fast model
# took the slow clock-to-output, so each corner gets a session of its own.
set view $::env(VIEW)
set view_dir $results_dir/views
file mkdir $view_dir

foreach file $lef_files {
  read_lef $file
}

# Abstract
if {$view eq "lef"} {
  read_db $results_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Saved $view_dir/$design.lef"
  exit
}

set constraints_dir [file dirname [file normalize $sdc_file]]

# Read the design at one corner
# The constraints of each mode are written at the slow corner, where setup is signed off.
# A model view is a corner (SS) for func or the mode and corner (shift_SS).
set mode ""
set model_mode func
set corner $view
if {[regexp {^sdc_(func|shift)$} $view -> mode]} {
  set corner SS
} elseif {[regexp {^shift_(SS|TT|FF)$} $view -> corner]} {
  set model_mode shift
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final_$corner.spef
set ::clock_tree_built 1

# Constraints of one mode for the integrator, with the tree's reference pins
if {$mode ne ""} {
  read_sdc $constraints_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $view_dir/${design}_$mode.sdc
  puts "Saved $view_dir/${design}_$mode.sdc"
  exit
}

# Timing model from the constraints without input drivers
# The model would count the driving cell into every arc, and the block's
# inputs then read about 25 ps better at the top than flat timing does.
set sdc_dir $view_dir/sdc_$view
file mkdir $sdc_dir
foreach name [list $model_mode.sdc quilotoa_rtx.sdc] {
  set source [open $constraints_dir/$name]
  set copy [open $sdc_dir/$name w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
read_sdc $sdc_dir/$model_mode.sdc
set_propagated_clock [all_clocks]

# Time gate inputs as sign-off does
# Left at its default, the router times two inputs of a gate that carry one
# signal as switching together, and the models then asked up to 12 ps more
# than flat timing at ports that feed such gates.
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
  puts "Read $::env(VIEW_TIMING_TCL)"
}

write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
puts "Saved $view_dir/${design}_$view.lib"
