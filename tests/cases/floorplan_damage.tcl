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

# one scan data pin cut, which breaks a chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
      break
    }
  }
}
