# ==============================================================================
# cell_count.tcl : cells of a database by kind and by unit
# ==============================================================================

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts stderr "cell_count: set ODB to a readable database"
  exit 1
}

# ------------------------------------------------------------------------------
# Power inputs
# ------------------------------------------------------------------------------

proc stop {message} {
  puts stderr "cell_count: $message"
  exit 1
}

# Power columns, from all four files or none
set power_inputs {POWER_TSV SPEF SDC ACTIVITY}
set with_power 0
foreach variable $power_inputs {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set with_power 1
  }
}
if {$with_power} {
  foreach variable $power_inputs {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
      stop "power needs [join $power_inputs {, }], and $variable is not a readable file"
    }
  }
  if {![info exists ::env(PDK_ROOT)]} {
    stop "power needs PDK_ROOT"
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  foreach library [list \
      $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib] {
    if {![file readable $library]} {
      stop "$library is not readable"
    }
    read_liberty $library
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "cell_count: $::env(ODB) has no block"
  exit 1
}

# ------------------------------------------------------------------------------
# Formatting
# ------------------------------------------------------------------------------

proc grouped {value} {
  set digits [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

# Simple table, first column left and the others right aligned
proc print_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set print_row {{widths row} {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format [expr {[llength $cells] ? "%${width}s" : "%-${width}s"}] $cell]
    }
    puts [string trimright [join $cells "  "]]
  }}
  puts $rule
  apply $print_row $widths $header
  puts $rule
  foreach row $rows {
    apply $print_row $widths $row
  }
  puts $rule
  puts ""
}

# ------------------------------------------------------------------------------
# Kind of each instance
# ------------------------------------------------------------------------------

# Rows of the first table in print order, repair prefixes go in between
set kinds {
  flops lockup_latches clock_gates clock_gate_copies clock_tree clock_loads
  clock_delay logic_anonymous logic_named synthesis_buffers tie antenna spare
}
set outside {decap fill tap io_cells pad_fill bond_pads macros}
set labels {
  flops                "flops (sg13g2_sdfrbpq, sg13g2_dfr)"
  lockup_latches       "lockup latches (sg13g2_dllrq)"
  clock_gates          "clock gates, original"
  clock_gate_copies    "clock gates, copies (_copyN)"
  clock_tree           "clock tree buffers (clkbuf, clk_trunk)"
  clock_loads          "clock tree dummy loads (clkload)"
  clock_delay          "clock balance delay cells (clkdelay)"
  logic_anonymous      "synthesis logic, anonymous (_N_)"
  logic_named          "synthesis logic, module path"
  synthesis_buffers    "synthesis buffers, anonymous (_N_)"
  tie                  "tie cells"
  antenna              "antenna diodes"
  spare                "spare cells (spare_)"
  decap                "decap"
  fill                 "fill"
  tap                  "tap"
  io_cells             "I/O cells and corners"
  pad_fill             "I/O fill"
  bond_pads            "bond pads"
  macros               "macros"
}

proc kind_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set type   [[$inst getMaster] getType]
  switch -glob -- $type {
    BLOCK*         { return macros }
    COVER*         { return bond_pads }
    PAD*           { return [expr {[string match sg13g2_Filler* $master] ? "pad_fill" : "io_cells"}] }
    CORE_SPACER    { return [expr {[string match *decap* $master] ? "decap" : "fill"}] }
    CORE_WELLTAP   { return tap }
    CORE_ANTENNA*  { return antenna }
  }
  if {[string match spare_* $name]} {
    return spare
  }
  switch -glob -- $master {
    sg13g2_tie*     { return tie }
    sg13g2_sdfrbpq* -
    sg13g2_dfr*     { return flops }
    sg13g2_dllrq*   { return lockup_latches }
    sg13g2_slgcp*   { return [expr {[regexp {_copy\d+$} $name] ? "clock_gate_copies" : "clock_gates"}] }
    *antenna*       { return antenna }
    *tap*           { return tap }
  }
  switch -glob -- $name {
    clkbuf*   -
    clk_trunk* { return clock_tree }
    clkload*   { return clock_loads }
    clkdelay*  { return clock_delay }
  }
  if {[regexp {^_\d+_} $name]} {
    return [expr {[string match sg13g2_buf* $master] ? "synthesis_buffers" : "logic_anonymous"}]
  }
  if {[string first . $name] >= 0} {
    return logic_named
  }
  if {[regexp {^(.*?)_?\d+$} $name -> prefix] && $prefix ne ""} {
    return "repair:$prefix"
  }
  return other
}

