# ==============================================================================
# eco.tcl : timing repair on the routed database and a route of what it changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set modes   {func shift bist}
set corners {slow fast}

# ------------------------------------------------------------------------------
# Libraries, database and modes
# ------------------------------------------------------------------------------

foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb

# Each mode is read once for each corner, so that every scene has clocks of
# its own. Where two scenes share one mode, clk_out takes its latency
# through the out_clk register from one corner in both: on run 32's final
# database out_data[1] read +0.08 ns of setup at the slow corner with the
# fast corner loaded too, and +3.05 ns alone, as sign-off reads it.
# The mode constraints source each other by paths from the project folder.
set here [pwd]
cd $project
foreach mode $modes {
  foreach corner $corners {
    read_sdc -mode ${mode}_$corner constraints/$mode.sdc
  }
}
cd $here
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction as the sign-off run extracts, on a copy of the database in a
# session of its own (extract.tcl)
proc ::nufenen::extract {name} {
  set odb  [file join $::env(RESULTS_DIR) $name.odb]
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_db $odb
  set ::env(EXTRACT_ODB)  $odb
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::project flow extract.tcl] >& [file join $::env(LOG_DIR) $name.log]
  file delete $odb
  return $spef
}

# The kit's rules are nominal. As in sign-off, the slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, written as the
# SPEF's capacitance unit. On nominal wires run 17's worst setup path read
# +0.147 ns where sign-off found -0.277 ns.
set ::nufenen::corner_scale {slow 1.12 fast 0.88}

proc ::nufenen::read_corners {spef} {
  variable corner_scale
  variable opens
  set source [open $spef]
  set text [read $source]
  close $source
  set opens [open_nets $text]
  utl::info FLW 974 "[file tail $spef]: [llength $opens] nets whose pins the extracted wires do not join ($opens)"
  dict for {corner scale} $corner_scale {
    set scaled [file rootname $spef]_$corner.spef
    set count [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" corner_text]
    if {$count != 1} {
      error "$spef: no capacitance unit of 1 PF to scale"
    }
    set sink [open $scaled w]
    puts -nonewline $sink $corner_text
    close $sink
    read_spef -name $corner $scaled
  }
}

# Nets whose pins lie on more than one piece of extracted wire. The router
# breaks wires of nets that it was not asked to route: on run 36's stage,
# clknet_4_10__leaf_clk_core and two more clock trunk nets with the
# non-default rule came out of the first round in two pieces, without a
# router violation, and sign-off found them open.
proc ::nufenen::root {parents node} {
  upvar $parents parent
  while {[info exists parent($node)]} {
    set node $parent($node)
  }
  return $node
}

proc ::nufenen::open_nets {text} {
  set opens {}
  set net ""
  set section ""
  foreach line [split $text \n] {
    switch -glob -- $line {
      "\\*NAME_MAP*" { set section names; continue }
      "\\*PORTS*"    { set section ""; continue }
      "\\*D_NET *" {
        set net [lindex $line 1]
        set section ""
        set pins {}
        array unset parent
        continue
      }
      "\\*CONN*" { set section conn; continue }
      "\\*CAP*"  { set section cap; continue }
      "\\*RES*"  { set section res; continue }
      "\\*END*" {
        set roots [dict create]
        foreach pin $pins {
          dict set roots [root parent $pin] 1
        }
        if {[dict size $roots] > 1} {
          lappend opens $net
        }
        set net ""
        continue
      }
    }
    if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      set names($index) [string map {\\ ""} $name]
    } elseif {$net eq ""} {
      continue
    } elseif {$section eq "conn" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
      lappend pins $pin
    } elseif {$section eq "res" && [llength $line] == 4} {
      set from [root parent [lindex $line 1]]
      set to   [root parent [lindex $line 2]]
      if {$from ne $to} {
        set parent($from) $to
      }
    }
  }
  set found {}
  foreach net $opens {
    if {![info exists names($net)]} {
      error "open net $net has no name in the SPEF's name map"
    }
    lappend found $names($net)
  }
  return $found
}

