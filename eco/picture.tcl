# Metal change picture

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach file $lef_files {
  read_lef $file
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight the rerouted nets alone and frame them
set channel [open $::env(PICTURE_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    continue
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {5 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "Picture: [llength $names] nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

set options {}
foreach {item visible} {
  Nets/Power false
  Nets/Ground false
  Nets/Signal false
  Nets/Clock false
  "Misc/Instances/Names" false
  "Misc/Detailed view" true
} {
  lappend options -display_option [list $item $visible]
}
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$options [file normalize $::env(PICTURE_PNG)]
