# Floorplan that breaks every rule

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the clock pin to the west edge
foreach bpin [[$block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] 0 [expr {80 * $dbu}] 24 [expr {80 * $dbu + 24}]
}

# Turn a state SRAM the wrong way and put a cell in a keep-out
set cell ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "fakeram_256x64" && [$inst getOrient] == "MX"} {
    set state_ram $inst
  } elseif {$cell == "" && [string match "SDFH*" $master]} {
    set cell $inst
  }
}
$state_ram setPlacementStatus PLACED
$state_ram setOrient R0
set box [$state_ram getBBox]
$cell setLocation [expr {[$box xMin] - $dbu}] [$box yMin]

# Route signals up to M9
set signal_layers M2-M9

# Feed a clk flop's SI from a ring_clk flop, which splits a chain and mixes the clocks
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] == "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[$clock_net getName] == "ring_clk" && ![info exists ring_flop]} {
    set ring_flop $inst
  }
  if {[$clock_net getName] == "clk" && ![info exists core_flop]} {
    set core_flop $inst
  }
}
[$core_flop findITerm SI] connect [[$ring_flop findITerm QN] getNet]

# Lower a list SRAM onto the state SRAM below it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128" && [$inst getOrient] == "MY"} {
    set list_ram $inst
  }
}
$list_ram setPlacementStatus PLACED
set origin [$list_ram getOrigin]
$list_ram setOrigin [lindex $origin 0] [expr {[lindex $origin 1] - round($macro_gap * $dbu)}]

# Remove one spare cluster from its grid point
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_02_00_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no spare cluster spare_02_00 to remove"
}
odb::dbNet_destroy [$block findNet spare_02_00_tie_low]
