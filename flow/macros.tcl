# ==============================================================================
# macros.tcl : SRAM placement, halos and routing channels
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

lassign [::nufenen::core_box] core_x core_y core_right core_top

set site_width 0.48
set row_height 3.78

# Positions from the core's lower left, on the site grid
proc ::nufenen::place_at {inst x y orientation} {
  upvar 1 core_x core_x core_y core_y site_width site_width row_height row_height
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------------------

set macros [::nufenen::instances_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set latency_buffer {}
set derandomizer   {}
foreach inst $macros {
  switch -glob -- [$inst getName] {
    *lb_sram* { lappend latency_buffer $inst }
    *dr_sram* { lappend derandomizer $inst }
  }
}
if {[llength $latency_buffer] != 4 || [llength $derandomizer] != 2} {
  error "expected four latency-buffer and two derandomizer macros"
}

set master  [[lindex $macros 0] getMaster]
set width   [::nufenen::um [$master getWidth]]
set height  [::nufenen::um [$master getHeight]]
set side    [expr {$core_top - $core_y}]
set margin  40.0
set gap     40.0

# ------------------------------------------------------------------------------
# Latency buffer
# ------------------------------------------------------------------------------

# Pins lie on the macro's bottom edge. The rows sit at the south and north
# edges of the core, the south row mirrored, so that both face the band
# between them. No logic lies beyond a row, because signals cannot cross a
# macro: it blocks Metal1 to Metal4, and Metal5 runs east-west only.
set north_row [expr {$side - $margin - $height}]
::nufenen::place_at [lindex $latency_buffer 0] $margin                         $margin    MX
::nufenen::place_at [lindex $latency_buffer 1] [expr {$margin + $width + $gap}] $margin    MX
::nufenen::place_at [lindex $latency_buffer 2] $margin                         $north_row R0
::nufenen::place_at [lindex $latency_buffer 3] [expr {$margin + $width + $gap}] $north_row R0

# ------------------------------------------------------------------------------
# Derandomizer
# ------------------------------------------------------------------------------

# The pair stands against the east edge, centred on the band, back to back,
# so that each macro's 186 pins face open logic area: the lower one's to the
# south and the upper one's to the north. A shared channel between facing pin
# edges overflowed in global routing. Standing at the edge rather than 40 um
# east of the band leaves the band's east end 72 um wider for the image read
# multiplexers and the row units, where detailed routing did not converge.
set band_middle [expr {($margin + $height + $north_row) / 2}]
set dr_x        [expr {$side - $margin - $width}]
set dr_lower    [expr {$band_middle - $gap / 2 - $height}]
set dr_upper    [expr {$band_middle + $gap / 2}]
::nufenen::place_at [lindex $derandomizer 0] $dr_x $dr_lower R0
::nufenen::place_at [lindex $derandomizer 1] $dr_x $dr_upper MX

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo 10.0

foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[::nufenen::um [$box xMin]] - $halo}] [expr {[::nufenen::um [$box yMin]] - $halo}] \
    [expr {[::nufenen::um [$box xMax]] + $halo}] [expr {[::nufenen::um [$box yMax]] + $halo}]]
}

# The margins and the middle gap of the latency buffer carry the lanes from
# the pads, and no pin faces them, so no cell is placed there.
set block_right [expr {$core_x + $margin + 2 * $width + $gap}]
create_blockage -region [list $core_x $core_y [expr {$core_x + $margin}] $core_top]
create_blockage -region [list $core_x $core_y $block_right [expr {$core_y + $margin}]]
create_blockage -region [list $core_x [expr {$core_top - $margin}] $block_right $core_top]
foreach row_y [list $margin $north_row] {
  set low [expr {$core_y + $row_y}]
  create_blockage -region [list [expr {$block_right - $width - $gap}] $low [expr {$block_right - $width}] [expr {$low + $height}]]
}

# Nothing faces the gap between the derandomizer macros, nor their east
# margin, either.
set lower [[lindex $derandomizer 0] getBBox]
set upper [[lindex $derandomizer 1] getBBox]
create_blockage -region [lmap v [list [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]] {::nufenen::um $v}]
create_blockage -region [list [::nufenen::um [$lower xMax]] [::nufenen::um [$lower yMin]] \
                              $core_right [::nufenen::um [$upper yMax]]]

foreach inst $macros {
  set box [$inst getBBox]
  utl::info FLW 901 [format "%-28s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[::nufenen::um [$box xMin]] - $core_x}] [expr {[::nufenen::um [$box yMin]] - $core_y}]]
}
