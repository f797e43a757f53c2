# ==============================================================================
# report.tcl : placed timing, congestion and picture
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------

# Worst slack over every path group that ends at the clock
proc worst {delay scene args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return "-"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc negative_sum {delay scene} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [format %.2f $total]
}

set report $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report w]
puts $out [format "%-10s %12s %12s" clock "setup slow" "hold fast"]
foreach clock [all_clocks] {
  puts $out [format "%-10s %12s %12s" [get_name $clock] \
    [worst max slow -to $clock] [worst min fast -to $clock]]
}
puts $out ""
puts $out "setup TNS slow [negative_sum max slow] ns"
puts $out "hold TNS fast  [negative_sum min fast] ns"
close $out

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/3_place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  > $::env(REPORTS_DIR)/3_place_hold_paths.txt
::nufenen::path_groups $::env(REPORTS_DIR)/3_place_path_groups.txt slow 100

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# Ten rip-up rounds are enough for an estimate; a full run took over half an
# hour on this placement.
set congestion $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion

# The router writes the report only when congestion is left.
set cells    0
set overflow 0
if {[file exists $congestion]} {
  set in [open $congestion]
  while {[gets $in line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr cells
      incr overflow $amount
    }
  }
  close $in
  if {$cells == 0} {
    error "no overflow figure could be read from $congestion"
  }
}
set out [open $report a]
puts $out "global route: $cells congested gcells, total overflow $overflow"
close $out

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

gui::show "source [file join [file dirname [info script]] image.tcl]" false

puts [exec cat $report]
