# ==============================================================================
# clock_mux_tap.tcl : scan clock taps for the fe and spi trees
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# In scan shift the fe and spi trees hang below their test clock muxes, whose
# clk input the tree builder puts on a core leaf. Run 14 clocked the spi
# registers 1.17 ns and the spi_miso register 1.6 ns after the mean core
# arrival at the slow corner, past the shift port limit. Each mux input moves
# up the core tree to the tree buffer whose output is earlier by the
# domain's excess, so the domain's mean lands near the core mean. Only
# sg13g2_buf_8 and sg13g2_buf_16 tree buffers with fewer than eight loads
# are taken, and the walk stops at a clock gate or an inverter.
set ::tap_half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# Latency of the active edge at a register clock pin, counted from the clock
# edge that causes it, or "" where clk_core does not reach the pin
proc ::nufenen::active_latency {pin} {
  set latency ""
  set paths [sta::Vertex_path_iterator [lindex [$pin vertices] 0] rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+\s+\S+\s+\S+\s+(\S+)\s+([\^v])\s+\(clock} [$path tag] -> name edge] \
        && $name eq "clk_core"} {
      set value [expr {[$path arrival] * 1e9 - ($edge eq "^" ? 0.0 : $::tap_half_period)}]
      if {$latency eq "" || $value > $latency} {
        set latency $value
      }
    }
  }
  $paths finish
  return $latency
}

proc ::nufenen::latencies_of {pins what} {
  set values {}
  foreach pin $pins {
    set value [active_latency $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "clock_mux_tap: no clk_core latency at the $what"
  }
  return $values
}

proc ::nufenen::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through buffers, delay cells and clock
# gates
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

proc ::nufenen::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::nufenen::net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Core registers in shift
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
set core_latencies [::nufenen::latencies_of $core_pins "core registers"]
set core_mean [::nufenen::mean $core_latencies]
utl::info FLW 945 [format "shift: %d core registers, arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $core_latencies] [tcl::mathfunc::min {*}$core_latencies] \
  [tcl::mathfunc::max {*}$core_latencies] $core_mean]

# Taps
set tolerance 0.2
foreach mux_name {u_core.u_fe_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set mux [[::nufenen::block] findInst $mux_name]
  if {$mux eq "NULL"} {
    error "clock_mux_tap: no clock mux $mux_name"
  }
  set tap [$mux findITerm A1]
  if {[$tap getNet] eq "NULL" || ![dict exists $core_tree [[$tap getNet] getName]]} {
    error "clock_mux_tap: $mux_name/A1 is not on the core tree"
  }
  set output [[$mux findITerm X] getNet]
  set domain [::nufenen::latencies_of [::nufenen::registers_below $output] "registers below $mux_name"]
  set excess [expr {[::nufenen::mean $domain] - $core_mean}]
  set tap_arrival [::nufenen::active_latency [sta::find_pin "$mux_name/A1"]]
  set target [expr {$tap_arrival - $excess}]

  # Tree buffers above the tap, with the arrival at each one's input
  set best_net     [$tap getNet]
  set best_arrival $tap_arrival
  set net [$tap getNet]
  while {$net ne $core_root} {
    set driver [::nufenen::net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set upper [::nufenen::net_driver $net]
    if {$upper eq ""} {
      break
    }
    set upper_inst [$upper getInst]
    if {![string match clkbuf* [$upper_inst getName]] \
        || [[$upper_inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16} \
        || [::nufenen::net_loads $net] >= 8} {
      continue
    }
    set arrival [::nufenen::active_latency [sta::find_pin "[[$input getInst] getName]/A"]]
    if {$arrival ne "" && abs($arrival - $target) < abs($best_arrival - $target)} {
      set best_net     $net
      set best_arrival $arrival
    }
  }

  if {$excess > $tolerance && $best_net ne [$tap getNet]} {
    $tap disconnect
    $tap connect $best_net
    utl::info FLW 946 [format "%s: domain %.3f ns after the core mean, tap moved from %.3f to %.3f ns on %s" \
      $mux_name $excess $tap_arrival $best_arrival [$best_net getName]]
    estimate_parasitics -placement
    report_tns > /dev/null
  } else {
    utl::info FLW 946 [format "%s: domain %.3f ns from the core mean, tap kept at %.3f ns" \
      $mux_name $excess $tap_arrival]
  }
}

# Shift arrivals after the taps, falling-edge registers counted from the
# falling edge
set core_latencies [::nufenen::latencies_of $core_pins "core registers"]
utl::info FLW 947 [format "shift: core registers %.3f to %.3f ns, mean %.3f ns" \
  [tcl::mathfunc::min {*}$core_latencies] [tcl::mathfunc::max {*}$core_latencies] \
  [::nufenen::mean $core_latencies]]
foreach mux_name {u_core.u_fe_clk_mux.u_cell u_core.u_spi_clk_mux.u_cell} {
  set output [[[[::nufenen::block] findInst $mux_name] findITerm X] getNet]
  set domain [::nufenen::latencies_of [::nufenen::registers_below $output] "registers below $mux_name"]
  utl::info FLW 947 [format "%s: %d registers, shift arrival %.3f to %.3f ns, mean %.3f ns" \
    $mux_name [llength $domain] [tcl::mathfunc::min {*}$domain] [tcl::mathfunc::max {*}$domain] \
    [::nufenen::mean $domain]]
}
unset_case_analysis [get_ports test_mode]
