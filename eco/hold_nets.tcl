# ==============================================================================
# hold_nets.tcl : held wiring and wire checks for metal-only ECOs
# ==============================================================================

namespace eval ::eco {}

proc ::eco::seconds {start} {
  return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Net list
# ------------------------------------------------------------------------------

# One database net name a line. Blank lines and lines starting with # are
# skipped.
proc ::eco::read_net_list {path block} {
  if {![file readable $path]} {
    utl::error FLW 1101 "net list $path cannot be read"
  }
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set names {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1102 "$path: net $name is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      utl::error FLW 1103 "$path: net $name is a special or supply net"
    }
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    utl::error FLW 1104 "$path names no net"
  }
  return $names
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

# One iterator and one decoder serve every wire, because Tcl never frees the
# objects that their constructors return.
namespace eval ::eco {
  variable opcode
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode([set ::odb::dbWireDecoder_$name]) $name
  }
  variable paths   [odb::dbWirePathItr]
  variable path    [odb::dbWirePath]
  variable item    [odb::dbWirePathShape]
  variable decoder [odb::dbWireDecoder]
}

# The decoder returns a patch (RECT) only through reference arguments, which
# Tcl lacks. Its four offsets from the last point are the word at its index
# and the three operand words after it.
proc ::eco::patch {wire decoder} {
  set index [$decoder getJunctionId]
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# Each shape of a wire as {rect layer x1 y1 x2 y2} or {via via x y}, with the
# via a tech via or a block via. The path iterator gives segments and vias
# but skips patches, which a second pass with the decoder adds.
proc ::eco::wire_shapes {wire} {
  variable opcode
  variable paths
  variable path
  variable item
  variable decoder
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $item]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Patches
  $decoder begin $wire
  while {[set kind $opcode([$decoder next])] ne "END_DECODE"} {
    switch $kind {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [$decoder getLayer]
      }
      POINT {
        lassign [$decoder getPoint] x y
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y
      }
      VIA - TECH_VIA {
        set via [expr {$kind eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[$layer getName] eq [[$via getBottomLayer] getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      RECT {
        lassign [::eco::patch $wire $decoder] dx1 dy1 dx2 dy2
        lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $shapes
}

# Every layer box of a wire as {layer_name x1 y1 x2 y2 shape}, a via split
# into its layers under one shape number
proc ::eco::wire_boxes {wire} {
  set boxes {}
  set number 0
  foreach shape [::eco::wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      lappend boxes [list [$layer getName] $x1 $y1 $x2 $y2 $number]
    } else {
      lassign $shape kind via x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $number]
      }
    }
    incr number
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# A held net becomes a special net whose special wire repeats its wire shape
# by shape, so that the router neither moves it nor routes it. The router
# stretches a special rectangle of shape type NONE by half its width at both
# ends, as it would a path, which gave a false Metal2 spacing violation at a
# held jog on gcd. COREWIRE rectangles are taken as drawn. With keep set, the
# wire is detached and returned instead of destroyed.
proc ::eco::hold_net {net {keep 0}} {
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NULL
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [::eco::wire_shapes $wire] {
    if {[lindex $shape 0] eq "rect"} {
      lassign $shape kind layer x1 y1 x2 y2
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 COREWIRE
    } else {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y COREWIRE
    }
  }
  if {$keep} {
    $wire detach
    return $wire
  }
  odb::dbWire_destroy $wire
  return NULL
}

# The router does not see metal fill, so every fill shape is held on one
# special net of its own.
proc ::eco::hold_fill {block} {
  set fills [$block getFills]
  if {[llength $fills] == 0} {
    return 0
  }
  set net [odb::dbNet_create $block eco_held_fill]
  if {$net eq "NULL"} {
    utl::error FLW 1105 "the database already holds a net named eco_held_fill"
  }
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $special [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
  }
  return [llength $fills]
}

# ------------------------------------------------------------------------------
# Wire comparison
# ------------------------------------------------------------------------------

# Opcode and operand of every word of the wire, the database's own encoding
proc ::eco::wire_words {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set words {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}

# The wire with layers, vias and terminals by name, to compare wires of two
# databases whose object numbers may differ
proc ::eco::wire_text {wire} {
  variable opcode
  variable decoder
  if {$wire eq "NULL"} {
    return {}
  }
  set text {}
  $decoder begin $wire
  while {[set kind $opcode([$decoder next])] ne "END_DECODE"} {
    switch $kind {
      PATH {
        lappend text $kind [[$decoder getLayer] getName] [$decoder getWireType]
      }
      JUNCTION - SHORT - VWIRE {
        lappend text $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]
      }
      POINT {
        lappend text $kind {*}[$decoder getPoint]
      }
      POINT_EXT {
        lappend text $kind {*}[$decoder getPoint_ext]
      }
      VIA {
        lappend text $kind [[$decoder getVia] getName]
      }
      TECH_VIA {
        lappend text $kind [[$decoder getTechVia] getName]
      }
      RECT {
        lappend text $kind {*}[::eco::patch $wire $decoder]
      }
      ITERM {
        set iterm [$decoder getITerm]
        lappend text $kind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      BTERM {
        lappend text $kind [[$decoder getBTerm] getName]
      }
      RULE {
        set rule [$decoder getRule]
        lappend text $kind [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]
      }
    }
  }
  return $text
}

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

proc ::eco::root {node} {
  upvar 1 parent parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# Terminals of a net that its wire does not join to the first terminal, and
# the number of wire pieces that touch no terminal. Two boxes join when they
# overlap or abut on one layer, and a via joins its own layers.
proc ::eco::open_terminals {net} {
  set names {}
  set boxes {}
  foreach iterm [$net getITerms] {
    set node [llength $names]
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
    }
  }
  foreach bterm [$net getBTerms] {
    set node [llength $names]
    lappend names [$bterm getName]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
  }
  set terminals [llength $names]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [::eco::wire_boxes $wire] {
      lassign $box layer x1 y1 x2 y2 shape
      set node [expr {$terminals + $shape}]
      while {[llength $names] <= $node} {
        lappend names wire
      }
      lappend boxes [list $layer $x1 $y1 $x2 $y2 $node]
    }
  }
  for {set node 0} {$node < [llength $names]} {incr node} {
    set parent($node) $node
  }

  # Sweep in order of left edges
  set boxes [lsort -integer -index 1 $boxes]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $boxes $i] layer x1 y1 x2 y2 node
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $boxes $j] other_layer u1 v1 u2 v2 other
      if {$u1 > $x2} {
        break
      }
      if {$other_layer eq $layer && $v1 <= $y2 && $v2 >= $y1} {
        set parent([::eco::root $node]) [::eco::root $other]
      }
    }
  }

  set open {}
  set joined {}
  for {set node 0} {$node < $terminals} {incr node} {
    lappend joined [::eco::root $node]
    if {[::eco::root $node] != [::eco::root 0]} {
      lappend open [lindex $names $node]
    }
  }
  set loose {}
  for {set node $terminals} {$node < [llength $names]} {incr node} {
    set top [::eco::root $node]
    if {$top ni $joined} {
      lappend loose $top
    }
  }
  return [list $open [llength [lsort -unique $loose]]]
}
