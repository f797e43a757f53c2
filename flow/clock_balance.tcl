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
# Trunk buffer at the pad
# ------------------------------------------------------------------------------

# The clk pad sits at the northeast corner, about 1,200 um from the tree's
# root buffers. Driving that wire from the pad's own output gave a 0.75 ns
# slew and 1.05 ns from pad to root output at the slow corner (run 12). A
# strong buffer just inside the core next to the pad takes the wire instead.
set pad_pin [[::nufenen::pad_of_port clk] findITerm p2c]
lassign [$pad_pin getAvgXY] found pad_x pad_y
lassign [::nufenen::core_box] core_x0 core_y0 core_x1 core_y1
set trunk_x [expr {min(max([::nufenen::um $pad_x], $core_x0 + 20.0), $core_x1 - 20.0)}]
set trunk_y [expr {min(max([::nufenen::um $pad_y], $core_y0 + 20.0), $core_y1 - 20.0)}]
estimate_parasitics -placement
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$pad_pin getNet] getName]] \
  -location [list $trunk_x $trunk_y] -buffer_name clk_trunk_pad -net_name clk_trunk_pad_net
utl::info FLW 943 [format "trunk buffer at %.1f %.1f um" $trunk_x $trunk_y]

# ------------------------------------------------------------------------------
# Arrival at each sink
# ------------------------------------------------------------------------------

# The core tree alone is balanced, so the scan clock muxes are set to their
# functional inputs for the measurement.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Nets of the core tree, from the clk pad through buffers, inverters, delay
# cells and clock gates, stopping at the scan clock muxes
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
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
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

# Sinks of the core tree and the latency of the rising transition at their
# clock pins, in ns from the clock edge that causes it. A register clocked on
# the falling edge (through an inverter) counts from the falling edge.
proc ::nufenen::sink_latencies {} {
  report_tns > /dev/null
  set tree [core_tree_nets]
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  set pins [all_registers -clock clk_core -clock_pins]
  foreach inst [[::nufenen::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet [$inst getName]/A_BIST_CLK] {
        lappend pins $pin
      }
    }
  }
  set latencies {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
      continue
    }
    set latency ""
    set paths [sta::Vertex_path_iterator [lindex [$pin vertices] 0] rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])\s+\(clock} [$path tag] -> name edge] \
          && $name eq "clk_core"} {
        set value [expr {[$path arrival] * 1e9 - ($edge eq "^" ? 0.0 : $half)}]
        if {$latency eq "" || $value > $latency} {
          set latency $value
        }
      }
    }
    $paths finish
    if {$latency ne ""} {
      lappend latencies [list $iterm $latency]
    }
  }
  return $latencies
}

# ------------------------------------------------------------------------------
# Delay cells in the tree
# ------------------------------------------------------------------------------

# Every sink is early by its gap to the latest sink. Delay goes in front of
# the highest tree cell whose whole subtree is early by at least the
# tolerance, so one chain serves every sink below it and no other sink moves.
# Sinks hanging directly on a net share one chain in front of their own pins.
# Each chain is the gap, less a margin, filled from the largest cell down.
# Three rounds on fresh arrivals make up for a round that falls short without
# pushing the latest sink later. Run 12 put the cells in front of a leaf
# net's driver without looking below it, which delayed whole subtrees and
# left a late tail.
set ::nufenen::delay_cells {
  0.80 sg13g2_dlygate4sd3_1
  0.50 sg13g2_dlygate4sd2_1
  0.30 sg13g2_dlygate4sd1_1
  0.15 sg13g2_buf_2
}
set ::nufenen::tolerance 0.20
set ::nufenen::margin    0.05

proc ::nufenen::delay_chain {gap} {
  variable delay_cells
  set chain {}
  foreach {delay cell} $delay_cells {
    while {$gap >= $delay} {
      lappend chain $cell
      set gap [expr {$gap - $delay}]
    }
  }
  return $chain
}

# Least gap of the sinks below each net, from the leaves up
proc ::nufenen::subtree_gap {net} {
  variable gap_of_sink
  variable gap_of_net
  set name [$net getName]
  if {[dict exists $gap_of_net $name]} {
    return [dict get $gap_of_net $name]
  }
  set least inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $gap_of_sink $key]} {
      set least [expr {min($least, [dict get $gap_of_sink $key])}]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set least [expr {min($least, [subtree_gap [$output getNet]])}]
        }
      }
    }
  }
  dict set gap_of_net $name $least
  return $least
}

# Chains to insert, from the root down: a list of {gap pin names}
proc ::nufenen::plan_delays {net used} {
  variable gap_of_sink
  variable tolerance
  variable margin
  set plan {}
  set direct {}
  set direct_gap inf
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key  "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $gap_of_sink $key]} {
      set gap [expr {[dict get $gap_of_sink $key] - $used}]
      if {$gap >= $tolerance} {
        lappend direct $key
        set direct_gap [expr {min($direct_gap, $gap)}]
      }
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set gap [expr {[subtree_gap [$output getNet]] - $used}]
      set below $used
      if {$gap >= $tolerance && $gap < inf} {
        lappend plan [list [expr {$gap - $margin}] [list $key]]
        set below [expr {$used + $gap - $margin}]
      }
      lappend plan {*}[plan_delays [$output getNet] $below]
    }
  }
  if {[llength $direct]} {
    lappend plan [list [expr {$direct_gap - $margin}] $direct]
  }
  return $plan
}

set added 0
foreach round {1 2 3} {
  set latencies [::nufenen::sink_latencies]
  set target [tcl::mathfunc::max {*}[lmap entry $latencies {lindex $entry 1}]]
  set early  [tcl::mathfunc::min {*}[lmap entry $latencies {lindex $entry 1}]]
  set ::nufenen::gap_of_sink [dict create]
  set ::nufenen::gap_of_net  [dict create]
  foreach entry $latencies {
    lassign $entry iterm latency
    dict set ::nufenen::gap_of_sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$target - $latency}]
  }
  set root [[[::nufenen::pad_of_port clk] findITerm p2c] getNet]
  set plan [::nufenen::plan_delays $root 0.0]
  set round_added 0
  foreach item $plan {
    lassign $item gap names
    set pins [lmap name $names {sta::find_pin $name}]
    foreach cell [::nufenen::delay_chain $gap] {
      incr added
      incr round_added
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -buffer_name clkdelay_$added -net_name clkdelay_net_$added
    }
  }
  utl::info FLW 941 [format "round %d: %d sinks, latency %.3f to %.3f ns, %d chains, %d cells" \
    $round [llength $latencies] $early $target [llength $plan] $round_added]
  if {$round_added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set latencies [lmap entry [::nufenen::sink_latencies] {lindex $entry 1}]
utl::info FLW 942 [format "delay cells added: %d; latency %.3f to %.3f ns" \
  $added [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

unset_case_analysis [get_ports test_mode]
