# Hold buffers of one stage

source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach file $lef_files {
  read_lef $file
}
read_db $::env(HOLD_DATABASE)

# List the buffers that the hold repair named
set out [open $::env(HOLD_NAMES) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $out [$inst getName]
    incr count
  }
}
close $out
puts "Hold: $count hold buffers in $::env(HOLD_DATABASE)"
