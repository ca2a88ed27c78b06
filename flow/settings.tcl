# Layout settings

# Design and files
set design quilotoa_rtx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
foreach {name variable default} {
  RESULTS_DIR results_dir build/quilotoa_rtx
  SYNTH_NETLIST netlist_file build/quilotoa_rtx/1_synth.v
  FLOW_SDC sdc_file constraints/flow.sdc
} {
  set $variable [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set thread_count 8

# Libraries at the slow corner
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set lef_files [list $tech_lef]
set liberty_files {}
foreach vt $vt_flavours {
  set name [dict get $vt_names $vt]
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_2*.lib*]
  }
  lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# Cells kept out of repair
# The thin cells crowd the pins, and the plain flops must not come back once scan is in.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFHQNx*_* DFFLQNx*_*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.52
set aspect_ratio 1.25
# Core outline fixed at RTL freeze from 52% utilization of the scan-inserted
# netlist (9,303 um2 of cells and 8,427 um2 of SRAMs) at 1.25 times as wide
# as tall
set frozen_core {206.388 165.240}
set core_margin 1.08
set macro_halo 2.0
# Space SRAMs that would abut, because their M4 pins and obstructions reach
# their edges and break the M4 spacing rule across a shared edge.
set macro_gap 0.54
set south_strip_min 14.0
set column_stack_min_height 142.0
set edge_region_share 0.17
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_piece 14.0

# Pin sides
set pin_sides {
  left   {nack_* trim_*}
  right  {burst_* window_*}
  bottom {ring_* scan_* test_mode rst_n ring_rst_n}
}
set clock_port clk
set pin_plan_file [file join [file dirname [info script]] pin_plan.tsv]
set pin_depth 0.084
set pin_width 0.024

# Power grid
set supply_nets {VDD VSS}
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 pitch 10.8 offset 1.0}
set m8_strap {width 1.6 pitch 6.25}
set m9_strap {width 1.6 pitch 6.25}
set macro_m5_strap {width 0.12 spacing 0.36 pitch 2.4 offset 0.6}
set bump_pitch 50.0
set bump_first 25.0
set bump_pad 16.0
set m8_m9_cut_pitch 0.114
set m6_m7_cut_pitch 0.078

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 16
set scan_row_pitch 2.16
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_inverter INVx2_ASAP7_75t_R

# Global placement
set place_density 0.62
set place_seed 1

# Spare cells
# Grid point (col, row) stands at the core's lower-left corner plus the origin
# plus col and row times the pitch. A point whose cluster box would reach into
# a macro keep-out is skipped. The 21 um pitch is set by the cells beside the
# SRAM columns, not by the open rows, which would allow 25 um.
set spare_prefix spare_
set spare_pitch 21.0
set spare_origin {9.0 9.0}
set spare_box {2.16 1.08}
set spare_reach 20.0
set spare_mix {
  inv   INVx1_ASAP7_75t_L    3
  nand2 NAND2x1_ASAP7_75t_L  3
  nor2  NOR2x1_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L   1
  ao22  AO22x1_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L    2
  delay HB1xp67_ASAP7_75t_R  2
  flop  SDFHx1_ASAP7_75t_R   1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Resize and detailed placement
set setup_goal_ps -60
set max_wire_length 200
set slew_margin 10
set cap_margin 10

# Clock tree limits
# Port registers sit within 5% of the core period of the mean arrival.
set insertion_limit_ps 350
set skew_limit_ps 80
set port_offset_limit_ps 59

# A grade of the design adjusts these settings in a file of its own
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
