# ==============================================================================
# handoff_lef.tcl : abstract of the chip with its bond-pad pins
# ==============================================================================

# Run by openroad with ODB and LEF set.

foreach variable {ODB LEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
if {![file isfile $::env(ODB)]} {
  error "$::env(ODB) does not exist"
}

read_db $::env(ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply bond pads
# ------------------------------------------------------------------------------

# The database gives each supply net a pin on one bond pad only. The other
# supply bond pads are added as pins of the same net in this session, so that
# the abstract shows every pad to be bonded. The database is not written back.
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply net [$net getName] has no port"
  }
  set box [$inst getBBox]
  set present 0
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin]} {
        set present 1
      }
    }
  }
  if {$present} {
    continue
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $pin setPlacementStatus FIRM
  incr added
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(LEF)]
set partial $::env(LEF).partial
file delete -force $partial
write_abstract_lef $partial

# Every port, the 55 signal ports included, must come out as a pin.
set text [read [open $partial]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing {}
foreach port $ports {
  if {[string first "PIN $port\n" $text] < 0} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "the abstract lacks the pins [join $missing {, }]"
}
set signals [llength [lsearch -all -regexp $ports {^(?!(VDD|VSS|IOVDD|IOVSS)$)}]]
if {$signals != 55} {
  error "the database has $signals signal ports, not 55"
}

file rename -force $partial $::env(LEF)
puts "abstract: [regexp -all {\n\s*PIN } $text] pins ($signals signal, [expr {[llength $ports] - $signals}] supply nets with $added more bond pads), [regexp -all {\n\s*PORT\s*\n} $text] ports, [regexp -all {\n\s*OBS\s*\n} $text] obstruction block"