# Unit of a module-path name: two levels, three inside the engine
proc unit_of {name} {
  set path [lrange [split [string map {\\ {}} $name] .] 0 end-1]
  if {![llength $path]} {
    return ""
  }
  set depth [expr {[lindex $path 1] eq "u_engine" ? 3 : 2}]
  return [join [lrange $path 0 $depth-1] .]
}

set dbu [$block getDbUnitsPerMicron]
array set count {}
array set area {}
array set kind {}
array set unit {}
set traced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set this [kind_of $inst]
  set kind($name) $this
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($this)
  set area($this) [expr {[info exists area($this)] ? $area($this) + $cell_area : $cell_area}]
  set area_of($name) $cell_area
  switch -glob -- $this {
    flops - clock_gates - clock_gate_copies - logic_named - macros {
      set unit($name) [unit_of $name]
    }
    logic_anonymous - synthesis_buffers - repair:* {
      lappend traced $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Power per instance
# ------------------------------------------------------------------------------

if {$with_power} {
  # Plain names, as the sign-off table and activity file write them
  array set db_name {}
  foreach name [array names kind] {
    set db_name([string map {\\ {}} $name]) $name
  }
  if {[array size db_name] != [array size kind]} {
    stop "database names differ only in escapes, so power cannot be matched to them"
  }

  # Sign-off table
  array set signoff_power {}
  set table [open $::env(POWER_TSV)]
  if {[gets $table] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    stop "$::env(POWER_TSV) does not begin with the header of a sign-off power table"
  }
  set line_number 1
  set unmatched {}
  set repeated 0
  while {[gets $table line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set parsed [expr {[llength $fields] == 6 && [lindex $fields 0] ne ""}]
    foreach value [lrange $fields 2 end] {
      set parsed [expr {$parsed && [string is double -strict $value]}]
    }
    if {!$parsed} {
      stop "$::env(POWER_TSV) line $line_number cannot be parsed: $line"
    }
    set plain [string map {\\ {}} [lindex $fields 0]]
    if {![info exists db_name($plain)]} {
      lappend unmatched $plain
    } elseif {[info exists signoff_power($db_name($plain))]} {
      incr repeated
    } else {
      set signoff_power($db_name($plain)) [lindex $fields 5]
    }
  }
  close $table
  if {[llength $unmatched]} {
    stop "instances of $::env(POWER_TSV) not in the database: [llength $unmatched]\
      (first [lindex $unmatched 0])"
  }
  if {$repeated} {
    stop "instances repeated in $::env(POWER_TSV): $repeated"
  }
  set missing [expr {[array size kind] - [array size signoff_power]}]
  if {$missing} {
    stop "database instances missing from $::env(POWER_TSV): $missing"
  }

  # Design at the typical corner
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }

  # The activity file sets ::so::activity(NAME) to {DENSITY DUTY} on one line
  # per pin (instance.pin) or port, with densities in transitions per second.
  # Its closing loop, which applies them in the sign-off, is skipped. Clock
  # ports keep the activity of their SDC clock, and output ports take none.
  set per_second [sta::time_ui_sta 1.0]
  set activity [open $::env(ACTIVITY)]
  set line_number 0
  set unknown {}
  set applied_pins 0
  set applied_ports 0
  set clock_ports 0
  while {[gets $activity line] >= 0} {
    incr line_number
    if {![string match {set "::so::activity(*} $line]} {
      continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
      stop "$::env(ACTIVITY) line $line_number cannot be parsed: $line"
    }
    set name [subst -nocommands -novariables $name]
    set density [expr {$density * $per_second}]
    set dot [string last . $name]
    if {$dot < 0} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        lappend unknown $name
      } elseif {$name in $clock_sources} {
        incr clock_ports
      } elseif {[get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr applied_ports
      }
      continue
    }
    set owner [string range $name 0 $dot-1]
    set pin ""
    if {[info exists db_name($owner)]} {
      set pin [get_pins -quiet $db_name($owner)/[string range $name $dot+1 end]]
    }
    if {$pin eq ""} {
      lappend unknown $name
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr applied_pins
  }
  close $activity
  if {[llength $unknown]} {
    stop "names of $::env(ACTIVITY) not in the design: [llength $unknown]\
      (first [lindex $unknown 0])"
  }

  # Origin of each connected pin's activity
  set origins [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
  }

  array set flow_power {}
  set scene [sta::cmd_scene]
  foreach inst [sta::network_leaf_instances] {
    set plain [string map {\\ {}} [get_full_name $inst]]
    if {![info exists db_name($plain)]} {
      stop "timer instance $plain is not in the database"
    }
    set flow_power($db_name($plain)) [lindex [sta::instance_power $inst $scene] 3]
  }

  # Cells with a clock on an output pin count as gated when a clock gate lies
  # above them in the clock network, and as free-running otherwise.
  array set clocked {}
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      set clocked($db_name([string map {\\ {}} [get_full_name [$pin instance]]])) free
    }
  }
  set queue {}
  foreach name [array names clocked] {
    if {$kind($name) in {clock_gates clock_gate_copies}} {
      lappend queue $name
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue name]
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set below [[$load getInst] getName]
        if {[$load isInputSignal] && [info exists clocked($below)] && $clocked($below) eq "free"} {
          set clocked($below) gated
          lappend queue $below
        }
      }
    }
  }

  # Sums by kind, group of kinds and clock branch
  array set signoff_sum {}
  array set flow_sum {}
  array set power_count {}
  foreach name [array names kind] {
    set this $kind($name)
    set standard [expr {$this ni $outside}]
    set keys [list $this all]
    if {[string match repair:* $this]} {
      lappend keys repair
    }
    if {$standard} {
      lappend keys standard
    }
    if {[info exists clocked($name)]} {
      set branch $clocked($name)
      lappend keys clock:$this:$branch clock:all
      if {$standard} {
        lappend keys clock:standard:$branch clock:standard
      }
    }
    foreach key $keys {
      if {![info exists power_count($key)]} {
        set signoff_sum($key) 0.0
        set flow_sum($key)    0.0
        set power_count($key) 0
      }
      set signoff_sum($key) [expr {$signoff_sum($key) + $signoff_power($name)}]
      set flow_sum($key)    [expr {$flow_sum($key) + $flow_power($name)}]
      incr power_count($key)
    }
  }
}

