# ==============================================================================
# eco.tcl : timing repair, SRAM pin buffers and a new route on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]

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

# The mode constraints source each other by paths from the project folder.
set here [pwd]
cd $project
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
cd $here
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction with the kit's pattern rules and its cut resistances, as the
# sign-off run extracts, so that repair sees the same wires.
proc ::nufenen::extract {name} {
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  return $spef
}

# The kit's rules are nominal. As in sign-off, the slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, written as the
# SPEF's capacitance unit. On nominal wires run 17's worst setup path read
# +0.147 ns where sign-off found -0.277 ns.
set ::nufenen::corner_scale {slow 1.12 fast 0.88}

proc ::nufenen::read_corners {spef} {
  variable corner_scale
  set source [open $spef]
  set text [read $source]
  close $source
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

# One scene for each mode and corner, each on the extracted wires at its
# corner's capacitance
::nufenen::read_corners [::nufenen::extract 5_4_eco_before]
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
  }
}

# Constraint commands apply to the mode of the command scene. set_mode leaves
# that scene where the last read_sdc put it (bist), so until run 20 func and
# shift were timed here with ideal clocks: on run 18's route func read
# +0.048 ns of setup where sign-off found -0.188 ns (DR-71).
proc ::nufenen::command_mode {mode} {
  sta::set_cmd_scene [sta::find_scene ${mode}_slow]
  if {[sta::cmd_mode_name] ne $mode} {
    error "command mode is [sta::cmd_mode_name], not $mode"
  }
}
foreach mode $modes {
  ::nufenen::command_mode $mode
  set_propagated_clock [all_clocks]
}

# Wire resistance and capacitance for the nets that repair changes, set once
# every scene exists
source $::env(PLATFORM_DIR)/setRC.tcl

