# ==============================================================================
# spares.tcl : placement blockages reserved for spare-cell groups
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

lassign [::nufenen::core_box] core_x core_y core_right core_top

# Two rows of 64 sites hold two each of NAND2, NOR2 and INV, one MUX2, one
# BUF, two scan flops and their tie cells.
set pitch        220.0
set group_width  [expr {64 * 0.48}]
set group_height [expr {2 * 3.78}]
set step_x       [expr {8 * 0.48}]
set step_y       3.78

# ------------------------------------------------------------------------------
# Obstacles
# ------------------------------------------------------------------------------

set obstacles {}
foreach inst [[::nufenen::block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend obstacles [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {::nufenen::um $v}]
  }
}
foreach blockage [[::nufenen::block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {::nufenen::um $v}]
}

proc ::nufenen::free {x y} {
  upvar 1 obstacles obstacles group_width w group_height h core_x cx core_y cy core_right cr core_top ct
  if {$x < $cx || $y < $cy || $x + $w > $cr || $y + $h > $ct} {
    return 0
  }
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x < $right && $x + $w > $left && $y < $top && $y + $h > $bottom} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Each grid point blocked by a macro, a halo or a channel moves to the nearest
# free position, searched ring by ring. Every blockage carries the property
# spare_group with its group number, by which spares_place.tcl finds it, and
# the block the number of groups, which the layout check expects.
set groups 0
set moved  0
for {set gy [expr {$core_y + $pitch / 2}]} {$gy < $core_top} {set gy [expr {$gy + $pitch}]} {
  for {set gx [expr {$core_x + $pitch / 2}]} {$gx < $core_right} {set gx [expr {$gx + $pitch}]} {
    set x0 [expr {$core_x + round(($gx - $group_width / 2 - $core_x) / 0.48) * 0.48}]
    set y0 [expr {$core_y + round(($gy - $group_height / 2 - $core_y) / 3.78) * 3.78}]
    set found {}
    for {set ring 0} {$ring < 80 && $found eq ""} {incr ring} {
      set best {}
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring} continue
          set x [expr {$x0 + $i * $step_x}]
          set y [expr {$y0 + $j * $step_y}]
          if {![::nufenen::free $x $y]} continue
          set distance [expr {hypot($x - $x0, $y - $y0)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
          }
        }
      }
      set found $best
    }
    if {$found eq ""} {
      error "no free place for the spare group at $gx $gy"
    }
    lassign $found distance x y
    if {$distance > 0} {
      incr moved
    }
    set blockage [create_blockage -region [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]]
    odb::dbIntProperty_create $blockage spare_group $groups
    lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
    incr groups
  }
}
odb::dbIntProperty_create [::nufenen::block] spare_groups $groups
utl::info FLW 905 "spare groups $groups, moved off macros and channels $moved"
