# ==============================================================================
# route_widened.tcl : changed-net route widened by the router's markers
# ==============================================================================

# Run by openroad with IN_ODB, NETS and OUT_ODB as for route_changed.tcl.
# Each step is a session of route_changed.tcl on IN_ODB, cut off after
# WIDEN_ROUNDS router rounds. The held nets that a listed net meets in the
# markers lose their wires and join the list, as in a metal ECO whose pin
# has no access, up to WIDEN_STEPS times. The last route may take up to
# FINAL_ROUNDS rounds.

set here [file dirname [file normalize [info script]]]
source [file join $here hold_nets.tcl]

foreach variable {IN_ODB NETS OUT_ODB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 1150 "$variable is not set"
  }
}
proc ::eco::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set prefix       [file rootname $::env(OUT_ODB)]
set threads      [::eco::setting NUM_CORES 4]
set steps        [::eco::setting WIDEN_STEPS 3]
set rounds       [::eco::setting WIDEN_ROUNDS 6]
set final_rounds [::eco::setting FINAL_ROUNDS 30]
set openroad     [::eco::setting OPENROAD_EXE openroad]

# ------------------------------------------------------------------------------
# Routable nets
# ------------------------------------------------------------------------------

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set changed [::eco::read_net_list $::env(NETS) $block]
foreach name $changed {
  set routed($name) changed
}

proc ::eco::routable {block name} {
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------

# Each marker of the router's report as {type layer sources}, a source
# written as kind:name (net, iterm, bterm, inst, obs)
proc ::eco::markers {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set markers {}
  foreach chunk [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set type [string trim [lindex [split $chunk \n] 0]]
    set layer -
    regexp {on Layer (\S+)} $chunk -> layer
    set sources {}
    if {[regexp {srcs:([^\n]*)} $chunk -> line]} {
      set sources [regexp -all -inline {\S+} $line]
    }
    lappend markers [list $type $layer $sources]
  }
  return $markers
}

# Violation count after each router round in a session log
proc ::eco::round_counts {path} {
  set source [open $path]
  set text [read $source]
  close $source
  return [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $text] {set count}]
}

# ------------------------------------------------------------------------------
# Routing steps
# ------------------------------------------------------------------------------

set history {}
set step 0
set limit $rounds
set done 0
while {1} {
  set names [lsort [array names routed]]
  set nets_file ${prefix}_step${step}_nets.txt
  set sink [open $nets_file w]
  puts $sink [join $names \n]
  close $sink

  set ::env(NETS) $nets_file
  set ::env(DETAILED_ROUTE_END_ITERATION) $limit
  set log ${prefix}_step${step}.log
  set start [clock milliseconds]
  utl::info FLW 1151 "step $step: [llength $names] nets, up to $limit rounds, log $log"
  set failed [catch {exec $openroad -exit -no_init -no_splash -threads $threads \
                       [file join $here route_changed.tcl] > $log 2>@1}]
  set wall [::eco::seconds $start]
  set counts [::eco::round_counts $log]
  utl::info FLW 1152 "step $step: violations per round [join $counts { }] ($wall)"

  if {!$failed} {
    lappend history [list $step [llength $names] $limit $counts 0 $wall]
    set done 1
    break
  }

  # Only a route left with violations is widened. Antenna, open-net and
  # check failures stop here.
  set source [open $log]
  set text [read $source]
  close $source
  if {![regexp {FLW-1115} $text]} {
    utl::error FLW 1153 "step $step failed other than by routing violations, see $log"
  }
  set drc_report ${prefix}_step${step}_drc.rpt
  file copy -force ${prefix}_drc.rpt $drc_report

  # A marker between a listed net and a held signal net names a held wire to
  # take up. Markers against supply, fill or cells cannot be widened away, and
  # markers between listed nets alone are left to the router.
  set added {}
  array unset classes
  array unset kinds
  foreach marker [::eco::markers $drc_report] {
    lassign $marker type layer sources
    set ours 0
    set held {}
    set fixed 0
    foreach item $sources {
      if {[regexp {^net:(.+)$} $item -> name]} {
        if {[info exists routed($name)]} {
          incr ours
        } elseif {[::eco::routable $block $name]} {
          lappend held $name
        } else {
          incr fixed
        }
      } else {
        incr fixed
      }
    }
    if {$ours == 0} {
      set class "held only"
    } elseif {[llength $held] > 0} {
      set class "against held"
      incr kinds($type\ $layer)
      foreach name $held {
        if {![info exists routed($name)]} {
          set routed($name) "step $step"
          lappend added $name
        }
      }
    } elseif {$fixed > 0} {
      set class "against fixed"
    } else {
      set class "listed only"
    }
    incr classes($class)
  }
  set summary [lmap class [lsort [array names classes]] {string cat "$class $classes($class)"}]
  set types [lmap kind [lsort [array names kinds]] {string cat "$kind $kinds($kind)"}]
  utl::info FLW 1154 "step $step markers: [join $summary {, }]; against held: [join $types {, }]"
  utl::info FLW 1155 "step $step: [llength $added] held nets added: [join [lsort $added] {, }]"
  lappend history [list $step [llength $names] $limit $counts [llength $added] $wall]

  # A final route has no further step. Without new held nets, the route
  # goes on with the same list for the longer limit.
  if {$limit == $final_rounds} {
    break
  }
  incr step
  if {[llength $added] == 0 || $step >= $steps} {
    set limit $final_rounds
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

utl::info FLW 1156 [format "%-5s %6s %7s %6s %10s  %s" step nets rounds added wall "violations per round"]
foreach entry $history {
  lassign $entry number nets limit counts added wall
  utl::info FLW 1156 [format "%-5s %6d %7d %6d %10s  %s" $number $nets $limit $added $wall [join $counts { }]]
}
set widened [llength [lmap name [array names routed] {
  if {$routed($name) eq "changed"} continue
  set name
}]]
set total [llength [array names routed]]
if {!$done} {
  utl::error FLW 1157 "no clean route after step $step ($total nets, $widened of them held nets)"
}
file copy -force $nets_file ${prefix}_nets.txt
utl::info FLW 1158 "routed $total nets: [llength $changed] changed and $widened held nets taken up"
