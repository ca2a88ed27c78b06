# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$results_dir/3_3_detail_place.def"}]
set scan_def [expr {[info exists ::env(SCAN_DEF)] ? $::env(SCAN_DEF) : "$results_dir/2_3_scan_swap.def"}]
set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

foreach file [list $placed_def $scan_def] {
  if {![file readable $file]} {
    puts "FAIL inputs: $file cannot be read"
    exit 1
  }
}
foreach file $lef_files {
  read_lef $file
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Let a test case spoil the design or the settings
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != ""} {
  puts "Case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization at the floorplan
# The scan-inserted netlist, before any placement repair, counts against the core.
set cell_area 0.0
set stream [open $scan_def]
set in_components 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      puts "FAIL inputs: unknown cell $master_name in $scan_def"
      exit 1
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $stream
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_ok [expr {abs($target_utilization - 0.52) < 1e-6 && abs($utilization - 0.52) <= 0.005}]
set utilization_text [format "%.2f%% of the core at the floorplan, target %.0f%%" [expr {100 * $utilization}] \
  [expr {100 * $target_utilization}]]
# Report a miss that the caller waives with a written reason, without failing
if {!$utilization_ok && [info exists ::env(FLOORPLAN_UTILIZATION_WAIVER)] && $::env(FLOORPLAN_UTILIZATION_WAIVER) ne ""} {
  puts "WAIVED utilization: $utilization_text ($::env(FLOORPLAN_UTILIZATION_WAIVER))"
} else {
  result $utilization_ok utilization $utilization_text
}
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 1.25) <= 0.02 && $aspect_ratio == 1.25}] outline [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $ratio]

# Macro columns
set list_rams {}
set state_rams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend list_rams $inst }
    fakeram_256x64 { lappend state_rams $inst }
  }
}
result [expr {[llength $list_rams] == 4 && [llength $state_rams] == 4 && [llength $macros] == 8}] macros \
  "[llength $list_rams] list and [llength $state_rams] state SRAMs in [llength $macros] macros"

proc left_of {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set list_rams [lsort -command left_of $list_rams]
set stacked [expr {$core_height >= $column_stack_min_height}]
set column 0
foreach list_ram $list_rams {
  set box [$list_ram getBBox]
  set faces_east [expr {$column % 2 == 0}]
  set want_list [expr {$faces_east ? "MY" : "R0"}]
  set want_state [expr {$stacked ? ($faces_east ? "R180" : "MX") : $want_list}]
  set problems {}
  if {[$list_ram getOrient] != $want_list} {
    lappend problems "list SRAM is [$list_ram getOrient], not $want_list"
  }
  if {[$core yMax] - [$box yMax] > round(0.048 * $dbu)} {
    lappend problems "list SRAM is [format %.3f [um [expr {[$core yMax] - [$box yMax]}]]] um below the north edge"
  }
  set partner ""
  foreach state_ram $state_rams {
    set state_box [$state_ram getBBox]
    set stack_gap [expr {[$box yMin] - [$state_box yMax]}]
    if {$stacked && [$state_box xMin] == [$box xMin] && $stack_gap >= round($macro_gap * $dbu)
        && $stack_gap <= round(($macro_gap + 0.048) * $dbu)} {
      set partner $state_ram
    }
    if {!$stacked && [$state_box yMax] == [$box yMax] && abs([$state_box xMin] - [$box xMin]) < round(40 * $dbu)} {
      set partner $state_ram
    }
  }
  if {$partner == ""} {
    lappend problems "no state SRAM [expr {$stacked ? "right below" : "beside"}] the list SRAM"
  } else {
    if {[$partner getOrient] != $want_state} {
      lappend problems "state SRAM is [$partner getOrient], not $want_state"
    }
    set strip [um [expr {[[$partner getBBox] yMin] - [$core yMin]}]]
    if {$strip < $south_strip_min + $macro_halo} {
      lappend problems [format "south strip %.2f um" $strip]
    }
  }
  result [expr {[llength $problems] == 0}] "column $column" \
    [expr {[llength $problems] ? [join $problems ", "] : "[$list_ram getName] $want_list faces [expr {$faces_east ? "east" : "west"}]"}]
  incr column
}

# Gaps between macros
set close_pairs {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set obox [$other getBBox]
    set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
    set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
    if {max($dx, $dy) < round($macro_gap * $dbu)} {
      lappend close_pairs "[$inst getName]/[$other getName]"
    }
  }
}
result [expr {[llength $close_pairs] == 0}] macro-gaps \
  [expr {[llength $close_pairs] ? "closer than $macro_gap um: [join $close_pairs {, }]" : "every macro pair at least $macro_gap um apart"}]

# Keep-outs around the macros
set intruders 0
set row_hits 0
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr row_hits
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0 && $row_hits == 0 && $macro_halo >= 2.0}] keep-outs \
  "$intruders cells and $row_hits rows within the $macro_halo um halo of a macro"

# Pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
set edges [dict create left [$die xMin] right [$die xMax] bottom [$die yMin]]
set required_sides {
  left   {nack_* trim_*}
  right  {burst_* window_*}
  bottom {ring_* scan_* test_mode rst_n ring_rst_n}
}
set expected {}
foreach {side patterns} $required_sides {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        dict set expected [$bterm getName] $side
      }
    }
  }
}
set misplaced {}
if {[dict create {*}$pin_sides] != [dict create {*}$required_sides] || $clock_port != "clk"} {
  lappend misplaced "the flow's pin sides differ from the floorplan's"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box == {}} {
    lappend misplaced "$name has no pin"
    continue
  }
  lassign $box x0 y0 x1 y1 layer
  if {$name == "clk"} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$y0 != [$die yMin] || abs(($x0 + $x1) / 2 - $centre) > round(1.0 * $dbu)} {
      lappend misplaced "$name is not at the centre of the south edge"
    }
    continue
  }
  if {![dict exists $expected $name]} {
    lappend misplaced "$name has no side"
    continue
  }
  set side [dict get $expected $name]
  set edge [dict get $edges $side]
  set on_edge [switch $side {
    left { expr {$x0 == $edge} }
    right { expr {$x1 == $edge} }
    bottom { expr {$y0 == $edge} }
  }]
  if {!$on_edge} {
    lappend misplaced "$name is not on the $side edge"
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {, }]" : "[dict size $expected] ports on their sides, clk at the centre of the south edge"}]

# Routing layers
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] low high
set layer_problems {}
if {[layer_number $high] != [layer_number M7] || [layer_number $low] < [layer_number M1]} {
  lappend layer_problems "signal layers are $signal_layers"
}
if {$supply_only_layers != {M8 M9}} {
  lappend layer_problems "supply-only layers are $supply_only_layers"
}
foreach bterm [$block getBTerms] {
  set box [pin_box $bterm]
  if {$box != {} && [$bterm getSigType] ni {POWER GROUND} && [layer_number [lindex $box 4]] > [layer_number M7]} {
    lappend layer_problems "[$bterm getName] has its pin on [lindex $box 4]"
  }
}
# Signal routes, where there are any, stay off the supply layers
set stream [open $placed_def]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW|FIXED|COVER)\s+(M8|M9)\s} $line -> kind layer]} {
    lappend layer_problems "a signal net is routed on $layer"
    break
  }
}
close $stream
foreach net_name {VDD VSS} {
  set found {}
  set net [$block findNet $net_name]
  if {$net != "NULL"} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set found [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  foreach layer $supply_only_layers {
    if {![dict exists $found $layer]} {
      lappend layer_problems "$net_name has no straps on $layer"
    }
  }
}
result [expr {[llength $layer_problems] == 0}] "routing layers" \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 4] ", "] : "signals on $signal_layers, $supply_only_layers for the grid alone"}]

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Walk back through buffers, inverters and clock gates to an input port
proc source_port {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin != "NULL" && [$inst findITerm GCLK] != "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set input [single_input $inst]
      if {$input == "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

proc register_behind {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input == "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Follow a net forward through buffers and inverters to the scan inputs and ports it feeds
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend loads [list flop $inst]
      } elseif {[single_input $inst] != "NULL" && ![[$inst getMaster] isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

set scan_flops {}
set flop_clock {}
set bad_enable 0
set bad_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net == "NULL" || [source_port $se_net] != $scan_enable_port} {
      incr bad_gates
    }
    continue
  }
  if {[$inst findITerm SI] == "NULL" || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  dict set scan_flops $inst 0
  dict set flop_clock $inst [source_port [[$inst findITerm CLK] getNet]]
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net == "NULL" || [source_port $se_net] != $scan_enable_port} {
    incr bad_enable
  }
}
set lengths {}
set problems {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set port [$block findBTerm "$scan_in_port\[$index\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    lappend problems "chain $index has no scan input"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set clocks {}
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $index splits or stops after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind == "port"} {
      if {$item != "$scan_out_port\[$index\]"} {
        lappend problems "chain $index ends at $item"
      }
      break
    }
    if {[dict get $scan_flops $item] != 0} {
      lappend problems "chain $index meets [$item getName] twice"
      break
    }
    dict set scan_flops $item [expr {$index + 1}]
    dict set clocks [dict get $flop_clock $item] 1
    incr length
    set last $item
    set output [[$item findITerm QN] getNet]
    set loads [expr {$output == "NULL" ? {} : [scan_loads $output]}]
  }
  if {[dict size $clocks] > 1} {
    lappend problems "chain $index mixes [join [dict keys $clocks] { and }]"
  }
  if {$last != ""} {
    set source [register_behind [[$last findITerm D] getNet]]
    if {$source != "NULL" && [dict exists $flop_clock $source]
        && [dict get $flop_clock $source] != [dict get $flop_clock $last]} {
      lappend problems "chain $index ends on the first synchronizer stage [$last getName]"
    }
    dict lappend lengths [lindex [dict keys $clocks] 0] $length
  }
}
set loose 0
dict for {inst chain} $scan_flops {
  if {$chain == 0} {
    incr loose
  }
}
if {$loose > 0} {
  lappend problems "$loose scan flops on no chain"
}
if {$bad_enable > 0} {
  lappend problems "$bad_enable SE pins not driven from $scan_enable_port"
}
if {$bad_gates > 0} {
  lappend problems "$bad_gates clock gates with a test enable not driven from $scan_enable_port"
}
set summary {}
dict for {clock chain_lengths} $lengths {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} {
    lappend problems "chains on $clock run from $shortest to $longest flops"
  }
  lappend summary "[llength $chain_lengths] on $clock of $shortest to $longest flops"
}
result [expr {[llength $problems] == 0 && $scan_chain_count == 16}] "scan chains" \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[join $summary {, }], every SE on $scan_enable_port"}]

