# Metal change edits

source [file join [file dirname [info script]] .. flow common.tcl]
set base_dir $::env(BASE_RESULTS)
set edits_file $::env(ECO_EDITS)
set nets_file $::env(ECO_NETS)

# Open the base's final database
read_libraries
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Join the cones on their spares
source $edits_file
if {[llength [$block getInsts]] != $cells_before} {
  error "the edits changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Unroute every net whose pins change
set channel [open $nets_file]
set changed [split [string trim [read $channel]] "\n"]
close $channel
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "changed net $name is not in the database"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "Edit: [llength $changed] nets change, $unrouted of them lose their wires"

write_db $results_dir/6_1_edit.odb
write_def $results_dir/6_1_edit.def
puts "Saved 6_1_edit"