# One scene for each mode and corner, each on the extracted wires at its
# corner's capacitance
::nufenen::read_corners [::nufenen::extract 5_4_eco_before]
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $::env([string toupper $corner]_LIB_FILES) \
      -spef $corner
  }
}

# Constraint commands apply to the mode of the command scene. set_mode leaves
# that scene where the last read_sdc put it, so until run 20 func and shift
# were timed here with ideal clocks: on run 18's route func read +0.048 ns
# of setup where sign-off found -0.188 ns (DR-71).
proc ::nufenen::command_scene {scene} {
  sta::set_cmd_scene [sta::find_scene $scene]
  if {[sta::cmd_mode_name] ne $scene} {
    error "command mode is [sta::cmd_mode_name], not $scene"
  }
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    lappend scenes ${mode}_$corner
  }
}

# The board's loads and input slews of a mode's constraints reach its scene
# only when they are set again with the scene in command. Read with the
# mode alone, the output pads drove no load: spi_miso read +7.12 ns of
# shift setup on run 32's final database, where sign-off reads +6.04 ns.
proc ::nufenen::board_constraints {file} {
  set source [open $::project/$file]
  set lines [split [read $source] \n]
  close $source
  set count 0
  foreach line $lines {
    if {[regexp {^source\s+(\S+)} $line -> inner]} {
      incr count [board_constraints $inner]
    } elseif {[regexp {^(set_load|set_input_transition)\s} $line]} {
      uplevel #0 $line
      incr count
    }
  }
  return $count
}

foreach mode $modes {
  foreach corner $corners {
    ::nufenen::command_scene ${mode}_$corner
    set_propagated_clock [all_clocks]
    if {[::nufenen::board_constraints constraints/$mode.sdc] == 0} {
      error "no board load or input slew in the constraints of $mode"
    }
  }
}

# Wire resistance and capacitance for the nets that repair changes, set once
# every scene exists
source $::env(PLATFORM_DIR)/setRC.tcl

