# Ring path slack at the registers that a metal change touches

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set corner $::env(RING_CORNER)
set out_file $::env(RING_OUT)
set registers $::env(RING_REGISTERS)

# Read the routed design at one corner in func
foreach file $lef_files {
  read_lef $file
}
foreach file [corner_liberty_files $corner] {
  read_liberty $file
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final_$corner.spef
set ::clock_tree_built 1
set mode func
if {[info exists ::env(RING_MODE)] && $::env(RING_MODE) ne ""} {
  set mode $::env(RING_MODE)
}
read_sdc [file join [file dirname [file normalize $sdc_file]] $mode.sdc]
set_propagated_clock [all_clocks]
puts "Ring: [file normalize $results_dir/6_final.odb] at $corner in $mode"

# Record the worst setup and hold path into each register, and into the ring clock's registers
set out [open $out_file w]
proc record {out name to} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$to -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path to $name"
    }
    set path [lindex $paths 0]
    set slack [format %.1f [expr {[$path slack] * 1e12}]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [join [list $name $check $::corner $slack $start] \t]
    puts "Ring: $name $check $slack ps from $start"
  }
}
record $out ring_clk [list -to [get_clocks ring_clk]]
foreach name $registers {
  # Take a register's D pin, or a pin named in full
  set pin_name [expr {[string first / $name] >= 0 ? $name : "$name/D"}]
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "$pin_name matches [llength $pins] pins"
  }
  record $out $name [list -to $pins]
}
close $out
