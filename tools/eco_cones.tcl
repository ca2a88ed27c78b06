# Synthesis of a metal change's cones onto the spare cells
#
# Usage: gatesyn tools/eco_cones.tcl CONES_RTL TOP MASTERS_FILE OUT_NETLIST

lassign $argv cones_rtl top masters_file out_netlist
if {$out_netlist eq ""} {
    error "usage: gatesyn tools/eco_cones.tcl CONES_RTL TOP MASTERS_FILE OUT_NETLIST"
}
set_thread_count 1

# Read the slow corner's logic libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}

# Allow only the masters that the spare clusters hold
set channel [open $masters_file]
set masters [split [string trim [read $channel]]]
close $channel
set barred {}
foreach cell [get_lib_cells */*] {
    if {[get_name $cell] ni $masters} {
        lappend barred $cell
    }
}
set_dont_use $barred
puts "cones: [llength $masters] spare masters allowed, [llength $barred] cells barred"

# Build for area, since the ring's cones have a 10 ns period
read_rtl -top $top $cones_rtl
link_design $top
synthesize -effort high -goal area
write_netlist $out_netlist
report_cell_usage
puts "cones: wrote $out_netlist"
