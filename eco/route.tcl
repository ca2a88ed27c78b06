# Metal change routing

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow route_common.tcl]
set nets_file $::env(ECO_NETS)
set eco_layers $::env(ECO_LAYERS)

# Open the edited layout in a scratch database
read_libraries
read_def $results_dir/6_1_edit.def
set block [ord::get_db_block]
set channel [open $nets_file]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# Hold every routed net as special wiring
# The router rips up and moves the wires of neighbouring nets, clock trunks
# too, whatever their wire type. As special wiring they are only obstacles,
# so it routes the changed nets alone.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  if {[$net getName] in $changed} {
    error "changed net [$net getName] still has wires"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      set dx [expr {[$shape xMin] - [$via_box xMin]}]
      set dy [expr {[$shape yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
        incr boxes
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Route: $held nets held as $boxes special shapes"

# Route the changed nets on the change's layers
set_routing_layers -signal $eco_layers
global_route -verbose
detailed_route -output_drc $results_dir/6_2_route_drc.rpt -verbose 1
set violations [count_route_violations $results_dir/6_2_route_drc.rpt]
puts "Route: $violations violations left"

# Check that every changed net with two pins or more got wires
set missing {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] changed nets have no wires: [lrange $missing 0 9]"
}
if {$violations > 0} {
  error "the changed nets leave $violations routing violations"
}
write_def $results_dir/6_2_route.def
puts "Saved 6_2_route"
