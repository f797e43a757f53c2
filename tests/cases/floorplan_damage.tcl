# ==============================================================================
# floorplan_damage.tcl : breaks floorplan targets to show the check fails
# ==============================================================================

set block [ord::get_db_block]

# south latency-buffer row turned to face away from the band
foreach inst [$block getInsts] {
  if {[string match *lb_sram0* [$inst getName]] && [string match BLOCK* [[$inst getMaster] getType]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# one scan data pin cut, which breaks a chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
      break
    }
  }
}

# first flop of the chain from fe_data[13] moved onto the core clock
set pad_net NULL
foreach iterm [[[$block findBTerm {fe_data[13]}] getNet] getITerms] {
  if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
    set pad_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [string match *u_out_ser* [$inst getName]]} {
    set core_clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
set moved 0
set queue [list $pad_net]
while {[llength $queue] && !$moved} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [[$iterm getMTerm] getName] eq "SCD"} {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $core_clock_net
      set moved 1
      break
    }
    if {[regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
