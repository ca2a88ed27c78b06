# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
lassign $spare_box box_width box_height
set half_width [expr {round($box_width * $dbu / 2)}]
set half_height [expr {round($box_height * $dbu / 2)}]

# Collect the macro keep-outs
set keep_outs {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Look up the row orientation by height
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

foreach {kind master_name count} $spare_mix {
  if {[$db findMaster $master_name] == "NULL"} {
    error "no spare master $master_name"
  }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_output [$mterm getName]
  }
}

# Place one cluster on every grid point outside the keep-outs
# Each cluster fills its box row by row from the lower left, and detailed
# placement legalizes it among the placed cells.
lassign $spare_origin origin_x origin_y
set pitch [expr {round($spare_pitch * $dbu)}]
set first_x [expr {[$core xMin] + round($origin_x * $dbu)}]
set first_y [expr {[$core yMin] + round($origin_y * $dbu)}]
set clusters {}
set skipped {}
set cells 0
set area 0.0
for {set col 0} {$first_x + $col * $pitch + $half_width <= [$core xMax]} {incr col} {
  for {set row 0} {$first_y + $row * $pitch + $half_height <= [$core yMax]} {incr row} {
    set x [expr {$first_x + $col * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set name [format "%s%02d_%02d" $spare_prefix $col $row]
    set blocked 0
    foreach keep_out $keep_outs {
      lassign $keep_out x0 y0 x1 y1
      if {$x - $half_width < $x1 && $x + $half_width > $x0 && $y - $half_height < $y1 && $y + $half_height > $y0} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend skipped $name
      continue
    }

    set tie_net [odb::dbNet_create $block ${name}_tie_low]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_0]
    [$tie findITerm $tie_output] connect $tie_net
    set members [list $tie]
    foreach {kind master_name count} $spare_mix {
      set master [$db findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    set left [expr {[$core xMin] + (($x - $half_width - [$core xMin]) / $site_step) * $site_step}]
    set bottom [expr {[$core yMin] + (($y - $half_height - [$core yMin]) / $row_step) * $row_step}]
    set cursor $left
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $left + 2 * $half_width && $cursor > $left} {
        set cursor $left
        incr bottom $row_step
      }
      $inst setOrient [dict get $row_orient $bottom]
      $inst setLocation $cursor $bottom
      $inst setPlacementStatus PLACED
      incr cursor $width
      set area [expr {$area + double($width) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
      incr cells
    }
    lappend clusters [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Keep the gates and ties out of repair
# The flops stay touchable, because the tree builder stops on a flop marked
# dont_touch even when its clock pin is tied.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_prefix* $name] && ![regexp {_flop_\d+$} $name]} {
    $inst setDoNotTouch 1
  }
}
foreach cluster $clusters {
  [$block findNet [lindex $cluster 0]_tie_low] setDoNotTouch 1
}
global_connect

# Write the grid for later steps
set file [open $results_dir/spares.txt w]
puts $file "# pitch $spare_pitch origin $origin_x $origin_y from the core's lower-left corner"
puts $file "# skipped [join $skipped { }]"
foreach cluster $clusters {
  puts $file [format "%s %.3f %.3f" {*}$cluster]
}
close $file
puts [format "Spares: %d clusters on a %.1f um grid, %d points skipped in keep-outs, %d cells, %.1f um2" \
  [llength $clusters] $spare_pitch [llength $skipped] $cells $area]
