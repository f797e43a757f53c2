# ==============================================================================
# clock_gates.tcl : clock-gate copies beside their registers
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Each clock gate drives up to 300 registers spread over the band. Built as
# is, every gated net gets a tree of its own below the gate, three to five
# levels deep, and its registers end up 1 to 2 ns later than the ungated
# ones. The gate is copied instead, one copy for each cluster of at most 64
# registers within 600 um (width plus height), and the tree builder puts one
# buffer at each copy's output and leaf buffers of eight below it. The copies
# share the gate's clock, enable and test-enable nets, so they switch
# together. The kit's gate has drive 1 only, so no copy drives a register.
#
# Every copy's clock pin and the tree that reaches it switch in every cycle.
# Run 25's 655 gates and copies of clusters within 300 um took 8.3 mW in the
# tree's sg13g2_buf_16 levels and 1.3 mW in the gates, of the 13.5 mW clock
# network at the workload. Below a copy the tree switches only while the
# gate is enabled (0.5 mW in all). Beyond 600 um the clusters can take
# registers on both sides of the derandomizer pair, whose copy then lands
# between the macros, and a single buffer below the copy no longer reaches
# its leaves within the 300 um buffer distance.
set cluster_size 64

set cluster_span [::nufenen::dbu 600.0]

# A cluster can still hold registers on both sides of an SRAM within 600
# um: the derandomizer pair stands 421 um high with a 39 um channel, and
# run 47 had two mbist capture clusters with flops below u_dr_sram0 and
# above u_dr_sram1. Their copies were legalized off the macros' far side,
# and each drive-1 gate then drove a 450 um wire to the buffer at its
# registers, which made the routed skew at the slow corner 0.74 ns. Such a
# cluster is split at the macro, one copy for each side.
proc ::nufenen::split_at_macros {group boxes} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$bottom > $y_low && $top < $y_high && $left < $x_high && $right > $x_low} {
      set index 2
      set middle [expr {($bottom + $top) / 2}]
    } elseif {$left > $x_low && $right < $x_high && $bottom < $y_high && $top > $y_low} {
      set index 1
      set middle [expr {($left + $right) / 2}]
    } else {
      continue
    }
    set before {}
    set after {}
    foreach sink $group {
      if {[lindex $sink $index] < $middle} {
        lappend before $sink
      } else {
        lappend after $sink
      }
    }
    return [concat [split_at_macros $before $boxes] [split_at_macros $after $boxes]]
  }
  return [list $group]
}

set macro_boxes [lmap macro [::nufenen::instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  set box [$macro getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {[llength $macro_boxes] != 6} {
  utl::error FLW 939 "SRAM macros found: [llength $macro_boxes], not 6"
}

# ------------------------------------------------------------------------------
# Gates and their sinks
# ------------------------------------------------------------------------------

set gate_block  [::nufenen::block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates [::nufenen::instances_of sg13g2_slgcp_1]
if {![llength $gates]} {
  utl::error FLW 935 "no clock gate found"
}

set copies 0
set splits 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 936 "clock gate [$gate getName] drives no net"
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $iterm $x $y]
  }
  set groups {}
  foreach group [::nufenen::clusters $sinks $cluster_size $cluster_span] {
    set parts [::nufenen::split_at_macros $group $macro_boxes]
    incr splits [expr {[llength $parts] - 1}]
    lappend groups {*}$parts
  }

  # The first cluster stays on the gate itself, which moves to its centre.
  set number 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $gate_block $gate_master "[$gate getName]_copy$number"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $gate_block "[$output getName]_copy$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
  }
}
utl::info FLW 937 "clock gates [llength $gates], copies added $copies, of which $splits for clusters split at an SRAM"

# Each copy adds a load to its gate's enable and test-enable nets, so those
# are buffered before the tree is built.
#
# The image's read multiplexers (sg13g2_a22oi_1, five pins in 2.9 um) packed
# the band's east end to 0.2 pins per um2 in run 13, against 0.13 to 0.15
# elsewhere, and detailed routing did not converge there. Every legalization
# from here on keeps one free site on each side of them.
set_placement_padding -masters sg13g2_a22oi_1 -left 1 -right 1
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
