# Floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $netlist_file
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * floor(($value - $offset) / $pitch + 1e-9)}]
}

proc snap_up {value pitch {offset 0.0}} {
  return [expr {$offset + $pitch * ceil(($value - $offset) / $pitch - 1e-9)}]
}

proc master_area {master} {
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Sum the cell area as it will be after the scan flop swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix]
      && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Cells %.1f um2 with scan flops, macros %.1f um2 in %d macros" \
  $cell_area $macro_area [llength $macros]]

# Size the core from the utilization target, or take the frozen outline
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
  set core_width [expr {$core_area / $core_height}]
  set core_width [expr {$site_width * ceil($core_width / $site_width)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 follows the cell rows, with seven tracks in each 0.27 um row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAM pairs, one column each
set list_rams {}
set state_rams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend list_rams $inst }
    fakeram_256x64 { lappend state_rams $inst }
  }
}
if {[llength $list_rams] != [llength $state_rams] || [llength $list_rams] == 0} {
  error "expected as many list SRAMs as state SRAMs"
}
proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}
set list_rams [lsort -command by_name $list_rams]
set state_rams [lsort -command by_name $state_rams]
set columns [llength $list_rams]

# Lay out the columns from west to east
# Columns face in pairs, so lanes 0 and 1 share the logic between their pin edges.
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set ram_width [to_um [[[lindex $list_rams 0] getMaster] getWidth]]
set list_height [to_um [[[lindex $list_rams 0] getMaster] getHeight]]
set state_height [to_um [[[lindex $state_rams 0] getMaster] getHeight]]

set stacked [expr {$core_height >= $column_stack_min_height}]
if {$stacked} {
  set column_width $ram_width
  puts "Columns: state SRAM below the list SRAM"
} else {
  set column_width [expr {2 * $ram_width + 2 * $macro_halo}]
  puts "Columns: the core is under $column_stack_min_height um tall, so the state SRAM stands beside the list SRAM"
}
set free_width [expr {$core_width - $columns * $column_width}]
set edge_width [expr {$edge_region_share * $free_width}]
set logic_width [expr {($free_width - 2 * $edge_width) / ($columns / 2)}]

# Keep M4 pins on their tracks: R0 and MY need y on the 0.048 grid, MX and R180 on the half step.
proc ram_y {top height orientation} {
  set y [expr {$top - $height}]
  if {$orientation in {R0 MY}} {
    return [snap $y 0.048 0.0]
  }
  return [snap $y 0.048 0.024]
}

set x $core_llx
for {set column 0} {$column < $columns} {incr column} {
  set list_ram [lindex $list_rams $column]
  set state_ram [lindex $state_rams $column]
  set faces_east [expr {$column % 2 == 0}]
  if {$column == 0} {
    set x [expr {$x + $edge_width}]
  } elseif {!$faces_east} {
    set x [expr {$x + $logic_width}]
  } else {
    set x [expr {$x + $macro_gap}]
  }
  if {$faces_east} {
    set list_orient MY
    set state_orient R180
  } else {
    set list_orient R0
    set state_orient MX
  }
  set column_x [snap_up $x $site_width $core_llx]

  set list_y [ram_y $core_ury $list_height $list_orient]
  if {$stacked} {
    set list_x $column_x
    set state_x $column_x
    set state_y [ram_y [expr {$list_y - $macro_gap}] $state_height $state_orient]
  } else {
    # The list SRAM takes the pin side, and the state SRAM stands behind it past a channel.
    set behind [expr {$ram_width + 2 * $macro_halo}]
    set list_x [expr {$faces_east ? $column_x + $behind : $column_x}]
    set state_x [expr {$faces_east ? $column_x : $column_x + $behind}]
    set state_orient $list_orient
    set state_y [ram_y $core_ury $state_height $state_orient]
  }
  place_macro -macro_name [$list_ram getName] -location [list $list_x $list_y] -orientation $list_orient -exact
  place_macro -macro_name [$state_ram getName] -location [list $state_x $state_y] -orientation $state_orient -exact
  puts [format "Column %d: %s %s at %.3f %.3f, %s %s at %.3f %.3f" $column \
    [$list_ram getName] $list_orient $list_x $list_y [$state_ram getName] $state_orient $state_x $state_y]
  set x [expr {$column_x + $column_width}]
}

# Check the macros: inside the core, on the grid, apart
set problems {}
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [expr {round($core_llx * $dbu)}] || [$box yMin] < [expr {round($core_lly * $dbu)}]
      || [$box xMax] > [expr {round($core_urx * $dbu)}] || [$box yMax] > [expr {round($core_ury * $dbu)}]} {
    lappend problems "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other == $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $problems] > 0} {
  error "illegal macros:\n[join $problems \n]"
}
puts "Macros: [llength $macros] inside the core, on the grid and apart"

# Cut rows around the macros and place taps
# Row pieces under 14 um beside a macro get no taps, so they are dropped.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $min_row_piece -row_min_height $min_row_piece

# Fix the pins where the pin plan puts them
apply_pin_plan

save_stage 2_1_floorplan
