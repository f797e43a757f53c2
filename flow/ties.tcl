# ==============================================================================
# ties.tcl : tie cells shared by nearby pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The flow gives every constant pin a tie cell of its own, 384 of them on
# the macros' bit-mask and delay pins alone (run 25). The pins of each tie
# master are clustered, eight at most within tie_span um (width plus
# height), and one tie at the centre of each cluster drives them all. The
# ties of the spare groups and of the scan lockup latches stay as they are.
set tie_span [::nufenen::dbu 40.0]

proc ::nufenen::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set tie_before 0
set tie_after  0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  set ties [lmap tie [::nufenen::instances_of $master] {
    expr {[regexp {^(spare|scan_lockup)_} [$tie getName]] ? [continue] : $tie}
  }]
  set pins {}
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
          lappend pins [list $load $x $y]
        }
      }
    }
  }
  incr tie_before [llength $ties]
  if {![llength $pins]} {
    continue
  }
  set clusters [::nufenen::clusters $pins 8 $tie_span]

  # The first ties take the clusters, the rest go with their nets.
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  foreach cluster $clusters tie [lrange $ties 0 [expr {[llength $clusters] - 1}]] {
    if {$tie eq ""} {
      error "more tie clusters than $master cells"
    }
    set net [::nufenen::output_net $tie]
    foreach pin $cluster {
      [lindex $pin 0] connect $net
    }
    set xs [lmap pin $cluster {lindex $pin 1}]
    set ys [lmap pin $cluster {lindex $pin 2}]
    $tie setLocation [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}] \
                     [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    $tie setPlacementStatus PLACED
    incr tie_after
  }
  foreach tie [lrange $ties [llength $clusters] end] {
    set net [::nufenen::output_net $tie]
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
utl::info FLW 938 "tie cells shared: $tie_before before, $tie_after after"
