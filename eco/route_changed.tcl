# ==============================================================================
# route_changed.tcl : metal-only ECO route of the changed nets
# ==============================================================================

set here [file dirname [file normalize [info script]]]
source [file join $here hold_nets.tcl]

foreach variable {IN_ODB NETS OUT_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 1110 "$variable is not set"
  }
}
set prefix  [file rootname $::env(OUT_ODB)]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# ------------------------------------------------------------------------------
# Scratch database
# ------------------------------------------------------------------------------

# The route runs on a scratch copy. Only the wires of the listed nets are
# copied from it into a fresh read of the input, so nothing else that the
# router writes (guides, access points, special wires) reaches the result.
set start [clock milliseconds]
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set changed [::eco::read_net_list $::env(NETS) $block]
foreach name $changed {
  set listed($name) 1
}
utl::info FLW 1111 "[llength $changed] nets to route: [join $changed {, }]"

# Held nets
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[info exists listed([$net getName])]} {
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  ::eco::hold_net $net
  incr held
}
set fills [::eco::hold_fill $block]
utl::info FLW 1112 "held $held nets and $fills fill shapes ([::eco::seconds $start])"

# ------------------------------------------------------------------------------
# Pin access
# ------------------------------------------------------------------------------

# The router crashes in dbITerm::setAccessPoint when it writes over the
# access points of the final route, so they are cleared. Pin access then
# runs only for the pins of the listed nets, because the held nets are
# special (a few seconds on the chip). A spare output never had an access
# point anyway.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
set route_options {}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 1114 "$variable is not set"
  }
}
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set bottom [lsearch -exact $layers $::env(MIN_ROUTING_LAYER)]
set top    [lsearch -exact $layers $::env(MAX_ROUTING_LAYER)]
if {$bottom < 0 || $top < $bottom} {
  utl::error FLW 1124 "no routing layers from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

set drc_report     ${prefix}_drc.rpt
set antenna_report ${prefix}_antenna.rpt
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_options -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Antennas are repaired by layer change alone. The jumpers of repair_antennas
# go in on the global routes. After the detailed route the command finds the
# violation but inserts nothing, so a net still over the ratio is routed
# again on its own, with every finished net held, from one layer higher.
set pending $changed
set round 0
while {1} {
  set start [clock milliseconds]
  global_route -verbose
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1 {*}$route_options
  if {"-no_pin_access" ni $route_options} {
    lappend route_options -no_pin_access
  }

  # A held wire over the only access to a pin (often a spare output, which
  # the final route was free to cross) cannot be moved here. The held nets in
  # the markers are named, so that they can be listed and routed again.
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0} {
    set source [open $drc_report]
    set blocking {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $source]] {
      if {![info exists listed($name)] && ![info exists kept($name)]} {
        lappend blocking $name
      }
    }
    close $source
    utl::error FLW 1115 "$violations routing violations remain, see $drc_report;\
 held nets in them: [join [lsort -unique $blocking] {, }]"
  }
  # The router of a later round still knows the nets held after an earlier
  # one as its own and writes their wires again. Such a wire must equal the
  # kept one.
  foreach name [array names kept] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[::eco::wire_text $wire] ne [::eco::wire_text $kept($name)]} {
      utl::error FLW 1116 "the router moved the wire of $name, which was held"
    }
    odb::dbWire_destroy $wire
  }
  set over {}
  foreach name $pending {
    if {[check_antennas -net $name] > 0} {
      lappend over $name
    }
  }
  utl::info FLW 1117 "route round $round on [llength $pending] nets from [lindex $layers $bottom]:\
 [llength $over] over the antenna ratio ([::eco::seconds $start])"
  if {[llength $over] == 0 || $bottom + 1 >= $top} {
    break
  }

  foreach name $pending {
    set net [$block findNet $name]
    if {$name in $over} {
      $net clearGuides
      odb::dbWire_destroy [$net getWire]
    } else {
      set kept($name) [::eco::hold_net $net 1]
    }
  }
  set pending $over
  incr round
  incr bottom
  set_routing_layers -signal [lindex $layers $bottom]-[lindex $layers $top]
}

if {[llength $over] > 0} {
  check_antennas -report_file $antenna_report
  utl::error FLW 1118 "[join $over {, }] stay over the antenna ratio, see $antenna_report"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1119 "a listed net is left without wire"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The wires are copied word for word. The listed nets' wires are compared by
# layer and via names afterwards, because a via that the router made in the
# scratch block would have another number in the result.
set start [clock milliseconds]
set result [odb::dbDatabase_create]
odb::read_db $result $::env(IN_ODB)
set target [[$result getChip] getBlock]
foreach name $changed {
  set net [$target findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[info exists kept($name)]} {
    set source $kept($name)
  } else {
    set source [[$block findNet $name] getWire]
  }
  if {$source eq "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $net]
  $wire append $source
  if {[::eco::wire_text $wire] ne [::eco::wire_text $source]} {
    utl::error FLW 1120 "$name: the copied wire differs from the routed one"
  }
}
odb::write_db $result $::env(OUT_ODB)
odb::dbDatabase_destroy $result
utl::info FLW 1121 "wrote $::env(OUT_ODB) ([::eco::seconds $start])"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# The result is checked in a session of its own, on the database as written.
set start [clock milliseconds]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec $openroad -exit -no_init -no_splash -threads $threads \
              [file join $here check_changed.tcl] >@ stdout 2>@ stderr}]} {
  utl::error FLW 1122 "check of $::env(OUT_ODB) failed"
}
utl::info FLW 1123 "checked $::env(OUT_ODB) ([::eco::seconds $start])"
