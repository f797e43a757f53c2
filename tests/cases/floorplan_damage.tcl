# ==============================================================================
# floorplan_damage.tcl : breaks floorplan targets to show the check fails
# ==============================================================================

set block [ord::get_db_block]

# south latency-buffer row turned to face away from the band
foreach inst [$block getInsts] {
  if {[string match *lb_sram0* [$inst getName]] && [string match BLOCK* [[$inst getMaster] getType]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# one flop swapped back to its plain twin
set plain [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    $inst swapMaster $plain
    break
  }
}
