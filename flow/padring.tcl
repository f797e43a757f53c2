# ==============================================================================
# padring.tcl : pad ring in the order of the pinout
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# ------------------------------------------------------------------------------
# Pad order
# ------------------------------------------------------------------------------

# Supply pads carry no signal, so they are taken by master and by the edge
# that their instance name gives.
proc ::nufenen::supply {master edge count} {
  set found {}
  foreach inst [::nufenen::instances_of $master] {
    if {[string match *${edge}* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master pads on the $edge edge, found [llength $found]"
  }
  return $found
}

# West and east run south to north, south and north run west to east.
proc ::nufenen::ports {args} {
  return [::nufenen::pads_of_ports [concat {*}$args]]
}

set west_vdd [::nufenen::supply sg13g2_IOPadVdd west 2]
set west_vss [::nufenen::supply sg13g2_IOPadVss west 2]

set west [list \
  [lindex $west_vdd 0] [lindex $west_vss 0] \
  {*}[::nufenen::ports [::nufenen::bus fe_data 0 5]] \
  [lindex $west_vdd 1] [lindex $west_vss 1] \
  {*}[::nufenen::ports [::nufenen::bus fe_data 6 11] fe_trig fe_clk]]

set south [list \
  {*}[::nufenen::ports [::nufenen::bus fe_data 12 18]] \
  {*}[::nufenen::supply sg13g2_IOPadVdd south 1] {*}[::nufenen::supply sg13g2_IOPadVss south 1] \
  {*}[::nufenen::supply sg13g2_IOPadIOVdd south 1] {*}[::nufenen::supply sg13g2_IOPadIOVss south 1] \
  {*}[::nufenen::ports [::nufenen::bus fe_data 19 25]]]

set north [list \
  {*}[::nufenen::ports [::nufenen::bus fe_data 26 32]] \
  {*}[::nufenen::supply sg13g2_IOPadVdd north 1] {*}[::nufenen::supply sg13g2_IOPadVss north 1] \
  {*}[::nufenen::supply sg13g2_IOPadIOVdd north 1] {*}[::nufenen::supply sg13g2_IOPadIOVss north 1] \
  {*}[::nufenen::ports [::nufenen::bus fe_data 33 39]]]

set east [list \
  {*}[::nufenen::ports spi_sclk spi_cs_n spi_mosi spi_miso rst_n test_mode scan_en] \
  {*}[::nufenen::supply sg13g2_IOPadVdd east 1] {*}[::nufenen::supply sg13g2_IOPadVss east 1] \
  {*}[::nufenen::ports [::nufenen::bus out_data 0 3] out_clk] \
  {*}[::nufenen::supply sg13g2_IOPadIOVdd east 1] {*}[::nufenen::supply sg13g2_IOPadIOVss east 1] \
  {*}[::nufenen::ports clk]]

place_pads -row IO_WEST  {*}$west
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_NORTH {*}$north
place_pads -row IO_EAST  {*}$east

# ------------------------------------------------------------------------------
# Corners, fillers and bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

# Every gap gets a filler, since some supply pads break the rules where they
# abut another pad.
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Instance names of generated pads hold escaped brackets, which the pattern
# matching behind place_bondpad and place_io_terminals misreads, so both are
# given database objects.
set pads      [lmap name [concat $west $south $north $east] {[::nufenen::block] findInst $name}]
set terminals [lmap pad $pads {
  set terminal [$pad findITerm pad]
  if {$terminal eq "NULL"} continue
  set terminal
}]
pad::place_bondpads [pad::find_master $::env(IO_BONDPAD_NAME)] $pads R0 \
  [::nufenen::dbu 5.0] [::nufenen::dbu [expr {-$::env(IO_BONDPAD_SIZE)}]]
pad::place_terminals $terminals 0

# The terminals come out with two pins each, one on the bond pad and a sliver
# at the pad's edge, and the router's pin access accepts one pin a port. The
# bond-pad pin is kept.
set slivers 0
foreach bterm [[::nufenen::block] getBTerms] {
  set pins [lsort -command {apply {{a b} {
    expr {[[$b getBBox] area] > [[$a getBBox] area] ? 1 : -1}
  }}} [$bterm getBPins]]
  foreach pin [lrange $pins 1 end] {
    odb::dbBPin_destroy $pin
    incr slivers
  }
}
utl::info FLW 906 "removed $slivers port pins beside the bond pads"

remove_io_rows
