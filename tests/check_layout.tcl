# ==============================================================================
# check_layout.tcl : utilization, decap and spare-cell targets
# ==============================================================================

# Run by openroad with ODB (a floorplan or final database) and STAGE
# (floorplan or final). DAMAGE may name a script that is sourced on the
# database before the checks, to show that they fail.

set failures 0
set checks   0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-16s %s" $name $detail]
  }
}

proc stop {detail} {
  puts [format "FAIL  %-16s %s" setup $detail]
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach variable {ODB STAGE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
if {$::env(STAGE) ni {floorplan final}} {
  stop "STAGE $::env(STAGE) is neither floorplan nor final"
}
if {![file readable $::env(ODB)]} {
  stop "$::env(ODB) cannot be read"
}
if {[catch {read_db $::env(ODB)} message]} {
  stop "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  stop "$::env(ODB) holds no block with rows"
}
set core [$block getCoreArea]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  if {[catch {source $::env(DAMAGE)} message]} {
    stop "damage script $::env(DAMAGE): $message"
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match BLOCK* [$master getType]]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]

if {$::env(STAGE) eq "floorplan"} {
  check utilization [expr {round($utilization) == 52}] \
    [format "%.2f%% starting, target 52%% (%s)" $utilization $figures]
  puts "$checks checks, $failures failed"
  exit [expr {$failures > 0}]
}

puts [format "INFO  %-16s %.2f%% final, fill and decap excluded (%s)" utilization $utilization $figures]

# ------------------------------------------------------------------------------
# Decap share of empty sites
# ------------------------------------------------------------------------------

# Rows are taken as a uniform stack, so that each cell maps to its rows by
# arithmetic. Sites under any other cell or macro are not empty. Sites under
# blockages that hold no cell count as empty.
set rows       [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base   [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set row_count  0
set row_sites  0
set rows_at    [dict create]
foreach row $rows {
  set offset [expr {[[$row getBBox] yMin] - $row_base}]
  if {$offset % $row_height != 0 || [[$row getSite] getHeight] != $row_height} {
    stop "row [$row getName] is off the uniform row stack"
  }
  dict lappend rows_at [expr {$offset / $row_height}] $row
  set row_count [expr {max($row_count, $offset / $row_height + 1)}]
  incr row_sites [$row getSiteCount]
}

set spans       [dict create]
set decap_sites 0
set fill_sites  0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set first  [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last   [expr {min($row_count - 1, ([$box yMax] - $row_base + $row_height - 1) / $row_height - 1)}]
  if {$last < $first} {
    continue
  }
  if {[string match sg13g2_decap* [$master getName]]} {
    incr decap_sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  } elseif {[string match sg13g2_fill* [$master getName]]} {
    incr fill_sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  } else {
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend spans $index [list [$box xMin] [$box xMax]]
    }
  }
}

set used_sites 0
dict for {index row_list} $rows_at {
  if {![dict exists $spans $index]} {
    continue
  }
  foreach row $row_list {
    set origin [[$row getBBox] xMin]
    set width  [[$row getSite] getWidth]
    set count  [$row getSiteCount]
    set ranges {}
    foreach span [dict get $spans $index] {
      lassign $span left right
      set from [expr {max(0, ($left - $origin) / $width)}]
      set to   [expr {min($count, ($right - $origin + $width - 1) / $width)}]
      if {$to > $from} {
        lappend ranges [list $from $to]
      }
    }
    set end 0
    foreach range [lsort -integer -index 0 $ranges] {
      lassign $range from to
      set from [expr {max($from, $end)}]
      if {$to > $from} {
        incr used_sites [expr {$to - $from}]
        set end $to
      }
    }
  }
}

set empty_sites [expr {$row_sites - $used_sites}]
if {$empty_sites <= 0} {
  check decap_share 0 "no empty sites found ($row_sites row sites, $used_sites under cells)"
} else {
  check decap_share [expr {2 * $decap_sites >= $empty_sites}] \
    [format "%.1f%% of %d empty sites hold decap, at least 50%% (fill %d, no cell %d)" \
       [expr {100.0 * $decap_sites / $empty_sites}] $empty_sites $fill_sites \
       [expr {$empty_sites - $decap_sites - $fill_sites}]]
}

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------

# A complete group holds two each of NAND2, NOR2 and INV, one MUX2, one BUF
# and two scan flops, all placed. Its place is the centre of its cells. The
# floorplan records the number of groups on the block.
set needed {nand2 2 nor2 2 inv 2 mux2 1 buf 1 sdfrbpq 2}
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}

set centres  {}
set complete {}
dict for {group insts} $members {
  set found [dict create]
  set whole 1
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach inst $insts {
    if {[regexp {^sg13g2_([a-z0-9]+?)_\d+$} [[$inst getMaster] getName] -> function]} {
      dict incr found $function
    }
    if {![$inst isPlaced]} {
      set whole 0
    }
    set box [$inst getBBox]
    set left   [expr {min($left, [$box xMin])}]
    set right  [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top    [expr {max($top, [$box yMax])}]
  }
  dict for {function count} $needed {
    if {![dict exists $found $function] || [dict get $found $function] < $count} {
      set whole 0
    }
  }
  if {$whole} {
    lappend centres [list $group [um [expr {($left + $right) / 2}]] [um [expr {($bottom + $top) / 2}]]]
    lappend complete [scan $group %d]
  }
}
set expected [odb::dbIntProperty_find $block spare_groups]
if {$expected eq "NULL"} {
  check spare_groups 0 "the block has no spare_groups property"
} else {
  set missing {}
  for {set group 0} {$group < [$expected getValue]} {incr group} {
    if {$group ni $complete} {
      lappend missing [format spare_%02d $group]
    }
  }
  check spare_groups [expr {[llength $missing] == 0}] \
    [format "%d of %d groups complete%s" [llength $centres] [$expected getValue] \
       [expr {[llength $missing] ? ", missing or incomplete: [join $missing {, }]" : ""}]]
}

# ------------------------------------------------------------------------------
# Spare distance
# ------------------------------------------------------------------------------

# Straight-line distance from the centre of each standard cell to the centre
# of the nearest complete group
set limit    250.0
set worst    -1.0
set where    ""
set cells    0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]] \
        || [string match *tap* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e12
  foreach centre $centres {
    lassign $centre group group_x group_y
    set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set where [format "%s at %.1f, %.1f" [$inst getName] $x $y]
  }
}
if {$cells == 0 || $unplaced > 0 || [llength $centres] == 0} {
  check spare_distance 0 "$cells placed and $unplaced unplaced standard cells, [llength $centres] complete groups"
} else {
  check spare_distance [expr {$worst <= $limit}] \
    [format "worst %.1f um, at most %.0f um, over %d cells (%s)" $worst $limit $cells $where]
}

