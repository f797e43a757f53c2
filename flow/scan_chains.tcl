# ==============================================================================
# scan_chains.tcl : scan chain stitching in placement order
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

namespace eval ::nufenen::scan {
  variable scan_ins  {fe_data[0] fe_data[13] fe_data[26] fe_data[39]}
  variable scan_outs {out_data[0] out_data[1] out_data[2] out_data[3]}
  variable bands_um  {15 20 25 30 40 50 60 80}
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

proc ::nufenen::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::nufenen::scan::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return [$iterm getNet]
}

proc ::nufenen::scan::core_net {port} {
  set pad [::nufenen::pad_of_port $port]
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad" && [[$iterm getMTerm] getSigType] eq "SIGNAL" &&
        [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "pad [$pad getName] of $port has no core-side net"
}

proc ::nufenen::scan::label {object} {
  return [string map {\\ {}} [$object getName]]
}

proc ::nufenen::scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::nufenen::scan::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net behind buffers
proc ::nufenen::scan::origin {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$source getInst] A]
  }
  return NULL
}

# Root and active edge of a register's clock. A root is the clk pad or a
# clock multiplexer that selects clk with test_mode.
proc ::nufenen::scan::clock_of {inst pin} {
  variable clock_net
  variable test_net
  set net [pin_net $inst $pin]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      error "[label $inst]/$pin: clock path is open"
    }
    if {$net eq $clock_net} {
      return [list clk [expr {$inverted ? "fall" : "rise"}]]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      error "[label $inst]/$pin: clock net [label $net] has no driver"
    }
    set cell   [$source getInst]
    set master [[$cell getMaster] getName]
    switch -glob -- $master {
      sg13g2_slgcp_* {
        set net [pin_net $cell CLK]
      }
      sg13g2_buf_* {
        set net [pin_net $cell A]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [pin_net $cell A]
      }
      sg13g2_mux2_* {
        if {[origin [pin_net $cell S]] ne $test_net || [origin [pin_net $cell A1]] ne $clock_net} {
          error "[label $inst]/$pin: multiplexer [label $cell] in the clock path is not a test clock select"
        }
        return [list [label $cell] [expr {$inverted ? "fall" : "rise"}]]
      }
      default {
        error "[label $inst]/$pin: cannot classify clock driver [label $cell] ($master)"
      }
    }
  }
}

# Driver of a data net behind buffers and inverters
proc ::nufenen::scan::data_source {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    set cell [$source getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]] &&
        ![string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [pin_net $cell A]
  }
  return NULL
}

# Serpentine order over horizontal bands. The start corner is the one nearest
# to the given point.
proc ::nufenen::scan::serpentine {points band from} {
  set best {}
  set best_cost {}
  foreach upward {1 0} {
    foreach eastward {1 0} {
      set rows [dict create]
      foreach point $points {
        set row [expr {[lindex $point 2] / $band}]
        dict lappend rows [expr {$upward ? $row : -$row}] $point
      }
      set order {}
      set east $eastward
      foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        lappend order {*}[expr {$east ? $sorted : [lreverse $sorted]}]
        set east [expr {!$east}]
      }
      set cost [distance $from [lrange [lindex $order 0] 1 2]]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $order
        set best_cost $cost
      }
    }
  }
  return $best
}

proc ::nufenen::scan::wire {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr total [distance [lrange [lindex $points [expr {$i - 1}]] 1 2] [lrange [lindex $points $i] 1 2]]
  }
  return $total
}

proc ::nufenen::scan::permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

