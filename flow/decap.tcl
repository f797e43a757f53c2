# ==============================================================================
# decap.tcl : decoupling cells in the empty sites before detailed routing
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Decap
# ------------------------------------------------------------------------------

# filler_placement stops (DPL-0002) at any gap that decap_8 and decap_4 alone
# cannot fill exactly, so fill cells close each gap here and are removed
# again. What they held, at most three sites per gap, gets fill cells after
# routing.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

set decap_block [::nufenen::block]
set decap_sites 0
set gap_sites   0
foreach inst [$decap_block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set sites  [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  if {[string match sg13g2_fill* [$master getName]]} {
    incr gap_sites $sites
    odb::dbInst_destroy $inst
  } else {
    incr decap_sites $sites
  }
}

global_connect

# ------------------------------------------------------------------------------
# Share of empty sites
# ------------------------------------------------------------------------------

# Sites under hard blockages (macro halos, channels) get neither decap nor
# fill, and count as empty.
set row_sites 0
foreach row [$decap_block getRows] {
  incr row_sites [$row getSiteCount]
}
set used_sites 0
set macros     {}
foreach inst [$decap_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" && ![regexp {^sg13g2_(decap|fill)} [$master getName]]} {
    incr used_sites [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  }
}
foreach row [$decap_block getRows] {
  set row_box    [$row getBBox]
  set site_width [[$row getSite] getWidth]
  foreach macro $macros {
    set box   [$macro getBBox]
    set first [expr {(max([$box xMin], [$row_box xMin]) - [$row_box xMin]) / $site_width}]
    set last  [expr {(min([$box xMax], [$row_box xMax]) - [$row_box xMin] + $site_width - 1) / $site_width}]
    if {$last > $first && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      incr used_sites [expr {$last - $first}]
    }
  }
}
set empty_sites [expr {$row_sites - $used_sites}]
utl::info FLW 924 [format "decap %d of %d empty sites (%.1f%%), %d sites left to fill" \
  $decap_sites $empty_sites [expr {100.0 * $decap_sites / $empty_sites}] $gap_sites]
if {2 * $decap_sites < $empty_sites} {
  utl::warn FLW 925 "decap holds less than half of the empty sites"
}