# ------------------------------------------------------------------------------
# Spare inputs
# ------------------------------------------------------------------------------

# Every signal input of a spare cell is on a net driven by a tie cell alone.
# Spares that an ECO has taken into use are named in USED_SPARES and must
# drive a net.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  if {[catch {open $::env(USED_SPARES)} source]} {
    stop "USED_SPARES $::env(USED_SPARES) cannot be read"
  }
  set used [lsearch -all -inline -not [split [read $source] \n] {}]
  close $source
  foreach name $used {
    set inst [$block findInst $name]
    set driving 0
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          set driving 1
        }
      }
    }
    check spare_used $driving "$name [expr {$driving ? {drives a net} : {is not in use}}]"
  }
}
set inputs 0
set untied {}
dict for {group insts} $members {
  foreach inst $insts {
    if {[$inst getName] in $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr inputs
      set pin  [$inst getName]/[[$iterm getMTerm] getName]
      set net  [$iterm getNet]
      if {$net eq "NULL"} {
        lappend untied "$pin floating"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other getIoType] in {OUTPUT INOUT}} {
          lappend drivers [[[$other getInst] getMaster] getName]
        }
      }
      if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1 \
            || ![regexp {^sg13g2_tie(lo|hi)$} [lindex $drivers 0]]} {
        lappend untied "$pin on [$net getName]"
      }
    }
  }
}
if {$inputs == 0} {
  check spare_inputs 0 "no spare inputs found"
} else {
  check spare_inputs [expr {[llength $untied] == 0}] \
    [format "%d of %d spare inputs untied%s" [llength $untied] $inputs \
       [expr {[llength $untied] ? " ([join [lrange $untied 0 4] {, }])" : ""}]]
}

# ------------------------------------------------------------------------------
# Top layers
# ------------------------------------------------------------------------------

# Signals and clocks route on Metal1 to Metal5 only. The bond pads of the
# ports lie on TopMetal2 inside the pad cells, which are no wires, so only
# routed wires and vias of signal and clock nets count here.
if {$::env(STAGE) eq "final"} {
  set top_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}
  set nets_above {}
  set shapes_above 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set above 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$decoder getLayer] getName]]
      }
      if {[lindex $layers 0] in $top_layers || [lindex $layers end] in $top_layers} {
        incr above
      }
    }
    if {$above} {
      incr shapes_above $above
      lappend nets_above [$net getName]
    }
  }
  if {$routed == 0} {
    check top_layer 0 "no routed signal or clock net found"
  } else {
    check top_layer [expr {[llength $nets_above] == 0}] \
      [format "%d wire or via shapes above Metal5 on %d of %d routed signal and clock nets%s" \
         $shapes_above [llength $nets_above] $routed \
         [expr {[llength $nets_above] ? " ([join [lrange $nets_above 0 4] {, }])" : ""}]]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
