# ==============================================================================
# clock_balance.tcl : core clock leaves balanced after the tree
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set balance_block [::nufenen::block]

# ------------------------------------------------------------------------------
# Buffer sizes and places below the tree
# ------------------------------------------------------------------------------

# The tree builder knows only sg13g2_buf_16, and run 14's first tree put
# 2,521 of them on the chip (113,000 um2), most below the gate copies.
# Legalization pushed many out of the crowded band into the channel east of
# the south latency-buffer row, where global routing then overflowed. A
# buffer that drives only clock pins of registers and latches takes
# sg13g2_buf_4 and moves to the centre of its pins, one that drives such
# buffers takes sg13g2_buf_8 and moves to the centre of theirs, and the tree
# is legalized again before it is measured.
proc ::nufenen::clock_loads {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}

proc ::nufenen::move_to_loads {inst loads} {
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set leaf_master   [[ord::get_db] findMaster sg13g2_buf_4]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaves {}
foreach inst [$balance_block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads [::nufenen::clock_loads $inst]
  if {![llength $loads]} {
    continue
  }
  set registers 1
  foreach iterm $loads {
    if {![regexp {^sg13g2_(sdf|df|dl)} [[[$iterm getInst] getMaster] getName]]} {
      set registers 0
      break
    }
  }
  if {$registers} {
    $inst swapMaster $leaf_master
    ::nufenen::move_to_loads $inst $loads
    lappend leaves $inst
  }
}
# ------------------------------------------------------------------------------
# Leaf merge
# ------------------------------------------------------------------------------

# The tree builder fills its leaf clusters to four registers on average. The
# registers below the leaves of each net are clustered again, eight at most
# within leaf_span um (width plus height), and the spare leaves go.
set leaf_span [::nufenen::dbu 260.0]
set leaves_by_net [dict create]
foreach leaf $leaves {
  set input [[$leaf findITerm A] getNet]
  dict lappend leaves_by_net [$input getName] $leaf
}
set removed_leaves 0
set kept_leaves {}
dict for {parent group} $leaves_by_net {
  set sinks {}
  foreach leaf $group {
    foreach iterm [::nufenen::clock_loads $leaf] {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [::nufenen::clusters $sinks 8 $leaf_span]
  if {[llength $clusters] >= [llength $group]} {
    lappend kept_leaves {*}$group
    continue
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach cluster $clusters leaf [lrange $group 0 [expr {[llength $clusters] - 1}]] {
    set net [[$leaf findITerm X] getNet]
    foreach sink $cluster {
      [lindex $sink 0] connect $net
    }
    ::nufenen::move_to_loads $leaf [lmap sink $cluster {lindex $sink 0}]
    lappend kept_leaves $leaf
  }
  foreach leaf [lrange $group [llength $clusters] end] {
    set net [[$leaf findITerm X] getNet]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed_leaves
  }
}
set leaves $kept_leaves
utl::info FLW 948 "clock leaves merged: [llength $leaves] kept, $removed_leaves removed"

# ------------------------------------------------------------------------------
# Fanout of the tree's buffers
# ------------------------------------------------------------------------------

# The builder gave the root buffer of some gated subtrees of up to 64
# registers more than eight leaves (13 on run 27's fetch_clk of g_unit[0]),
# over the Liberty fanout limit. Such a buffer's loads go to new
# sg13g2_buf_8 cells below it, eight at most each, by location.
set split_buffers 0
estimate_parasitics -placement
foreach inst [$balance_block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads [::nufenen::clock_loads $inst]
  if {[llength $loads] <= 8} {
    continue
  }
  set sinks [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set span [::nufenen::dbu 100000.0]
  foreach group [::nufenen::clusters $sinks 8 $span] {
    set pins [lmap sink $group {
      set iterm [lindex $sink 0]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    incr split_buffers
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -buffer_name clkbuf_split_$split_buffers -net_name clkbuf_split_net_$split_buffers
  }
}
utl::info FLW 949 "clock buffers added below buffers over eight loads: $split_buffers"

# A buffer that drives leaf buffers and register clock pins together keeps
# its size but moves to the centre of its loads too. Run 14 left one at the
# tree builder's branch point, 700 um from its loads, and the register on
# that net saw 178 ps of clock slew at the typical corner.
set branches 0
set mixed    0
foreach inst [$balance_block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} {
    continue
  }
  set loads [::nufenen::clock_loads $inst]
  if {![llength $loads]} {
    continue
  }
  set leaf_loads     0
  set register_loads 0
  foreach iterm $loads {
    if {[$iterm getInst] in $leaves} {
      incr leaf_loads
    } elseif {[regexp {^sg13g2_(sdf|df|dl)} [[[$iterm getInst] getMaster] getName]]} {
      incr register_loads
    }
  }
  if {$leaf_loads == [llength $loads]} {
    $inst swapMaster $branch_master
    ::nufenen::move_to_loads $inst $loads
    incr branches
  } elseif {$register_loads > 0 && $leaf_loads + $register_loads == [llength $loads]} {
    ::nufenen::move_to_loads $inst $loads
    incr mixed
  }
}
detailed_placement
utl::info FLW 944 "clock leaf buffers sized to sg13g2_buf_4: [llength $leaves], buffers above them to sg13g2_buf_8: $branches, buffers with leaves and registers moved: $mixed"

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
# Sinks hanging directly on a net share one chain in front of their own pins
# for each group of nearby sinks.
# Each chain is the gap, less a margin, filled from the largest cell down,
# with the cells' delays at the slow corner. A chain in front of sink pins
# ends in a buffer, since a delay cell driving clock pins breaks the slew
# limit. Three rounds on fresh arrivals make up for a round that falls short
# without pushing the latest sink later. Run 12 put the cells in front of a
# leaf net's driver without looking below it, which delayed whole subtrees
# and left a late tail.
set ::nufenen::delay_cells {
  0.65 sg13g2_dlygate4sd3_1
  0.42 sg13g2_dlygate4sd2_1
  0.27 sg13g2_dlygate4sd1_1
  0.15 sg13g2_buf_2
}
set ::nufenen::pin_driver       sg13g2_buf_4
set ::nufenen::pin_driver_delay 0.15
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
        lappend plan [list [expr {$gap - $margin}] [list $key] 0]
        set below [expr {$used + $gap - $margin}]
      }
      lappend plan {*}[plan_delays [$output getNet] $below]
    }
  }
  foreach group [direct_groups $direct] {
    set least inf
    foreach key $group {
      set least [expr {min($least, [dict get $gap_of_sink $key] - $used)}]
    }
    lappend plan [list [expr {$least - $margin}] $group 1]
  }
  return $plan
}

# Sink pins on one net, in groups that fit a square of group_span um. An
# upper tree level can carry sinks far apart, and one chain for all of them
# drove 723 um of wire from a sg13g2_buf_4 on run 17 (170 ps of clock-pin
# slew at the typical corner).
set ::nufenen::group_span 120.0

proc ::nufenen::direct_groups {keys} {
  variable group_span
  set located {}
  foreach key $keys {
    set inst [[::nufenen::block] findInst [file dirname $key]]
    lassign [$inst getLocation] x y
    lappend located [list $key [::nufenen::um $x] [::nufenen::um $y]]
  }
  set groups {}
  foreach entry [lsort -real -index 1 $located] {
    lassign $entry key x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] members x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $group_span && $ny1 - $ny0 <= $group_span} {
        lset groups $index [list [concat $members [list $key]] $nx0 $ny0 $nx1 $ny1]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $key] $x $y $x $y]
    }
  }
  return [lmap group $groups {lindex $group 0}]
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
    lassign $item gap names direct
    set pins [lmap name $names {sta::find_pin $name}]
    set cells [::nufenen::delay_chain $gap]
    if {$direct} {
      set cells [::nufenen::delay_chain [expr {$gap - $::nufenen::pin_driver_delay}]]
      lappend cells $::nufenen::pin_driver
    }
    foreach cell $cells {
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
