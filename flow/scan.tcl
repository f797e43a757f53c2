# ==============================================================================
# scan.tcl : scan-flop replacement and starting utilization
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Replaced here because scan_replace crashes on this kit once the power grid
# is built. The chains are stitched after placement.
set_dft_config -max_chains 4
scan_replace

# ------------------------------------------------------------------------------
# Flop count
# ------------------------------------------------------------------------------

set flops 0
set plain 0
foreach inst [[::nufenen::block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
utl::info FLW 902 "scan flops $flops, flops without scan $plain"
if {$plain > 0} {
  utl::warn FLW 903 "$plain flops were not replaced"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

lassign [::nufenen::core_box] core_x core_y core_right core_top
set core_area  [expr {($core_right - $core_x) * ($core_top - $core_y)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [[::nufenen::block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[::nufenen::um [$master getWidth]] * [::nufenen::um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 904 [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