# Spare grid
# The grid is recomputed from the settings and the keep-outs, and every point
# outside them must hold a whole cluster.
lassign $spare_origin origin_x origin_y
lassign $spare_box box_width box_height
set pitch [expr {round($spare_pitch * $dbu)}]
set half_width [expr {round($box_width * $dbu / 2)}]
set half_height [expr {round($box_height * $dbu / 2)}]
set first_x [expr {[$core xMin] + round($origin_x * $dbu)}]
set first_y [expr {[$core yMin] + round($origin_y * $dbu)}]
set expected {}
set skipped 0
for {set col 0} {$first_x + $col * $pitch + $half_width <= [$core xMax]} {incr col} {
  for {set row 0} {$first_y + $row * $pitch + $half_height <= [$core yMax]} {incr row} {
    set x [expr {$first_x + $col * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set blocked 0
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x - $half_width < [$box xMax] + $halo && $x + $half_width > [$box xMin] - $halo
          && $y - $half_height < [$box yMax] + $halo && $y + $half_height > [$box yMin] - $halo} {
        set blocked 1
      }
    }
    if {$blocked} {
      incr skipped
    } else {
      dict set expected [format "%s%02d_%02d" $spare_prefix $col $row] [list $x $y]
    }
  }
}

set wanted_kinds {tie 1}
set spare_cells 0
foreach {kind master_name count} $spare_mix {
  dict set wanted_kinds $kind $count
  incr spare_cells $count
}
incr spare_cells
set members {}
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d\\d_\\d\\d)_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> cluster kind]} {
    dict lappend members $cluster [list $kind {*}[centre_of $inst]]
  }
}
set grid_problems {}
dict for {cluster point} $expected {
  if {![dict exists $members $cluster]} {
    lappend grid_problems "$cluster is missing"
    continue
  }
  set kinds {}
  foreach member [dict get $members $cluster] {
    dict incr kinds [lindex $member 0]
  }
  if {[lsort -stride 2 $kinds] != [lsort -stride 2 $wanted_kinds]} {
    lappend grid_problems "$cluster holds [lsort -stride 2 $kinds]"
  }
}
foreach cluster [dict keys $members] {
  if {![dict exists $expected $cluster]} {
    lappend grid_problems "$cluster is off the grid"
  }
}
result [expr {[llength $grid_problems] == 0 && [dict size $expected] > 0}] "spare grid" \
  [expr {[llength $grid_problems] ? [join [lrange $grid_problems 0 4] ", "] : [format "%d clusters of %d cells on the %.1f um grid, %d points skipped in keep-outs" \
    [dict size $members] $spare_cells $spare_pitch $skipped]}]

# Spare reach
# A cluster reaches a cell when its farthest spare is within the limit. The
# box around a cluster's spare centres bounds that distance from above, and
# the cells it leaves in doubt are measured spare by spare.
set reach [expr {round($spare_reach * $dbu)}]
set bounds {}
dict for {cluster list} $members {
  set xs [lmap member $list { lindex $member 1 }]
  set ys [lmap member $list { lindex $member 2 }]
  lappend bounds [list $cluster [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set worst 0.0
set worst_cell ""
set far 0
set measured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre_of $inst] x y
  set best 1e18
  foreach bound $bounds {
    lassign $bound cluster x0 x1 y0 y1
    set dx [expr {max(abs($x - $x0), abs($x - $x1))}]
    set dy [expr {max(abs($y - $y0), abs($y - $y1))}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  if {$best > $reach} {
    incr measured
    set best 1e18
    dict for {cluster list} $members {
      set farthest 0.0
      foreach member $list {
        lassign $member kind sx sy
        set farthest [expr {max($farthest, hypot($x - $sx, $y - $sy))}]
      }
      set best [expr {min($best, $farthest)}]
    }
  }
  if {$best > $reach} {
    incr far
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
result [expr {$far == 0 && [dict size $members] > 0}] "spare reach" \
  [format "%d cells farther than %.0f um from a whole cluster, the farthest %s at %.2f um" \
    $far $spare_reach $worst_cell [um $worst]]

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