proc ::nufenen::scan::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [::nufenen::block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# New cells start between their neighbours and are legalized afterwards.
proc ::nufenen::scan::place_near {inst a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set block [::nufenen::block]
set ::nufenen::scan::clock_net  [::nufenen::scan::core_net clk]
set ::nufenen::scan::test_net   [::nufenen::scan::core_net test_mode]
set scan_enable                 [::nufenen::scan::core_net scan_en]

# Each output lane is a small test_mode selection between its lane register
# and the scan input net. The scan side moves to the end of the chain, and
# the lane register itself ends the chain, so that the scan output takes the
# functional lane path and its timing.
set lanes {}
foreach scan_in $::nufenen::scan::scan_ins scan_out $::nufenen::scan::scan_outs {
  set in_net  [::nufenen::scan::core_net $scan_in]
  set out_net [::nufenen::scan::core_net $scan_out]
  set cone      {}
  set registers {}
  set front     [list [::nufenen::scan::driver $out_net]]
  for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach output $front {
      if {$output eq "NULL"} {
        error "no driver inside the lane logic of $scan_out"
      }
      set cell [$output getInst]
      if {[string match PAD* [[$cell getMaster] getType]]} {
        continue
      }
      if {[string match sg13g2_*df* [[$cell getMaster] getName]] ||
          [string match sg13g2_dl* [[$cell getMaster] getName]]} {
        lappend registers $cell
        continue
      }
      lappend cone $cell
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [::nufenen::scan::driver [$iterm getNet]]
        }
      }
    }
    set front [lsearch -all -inline -exact -not $next NULL]
  }
  set taps {}
  set selected 0
  foreach cell [lsort -unique $cone] {
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getNet] eq $in_net} {
        lappend taps $iterm
      }
      if {[::nufenen::scan::origin [$iterm getNet]] eq $::nufenen::scan::test_net} {
        set selected 1
      }
    }
  }
  if {[llength $taps] != 1 || !$selected} {
    error "cannot find the test_mode selection of $scan_in onto $scan_out ([llength $taps] pins on the scan input)"
  }
  set tap [lindex $taps 0]

  # The scan side runs from the tap to the gate that merges it with the lane
  # register. It was placed near the scan input pad, and its cells must feed
  # nothing else.
  set side {}
  set pin  $tap
  while {1} {
    set cell   [$pin getInst]
    set merges 0
    set output NULL
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal] && $iterm ne $pin && [$iterm getNet] ne "NULL" &&
                [::nufenen::scan::origin [$iterm getNet]] ne $::nufenen::scan::test_net} {
        set merges 1
      }
    }
    if {$merges} {
      break
    }
    set loads {}
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
    }
    set inside [lmap iterm $loads {
      if {[$iterm getInst] ni $cone} continue
      set iterm
    }]
    if {[llength $inside] != 1} {
      error "[::nufenen::scan::label $cell] on the scan side of $scan_out feeds [llength $inside] pins of the lane logic"
    }
    if {[llength $loads] == 1} {
      lappend side $cell
    } else {
      # A buffer that repair put on the scan input net also feeds the
      # receiver. It stays, and the scan side starts behind it.
      set tap  [lindex $inside 0]
      set side {}
    }
    set pin [lindex $inside 0]
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != 1} {
    error "cannot find the one lane register behind $scan_out ([llength $registers] registers)"
  }
  lappend lanes [list $scan_in $scan_out $in_net $tap [lindex $registers 0] $cell $side]
}

# ------------------------------------------------------------------------------
# Registers and clock domains
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    if {[::nufenen::scan::origin [::nufenen::scan::pin_net $inst SCE]] ne $scan_enable} {
      error "clock gate [::nufenen::scan::label $inst] has its test enable off scan_en"
    }
  } elseif {[string match sg13g2_sdfrbpq_* $master]} {
    if {[::nufenen::scan::pin_net $inst SCD] ne "NULL" || [::nufenen::scan::pin_net $inst SCE] ne "NULL"} {
      error "[::nufenen::scan::label $inst] is already stitched"
    }
    lappend flops $inst
  } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] ||
            [string match sg13g2_lgcp* $master]} {
    error "[::nufenen::scan::label $inst] ($master) is a register or clock gate without scan"
  }
}
if {![llength $flops]} {
  error "no scan flops"
}

set domains [dict create]
foreach flop $flops {
  lassign [::nufenen::scan::clock_of $flop CLK] root edge
  set ::nufenen::scan::root($flop) $root
  set ::nufenen::scan::edge($flop) $edge
  dict lappend domains $root $flop
}

