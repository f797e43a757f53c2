# ==============================================================================
# netlist.tcl : ECO 1 connection edits on the final database
# ==============================================================================

# Release 1.1 writes a truncated header's counts as 0. In the synthesized
# netlist each of the eight count bits of the header word reaches the
# derandomizer's write register through one gate:
#
#   dr_din[k] = o21ai(A1 = !header[k-32], A2 = !(header_go & whole), B1 = nand(!header_go, pending))
#
# which passes header[k-32] only when the event is whole. With A2 = !header_go
# the register takes header_go ? header : pending, the ECO's function. The
# eight A2 pins share one buffer, whose input is moved to a spare inverter of
# header_go. The gates are found by query and checked one by one, so that a
# netlist of another shape stops the ECO instead of being edited.

source [file join [file dirname [info script]] hold_nets.tcl]

set eco_block [ord::get_db_block]
set enable_terms {}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# The instance and output term that drive a net, through buffers and delay
# cells; inverters are counted.
proc eco_source {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

proc eco_register {source} {
  lassign $source iterm inversions
  if {$iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    return ""
  }
  return [list [$inst getName] $inversions]
}

proc eco_fail {message} {
  utl::error FLW 980 "ECO 1: $message"
}

proc eco_register_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ------------------------------------------------------------------------------
# Count bits of the header word
# ------------------------------------------------------------------------------

set header_go [eco_register_name {u_core.u_engine.u_build.header_go$_DFF_PN0_}]

for {set bit 38} {$bit <= 45} {incr bit} {
  set header_bit [expr {$bit - 32}]
  if {$header_bit >= 10} {
    set count_register [eco_register_name "u_core.u_engine.u_build.pixel_count\[[expr {$header_bit - 10}]\]\$_DFFE_PN0P_"]
  } else {
    set count_register [eco_register_name "u_core.u_engine.u_build.strip_count\[[expr {$header_bit - 6}]\]\$_DFFE_PN0P_"]
  }
  set pending_register [eco_register_name "u_core.u_engine.u_pack.pending\[[expr {$bit + 128}]\]\$_DFF_PN0_"]
  set write_register [$eco_block findInst [eco_register_name "u_core.u_derand.dr_din\[$bit\]\$_DFF_PN0_"]]
  if {$write_register eq "NULL"} {
    eco_fail "no write register for bit $bit"
  }

  # The gate that drives the register's data pin
  lassign [eco_source [[$write_register findITerm D] getNet]] gate_output inversions
  if {$gate_output eq "" || $inversions != 0} {
    eco_fail "bit $bit: data pin not driven by a gate"
  }
  set gate [$gate_output getInst]
  if {![string match sg13g2_o21ai_* [[$gate getMaster] getName]]} {
    eco_fail "bit $bit: [$gate getName] is [[$gate getMaster] getName], not o21ai"
  }

  # Which OR input carries the inverted count bit
  set enable_pin ""
  foreach pin {A1 A2} {
    set source [eco_register [eco_source [[$gate findITerm $pin] getNet]]]
    if {$source eq [list $count_register 1]} {
      set count_pin $pin
    } else {
      set enable_pin $pin
    }
  }
  if {![info exists count_pin] || $enable_pin eq ""} {
    eco_fail "bit $bit: [$gate getName] has no inverted $count_register on A1 or A2"
  }
  unset count_pin

  # The nand on B1: the pending bit and !header_go
  lassign [eco_source [[$gate findITerm B1] getNet]] nand_output inversions
  if {$nand_output eq "" || $inversions != 0 || ![string match sg13g2_nand2_* [[[$nand_output getInst] getMaster] getName]]} {
    eco_fail "bit $bit: B1 of [$gate getName] is not a nand2"
  }
  set nand [$nand_output getInst]
  set select_net ""
  foreach pin {A B} {
    set net [[$nand findITerm $pin] getNet]
    set source [eco_register [eco_source $net]]
    if {$source eq [list $pending_register 0]} {
      set pending_found 1
    } elseif {[lindex $source 0] eq $header_go && [lindex $source 1] % 2 == 1} {
      set select_net $net
    }
  }
  if {![info exists pending_found] || $select_net eq ""} {
    eco_fail "bit $bit: [$nand getName] does not take $pending_register and !header_go"
  }
  unset pending_found

  lappend enable_terms [$gate findITerm $enable_pin]
}

# ------------------------------------------------------------------------------
# Shared enable buffer
# ------------------------------------------------------------------------------

set enable_nets [lsort -unique [lmap term $enable_terms {[$term getNet] getName}]]
if {[llength $enable_nets] != 1} {
  eco_fail "the eight enable pins lie on [llength $enable_nets] nets: $enable_nets"
}
set enable_net [$eco_block findNet [lindex $enable_nets 0]]
set loads  0
set buffer ""
foreach term [$enable_net getITerms] {
  if {[$term isOutputSignal]} {
    set buffer [$term getInst]
  } else {
    incr loads
  }
}
if {$loads != 8 || $buffer eq ""} {
  eco_fail "[$enable_net getName] has $loads loads and driver '$buffer', not a buffer and the eight enable pins"
}
if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
  eco_fail "[$enable_net getName] is driven by [[$buffer getMaster] getName], not a buffer"
}
set buffer_input [$buffer findITerm A]
set buffer_box [$buffer getBBox]
set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]

