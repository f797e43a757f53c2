# ==============================================================================
# spares_place.tcl : spare-cell groups in the reserved sites
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Group layout
# ------------------------------------------------------------------------------

# Instance, cell, row, first site and the tie cell that holds its inputs. A
# tie cell drives at most seven pins, below the fanout limit of eight.
set spare_cells {
  tie0  sg13g2_tielo      0  0  {}
  sdff0 sg13g2_sdfrbpq_1  0  4  tie0
  mux   sg13g2_mux2_1     0 39  tie1
  nand0 sg13g2_nand2_1    0 49  tie1
  nand1 sg13g2_nand2_1    0 53  tie1
  tie1  sg13g2_tielo      0 57  {}
  tie2  sg13g2_tielo      1  0  {}
  sdff1 sg13g2_sdfrbpq_1  1  4  tie2
  buf   sg13g2_buf_1      1 39  tie2
  inv0  sg13g2_inv_1      1 43  tie3
  inv1  sg13g2_inv_1      1 46  tie3
  nor0  sg13g2_nor2_1     1 49  tie3
  nor1  sg13g2_nor2_1     1 53  tie3
  tie3  sg13g2_tielo      1 57  {}
}

# ------------------------------------------------------------------------------
# Reserved sites
# ------------------------------------------------------------------------------

set spare_block [::nufenen::block]
set reserved {}
foreach blockage [$spare_block getBlockages] {
  set property [odb::dbIntProperty_find $blockage spare_group]
  if {$property ne "NULL"} {
    lappend reserved [list [$property getValue] $blockage]
  }
}
if {![llength $reserved]} {
  utl::error FLW 920 "no blockage carries the spare_group property"
}

set row_site    [[lindex [$spare_block getRows] 0] getSite]
set site_width  [$row_site getWidth]
set site_height [$row_site getHeight]
set row_orient  [dict create]
foreach row [$spare_block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

set spare_gates {}
set spare_nets  {}
set spare_count 0
foreach entry [lsort -integer -index 0 $reserved] {
  lassign $entry group blockage
  set box    [$blockage getBBox]
  set left   [$box xMin]
  set bottom [$box yMin]
  set right  [$box xMax]
  set top    [$box yMax]
  odb::dbBlockage_destroy $blockage
  set prefix [format spare_%02d $group]

  foreach {name cell row site tie} $spare_cells {
    set y [expr {$bottom + $row * $site_height}]
    if {![dict exists $row_orient $y]} {
      utl::error FLW 921 "$prefix has no row at y [::nufenen::um $y]"
    }
    set master [[ord::get_db] findMaster $cell]
    set x [expr {$left + $site * $site_width}]
    if {$x + [$master getWidth] > $right || $y + [$master getHeight] > $top} {
      utl::error FLW 922 "${prefix}_$name does not fit in its reserved sites"
    }
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr spare_count
    if {![string match tie* $name]} {
      continue
    }
    set net [odb::dbNet_create $spare_block ${prefix}_$name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend spare_nets ${prefix}_$name
  }

  # Every input goes to its tie cell, clock, reset and scan pins of the flops
  # included, so that no flop joins a clock tree.
  foreach {name cell row site tie} $spare_cells {
    if {$tie eq ""} {
      continue
    }
    set inst [$spare_block findInst ${prefix}_$name]
    set net  [$spare_block findNet ${prefix}_$tie]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    if {![string match sdff* $name]} {
      lappend spare_gates ${prefix}_$name
    }
  }
  foreach name {tie0 tie1 tie2 tie3} {
    lappend spare_gates ${prefix}_$name
  }
}

# ------------------------------------------------------------------------------
# Protection and supplies
# ------------------------------------------------------------------------------

# Flops stay free of dont_touch, which stops the clock tree builder (ODB-0370)
# if that ever runs again on this database.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
global_connect

check_placement -verbose
utl::info FLW 923 "spare groups [llength $reserved], cells $spare_count"
