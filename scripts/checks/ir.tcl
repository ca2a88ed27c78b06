# Static IR drop of one workload

# Read the design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBS) {
  read_liberty $liberty
}
read_def $::env(CHECK_DEF)

# Give the grid layers their resistance
# The kit's LEF has none, and M8 and M9 are left out of the platform's values.
source $::env(CHECK_PLATFORM)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Parasitics and constraints
if {$::env(CHECK_PARASITICS) ne "placement"} {
  read_spef $::env(CHECK_PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
}

# Annotate the workload
if {[info exists ::env(CHECK_ACTIVITY)]} {
  source [file join [file dirname [info script]] annotate.tcl]
} else {
  read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
  report_activity_annotation > $::env(CHECK_OUT)/annotation.txt
}
report_power -format json -digits 6 > $::env(CHECK_OUT)/power.json

# Add the SRAMs' estimated power
#
# The solver takes a given instance power in place of the Liberty figure, so
# the Liberty power is added back by hand, as the sign-off power check does.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach {name watts} $::env(CHECK_MACRO_POWER) {
  if {![dict exists $macros $name]} {
    error "no SRAM instance $name in the layout"
  }
  set inst [dict get $macros $name]
  set liberty_watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts + $liberty_watts}]
  puts "IR macro $name $watts $liberty_watts"
}

# Feed each net at its bump points only
#
# Each feed point becomes a square source as wide as the strap under it, so
# that the solver takes the strap's own nodes and nothing beside it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach {net_name points} $::env(CHECK_SOURCES) {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set volts [expr {[$net getSigType] eq "POWER" ? $::env(CHECK_VOLTS) : 0.0}]
  set file [open $::env(CHECK_OUT)/$net_name.vsrc w]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} {
        break
      }
    }
    if {$under eq ""} {
      error "feed point $point lies on no wire of $net_name"
    }
    set side [expr {min([$under getDX], [$under getDY])}]
    set centre_x [expr {max([$under xMin] + $side / 2, min($x, [$under xMax] - $side / 2))}]
    set centre_y [expr {max([$under yMin] + $side / 2, min($y, [$under yMax] - $side / 2))}]
    puts $file [format "%.4f, %.4f, %.4f, %.4f" [expr {double($centre_x) / $dbu}] \
      [expr {double($centre_y) / $dbu}] [expr {double($side) / $dbu}] $volts]
  }
  close $file
  puts "IR sources $net_name [llength $points]"
}

# Solve each net
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(CHECK_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
foreach {net_name points} $::env(CHECK_SOURCES) {
  analyze_power_grid -net $net_name -vsrc $::env(CHECK_OUT)/$net_name.vsrc \
    -voltage_file $::env(CHECK_OUT)/$net_name.voltage.csv
  puts "IR solved $net_name"
}
