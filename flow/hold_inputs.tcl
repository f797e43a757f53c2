# ==============================================================================
# hold_inputs.tcl : hold delay on input paths after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Inputs are timed at the pins with a minimum delay of 0, so data may change
# at the clock edge on the pad while the capturing register sees that edge
# only after the whole tree. The scan inputs drive the first flop of each
# chain straight from the pad, against a clock that comes through the core
# tree and a test clock multiplexer (2.3 ns at the fast corner after run 13's
# tree). Repair after the tree left these endpoints alone (RSZ-0064), so a
# chain of delay cells goes in front of each one, sized from its slack with
# the corners loaded, in rounds on fresh timing. Only endpoints whose worst
# hold path starts at an input port are touched. Their setup is left to the
# mode constraints. In the flow's constraints, where the fe registers also
# take clk through the test multiplexers, the crossing bound from clk_fe to
# clk_core (8.0 ns) covers these input paths and leaves them about 1 ns.
# In func and bist the same bound holds on the scan inputs of chains that
# start on a core flop, and the delay overruns it there (DR-32).

namespace eval ::nufenen {
  variable hold_target 0.10
}

# Endpoints with a hold miss whose worst path starts at an input port, with
# the miss in ns
proc ::nufenen::input_hold_misses {} {
  variable hold_target
  set misses [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_target -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      continue
    }
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set miss  [expr {$hold_target - $slack}]
    if {![dict exists $misses $end] || [dict get $misses $end] < $miss} {
      dict set misses $end $miss
    }
  }
  return $misses
}

set ::nufenen::hold_added 0
foreach round {1 2 3 4 5 6 7 8} {
  estimate_parasitics -placement
  set misses [::nufenen::input_hold_misses]
  if {[dict size $misses] == 0} {
    break
  }
  set worst [tcl::mathfunc::max {*}[dict values $misses]]
  utl::info FLW 950 [format "input hold round %d: %d endpoints, worst miss %.3f ns" \
    $round [dict size $misses] $worst]
  dict for {end miss} $misses {
    set pin [get_pins $end]
    # One cell for each 0.5 ns of miss (about the slow corner's delay of a
    # sg13g2_dlygate4sd3_1 on such a net), at least one; later rounds trim
    # with the smallest cell.
    set count [expr {min(max(1, int($miss / 0.5)), 6)}]
    set cell sg13g2_dlygate4sd3_1
    if {$miss < 0.35} {
      set cell sg13g2_dlygate4sd1_1
    }
    for {set i 0} {$i < $count} {incr i} {
      incr ::nufenen::hold_added
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name holdin_$::nufenen::hold_added -net_name holdin_net_$::nufenen::hold_added
    }
  }
  detailed_placement
}
estimate_parasitics -placement
set misses [::nufenen::input_hold_misses]
utl::info FLW 952 [format "input hold cells added: %d; %d input endpoints still below %.2f ns" \
  $::nufenen::hold_added [dict size $misses] $::nufenen::hold_target]