proc milliwatts {sums key} {
  upvar #0 $sums sum
  return [format %.3f [expr {[info exists sum($key)] ? $sum($key) * 1e3 : 0.0}]]
}

# ------------------------------------------------------------------------------
# Standard cells by kind
# ------------------------------------------------------------------------------

set repair_kinds [lsort -command {apply {{a b} {
  expr {$::count($b) - $::count($a)}
}}} [array names count repair:*]]
if {[info exists count(other)]} {
  lappend repair_kinds other
  dict set labels other "other names"
}

set rows {}
set total_count 0
set total_area 0.0
set repair_count 0
set repair_area 0.0
foreach this [concat $kinds $repair_kinds $outside] {
  set cells [expr {[info exists count($this)] ? $count($this) : 0}]
  set cells_area [expr {$cells ? $area($this) : 0.0}]
  if {[string match repair:* $this]} {
    set label "repair [string range $this 7 end]*"
    incr repair_count $cells
    set repair_area [expr {$repair_area + $cells_area}]
  } else {
    set label [dict get $labels $this]
  }
  if {$this ni $outside} {
    incr total_count $cells
    set total_area [expr {$total_area + $cells_area}]
  }
  set label_of($this) $label
  set row [list $label [grouped $cells] [grouped $cells_area]]
  if {$with_power} {
    lappend row [milliwatts signoff_sum $this] [milliwatts flow_sum $this]
  }
  lappend rows $row
}
set header {Kind Cells "Area (um2)"}
set repair_row [list "repair cells, all prefixes" [grouped $repair_count] [grouped $repair_area]]
set total_row [list "standard cells without decap, fill, tap, I/O" [grouped $total_count] [grouped $total_area]]
if {$with_power} {
  lappend header "Sign-off power (mW)" "Flow power (mW)"
  lappend repair_row [milliwatts signoff_sum repair] [milliwatts flow_sum repair]
  lappend total_row [milliwatts signoff_sum standard] [milliwatts flow_sum standard]
}
lappend rows $repair_row $total_row
if {$with_power} {
  set all_area 0.0
  foreach this [array names area] {
    set all_area [expr {$all_area + $area($this)}]
  }
  lappend rows [list "all instances" [grouped [array size kind]] [grouped $all_area] \
    [milliwatts signoff_sum all] [milliwatts flow_sum all]]
}

set title "Standard cells by kind"
puts "$title\n[string repeat - [string length $title]]\n"
puts "Database ``$::env(ODB)``, [$block getName].\n"
if {$with_power} {
  puts "Power is taken at the workload. The sign-off column sums ``$::env(POWER_TSV)``.\
    The flow column is OpenROAD's at typ_1p20V_25C with ``$::env(SPEF)``, the\
    SDC ``$::env(SDC)`` with propagated clocks and the activity of\
    ``$::env(ACTIVITY)``, set on [grouped $applied_pins] pins and\
    [grouped $applied_ports] input ports ([grouped $clock_ports] clock ports keep\
    their SDC clock). Connected pins by origin of their activity:\
    [join [lmap {origin pins} [lsort -stride 2 -index 1 -integer -decreasing $origins] {
      format "%s %s" $origin [grouped $pins]
    }] {, }].\n"
}
print_table $header $rows

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

