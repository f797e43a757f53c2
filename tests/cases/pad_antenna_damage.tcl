# ==============================================================================
# pad_antenna_damage.tcl : long Metal2 strip on one output pad's input
# ==============================================================================

set block  [ord::get_db_block]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

# pad of out_data[0]
set pad NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm pad]
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadOut16mA" || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  foreach bterm [[$pin getNet] getBTerms] {
    if {[$bterm getName] eq "out_data\[0\]"} {
      set pad $inst
    }
  }
}
if {$pad eq "NULL"} {
  return -code error "no output pad drives out_data\[0\]"
}
set input [$pad findITerm c2p]
set wire  [[$input getNet] getWire]
if {$wire eq "NULL"} {
  return -code error "the net at [$pad getName]/c2p is not routed"
}

# The strip runs 160 um from the pin into the pad cell, 8 um wide, where no
# wire of the net goes, so it reaches the driver only through the route above
# Metal2: 1,280 um2, or about 350 times the pad's gate area.
set box [$input getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set cell [$pad getBBox]
set inward_x [expr {([$cell xMin] + [$cell xMax]) / 2 - $x}]
set inward_y [expr {([$cell yMin] + [$cell yMax]) / 2 - $y}]
set length [expr {160 * [$block getDefUnits]}]
set half   [expr {4 * [$block getDefUnits]}]
if {abs($inward_x) > abs($inward_y)} {
  set sign [expr {$inward_x > 0 ? 1 : -1}]
  set rect [list [expr {min(0, $sign * $length)}] [expr {-$half}] [expr {max(0, $sign * $length)}] $half]
} else {
  set sign [expr {$inward_y > 0 ? 1 : -1}]
  set rect [list [expr {-$half}] [expr {min(0, $sign * $length)}] $half [expr {max(0, $sign * $length)}]]
}

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $metal2 ROUTED
$encoder addPoint $x $y
$encoder addRect {*}$rect
$encoder end
