# Worst paths of every endpoint, for the path class table

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow route_common.tcl]
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set out_dir $::env(PATHS_OUT)
set count $::env(PATHS_COUNT)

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
read_sdc [file join [file dirname [file normalize $sdc_file]] $mode.sdc]
set_propagated_clock [all_clocks]
puts "Paths: [file normalize $results_dir/6_final.odb] at $corner in $mode"

# Report one path an endpoint, worst first, for setup and for hold
file mkdir $out_dir
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -digits 4 \
    > $out_dir/$check.rpt
  puts "Paths: $check, worst slack [format %.1f [sta::worst_slack -$delay]] ps"
}
