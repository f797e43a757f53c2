# ==============================================================================
# handoff_paths.tcl : named paths that the sign-off reports leave out
# ==============================================================================

# Run by openroad from the repository root with ODB, SDC, SPEF, CORNER, PATHS
# and OUT set. Each line of PATHS holds a side (max or min), a start pin or
# port and an end pin or port.

foreach variable {ODB SDC SPEF CORNER PATHS OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}

source [file join [file dirname [info script]] handoff_libs.tcl]

foreach path [concat $libs $::env(ODB) $::env(SDC) $::env(SPEF) $::env(PATHS)] {
  if {![file isfile $path]} {
    error "$path does not exist"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc endpoint {name} {
  if {[string first / $name] >= 0} {
    set found [get_pins -quiet $name]
  } else {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "$name is not in the design"
  }
  return $found
}

set out [open $::env(OUT) w]
foreach line [split [string trim [read [open $::env(PATHS)]]] \n] {
  lassign $line side from to
  sta::redirect_string_begin
  report_checks -path_delay $side -through [endpoint $from] -to [endpoint $to] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4
  set text [sta::redirect_string_end]
  if {![string match *Startpoint:* $text]} {
    error "no $side path from $from to $to"
  }
  puts $out $text
}
close $out