if {$with_power} {
  set rows {}
  foreach this [concat $kinds $repair_kinds $outside] {
    foreach branch {free gated} name {free-running gated} {
      set key clock:$this:$branch
      if {[info exists power_count($key)]} {
        lappend rows [list $label_of($this) $name [grouped $power_count($key)] \
          [milliwatts signoff_sum $key] [milliwatts flow_sum $key]]
      }
    }
  }
  foreach key {clock:standard:free clock:standard:gated clock:standard clock:all} \
      label {"standard cells" "standard cells" "standard cells" "all cells"} \
      name {free-running gated both both} {
    set cells [expr {[info exists power_count($key)] ? $power_count($key) : 0}]
    lappend rows [list $label $name [grouped $cells] [milliwatts signoff_sum $key] [milliwatts flow_sum $key]]
  }

  set title "Clock network"
  puts "$title\n[string repeat - [string length $title]]\n"
  puts "Cells with a clock on an output pin, as OpenROAD propagates the clocks of\
    the SDC. A cell is gated when a clock gate lies above it in the network.\n"
  print_table {Kind Branch Cells "Sign-off power (mW)" "Flow power (mW)"} $rows
}

# ------------------------------------------------------------------------------
# Units of anonymous and repair cells
# ------------------------------------------------------------------------------

# Loads and drivers of every traced cell, supply pins left out
array set loads {}
array set drivers {}
foreach inst $traced {
  set name [$inst getName]
  set loads($name) {}
  set drivers($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads($name) [[$load getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend drivers($name) [[$driver getInst] getName]
      }
    }
  }
}

# A cell takes the unit most of its loads (or, failing that, its drivers)
# belong to. Assignments land after each pass, so a cell is decided by the
# nearest named cells.
proc settle {pending neighbours} {
  upvar #0 unit unit $neighbours next
  set assigned 0
  while {[llength $pending]} {
    set found {}
    set left {}
    foreach name $pending {
      set votes [dict create]
      foreach other $next($name) {
        if {[info exists unit($other)] && $unit($other) ne ""} {
          dict incr votes $unit($other)
        }
      }
      if {[dict size $votes]} {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend found $name $best
      } else {
        lappend left $name
      }
    }
    if {![llength $found]} {
      break
    }
    foreach {name best} $found {
      set unit($name) $best
    }
    incr assigned [expr {[llength $found] / 2}]
    set pending $left
  }
  return [list $assigned $pending]
}

lassign [settle [lmap inst $traced {$inst getName}] loads] by_loads pending
lassign [settle $pending drivers] by_drivers pending
foreach name $pending {
  set unit($name) unassigned
}

# ------------------------------------------------------------------------------
# Synthesized cells per unit
# ------------------------------------------------------------------------------

array set per_unit {}
foreach name [array names unit] {
  set where $unit($name)
  switch -glob -- $kind($name) {
    flops                               { set column 0 }
    clock_gates                         { set column 1 }
    logic_named - logic_anonymous       { set column 2 }
    synthesis_buffers                   { set column 3 }
    repair:*                            { set column 4 }
    default                             { continue }
  }
  if {![info exists per_unit($where)]} {
    set per_unit($where) {0 0 0 0 0 0.0}
  }
  lset per_unit($where) $column [expr {[lindex $per_unit($where) $column] + 1}]
  if {$column <= 2} {
    lset per_unit($where) 5 [expr {[lindex $per_unit($where) 5] + $area_of($name)}]
  }
}

set rows {}
set sums {0 0 0 0 0 0.0}
foreach where [lsort [array names per_unit]] {
  set row [list $where]
  foreach value $per_unit($where) index {0 1 2 3 4 5} {
    lappend row [grouped $value]
    lset sums $index [expr {[lindex $sums $index] + $value}]
  }
  lappend rows $row
}
lappend rows [concat total [lmap value $sums {grouped $value}]]

set title "Synthesized cells per unit"
puts "$title\n[string repeat - [string length $title]]\n"
puts "Anonymous and repair cells take the unit of most of their loads\
  ([grouped $by_loads] cells) or else of their drivers ([grouped $by_drivers]),\
  [grouped [llength $pending]] are unassigned. Area counts flops, clock gates\
  and logic.\n"
print_table {Unit Flops "Clock gates" Logic "Synthesis buffers" "Repair cells" "Area (um2)"} $rows
