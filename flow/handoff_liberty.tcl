# ==============================================================================
# handoff_liberty.tcl : port timing model of the chip at one corner
# ==============================================================================

# Run by openroad from the repository root with ODB, SDC, SPEF, CORNER and LIB
# set. One session serves one corner, because with several corners loaded
# write_timing_model gives the fast view the slow corner's delays.

foreach variable {ODB SDC SPEF CORNER LIB FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set corner $::env(CORNER)

source [file join [file dirname [info script]] handoff_libs.tcl]

foreach path [concat $libs $::env(ODB) $::env(SDC) $::env(SPEF)] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Drivers without parasitics are allowed only on nets that have no routed
# wire: the ports and pad pins, which join their bond pads by abutment, and
# the unconnected outputs of clock loads and spare cells.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set listed 0
set routed {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  if {[string first / $name] < 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "unannotated driver $name is not in the design"
  }
  set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    lappend routed $name
  }
}
if {$listed != $unannotated} {
  error "the parasitic annotation report lists $listed of $unannotated unannotated drivers"
}
if {[llength $routed] > 0} {
  error "[llength $routed] routed drivers have no parasitics in $::env(SPEF), first [lindex $routed 0]"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

file mkdir [file dirname $::env(LIB)]
set partial $::env(LIB).partial
file delete -force $partial
write_timing_model -library_name nufenen_$corner -cell_name nufenen $partial

# Every signal port must come out as a pin of the model.
set text [read [open $partial]]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {![regexp "pin\\s*\\(\\s*\"?[regsub -all {[][]} $port {\\\0}]\"?\\s*\\)" $text]} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "the model of $corner lacks the ports [join $missing {, }]"
}

file rename -force $partial $::env(LIB)
puts "model $corner: [llength $ports] ports, [regexp -all {\mcell\s*\(} $text] cell, [regexp -all {\mpin\s*\(} $text] pins, [regexp -all {\mtiming\s*\(} $text] arcs"