# Synchronizer stages. A first stage takes its D from a register of another
# root, or from a constant in a reset synchronizer. A second stage takes the
# first stage's Q.
set first_stages  {}
set second_stages {}
foreach flop $flops {
  set source [::nufenen::scan::data_source [::nufenen::scan::pin_net $flop D]]
  if {$source eq "NULL"} {
    continue
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master] ||
      ([string match sg13g2_sdfrbpq_* $master] && $::nufenen::scan::root($source) ne $::nufenen::scan::root($flop))} {
    lappend first_stages $flop
  }
}
foreach flop $flops {
  set source [::nufenen::scan::data_source [::nufenen::scan::pin_net $flop D]]
  if {$source ne "NULL" && $source in $first_stages} {
    lappend second_stages $flop
  }
}
foreach flop $first_stages {
  set ::nufenen::scan::stage($flop) first
}
foreach flop $second_stages {
  set ::nufenen::scan::stage($flop) second
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Every chain starts on front-end flops. Its scan input is a front-end lane,
# so in func the first path stays inside clk_fe and keeps that lane's input
# budget, while shift adds hold delay on it. Of the other roots the largest
# goes in the middle of one long sequence, so that every other root lies
# whole at one end of a chain and a chain changes root seldom.
set roots [lsort -dictionary [dict keys $domains]]
set front_roots [lsearch -all -inline -glob $roots *fe_clk*]
if {[llength $front_roots] != 1} {
  error "expected one front-end clock root, found [llength $front_roots]"
}
set front_root [lindex $front_roots 0]
set roots [lsearch -all -inline -exact -not $roots $front_root]
set largest [lindex $roots 0]
foreach root $roots {
  if {[llength [dict get $domains $root]] > [llength [dict get $domains $largest]]} {
    set largest $root
  }
}
set others [lsearch -all -inline -exact -not $roots $largest]
set half   [expr {([llength $others] + 1) / 2}]
set sequence_roots [concat [lrange $others 0 [expr {$half - 1}]] [list $largest] [lrange $others $half end]]

set lane_registers [lmap lane $lanes {lindex $lane 4}]
foreach register $lane_registers {
  if {[info exists ::nufenen::scan::stage($register)]} {
    error "lane register [::nufenen::scan::label $register] is a synchronizer stage"
  }
}

set core_y [[$block getCoreArea] yMin]

# Serpentine order of the given roots' flops, starting nearest to a point
proc ::nufenen::scan::root_order {domains roots lane_registers core_y last} {
  set sequence {}
  foreach root $roots {
    set points {}
    foreach flop [dict get $domains $root] {
      if {$flop in $lane_registers} {
        continue
      }
      lassign [center $flop] x y
      lappend points [list $flop $x [expr {$y - $core_y}]]
    }
    set best {}
    foreach band $::nufenen::scan::bands_um {
      set order [serpentine $points [::nufenen::dbu $band] $last]
      if {$best eq "" || [wire $order] < [wire $best]} {
        set best $order
      }
    }
    lappend sequence {*}$best
    set last [lrange [lindex $best end] 1 2]
  }
  return $sequence
}

# Four pieces of equal length
proc ::nufenen::scan::split_sequence {sequence chains} {
  set pieces {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {[llength $sequence] / $chains + ($chain < [llength $sequence] % $chains)}]
    lappend pieces [lmap point [lrange $sequence $start [expr {$start + $size - 1}]] {lindex $point 0}]
    incr start $size
  }
  return $pieces
}

set chains [llength $lanes]
set entry  [::nufenen::scan::center [::nufenen::pad_of_port [lindex $::nufenen::scan::scan_ins 0]]]
set front_sequence [::nufenen::scan::root_order $domains [list $front_root] $lane_registers $core_y $entry]
set last [lrange [lindex $front_sequence end] 1 2]
set sequence [::nufenen::scan::root_order $domains $sequence_roots $lane_registers $core_y $last]
set front_pieces [::nufenen::scan::split_sequence $front_sequence $chains]
set pieces       [::nufenen::scan::split_sequence $sequence $chains]

set indices {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend indices $chain
}

