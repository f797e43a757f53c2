# ==============================================================================
# check_floorplan.tcl : floorplan, placement and scan targets
# ==============================================================================

# Run by openroad with ODB (a floorplan or placed database), STAGE (floorplan
# or placed) and FLOW_CONFIG set. DAMAGE may name a script that is sourced on
# the database before the checks, to show that they fail.

set failures 0
set checks   0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-16s %s" $name $detail]
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

foreach variable {ODB STAGE FLOW_CONFIG} {
  if {![info exists ::env($variable)]} {
    puts "FAIL  setup            $variable is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(FLOW_CONFIG)] {
  if {![file exists $path]} {
    puts "FAIL  setup            $path does not exist"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set config [read [open $::env(FLOW_CONFIG)]]
set max_layer Metal5
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> max_layer
check routing_layers [expr {$max_layer eq "Metal5"}] "top signal layer $max_layer"

set routed_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
      incr routed_above
    }
  }
}
check signal_wires [expr {$routed_above == 0}] "$routed_above signal shapes on TopMetal1 or TopMetal2"

# ------------------------------------------------------------------------------
# Core and utilization
# ------------------------------------------------------------------------------

check core_square [expr {[$core dx] == [$core dy]}] \
  [format "core %.2f x %.2f um, die %.2f x %.2f um" \
     [um [$core dx]] [um [$core dy]] [um [$die dx]] [um [$die dy]]]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set flops      {}
set latches    {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {$type eq "CORE" && ![string match sg13g2_fill* [$master getName]] \
              && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dl* [$master getName]]} {
      lappend latches $inst
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
      lappend flops $inst
      if {[string match sg13g2_sdfrbp* [$master getName]]} {
        incr scan_flops
      }
    }
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$::env(STAGE) eq "floorplan"} {
  check utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.1f%% starting (cells %.0f um2, macros %.0f um2, core %.0f um2; 52 +/- 1)" \
       $utilization $cell_area $macro_area $core_area]
} else {
  puts [format "INFO  utilization      %.1f%% placed" $utilization]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Both latency-buffer rows face the band between them. The derandomizer pair
# stands back to back, pins facing south and north.
set orientation {
  lb_sram0 MX lb_sram1 MX lb_sram2 R0 lb_sram3 R0 dr_sram0 R0 dr_sram1 MX
}
check macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
foreach inst $macros {
  set name [$inst getName]
  set role ""
  regexp {(lb_sram[0-3]|dr_sram[01])} $name role
  set box [$inst getBBox]
  set where [format "%s at %.1f, %.1f %s" $role \
               [expr {[um [$box xMin]] - $core_x}] [expr {[um [$box yMin]] - $core_y}] [$inst getOrient]]
  if {$role eq ""} {
    check macro_role 0 "$name matches no macro role"
    continue
  }
  check orient_$role [expr {[$inst getOrient] eq [dict get $orientation $role]}] $where
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  check inside_$role $inside "inside the core"
  check fixed_$role [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}

# The latency buffer sits at the southwest, the derandomizer east of it. The
# clearance may fall short of 40 um by one site, from snapping to the site grid.
set lb_east 0
set dr_west 1e9
foreach inst $macros {
  set box [$inst getBBox]
  if {[string match *lb_sram* [$inst getName]]} {
    set lb_east [expr {max($lb_east, [um [$box xMax]])}]
  } else {
    set dr_west [expr {min($dr_west, [um [$box xMin]])}]
  }
}
check derand_clearance [expr {$dr_west - $lb_east >= 40.0 - 0.48}] \
  [format "%.1f um between the latency buffer and the derandomizer" [expr {$dr_west - $lb_east}]]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set halo 10.0
set intruders 0
if {$::env(STAGE) eq "placed"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[um [$box xMax]] > [um [$keep xMin]] - $halo && [um [$box xMin]] < [um [$keep xMax]] + $halo && \
          [um [$box yMax]] > [um [$keep yMin]] - $halo && [um [$box yMin]] < [um [$keep yMax]] + $halo} {
        incr intruders
        break
      }
    }
  }
  check keep_out [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"
}

set blockages [llength [$block getBlockages]]
check blockages [expr {$blockages >= 6}] "$blockages placement blockages (halos, channels, spare sites)"

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

