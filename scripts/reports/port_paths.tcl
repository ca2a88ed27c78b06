# Port path slack by interface

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set out_file $::env(PORT_OUT)

# Read the routed design at one corner, as the views are written
foreach file $lef_files {
  read_lef $file
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [file normalize $sdc_file]] $mode.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_TIMING_TCL)] && $::env(VIEW_TIMING_TCL) ne ""} {
  source $::env(VIEW_TIMING_TCL)
}
puts "Ports: [file normalize $results_dir/6_final.odb] at $corner in $mode"

# Record the worst setup and hold path of each interface
set interfaces {
  nack     {nack_valid nack_data*}   {nack_ready}
  trim     {trim_valid trim_data*}   {trim_ready}
  burst    {burst_ready}             {burst_valid burst_data*}
  window   {window_ready}            {window_valid window_data*}
  ring_in  {ring_in_*}               {}
  ring_out {}                        {ring_out_*}
}
set out [open $out_file w]
foreach {name inputs outputs} $interfaces {
  foreach {direction patterns option} [list in $inputs -from out $outputs -to] {
    if {[llength $patterns] == 0} {
      continue
    }
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no $check path $option $patterns"
      }
      set path [lindex $paths 0]
      set slack [format %.1f [expr {[$path slack] * 1e12}]]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out [join [list $name $direction $check $corner $mode $slack $start $end] \t]
      puts "Ports: $name $direction $check $slack ps ($start to $end)"
    }
  }
}

# Count the cells
set hold_buffers [llength [get_cells -quiet hold*]]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE BLOCK}} {
    incr physical
  }
}
set instances [llength [[ord::get_db_block] getInsts]]
puts $out [join [list cells hold_buffers $hold_buffers instances $instances physical $physical] \t]
puts "Ports: $hold_buffers hold buffers, $instances instances, $physical of them physical only"
close $out
