# ==============================================================================
# check_clock.tcl : core clock insertion delay and skew per corner
# ==============================================================================

# Run by openroad from the repository root with ODB, SDC, CORNER and SPEF set.
# PARASITICS=placement replaces the SPEF by placement estimates, for
# development runs only. DAMAGE may name a script that is sourced on the
# database before the arrivals are taken, to show that the check fails.

set insertion_limit 3.5
set skew_limit      0.6
set clock_name      clk_core

set failures 0
set checks   0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc setup_failure {detail} {
  puts [format "FAIL  %-22s %s" setup $detail]
  exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach variable {ODB SDC CORNER PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    setup_failure "$variable is not set"
  }
}
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if {!$estimate && (![info exists ::env(SPEF)] || $::env(SPEF) eq "")} {
  setup_failure "SPEF is not set"
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro RM_IHPSG13_1P_512x32_c2_bm_bist

# The SRAM is characterised at -55 C for the fast corner, not at -40 C.
set corner_libs [dict create \
  slow_1p08V_125C [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib] \
  typ_1p20V_25C   [list sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  setup_failure "unknown corner $corner, expected one of [dict keys $corner_libs]"
}

set inputs [list $::env(ODB) $::env(SDC)]
foreach lib [dict get $corner_libs $corner] {
  lappend inputs $kit/$lib
}
if {!$estimate} {
  lappend inputs $::env(SPEF)
}
foreach path $inputs {
  if {![file exists $path]} {
    setup_failure "$path does not exist"
  }
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

foreach lib [dict get $corner_libs $corner] {
  read_liberty $kit/$lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

# Bond pads are covers without a timing model.
set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "COVER" || $master in $unmodelled || [get_lib_cells -quiet */$master] ne ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend unmodelled $master
      break
    }
  }
}
if {[llength $unmodelled] > 0} {
  setup_failure "no Liberty cell at $corner for [join $unmodelled {, }]"
}

# Edits of the netlist drop parasitics already loaded, so damage comes first.
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# Arrivals are taken without the SDC's timing derates, as the physical delay
# at this corner. The clock network is propagated here because the SDC leaves
# it ideal.
unset_timing_derate
set_propagated_clock [all_clocks]

if {$estimate} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "INFO  parasitics estimated from placement, figures are estimates"
} else {
  read_spef $::env(SPEF)
  puts "INFO  parasitics from $::env(SPEF)"
}

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  setup_failure "the SDC defines no clock $clock_name"
}
set edge_times [lmap t [sta::Clock_waveform $clock] {expr {$t * 1e9}}]
puts "INFO  corner $corner, clock $clock_name from port [get_full_name [sta::Clock_sources $clock]]"

# ------------------------------------------------------------------------------
# Sink arrivals
# ------------------------------------------------------------------------------

# Returns the latencies of the rising transition at a pin that the clock
# propagates to it, in ns from the clock edge at the pad. A register clocked
# on the falling edge through an inverter counts from the falling edge.
proc clock_latencies {pin} {
  global clock_name edge_times
  set latencies {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} {
      continue
    }
    set paths [sta::Vertex_path_iterator $vertex rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])\s+\(clock (\w+)\)} [$path tag] -> name edge kind] \
          && $name eq $clock_name} {
        if {$kind ne "prop"} {
          setup_failure "$clock_name is not propagated at [get_full_name $pin]"
        }
        set edge_time [lindex $edge_times [expr {$edge eq "^" ? 0 : 1}]]
        lappend latencies [expr {[$path arrival] * 1e9 - $edge_time}]
      }
    }
    $paths finish
  }
  return $latencies
}

sta::find_timing -full_update
set arrivals [dict create flops {} macros {} gates {}]

proc add_sink {group pin} {
  global arrivals
  foreach latency [clock_latencies $pin] {
    dict lappend arrivals $group [list $latency [get_full_name $pin] $pin]
  }
}

# The SRAM's A_CLK counts as a register clock to all_registers.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    add_sink flops $pin
  }
}
foreach name [dict keys $macros] {
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction==input"] {
    add_sink macros $pin
  }
}
foreach cell [get_cells -hierarchical * -filter "is_clock_gate==1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    add_sink gates $pin
  }
}

# ------------------------------------------------------------------------------
# Clock network parasitics
# ------------------------------------------------------------------------------

# The network is walked from the sinks back to the pad, through every cell
# input that the clock reaches.
set frontier {}
dict for {group entries} $arrivals {
  foreach entry $entries {
    lappend frontier [lindex $entry 2]
  }
}
set visited_nets [dict create]
set drivers      {}
set ports        {}
while {[llength $frontier] > 0} {
  set pin      [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $visited_nets [get_full_name $net]]} {
    continue
  }
  dict set visited_nets [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    lappend ports [get_full_name $port]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lappend drivers $driver
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [clock_latencies $input]] > 0} {
        lappend frontier $input
      }
    }
  }
}

if {!$estimate} {
  set missing {}
  foreach driver $drivers {
    if {![sta::parasitics_annotated $driver [sta::cmd_scene]]} {
      lappend missing [get_full_name $driver]
    }
  }
  check "$corner parasitics" [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] == 0 ? "[llength $drivers] clock nets annotated" : \
           "[llength $missing] of [llength $drivers] clock nets without parasitics: [join [lrange $missing 0 4] {, }]"}]
}
puts "INFO  clock network of [llength $drivers] nets behind port [join $ports {, }]"

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set leaves [concat [dict get $arrivals flops] [dict get $arrivals macros]]
foreach group {flops macros gates} {
  set entries [dict get $arrivals $group]
  if {[llength $entries] == 0} {
    puts [format "INFO  %-22s none" $group]
    continue
  }
  lassign [spread $entries] early late
  puts [format "INFO  %-22s %5d sinks, %.3f to %.3f ns (%s to %s)" $group [llength $entries] \
    [lindex $early 0] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
}

if {[llength [dict get $arrivals flops]] == 0 || [llength [dict get $arrivals macros]] == 0} {
  setup_failure "no flop or no macro clocked by $clock_name"
}

lassign [spread $leaves] early late
set insertion [lindex $late 0]
check "$corner insertion" [expr {$insertion <= $insertion_limit}] \
  [format "%.3f ns at %s, limit %.1f ns" $insertion [lindex $late 1] $insertion_limit]

set skew [expr {[lindex $late 0] - [lindex $early 0]}]
check "$corner skew" [expr {$skew <= $skew_limit}] \
  [format "%.3f ns over %d flops and macros, limit %.1f ns" $skew [llength $leaves] $skew_limit]

foreach group {flops macros} {
  lassign [spread [dict get $arrivals $group]] early late
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  check "$corner skew $group" [expr {$skew <= $skew_limit}] \
    [format "%.3f ns over %d %s, limit %.1f ns" $skew [llength [dict get $arrivals $group]] $group $skew_limit]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
