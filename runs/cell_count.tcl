# ==============================================================================
# cell_count.tcl : cells of a database by kind and by unit
# ==============================================================================

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts stderr "cell_count: set ODB to a readable database"
  exit 1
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
  lappend rows [list $label [grouped $cells] [grouped $cells_area]]
}
lappend rows [list "repair cells, all prefixes" [grouped $repair_count] [grouped $repair_area]]
lappend rows [list "standard cells without decap, fill, tap, I/O" [grouped $total_count] [grouped $total_area]]

set title "Standard cells by kind"
puts "$title\n[string repeat - [string length $title]]\n"
puts "Database ``$::env(ODB)``, [$block getName].\n"
print_table {Kind Cells "Area (um2)"} $rows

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