proc edge_of {inst} {
  global die
  set box [$inst getBBox]
  set distance [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best west
  dict for {edge value} $distance {
    if {$value < [dict get $distance $best]} {
      set best $edge
    }
  }
  return $best
}

set per_edge [dict create west 0 east 0 south 0 north 0]
set wrong {}
set east_signal_top {}
set east_top_y -1
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]] || [string match *Corner* [[$inst getMaster] getName]] \
      || [string match *Filler* [[$inst getMaster] getName]]} {
    continue
  }
  set edge [edge_of $inst]
  dict incr per_edge $edge
  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
  }
  if {$port eq ""} {
    continue
  }
  if {[string match fe_* $port]} {
    if {$edge eq "east"} {
      lappend wrong "$port on $edge"
    }
  } elseif {$edge ne "east"} {
    lappend wrong "$port on $edge"
  }
  if {$edge eq "east" && [[$inst getBBox] yMin] > $east_top_y} {
    set east_top_y [[$inst getBBox] yMin]
    set east_signal_top $port
  }
}
check pad_count [expr {[dict get $per_edge west] == 18 && [dict get $per_edge south] == 18 && \
                       [dict get $per_edge north] == 18 && [dict get $per_edge east] == 17}] \
  "west [dict get $per_edge west], south [dict get $per_edge south], north [dict get $per_edge north], east [dict get $per_edge east]"
check pad_sides [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "front-end pads west, south and north; the rest east"}]
check clock_pad [expr {$east_signal_top eq "clk"}] "northernmost east signal pad is $east_signal_top"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set flop_count [llength $flops]
check scan_flops [expr {$flop_count > 0 && $scan_flops == $flop_count}] \
  "$scan_flops of $flop_count flops are scan flops"

# Flops whose scan data pin takes a net, directly or behind the buffers and
# delay cells that repair put on it
proc scan_followers {net next_flop} {
  set found {}
  if {[dict exists $next_flop [$net getName]]} {
    lappend found {*}[dict get $next_flop [$net getName]]
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_followers [$output getNet] $next_flop]
        }
      }
    }
  }
  return $found
}

# Clock source of a clock pin, followed back through buffers, inverters,
# delay cells and clock gates to the first other cell or a port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return NULL
}

# Chains are stitched after detailed placement, so the floorplan has none.
# Each chain is followed from its scan input pad through the scan data pins,
# across lockup latches, to the flop whose output no scan data pin takes.
if {$::env(STAGE) eq "placed"} {
  set next_flop [dict create]
  set unstitched 0
  foreach flop $flops {
    set scan_data [[$flop findITerm SCD] getNet]
    if {$scan_data eq "NULL"} {
      incr unstitched
      continue
    }
    dict lappend next_flop [$scan_data getName] $flop
  }
  foreach latch $latches {
    set data [[$latch findITerm D] getNet]
    set out  [[$latch findITerm Q] getNet]
    if {$data ne "NULL" && $out ne "NULL" && [dict exists $next_flop [$out getName]]} {
      dict lappend next_flop [$data getName] {*}[dict get $next_flop [$out getName]]
    }
  }
  set lengths {}
  set covered 0
  set starts  {}
  foreach port {fe_data[0] fe_data[13] fe_data[26] fe_data[39]} {
    set net NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set pad [$iterm getInst]
      if {[string match PAD* [[$pad getMaster] getType]]} {
        set net [[$pad findITerm p2c] getNet]
      }
    }
    set length 0
    while {$net ne "NULL"} {
      set following [scan_followers $net $next_flop]
      if {![llength $following]} {
        break
      }
      if {[llength $following] != 1 || $length > $flop_count} {
        set length -1
        break
      }
      if {$length == 0} {
        lappend starts [clock_source [[lindex $following 0] findITerm CLK]]
      }
      incr length
      set net [[[lindex $following 0] findITerm Q] getNet]
    }
    lappend lengths $length
    incr covered $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  check scan_chains [expr {$unstitched == 0 && $covered == $flop_count && $shortest > 0 && \
                           $longest - $shortest <= 0.02 * $longest}] \
    "chains of [join $lengths {, }] flops from fe_data\[0,13,26,39\], $covered of $flop_count flops, $unstitched unstitched"

  # A chain's first flop is on the front-end clock, so that its scan input's
  # path stays in clk_fe in func.
  set front [llength [lsearch -all -glob $starts *fe_clk_mux*]]
  check scan_chain_starts [expr {[llength $starts] == 4 && $front == 4}] \
    "$front of 4 chains start on a front-end flop (clocks [join [lsort -unique $starts] {, }])"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
