# ==============================================================================
# place.tcl : scan chains, setup repair and placement checks
# ==============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] ties.tcl]

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The stock flow repairs setup only after the clock tree. Repair here too, so
# that the placed slack says what the RTL and floorplan can reach.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -max_passes 20
detailed_placement
optimize_mirroring

# Buffers from timing-driven placement and repair come after the power grid
# and are not yet on VDD and VSS.
global_connect

# ------------------------------------------------------------------------------
# Unconnected supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

check_placement -verbose

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# Scan enables are held by case analysis in every mode, and out_clk carries
# the forwarded clock itself, so those endpoints are expected.
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
}
set unexpected {}
foreach line [split $report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line]} {
    continue
  }
  if {[regexp {/SCE$} $line] || $line eq "out_clk"} {
    continue
  }
  lappend unexpected $line
}
if {[llength $unexpected] > 0} {
  puts [join $unexpected "\n"]
  error "[llength $unexpected] endpoints or registers are unconstrained or unclocked"
}
