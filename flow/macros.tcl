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

set master      [[lindex $macros 0] getMaster]
set width       [::nufenen::um [$master getWidth]]
set height      [::nufenen::um [$master getHeight]]
set margin      40.0
set gap         40.0
set band        780.0
set dr_channel  80.0

# ------------------------------------------------------------------------------
# Latency buffer
# ------------------------------------------------------------------------------

# Pins lie on the macro's bottom edge. The south row is mirrored so that both
# rows face the band between them.
set north_row [expr {$margin + $height + $band}]
::nufenen::place_at [lindex $latency_buffer 0] $margin                         $margin    MX
::nufenen::place_at [lindex $latency_buffer 1] [expr {$margin + $width + $gap}] $margin    MX
::nufenen::place_at [lindex $latency_buffer 2] $margin                         $north_row R0
::nufenen::place_at [lindex $latency_buffer 3] [expr {$margin + $width + $gap}] $north_row R0

# ------------------------------------------------------------------------------
# Derandomizer
# ------------------------------------------------------------------------------

# The pair faces itself across its channel, centred on the band.
set dr_x     [expr {$margin + 2 * $width + $gap + $margin}]
set dr_y     [expr {$margin + $height + ($band - 2 * $height - $dr_channel) / 2}]
::nufenen::place_at [lindex $derandomizer 0] $dr_x $dr_y MX
::nufenen::place_at [lindex $derandomizer 1] $dr_x [expr {$dr_y + $height + $dr_channel}] R0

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

# The channels round the latency buffer carry the south lanes and the write
# data, so no cell is placed in them.
set block_right [expr {$core_x + $margin + 2 * $width + $gap}]
set block_top   [expr {$core_y + $north_row + $height}]
create_blockage -region [list $core_x $core_y [expr {$core_x + $margin}] $block_top]
create_blockage -region [list $core_x $core_y $block_right [expr {$core_y + $margin}]]
foreach row_y [list $margin $north_row] {
  set low [expr {$core_y + $row_y}]
  create_blockage -region [list [expr {$block_right - $width - $gap}] $low [expr {$block_right - $width}] [expr {$low + $height}]]
}

# Both derandomizer macros face their channel with 186 pins each, so its
# cells are held to half density to leave room for the wires at its mouths.
set lower [[lindex $derandomizer 0] getBBox]
set upper [[lindex $derandomizer 1] getBBox]
create_blockage -region [lmap v [list [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]] {::nufenen::um $v}] \
  -max_density 50

foreach inst $macros {
  set box [$inst getBBox]
  utl::info FLW 901 [format "%-28s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[::nufenen::um [$box xMin]] - $core_x}] [expr {[::nufenen::um [$box yMin]] - $core_y}]]
}