# The front-end pieces go to the lanes and directions that keep the wires
# from the scan inputs shortest.
set best_cost {}
foreach permutation [::nufenen::scan::permutations $indices] {
  for {set flips 0} {$flips < (1 << $chains)} {incr flips} {
    set cost 0
    foreach lane $lanes piece $permutation chain $indices {
      set order [lindex $front_pieces $piece]
      if {($flips >> $chain) & 1} {
        set order [lreverse $order]
      }
      set pad [::nufenen::scan::center [::nufenen::pad_of_port [lindex $lane 0]]]
      incr cost [::nufenen::scan::distance $pad [::nufenen::scan::center [lindex $order 0]]]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set front_assignment [list $permutation $flips]
    }
  }
}
lassign $front_assignment permutation flips
set front_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $front_pieces [lindex $permutation $chain]]
  if {($flips >> $chain) & 1} {
    set order [lreverse $order]
  }
  lappend front_orders $order
}

# The other pieces follow, each given to the chain and direction that keep
# the wires from the front-end piece and to the lane register shortest. A
# piece that ends in another root than its lane register needs one more
# lockup latch, so that direction is taken only if nothing else fits.
set detour [expr {10 * [::nufenen::dbu 10000]}]
set best_cost {}
foreach permutation [::nufenen::scan::permutations $indices] {
  for {set flips 0} {$flips < (1 << $chains)} {incr flips} {
    set cost 0
    foreach lane $lanes piece $permutation chain $indices {
      set order [lindex $pieces $piece]
      if {($flips >> $chain) & 1} {
        set order [lreverse $order]
      }
      set register [lindex $lane 4]
      incr cost [::nufenen::scan::distance [::nufenen::scan::center [lindex $front_orders $chain end]] \
                   [::nufenen::scan::center [lindex $order 0]]]
      incr cost [::nufenen::scan::distance [::nufenen::scan::center [lindex $order end]] \
                   [::nufenen::scan::center $register]]
      if {$::nufenen::scan::root([lindex $order end]) ne $::nufenen::scan::root($register)} {
        incr cost $detour
      }
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set assignment [list $permutation $flips]
    }
  }
}
lassign $assignment permutation flips
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $pieces [lindex $permutation $chain]]
  if {($flips >> $chain) & 1} {
    set order [lreverse $order]
  }
  set order [concat [lindex $front_orders $chain] $order]
  lappend order [lindex $lanes $chain 4]
  lappend orders $order
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set db            [ord::get_db]
set latch_master  [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]
if {$latch_master eq "NULL" || $tie_master eq "NULL"} {
  error "sg13g2_dllrq_1 or sg13g2_tiehi is not in the library"
}

# A lockup latch sits between rising-edge flops of two roots. It is clocked
# from the launching flop's own clock net and is transparent while that clock
# is low, so the data holds for half a cycle after the launching edge and
# either root may clock first. A falling-edge flop already gives that half
# cycle on both sides and needs no latch.
set lockups {}
set rows    {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $lanes $chain] scan_in scan_out in_net tap register merge side
  set order   [lindex $orders $chain]
  set net     $in_net
  set count   0
  set rising  0
  set length  [::nufenen::scan::distance [::nufenen::scan::center [::nufenen::pad_of_port $scan_in]] \
                 [::nufenen::scan::center [lindex $order 0]]]
  set previous {}
  foreach flop $order {
    if {$previous ne "" && $::nufenen::scan::edge($previous) eq "rise" &&
        $::nufenen::scan::edge($flop) eq "rise" &&
        $::nufenen::scan::root($previous) ne $::nufenen::scan::root($flop)} {
      set name "scan_lockup_${chain}_$count"
      if {[$block findInst $name] ne "NULL"} {
        error "$name exists already"
      }
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [::nufenen::scan::pin_net $previous CLK]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      ::nufenen::scan::place_near $latch $previous $flop
      ::nufenen::scan::place_near $tie $previous $flop
      lappend lockups [list $chain $name $previous $flop]
      incr count
    }
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect $scan_enable
    set net [::nufenen::scan::output_net $flop Q]
    if {$::nufenen::scan::edge($flop) eq "rise"} {
      incr rising
    }
    if {$previous ne ""} {
      incr length [::nufenen::scan::distance [::nufenen::scan::center $previous] [::nufenen::scan::center $flop]]
    }
    set previous $flop
  }
  $tap disconnect
  $tap connect $net
  foreach cell $side {
    $cell setLocation {*}[$merge getLocation]
    $cell setPlacementStatus PLACED
  }
  incr length [::nufenen::scan::distance [::nufenen::scan::center $previous] [::nufenen::scan::center [$tap getInst]]]
  lappend rows [list $chain $scan_in $scan_out [llength $order] $count $rising \
                  [expr {round([::nufenen::um $length])}] [lindex $order 0] [lindex $order end]]
}

