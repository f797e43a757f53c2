# ==============================================================================
# pad_straps.tcl : core supply straps to the north and south pads
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

# The core draws 52 mW at 1.2 V (run 13 estimate), 43 mA, and the straps are
# sized for 1.25 times that, 54 mA, which is 10.8 mA for each of the five
# pads of a net. The kit's average DC limits hold that share with margin even
# when one strap and its fewest ring cuts carry it alone:
#   TopMetal1   15 mA/um    10 um strap    150 mA
#   TopMetal2   16 mA/um    10 um strap    160 mA
#   TopVia2     10 mA/um2   6 cuts          49 mA
set strap_width  [::nufenen::dbu 10.0]
set strap_margin [::nufenen::dbu 2.0]

set strap_block [::nufenen::block]
set strap_tech  [[ord::get_db] getTech]
set strap_grid  [$strap_tech getManufacturingGrid]
set rail_layer  TopMetal1
set strap_layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc ::nufenen::box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Left edge in lo..hi nearest the preferred one, outside every open interval
# of the blocked list, or empty
proc ::nufenen::free_spot {lo hi preferred blocked} {
  set best {}
  foreach x [concat $preferred $lo $hi {*}$blocked] {
    if {$x < $lo || $x > $hi} {
      continue
    }
    set free 1
    foreach interval $blocked {
      lassign $interval from to
      if {$x > $from && $x < $to} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $preferred) < abs($best - $preferred))} {
      set best $x
    }
  }
  return $best
}

# TopVia2 arrays filling the overlap of two boxes. The cuts keep the cut
# spacing to every cut already placed. A strap that crosses a core stripe
# fills the room beside the stripe's own array and leaves that array alone.
proc ::nufenen::strap_via {swire box_a box_b} {
  variable via_cut
  variable via_pitch
  variable via_enclosure
  variable via_cuts
  lassign $box_a ax0 ay0 ax1 ay1
  lassign $box_b bx0 by0 bx1 by1
  set grid    [[[ord::get_db] getTech] getManufacturingGrid]
  set inset   [expr {max([dict get $via_enclosure bottom], [dict get $via_enclosure top]) + $grid}]
  set gap     [expr {$via_pitch - $via_cut}]
  set x0 [expr {(max($ax0, $bx0) + $inset + $grid - 1) / $grid * $grid}]
  set y0 [expr {(max($ay0, $by0) + $inset + $grid - 1) / $grid * $grid}]
  set x1 [expr {(min($ax1, $bx1) - $inset) / $grid * $grid}]
  set y1 [expr {(min($ay1, $by1) - $inset) / $grid * $grid}]
  set rows [expr {($y1 - $y0 + $gap) / $via_pitch}]

  # Room left by existing cuts
  set bands [list [list $x0 $x1]]
  foreach cut $via_cuts {
    lassign $cut cx0 cy0 cx1 cy1
    if {$cy1 + $gap <= $y0 || $cy0 - $gap >= $y1} {
      continue
    }
    set split {}
    foreach band $bands {
      lassign $band from to
      if {$cx1 + $gap <= $from || $cx0 - $gap >= $to} {
        lappend split $band
        continue
      }
      set left  [expr {($cx0 - $gap) / $grid * $grid}]
      set right [expr {($cx1 + $gap + $grid - 1) / $grid * $grid}]
      if {$left > $from} {
        lappend split [list $from $left]
      }
      if {$right < $to} {
        lappend split [list $right $to]
      }
    }
    set bands $split
  }

  set block [$swire getBlock]
  set tech  [[ord::get_db] getTech]
  set cuts  0
  foreach band $bands {
    lassign $band from to
    set columns [expr {($to - $from + $gap) / $via_pitch}]
    if {$columns < 1 || $rows < 1} {
      continue
    }
    set name pad_strap_via_${columns}x${rows}
    set via  [$block findVia $name]
    if {$via eq "NULL"} {
      set params [odb::dbViaParams]
      $params setBottomLayer       [$tech findLayer TopMetal1]
      $params setCutLayer          [$tech findLayer TopVia2]
      $params setTopLayer          [$tech findLayer TopMetal2]
      $params setXCutSize          $via_cut
      $params setYCutSize          $via_cut
      $params setXCutSpacing       $gap
      $params setYCutSpacing       $gap
      $params setXBottomEnclosure  [dict get $via_enclosure bottom]
      $params setYBottomEnclosure  [dict get $via_enclosure bottom]
      $params setXTopEnclosure     [dict get $via_enclosure top]
      $params setYTopEnclosure     [dict get $via_enclosure top]
      $params setNumCutCols        $columns
      $params setNumCutRows        $rows
      set via [odb::dbVia_create $block $name]
      $via setViaParams $params
    }

    # Centred on the grid without leaving the band
    set half_x [expr {($columns * $via_pitch - $gap) / 2}]
    set half_y [expr {($rows * $via_pitch - $gap) / 2}]
    set x [expr {$from + $half_x + ($to - $from - 2 * $half_x) / 2 / $grid * $grid}]
    set y [expr {$y0 + $half_y + ($y1 - $y0 - 2 * $half_y) / 2 / $grid * $grid}]
    odb::dbSBox_create $swire $via $x $y STRIPE
    lappend via_cuts [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
    incr cuts [expr {$columns * $rows}]
  }
  if {$cuts == 0} {
    utl::error FLW 971 "no room for a via in [::nufenen::um [expr {min($ax1, $bx1) - max($ax0, $bx0)}]] x [::nufenen::um [expr {min($ay1, $by1) - max($ay0, $by0)}]] um"
  }
  return $cuts
}

# ------------------------------------------------------------------------------
# Via rule
# ------------------------------------------------------------------------------

set via_rule [$strap_tech findViaGenerateRule viagen67]
for {set index 0} {$index < [$via_rule getViaLayerRuleCount]} {incr index} {
  set layer_rule [$via_rule getViaLayerRule $index]
  set layer_name [[$layer_rule getLayer] getName]
  if {[$layer_rule hasRect]} {
    set cut_box              [$layer_rule getRect]
    set ::nufenen::via_cut   [$cut_box dx]
    set ::nufenen::via_pitch [lindex [$layer_rule getSpacing] 0]
  } elseif {$layer_name eq "TopMetal1"} {
    dict set ::nufenen::via_enclosure bottom [lindex [$layer_rule getEnclosure] 0]
  } else {
    dict set ::nufenen::via_enclosure top [lindex [$layer_rule getEnclosure] 0]
  }
}

# ------------------------------------------------------------------------------
# Existing shapes
# ------------------------------------------------------------------------------

# Special wires on the top metals, as {net layer box}, and the TopVia2 cuts
set top_shapes {}
set ring_boxes {}
set ::nufenen::via_cuts {}
foreach net [$strap_block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lassign [$sbox getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "TopVia2"} {
            lassign [::nufenen::box_of $via_box] cx0 cy0 cx1 cy1
            lappend ::nufenen::via_cuts [list [expr {$via_x + $cx0}] [expr {$via_y + $cy0}] \
                                              [expr {$via_x + $cx1}] [expr {$via_y + $cy1}]]
          }
        }
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
        if {[$sbox getWireShapeType] eq "RING"} {
          lappend ring_boxes [list [$net getName] [lindex $layers 0] [::nufenen::box_of $sbox]]
        }
      }
      foreach layer $layers {
        if {$layer in $strap_layers} {
          lappend top_shapes [list [$net getName] $layer [::nufenen::box_of $sbox]]
        }
      }
    }
  }
}

