# ==============================================================================
# clock_balance.tcl : core clock leaves balanced after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set balance_block [::nufenen::block]

# ------------------------------------------------------------------------------
# Buffers below the gate copies
# ------------------------------------------------------------------------------

# Each gate copy drives at most eight registers close by, which it can drive
# directly. The tree builder still gives every gated net a tree of its own,
# so those buffers come out again.
proc ::nufenen::tree_below {net} {
  set buffers {}
  set leaves  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf* [$inst getName]]} {
      lappend buffers $inst
      lassign [tree_below [[$inst findITerm X] getNet]] more_buffers more_leaves
      lappend buffers {*}$more_buffers
      lappend leaves  {*}$more_leaves
    } else {
      lappend leaves $iterm
    }
  }
  return [list $buffers $leaves]
}

set removed 0
foreach gate [::nufenen::instances_of sg13g2_slgcp_1] {
  set net [[$gate findITerm GCLK] getNet]
  lassign [::nufenen::tree_below $net] buffers leaves
  if {![llength $buffers] || [llength $leaves] > 8} {
    continue
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  foreach leaf $leaves {
    $leaf connect $net
  }
}
utl::info FLW 940 "removed $removed clock buffers below gate copies"

# ------------------------------------------------------------------------------
# Arrival at each leaf
# ------------------------------------------------------------------------------

# The core tree alone is balanced, so the scan clock muxes are set to their
# functional inputs for the measurement.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Nets of the core tree, from the clk pad through buffers, delay cells and
# clock gates, stopping at the scan clock muxes
proc ::nufenen::core_tree_nets {} {
  set root [[[pad_of_port clk] findITerm p2c] getNet]
  set nets [list $root]
  set found [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Leaf nets of the core tree and the latest arrival at their registers
proc ::nufenen::leaf_arrivals {} {
  report_tns > /dev/null
  set tree [core_tree_nets]
  set arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![dict exists $tree [$net getName]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL"} {
      continue
    }
    dict lappend arrivals [$net getName] [$path arrival]
  }
  return $arrivals
}

# ------------------------------------------------------------------------------
# Delay on early leaves
# ------------------------------------------------------------------------------

# Ungated registers and the macros come out of the tree about one clock-gate
# delay ahead of the gated ones. A delay cell is put in front of each early
# leaf's driver, sized from the gap to the target and rounded down, in two
# rounds. The target is the 90th percentile of all leaf arrivals, so that
# delay cells do not overshoot towards the late tail, which is left as it
# is.
set delay_cells {
  0.80 sg13g2_dlygate4sd3_1
  0.50 sg13g2_dlygate4sd2_1
  0.30 sg13g2_dlygate4sd1_1
  0.15 sg13g2_buf_2
}
set added 0
foreach round {1 2} {
  set arrivals [::nufenen::leaf_arrivals]
  set all {}
  dict for {name values} $arrivals {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  set target [lindex $all [expr {int(0.90 * [llength $all])}]]
  utl::info FLW 941 [format "round %d: %d leaves, arrival %.3f to %.3f ns, target %.3f ns" $round \
    [dict size $arrivals] [expr {[lindex $all 0] * 1e9}] [expr {[lindex $all end] * 1e9}] [expr {$target * 1e9}]]
  dict for {name values} $arrivals {
    set early [expr {($target - [tcl::mathfunc::max {*}$values]) * 1e9}]
    if {$early < 0.2} {
      continue
    }
    set net    [$balance_block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set input  [expr {[string match sg13g2_slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set input_pin [sta::find_pin "[$driver getName]/$input"]
    foreach {delay cell} $delay_cells {
      if {$early >= $delay} {
        break
      }
    }
    incr added
    insert_buffer -buffer_cell $cell -load_pins [list $input_pin] \
      -buffer_name clkdelay_$added -net_name clkdelay_net_$added
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 942 "delay cells added in front of early clock leaves: $added"

unset_case_analysis [get_ports test_mode]
