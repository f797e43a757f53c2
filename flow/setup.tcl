# ==============================================================================
# setup.tcl : shared queries for the flow hooks
# ==============================================================================

namespace eval ::nufenen {}

proc ::nufenen::block {} {
  return [ord::get_db_block]
}

proc ::nufenen::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc ::nufenen::dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Core lower left and upper right in microns
proc ::nufenen::core_box {} {
  set box [[block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Instances of a master, sorted by name
proc ::nufenen::instances_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set names [lsort -dictionary [lmap inst $found {$inst getName}]]
  return [lmap name $names {[block] findInst $name}]
}

# The pad whose pin 'pad' lies on the port's net
proc ::nufenen::pad_of_port {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match PAD* [$master getType]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

proc ::nufenen::pads_of_ports {ports} {
  return [lmap port $ports {[pad_of_port $port] getName}]
}

proc ::nufenen::bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Clusters of sinks ({item x y}) by splitting along the longer side of their
# box, until each holds at most size sinks within span (width plus height).
# A split for count alone shares the sinks evenly between the clusters that
# each part needs, so that n sinks end in n / size clusters, rounded up.
proc ::nufenen::clusters {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  if {$width + $height <= $span} {
    set needed [expr {($count + $size - 1) / $size}]
    set first [expr {($count * (($needed + 1) / 2) + $needed - 1) / $needed}]
  } else {
    set first [expr {$count / 2}]
  }
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [clusters [lrange $sorted $first end] $size $span]]
}

# Hold at the SRAM inputs is repaired with 40 ps more than the constraints'
# 50 ps of hold uncertainty, on the macros' clock pins alone. The macro's
# fast Liberty asks 0.31 ns of hold at its address pins, and its long input
# wires move most when the chip is routed again: on run 27 an SRAM input
# came out of the post-route stage's route 28 ps below the repair margin
# (u_dr_sram0 A_BIST_ADDR[4] at +0.052 ns), where register inputs lost at
# most 10 ps. The guard is taken off again before slack is reported.
proc ::nufenen::sram_hold_guard {on} {
  set pins {}
  foreach macro [instances_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
    foreach clock_pin {A_CLK A_BIST_CLK} {
      lappend pins {*}[get_pins "[$macro getName]/$clock_pin"]
    }
  }
  if {[llength $pins] != 12} {
    error "SRAM clock pins found: [llength $pins], not 12"
  }
  if {$on} {
    set_clock_uncertainty -hold 0.09 $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# The worst setup endpoints of a scene, grouped by the units of their start
# and end points (the first two unit levels below the core, generate blocks
# skipped), with the count and worst slack of each group
proc ::nufenen::unit_of {name} {
  set parts [split [string map {/ .} $name] .]
  if {[lindex $parts 0] ne "u_core"} {
    return [lindex $parts 0]
  }
  set units {}
  foreach part [lrange $parts 1 end-1] {
    if {[string match u_* $part]} {
      lappend units $part
    } elseif {![string match g_* $part]} {
      break
    }
  }
  return [join [lrange $units 0 1] .]
}

proc ::nufenen::path_groups {report scene count} {
  set groups [dict create]
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count $count \
               -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set key   [list [unit_of $start] [unit_of $end]]
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] number worst example
      dict set groups $key [list [incr number] [expr {min($worst, $slack)}] $example]
    } else {
      dict set groups $key [list 1 $slack "$start -> $end"]
    }
  }
  set out [open $report w]
  puts $out [format "%-28s %-28s %6s %9s  %s" "start unit" "end unit" paths "worst ns" "worst path"]
  set rows {}
  dict for {key value} $groups {
    lappend rows [list {*}$key {*}$value]
  }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row start end number worst example
    puts $out [format "%-28s %-28s %6d %9.3f  %s" $start $end $number $worst $example]
  }
  close $out
}
