# ==============================================================================
# cts.tcl : leaf balance, timing repair and trunk rule after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Balance and repair
# ------------------------------------------------------------------------------

# Clock wires are estimated with Metal4's resistance and capacitance from
# here on. The platform's clock values overstate the delay of the long nets,
# which route on Metal3 to Metal5, by up to 0.35 ns each, and the balance
# took that for skew. On run 15's layout at the slow corner they put the
# sinks 0.574 ns apart (range of extracted minus estimated latency), and
# Metal4 0.285 ns.
set_wire_rc -clock -layer Metal4

# Repair waits for the balanced leaves, so the flow's own repair after the
# tree is skipped (SKIP_CTS_REPAIR_TIMING) and run here.
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_mux_tap.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Trunk rule
# ------------------------------------------------------------------------------

# Long clock nets (the run from the clk pad to the tree root and the upper
# levels of the tree) get double width and double spacing on Metal3 to
# Metal5. The rule is applied after timing repair, since repair_timing can
# stop on nets that already carry a non-default rule.
set trunk_length 1000.0

create_ndr -name clock_trunk \
  -width   {Metal3:Metal5 0.40} \
  -spacing {Metal3:Metal5 0.42}
set rule [[::nufenen::block] findNonDefaultRule clock_trunk]

set trunk_nets {}
foreach net [[::nufenen::block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  if {$box eq "NULL"} {
    continue
  }
  set span [expr {[::nufenen::um [$box dx]] + [::nufenen::um [$box dy]]}]
  if {$span >= $trunk_length} {
    $net setNonDefaultRule $rule
    lappend trunk_nets [$net getName]
  }
}
utl::info FLW 910 "clock trunk rule on [llength $trunk_nets] nets of $trunk_length um or more"
if {[llength $trunk_nets] == 0} {
  error "no clock net took the trunk rule"
}

# ------------------------------------------------------------------------------
# Tree report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 4_cts_clocks.txt]
report_clock_min_period > $report
foreach scene {slow fast} {
  report_clock_latency -clock clk_core -scenes $scene >> $report
}
