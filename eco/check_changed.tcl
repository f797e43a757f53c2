# ==============================================================================
# check_changed.tcl : held wiring and changed nets after an ECO route
# ==============================================================================

# Run by openroad with IN_ODB (before the route), OUT_ODB (after it) and NETS
# (the routed nets). DRC_MARGIN_UM widens the router's DRC box around them.

source [file join [file dirname [file normalize [info script]]] hold_nets.tcl]

set failures 0
set checks   0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-12s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-12s %s" $name $detail]
  }
}

proc examples {names} {
  set text [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

foreach variable {IN_ODB OUT_ODB NETS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    utl::error FLW 1130 "$variable is not set or cannot be read"
  }
}
set prefix [file rootname $::env(OUT_ODB)]
set margin [expr {[info exists ::env(DRC_MARGIN_UM)] ? $::env(DRC_MARGIN_UM) : 2.0}]

read_db $::env(OUT_ODB)
set block   [ord::get_db_block]
set changed [::eco::read_net_list $::env(NETS) $block]
foreach name $changed {
  set listed($name) 1
}

set before [odb::dbDatabase_create]
odb::read_db $before $::env(IN_ODB)
set original [[$before getChip] getBlock]

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set start [clock milliseconds]
set compared 0
set differ   {}
set missing  {}
foreach net [$original getNets] {
  set name [$net getName]
  if {[info exists listed($name)]} {
    continue
  }
  set after [$block findNet $name]
  if {$after eq "NULL"} {
    lappend missing $name
    continue
  }
  incr compared
  if {[::eco::wire_words [$net getWire]] ne [::eco::wire_words [$after getWire]]} {
    lappend differ $name
    continue
  }
  set shapes_before {}
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      lappend shapes_before [$box getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set shapes_after {}
  foreach special [$after getSWires] {
    foreach box [$special getWires] {
      lappend shapes_after [$box getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  if {$shapes_before ne $shapes_after} {
    lappend differ $name
  }
}
set added [expr {[llength [$block getNets]] - [llength [$original getNets]]}]
check "held wires" [expr {[llength $differ] == 0 && [llength $missing] == 0 && $added == 0}] \
  "$compared nets compared word for word ([::eco::seconds $start]), [llength $differ] differ ([examples $differ]),\
 [llength $missing] missing, $added added"

# Cells
set moved {}
foreach inst [$original getInsts] {
  set after [$block findInst [$inst getName]]
  if {$after eq "NULL" || [[$after getMaster] getName] ne [[$inst getMaster] getName]
      || [$after getLocation] ne [$inst getLocation] || [$after getOrient] ne [$inst getOrient]} {
    lappend moved [$inst getName]
  }
}
set added [expr {[llength [$block getInsts]] - [llength [$original getInsts]]}]
check "cells" [expr {[llength $moved] == 0 && $added == 0}] \
  "[llength [$original getInsts]] cells, [llength $moved] changed or missing ([examples $moved]), $added added"

# Fill
set fill_before [lmap fill [$original getFills] {
  set box [$fill getRect]
  list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set fill_after [lmap fill [$block getFills] {
  set box [$fill getRect]
  list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
check "fill" [expr {$fill_before eq $fill_after}] "[llength $fill_before] shapes before, [llength $fill_after] after"

odb::dbDatabase_destroy $before

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set open     {}
set loose    {}
set unrouted {}
set boxes    {}
set regions  {}
set grow [ord::microns_to_dbu $margin]
foreach name $changed {
  set net [$block findNet $name]
  lassign [::eco::open_terminals $net] terminals pieces
  foreach terminal $terminals {
    lappend open $name:$terminal
  }
  if {$pieces > 0} {
    lappend loose "$name ($pieces)"
  }
  set count [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$count > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
  set shapes 0
  if {[$net getWire] ne "NULL"} {
    set net_boxes [::eco::wire_boxes [$net getWire]]
    lappend boxes {*}$net_boxes
    lappend regions [list \
      [expr {[tcl::mathfunc::min {*}[lmap box $net_boxes {lindex $box 1}]] - $grow}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $net_boxes {lindex $box 2}]] - $grow}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $net_boxes {lindex $box 3}]] + $grow}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $net_boxes {lindex $box 4}]] + $grow}]]
    set shapes [llength [lsort -unique [lmap box $net_boxes {lindex $box 5}]]]
  }
  utl::info FLW 1131 [format "%-24s %4d terminals, %5d wire shapes" $name $count $shapes]
}
check "connected" [expr {[llength $open] == 0 && [llength $unrouted] == 0}] \
  "[llength $changed] nets, [llength $open] open terminals ([examples $open]), [llength $unrouted] unrouted ([examples $unrouted])"
check "loose wire" [expr {[llength $loose] == 0}] "[llength $loose] nets with wire that touches no terminal ([examples $loose])"

set antenna_nets {}
foreach name $changed {
  if {[check_antennas -net $name] > 0} {
    lappend antenna_nets $name
  }
}
check "antennas" [expr {[llength $antenna_nets] == 0}] "[llength $antenna_nets] nets over the ratio ([examples $antenna_nets])"

# The router's own checker on the routed database, in the box of each
# changed net. A marker between held nets alone was there before the route,
# because their wires are unchanged.
set start [clock milliseconds]
set drc_report ${prefix}_check_drc.rpt
set markers 0
set earlier 0
foreach region $regions {
  file delete $drc_report
  drt::check_drc -box $region -output_file $drc_report
  if {![file exists $drc_report]} {
    utl::error FLW 1132 "the router's check wrote no report $drc_report"
  }
  set source [open $drc_report]
  set text [read $source]
  close $source
  foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set ours 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
      if {[info exists listed($name)]} {
        set ours 1
      }
    }
    if {$ours} {
      incr markers
      puts "  marker: [string trim [string map {\n " " \t ""} $marker]]"
    } else {
      incr earlier
    }
  }
}
check "drc" [expr {$markers == 0}] \
  "[llength $regions] net boxes, $markers markers on the listed nets, $earlier between held nets only ([::eco::seconds $start])"

# The router does not see metal fill, so the new wires are measured against
# it here, at each layer's minimum spacing.
set close {}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set spacing [$layer getSpacing]
  set box [$fill getRect]
  foreach wire_box $boxes {
    lassign $wire_box name x1 y1 x2 y2
    if {$name eq [$layer getName] && $x1 < [$box xMax] + $spacing && $x2 > [$box xMin] - $spacing
        && $y1 < [$box yMax] + $spacing && $y2 > [$box yMin] - $spacing} {
      lappend close "[$layer getName] at ([ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]])"
      break
    }
  }
}
check "fill space" [expr {[llength $close] == 0}] "[llength $close] fill shapes closer than the minimum spacing ([examples $close])"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "[expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  utl::error FLW 1133 "$failures of $checks ECO route checks failed"
}