# ------------------------------------------------------------------------------
# Spare inverter and its header_go source
# ------------------------------------------------------------------------------

# Candidate sources are the nets that carry header_go itself, with room for
# one more load under the fanout limit of eight.
set sources {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set source [eco_register [eco_source $net]]
  if {[lindex $source 0] ne $header_go || [lindex $source 1] % 2 != 0} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] - 1 >= 8} {
    continue
  }
  lappend sources [list $net $pins]
}
if {![llength $sources]} {
  eco_fail "no header_go net has room for another load"
}

# Each free spare inverter with its shortest path from a source pin to the
# buffer, by Manhattan distance between cell centres
set candidates {}
foreach inst [$eco_block getInsts] {
  if {![regexp {^spare_\d+_inv\d$} [$inst getName]]} {
    continue
  }
  set spare_input [$inst findITerm A]
  if {[[$inst findITerm Y] getNet] ne "NULL" || ![string match spare_*_tie* [[$spare_input getNet] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set spare_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set spare_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set to_buffer [expr {abs($spare_x - $buffer_x) + abs($spare_y - $buffer_y)}]
  set best ""
  foreach candidate $sources {
    lassign $candidate net pins
    foreach pin $pins {
      set pin_box [[$pin getInst] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set length [expr {$to_buffer + abs($spare_x - $pin_x) + abs($spare_y - $pin_y)}]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $inst $net]
      }
    }
  }
  lappend candidates $best
}

# A spare output under another net's Metal1 or Metal2 wire has no access
# point, and routing to it would move that net too. The nearest spare whose
# output is clear is taken. Its own tie net is routed again anyway.
# Nets are sorted out by the boxes of their route guides first. A routed net
# without guides is always looked at shape by shape.
set wire_boxes {}
foreach net [$eco_block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set guides [$net getGuides]
  if {![llength $guides]} {
    lappend wire_boxes [list $net -inf -inf inf inf]
    continue
  }
  set box [[lindex $guides 0] getBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach guide $guides {
    set box [$guide getBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  lappend wire_boxes [list $net $x1 $y1 $x2 $y2]
}

proc eco_covering_net {iterm wire_boxes rerouted} {
  set margin 200
  set box [$iterm getBBox]
  set left   [expr {[$box xMin] - $margin}]
  set bottom [expr {[$box yMin] - $margin}]
  set right  [expr {[$box xMax] + $margin}]
  set top    [expr {[$box yMax] + $margin}]
  foreach entry $wire_boxes {
    lassign $entry net x1 y1 x2 y2
    if {[$net getName] eq $rerouted} {
      continue
    }
    if {$x1 > $right || $x2 < $left || $y1 > $top || $y2 < $bottom} {
      continue
    }
    foreach shape [::eco::wire_boxes [$net getWire]] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer in {Metal1 Via1 Metal2} && $x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        return [$net getName]
      }
    }
  }
  return ""
}

set best ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate length inst net
  set covering [eco_covering_net [$inst findITerm Y] $wire_boxes [[[$inst findITerm A] getNet] getName]]
  if {$covering eq ""} {
    set best $candidate
    break
  }
  utl::info FLW 983 "ECO 1: [$inst getName]/Y lies under $covering, not taken"
}
if {$best eq ""} {
  eco_fail "no free spare inverter with a clear output"
}
lassign $best length spare source_net

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set spare_input [$spare findITerm A]
set tie_net     [$spare_input getNet]
set old_net     [$buffer_input getNet]
set new_net     [odb::dbNet_create $eco_block eco1_header_go_n]

# The spare and its tie net are dont_touch, which forbids any connection
# change. The tie net keeps its other pins and is held again.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_input disconnect
$tie_net setDoNotTouch 1
$spare_input connect $source_net
[$spare findITerm Y] connect $new_net
$buffer_input disconnect
$buffer_input connect $new_net

set eco_changed_nets [list [$source_net getName] [$tie_net getName] [$old_net getName] [$new_net getName]]
set eco_spares [list [$spare getName]]

utl::info FLW 981 "ECO 1: [$spare getName] drives [$buffer getName]/A from [$source_net getName] (path [format %.1f [expr {$length / 1000.0}]] um); [$buffer getName]/A left [$old_net getName], [$spare getName]/A left [$tie_net getName]"
utl::info FLW 982 "ECO 1: nets changed [llength $eco_changed_nets] ($eco_changed_nets), spares used [llength $eco_spares]"