proc ::nufenen::eco_report {label} {
  foreach scene [lsort [sta::scenes]] {
    if {$scene eq "default"} {
      continue
    }
    set setup [sta::worst_slack -max -scene $scene]
    set hold  [sta::worst_slack -min -scene $scene]
    utl::info FLW 970 [format "%-12s %-10s setup %8.3f ns  hold %8.3f ns" $label $scene $setup $hold]
  }
  utl::info FLW 971 [format "%-12s slew misses %d, capacitance misses %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
::nufenen::eco_report "routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell as it stands, to find what repair adds, resizes or moves
proc ::nufenen::cell_states {} {
  set states [dict create]
  foreach inst [[::nufenen::block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Routing layers and headroom as for the stage's global route. Without them
# the incremental route and the router take every layer, Metal1 included,
# and the router met 815,455 violations in its first round.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

global_route -start_incremental
set before [::nufenen::cell_states]

# The input hold chains of hold_inputs.tcl are delay cells, which repair
# would otherwise take for slow buffers.
set_dont_touch [get_cells -quiet holdin_*]
# Design repair does not run here. The extraction covers the routed nets
# only: a net that repair makes or splits has no parasitics, and the timer
# falls back to wire-load models without wire (EST-0027). Design repair
# therefore sized its buffers for pin loads alone: on run 18's route (run
# 20) it put sg13g2_buf_1 cells in front of up to 242 fF of wire into the
# derandomizer macros' A_BIST_ADDR pins (2.15 ns of slew against 0.595 ns)
# and of 110 fF into A_DIN pins, 22 SRAM pins over slew where the route had
# 6. Estimating every net from placement instead replaces the extraction of
# all of them (worst setup +0.309 ns against -0.188 ns extracted on that
# route). Slew and load are repaired on the global routes
# (flow/grt_repair.tcl); this stage resizes cells and adds hold buffers.
#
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

# Clock pins are held to 150 ps of slew at the typical corner, which is
# about 0.25 ns at the slow one. Design repair leaves clock nets alone, so a
# tree buffer whose pins come out over 0.20 ns at slow is upsized once. On
# run 17 two pins behind one sg13g2_buf_4 and 723 um of wire read 0.285 ns.
set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.20} {
    continue
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
    if {![dict exists $upsized $name] && [dict exists $upsize $master]} {
      replace_cell $cell [dict get $upsize $master]
      dict set upsized $name $master
    }
  }
}
utl::info FLW 974 "clock drivers upsized for clock-pin slew: [dict size $upsized]"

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

# Every wire is routed again below. After that route run 16 missed setup on
# 554 endpoints where its input had missed on 316, hence the margins.
# Setup repair resizes and swaps pins only, since a buffer or a clone would
# make a net without parasitics, as above.
repair_timing -setup -setup_margin 0.15 -max_passes 6 -repair_tns 100 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning
# Hold repair keeps the setup margin: on run 21's route setup repair reached
# +0.139 ns and the hold buffers after it took that to +0.032 ns. Its
# margin of 0.09 ns is 21 ps over the fast corner's goal, since register
# inputs lost up to 10 ps in run 27's route after this stage; SRAM inputs
# get the guard of setup.tcl on top.
foreach mode $modes {
  ::nufenen::command_mode $mode
  ::nufenen::sram_hold_guard 1
}
repair_timing -hold -hold_margin 0.09 -setup_margin 0.15 -max_passes 6
foreach mode $modes {
  ::nufenen::command_mode $mode
  ::nufenen::sram_hold_guard 0
}
::nufenen::eco_report "repaired"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# New and resized cells are legalized with every other cell locked, so that
# only they move.
set changed {}
foreach inst [[::nufenen::block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set placed [dict create]
foreach inst $changed {
  dict set placed [$inst getName] [$inst getLocation]
}
#
# Decap fills every gap wider than three sites, so a changed cell finds room
# only where decap is taken out. Taking out the decap around each changed
# cell was not enough: decap_8 is 7 sites wide and a hold delay cell 9, and
# hold buffers that repair put at an SRAM pin sit inside the macro's 10 um
# halo; on run 18's route legalization failed on one (DPL-0036) with 6 um
# and with up to 48 um of decap taken out around each cell. Every decap
# cell is taken out, the changed cells are legalized with all other cells
# locked, and decap.tcl fills the empty sites again.
set freed 0
foreach inst [[::nufenen::block] getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr freed
  }
}

set locked {}
foreach inst [[::nufenen::block] getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# How far legalization moved each new or resized cell from where repair put
# it; on run 19 one cell moved 123.6 um.
set moved_max 0.0
set moved_name ""
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] x y
  lassign [$inst getLocation] nx ny
  set moved [expr {([::tcl::mathfunc::abs [expr {$nx - $x}]] + [::tcl::mathfunc::abs [expr {$ny - $y}]]) / double([[::nufenen::block] getDbUnitsPerMicron])}]
  if {$moved > $moved_max} {
    set moved_max $moved
    set moved_name $name
  }
}
utl::info FLW 979 [format "largest legalization move of a changed cell: %.1f um (%s)" $moved_max $moved_name]
check_placement -verbose
utl::info FLW 972 "cells added or resized [llength $changed], decap cells taken out $freed"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every wire goes, and the router routes the whole chip again from the
# global routes, which the incremental route has brought up to date for the
# changed nets. Routing only the changed nets over the old wires failed: the
# router took every net's guide and met 215,966 violations half way through
# its first round (run 14), and it cannot take up a wire at an off-grid
# macro or pad pin (DRT-1010 on run 13's routes).
global_route -end_incremental
set destroyed 0
foreach net [[::nufenen::block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 973 "wires removed for routing again: $destroyed"

# Antennas are repaired on the global routes first, with a 20% margin on
# the ratio, while the decap is out, so that these diodes land beside their
# gates. On run 30's database this put 45 diodes on 12 nets; the route after
# it still left 22 gates over the ratio (23 without it), which the rounds
# below mend.
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
source [file join [file dirname [info script]] decap.tcl]
check_placement -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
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

set antenna_report $::env(REPORTS_DIR)/5_4_eco_antenna_round.log
set antenna_freed 0
foreach round {1 2 3 4 5 6 7 8} {
  set gates [::nufenen::antenna_gates $antenna_report]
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
        incr antenna_freed
      }
    }
  }
  repair_antennas
  detailed_route {*}$route_args
}
utl::info FLW 991 "decap cells taken out beside gates over the antenna ratio: $antenna_freed"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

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

# The routed figures are read again on fresh extraction. Sign-off judges
# them; a failure to read them here is only reported.
set spef [::nufenen::extract 5_4_eco_after]
if {[catch {::nufenen::read_corners $spef; ::nufenen::eco_report "after eco"} message]} {
  utl::warn FLW 976 "no timing report after the ECO: $message"
}
