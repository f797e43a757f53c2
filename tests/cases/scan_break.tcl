# ==============================================================================
# scan_break.tcl : one flop cut out of a scan chain
# ==============================================================================

set block [ord::get_db_block]

# Register behind the scan data pin, past any hold buffers
proc scan_break_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_*buf* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The first flop whose scan data comes through two flops of its own clock net
# takes the data of the earlier one, so its chain is one cycle shorter than
# reported.
set cut 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set skipped [scan_break_source [$inst findITerm SCD]]
  if {$skipped eq "NULL" || ![string match sg13g2_sdfrbpq_* [[$skipped getMaster] getName]] ||
      [[$skipped findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    continue
  }
  set earlier [scan_break_source [$skipped findITerm SCD]]
  if {$earlier eq "NULL" || ![string match sg13g2_sdfrbpq_* [[$earlier getMaster] getName]]} {
    continue
  }
  set net [[$skipped findITerm SCD] getNet]
  [$inst findITerm SCD] disconnect
  [$inst findITerm SCD] connect $net
  puts "scan_break: [$inst getName] now skips [$skipped getName]"
  set cut 1
  break
}
if {!$cut} {
  error "scan_break: no stitched flop found"
}
