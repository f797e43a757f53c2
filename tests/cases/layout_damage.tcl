# ==============================================================================
# layout_damage.tcl : breaks layout targets to show the check fails
# ==============================================================================

set block [ord::get_db_block]

# one in ten standard cells removed from the floorplan
if {$::env(STAGE) eq "floorplan"} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 10 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  return
}

# three of every four decap cells removed
set count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]] && [incr count] % 4 != 0} {
    odb::dbInst_destroy $inst
  }
}

# spare group removed whose loss leaves a cell farthest from any group, with
# the upper right corner of its first flop standing in for its centre
set centres {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_sdff0$} [$inst getName] -> group]} {
    set box [$inst getBBox]
    lappend centres $group [$box xMax] [$box yMax]
  }
}
set loss [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]] \
        || [string match spare_* [$inst getName]]} {
    continue
  }
  set box    [$inst getBBox]
  set x      [$box xMin]
  set y      [$box yMin]
  set first  1e30
  set second 1e30
  foreach {group centre_x centre_y} $centres {
    set distance [expr {double($x - $centre_x) ** 2 + double($y - $centre_y) ** 2}]
    if {$distance < $first} {
      set second  $first
      set first   $distance
      set nearest $group
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![dict exists $loss $nearest] || [dict get $loss $nearest] < $second} {
    dict set loss $nearest $second
  }
}
set removed [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]

# Spare gates and tie nets are dont_touch, which ODB enforces on removal.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_${removed}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

# clock pin of one spare flop left floating
foreach inst [$block getInsts] {
  if {[string match spare_*_sdff0 [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}

# one signal net routed on TopMetal1 instead
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    set tech    [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    $encoder newPath [$tech findLayer TopMetal1] ROUTED
    $encoder addPoint 700000 700000
    $encoder addPoint 720000 700000
    $encoder end
    break
  }
}