# ------------------------------------------------------------------------------
# Chain check
# ------------------------------------------------------------------------------

# Each chain is walked back from its output lane, so that the netlist and not
# the intended order is checked.
set seen [dict create]
foreach lane $lanes order $orders {
  lassign $lane scan_in scan_out in_net tap
  set net  [$tap getNet]
  set walk {}
  while {$net ne $in_net} {
    set source [::nufenen::scan::driver $net]
    if {$source eq "NULL"} {
      error "chain to $scan_out is open at net [::nufenen::scan::label $net]"
    }
    set cell [$source getInst]
    switch -glob -- [[$cell getMaster] getName] {
      sg13g2_sdfrbpq_* {
        if {[::nufenen::scan::pin_net $cell SCE] ne $scan_enable} {
          error "[::nufenen::scan::label $cell] is off scan_en"
        }
        lappend walk $cell
        set net [::nufenen::scan::pin_net $cell SCD]
      }
      sg13g2_dllrq_1 {
        set net [::nufenen::scan::pin_net $cell D]
      }
      default {
        error "chain to $scan_out passes [::nufenen::scan::label $cell]"
      }
    }
    if {[llength $walk] > [llength $flops]} {
      error "chain to $scan_out loops"
    }
  }
  if {[lreverse $walk] ne $order} {
    error "chain from $scan_in to $scan_out does not follow the planned order"
  }
  foreach flop $walk {
    dict incr seen $flop
  }
}
if {[dict size $seen] != [llength $flops]} {
  error "[expr {[llength $flops] - [dict size $seen]}] flops are on no chain"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# scan_en now reaches every flop, so its net is buffered here and not first
# at global routing, after the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) scan_chains.rpt]
set out [open $report w]
puts $out "Scan chains stitched in placement order, shift clock clk"
puts $out ""
puts $out "Cycles counts the rising-edge flops. Lockup latches and falling-edge flops"
puts $out "add no shift cycle. Length is the Manhattan distance between cell centers."
puts $out ""
puts $out [format "%-5s  %-11s  %-11s  %5s  %7s  %6s  %9s  %s" \
  chain "scan in" "scan out" flops lockups cycles length_um "first / last"]
foreach row $rows {
  lassign $row chain scan_in scan_out count lockup_count rising length first tail
  puts $out [format "%-5s  %-11s  %-11s  %5d  %7d  %6d  %9d  %s / %s" $chain $scan_in $scan_out \
    $count $lockup_count $rising $length [::nufenen::scan::label $first] [::nufenen::scan::label $tail]]
}
puts $out ""
puts $out "Lockup latches"
foreach lockup $lockups {
  lassign $lockup chain name previous flop
  puts $out [format "  chain %d  %s  %s %s to %s %s" $chain $name \
    $::nufenen::scan::root($previous) [::nufenen::scan::label $previous] \
    $::nufenen::scan::root($flop) [::nufenen::scan::label $flop]]
}
puts $out ""
puts $out "Clock roots"
foreach root $roots {
  set counts [dict create rise 0 fall 0]
  foreach flop [dict get $domains $root] {
    dict incr counts $::nufenen::scan::edge($flop)
  }
  puts $out [format "  %-32s  rising %5d  falling %3d" $root [dict get $counts rise] [dict get $counts fall]]
}
puts $out ""
puts $out "Synchronizer stages: [llength $first_stages] flops with D from another root or a constant,"
puts $out "[llength $second_stages] flops behind them. Every chain ends on its lane register, none of these."
close $out

foreach row $rows {
  lassign $row chain scan_in scan_out count lockup_count rising length
  utl::info FLW 930 "scan chain $chain $scan_in to $scan_out: $count flops, $lockup_count lockups, $rising cycles, $length um"
}
