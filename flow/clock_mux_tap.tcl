# ==============================================================================
# clock_mux_tap.tcl : scan clock taps for the fe and spi trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# In scan shift the fe and spi trees hang below their test clock muxes, whose
# clk input the tree builder puts on a core leaf. Run 14 clocked the spi
# registers 0.9 ns and the spi_miso register 1.6 ns after the mean core
# arrival at the slow corner, past the shift port limit. Each mux input moves
# up the core tree to the buffer whose output is earlier by the domain's
# excess, so the domain's mean lands on the core mean. Clock gates are never
# passed on the way up.
proc ::nufenen::rise_latency {pin} {
  set latency ""
  set paths [sta::Vertex_path_iterator [lindex [$pin vertices] 0] rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])\s+\(clock} [$path tag] -> name edge] \
        && $name eq "clk_core" && $edge eq "^"} {
      set value [expr {[$path arrival] * 1e9}]
      if {$latency eq "" || $value > $latency} {
        set latency $value
      }
    }
  }
  $paths finish
  return $latency
}

# Registers clocked through an inverter have no rising-edge latency and are
# left out of the means.
proc ::nufenen::mean {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers, inverters, delay cells
# and clock gates
proc ::nufenen::registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_(sdf|df|dl)} $master]} {
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Mean shift arrival of the core tree's registers
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
report_tns > /dev/null
set core_root [[[::nufenen::pad_of_port clk] findITerm p2c] getNet]
set core_tree [::nufenen::core_tree_nets]
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [dict exists $core_tree [$net getName]]} {
    lappend core_pins $pin
  }
}
set core_mean [::nufenen::mean [lmap pin $core_pins {::nufenen::rise_latency $pin}]]
utl::info FLW 945 [format "shift: %d core registers, mean arrival %.3f ns" [llength $core_pins] $core_mean]

# Taps
set tolerance 0.2
foreach mux_name {u_core.u_fe_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set mux [[::nufenen::block] findInst $mux_name]
  if {$mux eq "NULL"} {
    error "no clock mux $mux_name"
  }
  set tap    [$mux findITerm A1]
  set output [[$mux findITerm X] getNet]
  set domain [lmap pin [::nufenen::registers_below $output] {::nufenen::rise_latency $pin}]
  set excess [expr {[::nufenen::mean $domain] - $core_mean}]
  set tap_pin [sta::find_pin "$mux_name/A1"]
  set tap_arrival [::nufenen::rise_latency $tap_pin]
  set target [expr {$tap_arrival - $excess}]

  # Core tree nets above the tap, with the arrival at each driver's output
  set best_net     [$tap getNet]
  set best_arrival $tap_arrival
  set net [$tap getNet]
  while {$net ne $core_root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set arrival [::nufenen::rise_latency [sta::find_pin "[[$input getInst] getName]/A"]]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best_net     $net
      set best_arrival $arrival
    }
  }

  if {$excess > $tolerance && $best_net ne [$tap getNet]} {
    $tap disconnect
    $tap connect $best_net
    utl::info FLW 946 [format "%s: domain %.3f ns after the core mean, tap moved from %.3f to %.3f ns on %s" \
      $mux_name $excess $tap_arrival $best_arrival [$best_net getName]]
  } else {
    utl::info FLW 946 [format "%s: domain %.3f ns from the core mean, tap kept at %.3f ns" \
      $mux_name $excess $tap_arrival]
  }
}

# Shift arrivals after the taps
estimate_parasitics -placement
report_tns > /dev/null
foreach mux_name {u_core.u_fe_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set output [[[[::nufenen::block] findInst $mux_name] findITerm X] getNet]
  set domain [lmap pin [::nufenen::registers_below $output] {::nufenen::rise_latency $pin}]
  set domain [lsearch -all -inline -not -exact $domain ""]
  utl::info FLW 947 [format "%s: %d registers, shift arrival %.3f to %.3f ns, mean %.3f ns against the core's %.3f ns" \
    $mux_name [llength $domain] [tcl::mathfunc::min {*}$domain] [tcl::mathfunc::max {*}$domain] \
    [::nufenen::mean $domain] $core_mean]
}
unset_case_analysis [get_ports test_mode]