proc ::nufenen::eco_report {label} {
  foreach scene [lsort $::scenes] {
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    utl::info FLW 970 [format "%-14s %-10s setup %8.3f ns  hold %8.3f ns" $label $scene $setup $hold]
  }
  utl::info FLW 971 [format "%-14s slew misses %d, capacitance misses %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
::nufenen::eco_report "routed"

# Worst setup at the slow corner and hold at the fast corner over the modes
proc ::nufenen::worst {check} {
  set worst 1e9
  foreach mode $::modes {
    if {$check eq "setup"} {
      set slack [sta::worst_slack -max -scene ${mode}_slow]
    } else {
      set slack [sta::worst_slack -min -scene ${mode}_fast]
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# Fanout is reported, not repaired. The flow repaired it at placement and on
# the global routes, before any antenna diode existed, and sign-off counts
# no diode as a load; the timer does, and on run 17's route 15 signal nets
# carried more than 8 loads, each of them 8 or fewer without its diodes
# (DR-70). A net over 8 loads without its diodes is a real miss.
set fanout_misses 0
set diode_nets 0
foreach net [[::nufenen::block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    }
  }
  if {$loads - $diodes > 8} {
    incr fanout_misses
    utl::warn FLW 977 "[$net getName]: [expr {$loads - $diodes}] loads without diodes, over the limit of 8"
  } elseif {$loads > 8} {
    incr diode_nets
  }
}
utl::info FLW 978 "signal nets over 8 loads: $fanout_misses without their diodes, $diode_nets only with them"

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

# Every cell as it stands, and the pins of every net, to find what repair
# adds, resizes, moves or connects anew
proc ::nufenen::cell_states {} {
  set states [dict create]
  foreach inst [[::nufenen::block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

proc ::nufenen::net_pins {} {
  set pins [dict create]
  foreach net [[::nufenen::block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Routing layers and headroom as for the flow's global route. Without them
# the incremental route and the router take every layer, Metal1 included,
# and the router met 815,455 violations in its first round.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

global_route -start_incremental
set cells_before [::nufenen::cell_states]
set pins_before  [::nufenen::net_pins]

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

# The macro's slow Liberty allows its inputs 0.595 ns of slew and its
# outputs 64 fF. On run 18's route six inputs missed (lb_sram3 A_ADDR[1] at
# 0.838 ns, behind a hold delay cell and 91 fF of wire) and two outputs
# (lb_sram1 A_DOUT[9] at 81.9 fF, for 250 um of wire to two capture flops),
# and repair on global routes with 30% and 25% margin did not reach them.
# Here the pin gets a buffer of its own beside the macro, just outside its
# 10 um keep-out: an input whose slew at the slow corner is over 0.50 ns
# gets a sg13g2_buf_4 that drives only the pin, and an output whose loads
# lie more than 150 um from it gets a sg13g2_buf_8 that takes the whole
# load. Placed by rule, the buffers do not rest on the timer's view of the
# new nets (DR-74), and they are legalized with the other changed cells.
set macro_pins_buffered 0
set keep_out [::nufenen::dbu 12.0]
set blockages {}
foreach blockage [[::nufenen::block] getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc ::nufenen::blocked {x0 y0 x1 y1} {
  foreach box $::blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}
proc ::nufenen::buffer_macro_pin {iterm master_name} {
  set block [::nufenen::block]
  set macro [$iterm getInst]
  set master [[ord::get_db] findMaster $master_name]
  set mbox [$macro getBBox]
  set pbox [$iterm getBBox]
  set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  # The buffer goes outside the keep-out on the macro side the pin faces.
  set sides [list \
    [expr {$py - [$mbox yMin]}] south \
    [expr {[$mbox yMax] - $py}] north \
    [expr {$px - [$mbox xMin]}] west \
    [expr {[$mbox xMax] - $px}] east]
  set side [lindex [lsort -stride 2 -integer -index 0 $sides] 1]
  switch $side {
    south { set x [expr {$px - $width / 2}]; set y [expr {[$mbox yMin] - $::keep_out - $height}] }
    north { set x [expr {$px - $width / 2}]; set y [expr {[$mbox yMax] + $::keep_out}] }
    west  { set x [expr {[$mbox xMin] - $::keep_out - $width}]; set y [expr {$py - $height / 2}] }
    east  { set x [expr {[$mbox xMax] + $::keep_out}]; set y [expr {$py - $height / 2}] }
  }
  if {[::nufenen::blocked $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
    utl::warn FLW 982 "[$macro getName]/[[$iterm getMTerm] getName]: no site beside the pin, not buffered"
    return 0
  }
  set net [$iterm getNet]
  set name "sram_buf_[incr ::macro_pins_buffered]"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$buffer findITerm A]
  set output [$buffer findITerm X]
  if {[$iterm isOutputSignal]} {
    # The macro drives only the buffer; the buffer takes every load.
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $new_net
      }
    }
    foreach bterm [$net getBTerms] {
      error "[$net getName] reaches a port, not buffered"
    }
    $input connect $net
    $output connect $new_net
  } else {
    # The buffer drives only the macro pin.
    $iterm disconnect
    $iterm connect $new_net
    $input connect $net
    $output connect $new_net
  }
  utl::info FLW 981 [format "%-32s %-14s %-5s %s" "[$macro getName]/[[$iterm getMTerm] getName]" \
    $master_name $side $name]
  return 1
}
set far [::nufenen::dbu 150.0]
set far_input [::nufenen::dbu 550.0]
foreach macro [::nufenen::instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[$macro getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      # Tie cells and nets driven from a port are left as they are. An input
      # driven from more than 550 um away is buffered whatever its slew
      # here: run 27's lb_sram1 A_DIN[19], 620 um from its sg13g2_buf_2,
      # passed at 0.50 ns in this view and read 0.620 ns in sign-off. On
      # run 27's route 21 of 534 macro inputs lie that far from their
      # drivers, and 140 beyond 300 um.
      if {[llength $pin] == 0} {
        continue
      }
      set driver [$net getFirstOutput]
      set distance 0
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found dx dy
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      }
      if {[get_property $pin slew_max] <= 0.50 && $distance <= $far_input} {
        continue
      }
      ::nufenen::buffer_macro_pin $iterm sg13g2_buf_4
    } elseif {[$iterm isOutputSignal]} {
      set pbox [$iterm getBBox]
      set reach 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set lbox [[$load getInst] getBBox]
        set lx [expr {([$lbox xMin] + [$lbox xMax]) / 2}]
        set ly [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
        set reach [expr {max($reach, abs($lx - [$pbox xMin]) + abs($ly - [$pbox yMin]))}]
      }
      if {$reach > $far} {
        ::nufenen::buffer_macro_pin $iterm sg13g2_buf_8
      }
    }
  }
}
utl::info FLW 983 "SRAM pins buffered: $macro_pins_buffered"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The input hold chains of hold_inputs.tcl are delay cells, which repair
# would otherwise take for slow buffers.
set_dont_touch [get_cells -quiet holdin_*]

# Design repair does not run here. A net that repair makes or splits has no
# parasitics until it is routed and extracted, and the timer falls back to
# wire-load models without wire (EST-0027): on run 18's route design repair
# put sg13g2_buf_1 cells in front of up to 242 fF of wire into the
# derandomizer's A_BIST_ADDR pins (DR-74). Slew and load are repaired on
# the global routes (flow/grt_repair.tcl); this stage resizes cells and
# adds hold buffers, for the same reason.
#
# Only what repair changes is routed again, so the rest of the route keeps
# the wires that repair has timed. Run 31 routed the whole chip again after
# the same repair and read fast hold from -0.006 to +0.088 ns across its
# variants, as the route moved clock leaf nets (DR-80). The margins cover
# the changed nets alone: 30 ps of setup over the goal and 16 ps of hold,
# with the SRAM guard of setup.tcl on top.
#
# Pins are not swapped. A swapped pin keeps the extracted wire of its old
# net, so the timer reads the swap as a gain that the route then takes back:
# with swaps, a stage trial on run 36's first route read +0.054, +0.065 and
# +0.065 ns after repair and -0.071, -0.099 and +0.065 ns after each route,
# with one swap in every round.
set setup_margin 0.06
set hold_margin  0.085
set setup_goal   0.030
set hold_goal    0.069

proc ::nufenen::repair {} {
  repair_timing -setup -setup_margin $::setup_margin -max_passes 6 -repair_tns 100 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning -skip_pin_swap
  foreach scene $::scenes {
    ::nufenen::command_scene $scene
    ::nufenen::sram_hold_guard 1
  }
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin -max_passes 6
  foreach scene $::scenes {
    ::nufenen::command_scene $scene
    ::nufenen::sram_hold_guard 0
  }
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Decap and fill fill every gap, so a changed cell finds room where they are
# taken out around it. The changed cells are legalized with every other cell
# locked, so that only they move. A hold buffer that repair puts at an SRAM
# pin sits inside the macro's 10 um halo and needs more room (DPL-0036 on
# run 18's route with 6 um taken out), hence the wider tries.
proc ::nufenen::free_sites {changed margin_um} {
  set margin [::nufenen::dbu $margin_um]
  set row_height [::nufenen::dbu 3.78]

  # Decap and fill cells by row, so that each changed cell looks at its own
  # rows only
  set rows [dict create]
  foreach inst [[::nufenen::block] getInsts] {
    if {![string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [expr {[$box yMin] / $row_height}] [list $inst [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }

  set freed 0
  set gone [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set row [expr {$y0 / $row_height - 1}]} {$row <= $y1 / $row_height + 1} {incr row} {
      if {![dict exists $rows $row]} {
        continue
      }
      foreach entry [dict get $rows $row] {
        lassign $entry other ox0 ox1 oy0 oy1
        if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 && $oy0 < $y1 && ![dict exists $gone $other]} {
          dict set gone $other 1
          odb::dbInst_destroy $other
          incr freed
        }
      }
    }
  }
  return $freed
}

proc ::nufenen::legalize {changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving $inst 1
  }
  set freed 0
  foreach margin_um {10.0 30.0 80.0} {
    incr freed [::nufenen::free_sites $changed $margin_um]
    set locked {}
    foreach inst [[::nufenen::block] getInsts] {
      if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed && ![catch {check_placement -verbose} message]} {
      utl::info FLW 972 "changed cells [llength $changed] legalized with $margin_um um freed around them, decap and fill cells taken out $freed"
      return
    }
    utl::warn FLW 984 "legalization with $margin_um um freed failed: $message"
  }
  error "changed cells could not be legalized"
}

# ------------------------------------------------------------------------------
# Route of the changed nets
# ------------------------------------------------------------------------------

# A net is routed again when its pins changed or a cell on it was added,
# resized or moved; every other wire stays.
proc ::nufenen::reroute_changed {changed pins_before} {
  set pins_after [::nufenen::net_pins]
  set nets [dict create]
  foreach name [dict keys $pins_after] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      dict set nets $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [[::nufenen::block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 973 "nets routed again: [dict size $nets]"
  global_route -end_incremental
  detailed_route {*}$::route_args
}

# Antenna rounds
#
# Decap fills every gap, so repair_antennas legalized run 30's diodes for
# place22709/A 57 to 180 um from the gate, and five rounds left it at 202.87
# against 200 on Metal2. Before each round the decap within 8 um of each
# cell with a gate over the ratio (of the whole outline for an SRAM pin) is
# taken out, so that the diode lands beside it. Fill cells close those sites
# after routing.
proc ::nufenen::antenna_gates {report} {
  set nets [check_antennas -report_file $report]
  set source [open $report]
  set gates {}
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/\S+} $line -> inst]} {
      set pin $inst
    } elseif {[string match *VIOLATED* $line] && $pin ni $gates} {
      lappend gates $pin
    }
  }
  close $source
  if {$nets > 0 && [llength $gates] == 0} {
    error "$report: $nets nets over the antenna ratio, but no gate read from the report"
  }
  return $gates
}


proc ::nufenen::antenna_rounds {} {
  set report $::env(REPORTS_DIR)/5_4_eco_antenna_round.log
  set freed 0
  foreach round {1 2 3 4 5 6 7 8} {
    set gates [::nufenen::antenna_gates $report]
    utl::info FLW 990 "antenna round $round: gates over the ratio [llength $gates] ($gates)"
    if {[llength $gates] == 0} {
      break
    }
    set margin [::nufenen::dbu 8.0]
    foreach name $gates {
      set box [[[::nufenen::block] findInst $name] getBBox]
      set x0 [expr {[$box xMin] - $margin}]
      set x1 [expr {[$box xMax] + $margin}]
      set y0 [expr {[$box yMin] - $margin}]
      set y1 [expr {[$box yMax] + $margin}]
      foreach inst [[::nufenen::block] getInsts] {
        if {![string match DECAP_* [$inst getName]]} {
          continue
        }
        set ibox [$inst getBBox]
        if {[$ibox xMax] > $x0 && [$ibox xMin] < $x1 && [$ibox yMax] > $y0 && [$ibox yMin] < $y1} {
          odb::dbInst_destroy $inst
          incr freed
        }
      }
    }
    repair_antennas
    detailed_route {*}$::route_args
  }
  utl::info FLW 991 "decap cells taken out beside gates over the antenna ratio: $freed"
}

# Gates near the antenna limit
#
# The GDS antenna check counts each cell's own pin metal in full, and on run
# 43 it read four gates at 200.0 to 201.3 against 200 that check_antennas
# put at 199.3 to 199.9; repair_antennas -ratio_margin changed nothing on
# the global routes of run 45. Each round therefore gives every gate within
# 10% of a limit a diode beside it, placed, legalized and routed with the
# round's other changes.
proc ::nufenen::margin_diodes {label} {
  set report $::env(REPORTS_DIR)/5_4_eco_antenna_margin.log
  check_antennas -verbose -report_file $report
  set source [open $report]
  set pins {}
  set pin ""
  set ratio ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+/\S+)} $line -> name]} {
      set pin $name
      set ratio ""
    } elseif {[regexp {^\s*(?:Partial|Cumulative) area ratio:\s+(\S+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+(\S+) \((?:Gate|Cumulative) area\)} $line -> limit]} {
      if {$ratio eq ""} {
        error "$report: a required ratio of $pin without its ratio"
      }
      if {$limit > 0 && $ratio >= 0.9 * $limit && $pin ni $pins} {
        lappend pins $pin
      }
      set ratio ""
    }
  }
  close $source
  set ::nufenen::diodes_taken [dict create]
  set reach [::nufenen::dbu $::nufenen::gate_diode_reach_um]
  set added {}
  foreach pin $pins {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [[::nufenen::block] findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [[::nufenen::block] findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$report: no instance $inst_name"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$report: no connected pin $pin"
    }
    if {[[$inst getMaster] isBlock]} {
      lassign [::nufenen::pin_diode_site $inst $iterm] x y
    } else {
      lassign [::nufenen::centre [$inst getBBox]] x y
    }
    if {![::nufenen::diode_near [$iterm getNet] $x $y $reach]} {
      set diode [::nufenen::new_diode [$iterm getNet] $x $y]
      dict set ::nufenen::diodes_taken [$diode getName] 1
      lappend added $diode
    }
  }
  utl::info FLW 997 "$label: gates within 10% of an antenna limit [llength $pins], diodes added [llength $added]"
  return $added
}

# Open nets
#
# A net that the extraction finds in pieces has its wires taken out and is
# routed again on its own, with the antenna rounds after it, twice at most.
# The round then judges its goals on the mended route.
proc ::nufenen::mend_opens {name} {
  foreach attempt {1 2} {
    if {[llength $::nufenen::opens] == 0} {
      return
    }
    global_route -start_incremental
    foreach net_name $::nufenen::opens {
      set net [[::nufenen::block] findNet $net_name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 975 "open nets routed again: $::nufenen::opens"
    global_route -end_incremental
    detailed_route {*}$::route_args
    ::nufenen::antenna_rounds
    ::nufenen::read_corners [::nufenen::extract ${name}_mend$attempt]
  }
  if {[llength $::nufenen::opens] > 0} {
    error "nets still open after two routes of their own: $::nufenen::opens"
  }
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Each round repairs on the extraction of the route as it stands, routes
# what it changed, mends the antennas and extracts again. A round that
# changes nothing, or leaves both goals met, ends the stage.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
foreach round {1 2 3 4} {
  if {$round > 1} {
    global_route -start_incremental
    set cells_before [::nufenen::cell_states]
    set pins_before  [::nufenen::net_pins]
  }
  ::nufenen::repair
  ::nufenen::eco_report "repaired $round"
  # The SRAM pin buffers and hold repair put new gates on the macros' nets,
  # and each gets its diode (macro_diodes.tcl), legalized and routed with
  # the round's other changes.
  ::nufenen::macro_diodes "round $round"
  ::nufenen::margin_diodes "round $round"

  set changed {}
  foreach inst [[::nufenen::block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
          [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  if {[llength $changed] == 0} {
    global_route -end_incremental
    utl::info FLW 992 "round $round changed no cell"
    break
  }
  ::nufenen::legalize $changed
  ::nufenen::reroute_changed $changed $pins_before
  ::nufenen::antenna_rounds

  ::nufenen::read_corners [::nufenen::extract 5_4_eco_round$round]
  ::nufenen::mend_opens 5_4_eco_round$round
  ::nufenen::eco_report "routed $round"
  if {[::nufenen::worst setup] >= $setup_goal && [::nufenen::worst hold] >= $hold_goal} {
    break
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
# A pin or gate whose diode legalization took out of reach is reported;
# the antenna check on the GDS (make check-antenna-gds) judges it.
if {[::nufenen::macro_diodes "after eco" 0] > 0} {
  utl::warn FLW 995 "SRAM pins or gates driven by SRAMs without a diode within reach"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# The database is written ahead of the extraction below, because extraction
# rebuilds every routed wire without the router's minimum-area patches.
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# The stage's own figures after its last route, one scene for each mode and
# corner as sign-off times them. make check-stage holds them to sign-off's.
::nufenen::read_corners [::nufenen::extract 5_4_eco_after]
::nufenen::eco_report "after eco"
if {[llength $::nufenen::opens] > 0} {
  error "the ECO leaves open nets: $::nufenen::opens"
}
