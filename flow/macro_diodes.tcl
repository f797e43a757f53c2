# ==============================================================================
# macro_diodes.tcl : antenna diodes at the SRAM pins and at the gates they drive
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# check_antennas reads a macro as its abstract, so the metal and gates of
# the SRAM's own layout on an input pin are not in its sums: the abstract
# gives each input up to 45 of the ratio of 200 in the macro's own wire. A
# gate on a net into a macro can so pass check_antennas and break the rule
# in the GDS. Every signal and clock input of each macro therefore gets a
# diode just outside its keep-out facing the pin. The gates that a macro
# drives get a diode beside each too: the SRAM joins its output driver on
# Metal2, as its abstract states, so check_antennas sees those gates today,
# and the diodes keep them clear whatever a new route does. The procedure
# adds only what is missing, so that it can run again after each change of
# the netlist: the nearest diode within reach of a pin or gate on the same
# net, not yet counted for another, counts.
namespace eval ::nufenen {
  variable diode_master sg13g2_antennanp
  variable macro_master RM_IHPSG13_1P_512x32_c2_bm_bist
  variable diode_count 0
  variable diodes_taken {}
}

# Keep-out from the macro edge (halo of 10 um and 2 um more) and how far a
# diode may lie from its pin or gate, centre to centre, and still count.
# On run 42's clock tree database legalization took every pin's diode to
# within 30 um of its pin (the site lies 14 um from it) and all but two of
# the 384 gates' diodes to within 20 um of their gate, 13 beyond 12 um.
set ::nufenen::diode_keep_out_um  12.0
set ::nufenen::pin_diode_reach_um 30.0
set ::nufenen::gate_diode_reach_um 20.0

proc ::nufenen::is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::nufenen::diode_master}]
}

proc ::nufenen::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest diode on the net whose centre lies within reach of x y and
# that serves no other pin or gate yet; it is then taken. Each pin and each
# gate so has a diode of its own.
proc ::nufenen::diode_near {net x y reach} {
  variable diodes_taken
  set best ""
  set best_distance [expr {$reach + 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst] || [dict exists $diodes_taken [$inst getName]]} {
      continue
    }
    lassign [centre [$inst getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  dict set diodes_taken $best 1
  return 1
}

proc ::nufenen::new_diode {net x y} {
  variable diode_count
  set block [block]
  set master [[ord::get_db] findMaster $::nufenen::diode_master]
  while {[$block findInst "sram_diode_[incr diode_count]"] ne "NULL"} {}
  set inst [odb::dbInst_create $block $master "sram_diode_$diode_count"]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# Where a pin's diode goes: outside the keep-out on the macro side that the
# pin faces, centred on the pin
proc ::nufenen::pin_diode_site {macro iterm} {
  set master [[ord::get_db] findMaster $::nufenen::diode_master]
  set keep_out [dbu $::nufenen::diode_keep_out_um]
  set half_w [expr {[$master getWidth] / 2}]
  set half_h [expr {[$master getHeight] / 2}]
  set mbox [$macro getBBox]
  lassign [centre [$iterm getBBox]] px py
  set sides [list \
    [expr {$py - [$mbox yMin]}] south \
    [expr {[$mbox yMax] - $py}] north \
    [expr {$px - [$mbox xMin]}] west \
    [expr {[$mbox xMax] - $px}] east]
  switch [lindex [lsort -stride 2 -integer -index 0 $sides] 1] {
    south { return [list $px [expr {[$mbox yMin] - $keep_out - $half_h}]] }
    north { return [list $px [expr {[$mbox yMax] + $keep_out + $half_h}]] }
    west  { return [list [expr {[$mbox xMin] - $keep_out - $half_w}] $py] }
    east  { return [list [expr {[$mbox xMax] + $keep_out + $half_w}] $py] }
  }
}

# Adds the missing diodes and returns them; with add 0 it returns the count
# of missing diodes and adds none. The caller legalizes the new diodes and
# joins their supply pins (global_connect).
proc ::nufenen::macro_diodes {label {add 1}} {
  set pin_reach  [dbu $::nufenen::pin_diode_reach_um]
  set gate_reach [dbu $::nufenen::gate_diode_reach_um]
  set added {}
  set pins 0
  set gates 0
  set ::nufenen::diodes_taken [dict create]
  foreach macro [instances_of $::nufenen::macro_master] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        incr pins
        lassign [pin_diode_site $macro $iterm] x y
        if {![diode_near $net $x $y $pin_reach]} {
          if {$add} {
            set diode [new_diode $net $x $y]
            dict set ::nufenen::diodes_taken [$diode getName] 1
            lappend added $diode
          } else {
            lappend added "[$macro getName]/[[$iterm getMTerm] getName]"
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$load eq $iterm || ![$load isInputSignal] || [is_diode $inst]} {
            continue
          }
          if {[[$inst getMaster] isBlock]} {
            error "[$macro getName]/[[$iterm getMTerm] getName] drives the macro [$inst getName]"
          }
          incr gates
          lassign [centre [$inst getBBox]] x y
          if {![diode_near $net $x $y $gate_reach]} {
            if {$add} {
              set diode [new_diode $net $x $y]
              dict set ::nufenen::diodes_taken [$diode getName] 1
              lappend added $diode
            } else {
              lappend added "[$inst getName]/[[$load getMTerm] getName]"
            }
          }
        }
      }
    }
  }
  if {$pins == 0 || $gates == 0} {
    error "$label: macro pins found $pins, gates driven by macros $gates"
  }
  if {$add} {
    utl::info FLW 993 "$label: diodes added [llength $added] for $pins macro input pins and $gates gates driven by macros"
    return $added
  }
  utl::info FLW 994 "$label: diodes missing [llength $added] for $pins macro input pins and $gates gates driven by macros ([lrange $added 0 19])"
  return [llength $added]
}
