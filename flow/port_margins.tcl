# ==============================================================================
# port_margins.tcl : worst slack at each group of ports, one mode and corner
# ==============================================================================

# Run by openroad from the repository root with ODB, SDC, SPEF, CORNER, MODE
# and OUT set, on the sign-off run's parasitics of that corner, in the same
# way as handoff_paths.tcl (whose paths equal the sign-off run's slack). OUT
# receives one line per port group and side: mode, corner, group, side
# (max or min), check, slack in ns, start and end of the worst path. Every
# group is timed in its mode, so a group without a timed path is an error.

foreach variable {ODB SDC SPEF CORNER MODE OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}

source [file join [file dirname [info script]] handoff_libs.tcl]

foreach path [concat $libs $::env(ODB) $::env(SDC) $::env(SPEF)] {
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
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------

# Scan inputs of the four chains and the other lanes are listed apart, since
# only the scan inputs reach the chains' first flops.
set scan_inputs {fe_data[0] fe_data[13] fe_data[26] fe_data[39]}
set lanes {}
foreach port [get_ports {fe_data[*]}] {
  if {[get_name $port] ni $scan_inputs} {
    lappend lanes [get_name $port]
  }
}
set groups [dict create \
  func [list \
    fe_data      -from [concat $lanes fe_trig] \
    fe_scan_in   -from $scan_inputs \
    out_data     -to   {out_data[*]} \
    spi_mosi     -from spi_mosi \
    spi_cs_n     -from spi_cs_n \
    spi_miso     -to   spi_miso] \
  bist [list \
    fe_data      -from [concat $lanes fe_trig] \
    out_data     -to   {out_data[*]} \
    spi_mosi     -from spi_mosi \
    spi_cs_n     -from spi_cs_n \
    spi_miso     -to   spi_miso] \
  shift [list \
    scan_in      -from $scan_inputs \
    scan_out     -to   {out_data[*]} \
    rst_n        -from rst_n]]

if {![dict exists $groups $::env(MODE)]} {
  error "unknown mode $::env(MODE), expected one of [dict keys $groups]"
}

# ------------------------------------------------------------------------------
# Worst path of each group and side
# ------------------------------------------------------------------------------

set out [open $::env(OUT) w]
foreach {group direction ports} [dict get $groups $::env(MODE)] {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side $direction [get_ports $ports] -digits 4
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text] || ![string match *Startpoint:* $text]} {
      close $out
      error "no timed $side path for the port group $group in $::env(MODE) at $::env(CORNER)"
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] ||
        ![regexp {Endpoint: (\S+)\s*\(([^)]*)\)} $text -> end endpoint_kind] ||
        ![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "unreadable $side path of $group:\n$text"
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[string match "*recovery*" $endpoint_kind]} {
      set check recovery
    } elseif {[string match "*removal*" $endpoint_kind]} {
      set check removal
    }
    puts $out [join [list $::env(MODE) $::env(CORNER) $group $side $check $slack $start $end] \t]
  }
}
close $out
puts "port margins $::env(MODE) $::env(CORNER): [llength [split [string trim [read [open $::env(OUT)]]] \n]] lines"