# I/O cells beyond the core's lower and upper edges
set core [$strap_block getCoreArea]
set edge_pads(south) {}
set edge_pads(north) {}
foreach inst [$strap_block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    lappend edge_pads(south) $inst
  } elseif {[$box yMin] >= [$core yMax]} {
    lappend edge_pads(north) $inst
  }
}

# Pin shapes of those cells. Signal pins are kept clear in plan on every
# layer, supply pins of other nets by spacing on their own layer.
set signal_shapes {}
foreach edge {south north} {
  foreach inst $edge_pads($edge) {
    foreach iterm [$inst getITerms] {
      set net    [$iterm getNet]
      set signal [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$signal} {
          lappend signal_shapes [::nufenen::box_of $rect]
        } elseif {$net ne "NULL" && [$layer getName] in $strap_layers} {
          lappend top_shapes [list [$net getName] [$layer getName] [::nufenen::box_of $rect]]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

# Each I/O cell gets one strap for each net, as pdngen draws them on the east
# and west edges. The ring's outer net stays on the ring's own layer, while
# the inner net drops to the other top metal to pass under the outer ring.
# The strap ends on the pad's rail, or on a pin bar of its own layer where
# the cell has one (the VDD pad's TopMetal2 bar), because the rest of the
# cell is obstructed on the top metals. A strap on a pin bar gets no vias
# down to the rail. The cell joins bar and rail with TopVia2 cuts of its
# own, which the abstract does not show and a second array would collide
# with.
set supply_masters {sg13g2_IOPadVdd sg13g2_IOPadVss}
set strap_wires    {}
set drawn_shapes   {}

foreach edge {south north} {
  set outward [expr {$edge eq "south" ? -1 : 1}]
  set straps  0
  set cuts    0

  # Ring segments facing the pads
  foreach net_name {VDD VSS} {
    set segment($net_name) {}
    foreach ring $ring_boxes {
      lassign $ring name layer box
      lassign $box x0 y0 x1 y1
      if {$name ne $net_name || $x1 - $x0 <= $y1 - $y0} {
        continue
      }
      if {($edge eq "south" && $y1 <= [$core yMin]) || ($edge eq "north" && $y0 >= [$core yMax])} {
        set segment($net_name) [list $layer $box]
      }
    }
    if {$segment($net_name) eq ""} {
      utl::error FLW 972 "no $net_name ring segment along the $edge edge"
    }
  }
  set vdd_y [expr {[lindex $segment(VDD) 1 1] + [lindex $segment(VDD) 1 3]}]
  set vss_y [expr {[lindex $segment(VSS) 1 1] + [lindex $segment(VSS) 1 3]}]
  set outer_net [expr {($vdd_y - $vss_y) * $outward > 0 ? "VDD" : "VSS"}]

  foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $edge_pads($edge)] {
    set cell [::nufenen::box_of [$inst getBBox]]
    set cell_width [expr {[lindex $cell 2] - [lindex $cell 0]}]

    foreach net_name {VDD VSS} quarter {1 3} {
      lassign $segment($net_name) ring_layer ring_box
      set layer $ring_layer
      if {$net_name ne $outer_net} {
        set layer [lindex [lsearch -all -inline -not $strap_layers $ring_layer] 0]
      }

      # Rail and landing shape nearest the core
      set rail    {}
      set landing {}
      foreach shape $top_shapes {
        lassign $shape name shape_layer box
        if {$name ne $net_name || [lindex $box 0] < [lindex $cell 0] || [lindex $box 2] > [lindex $cell 2]
            || [lindex $box 1] < [lindex $cell 1] || [lindex $box 3] > [lindex $cell 3]} {
          continue
        }
        set depth [expr {$outward * ([lindex $box 1] + [lindex $box 3])}]
        if {$shape_layer eq $rail_layer && ($rail eq "" || $depth < $rail_depth)} {
          set rail       $box
          set rail_depth $depth
        }
        if {$shape_layer eq $layer && ($landing eq "" || $depth < $landing_depth)} {
          set landing       $box
          set landing_depth $depth
        }
      }
      if {$rail eq ""} {
        utl::error FLW 973 "[$inst getName] has no $net_name rail on $rail_layer"
      }
      set on_bar 1
      if {$landing eq "" || [lindex $landing 3] <= [lindex $rail 1] || [lindex $landing 1] >= [lindex $rail 3]} {
        set landing $rail
        set on_bar  0
      }

      if {$edge eq "south"} {
        set y0 [lindex $landing 1]
        set y1 [lindex $ring_box 3]
      } else {
        set y0 [lindex $ring_box 1]
        set y1 [lindex $landing 3]
      }

      # Clearance. Metal of the strap's own net may be overlapped or abutted,
      # since it merges with the strap, but any gap to it must be at least
      # the spacing.
      set spacing [[$strap_tech findLayer $layer] getSpacing]
      set blocked {}
      foreach shape $top_shapes {
        lassign $shape name shape_layer box
        lassign $box bx0 by0 bx1 by1
        if {$shape_layer ne $layer || $by1 + $spacing <= $y0 || $by0 - $spacing >= $y1} {
          continue
        }
        if {$name ne $net_name || $by1 < $y0 || $by0 > $y1} {
          lappend blocked [list [expr {$bx0 - $spacing - $strap_width}] [expr {$bx1 + $spacing}]]
        } else {
          lappend blocked [list [expr {$bx0 - $spacing - $strap_width}] [expr {$bx0 - $strap_width}]]
          lappend blocked [list $bx1 [expr {$bx1 + $spacing}]]
        }
      }
      foreach box [concat $signal_shapes $drawn_shapes] {
        lassign $box bx0 by0 bx1 by1
        if {$by1 + $spacing <= $y0 || $by0 - $spacing >= $y1} {
          continue
        }
        lappend blocked [list [expr {$bx0 - $spacing - $strap_width}] [expr {$bx1 + $spacing}]]
      }

      set preferred [expr {([lindex $cell 0] + $cell_width * $quarter / 4 - $strap_width / 2)
                           / $strap_grid * $strap_grid}]
      set x [::nufenen::free_spot \
        [expr {[lindex $landing 0] + $strap_margin}] \
        [expr {[lindex $landing 2] - $strap_margin - $strap_width}] \
        $preferred $blocked]
      if {$x eq ""} {
        if {[[$inst getMaster] getName] in $supply_masters} {
          utl::error FLW 974 "no clear place for a $net_name strap on [$inst getName]"
        }
        utl::warn FLW 975 "no clear place for a $net_name strap on [$inst getName]"
        continue
      }

      # Strap and vias
      if {![dict exists $strap_wires $net_name]} {
        dict set strap_wires $net_name [odb::dbSWire_create [$strap_block findNet $net_name] ROUTED]
      }
      set swire [dict get $strap_wires $net_name]
      set strap [list $x $y0 [expr {$x + $strap_width}] $y1]
      odb::dbSBox_create $swire [$strap_tech findLayer $layer] {*}$strap STRIPE
      lappend drawn_shapes $strap
      incr straps
      if {$layer ne $ring_layer} {
        incr cuts [::nufenen::strap_via $swire $strap $ring_box]
      }
      if {$layer ne $rail_layer && !$on_bar} {
        incr cuts [::nufenen::strap_via $swire $strap $rail]
      }
    }
  }

  utl::info FLW 970 "$edge edge: $straps supply straps to [llength $edge_pads($edge)] I/O cells, $cuts TopVia2 cuts"
}
