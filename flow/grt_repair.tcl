# ==============================================================================
# grt_repair.tcl : repair on global-route parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set_propagated_clock [all_clocks]

# Run 13 read -5.15 ns of setup, 107 slew and 19 capacitance misses on the
# global routes, against -0.44 ns, 30 and 7 on the estimate after the tree:
# the router's detours around the crowded strip beside the derandomizer made
# nets of up to 2 mm. The flow's own repair at this point is skipped
# (SKIP_INCREMENTAL_REPAIR), since its unbounded passes did not end within
# half an hour, and the same repair in its hook stopped on EST-0104. This
# session starts from the routed guides that the stage saved, and is bounded
# in passes.
proc ::nufenen::grt_report {label} {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  utl::info FLW 960 [format "%-16s setup %.3f ns, hold %.3f ns, slew misses %d, cap misses %d" \
    $label $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Each repair runs inside an incremental global route, so that the nets it
# changes are routed again before the next timing report.
proc ::nufenen::grt_repair {label command} {
  global_route -start_incremental
  uplevel #0 $command
  detailed_placement
  global_route -end_incremental
  grt_report $label
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sg13g2_a22oi_1 -left 1 -right 1
::nufenen::grt_report "before repair"

# ------------------------------------------------------------------------------
# Slew, capacitance, setup and hold
# ------------------------------------------------------------------------------

# Nets above 60 fF came out of run 15's nominal extraction with a median of
# 17% more capacitance than global route estimated, and up to 60% more on
# the long nets into the derandomizer macros, whose pins allow 0.595 ns of
# slew and 64 fF. The slow corner adds 12%. The margins cover that step.
::nufenen::grt_repair "after design" {repair_design -slew_margin 30 -cap_margin 25}
# Setup repair keeps every buffer and leaves the delay chains of
# hold_inputs.tcl alone. Removing or resizing them took the hold delay off
# the scan inputs (on run 13's routes hold there fell from -0.42 to -2.32 ns,
# and on run 14's from -0.16 to -1.77 ns), past what hold repair mends at an
# input. The margins cover the step to detailed routing, which on run 14
# cost the image-to-row-unit paths 0.5 ns beyond their slew, and moved hold
# at scan data pins by 0.09 ns. On run 17 the image load path from the
# window's drain_set lost 0.34 ns from global route to extraction.
set_dont_touch [get_cells -quiet holdin_*]
::nufenen::grt_repair "after setup" {repair_timing -setup -setup_margin 0.4 -max_passes 8 -repair_tns 100 -skip_buffer_removal}
# Hold is repaired here only where it misses. The clock estimate of the
# global routes reads more skew than extraction, and most of the 577 delay
# cells that a margin of 0.08 ns added on run 32's routes were not needed
# in sign-off's view (run 29). The post-route stage repairs the rest to its
# margin on the extracted route and routes only what it changes.
::nufenen::sram_hold_guard 1
::nufenen::grt_repair "after hold" {repair_timing -hold -hold_margin 0.0 -max_passes 8}
::nufenen::sram_hold_guard 0
# Hold repair puts its delay cells at the driver and leaves the long wire
# behind them: on run 18's route a sg13g2_dlygate4sd3_1 drove 91 fF of wire
# into lb_sram3 A_ADDR[1] at 0.838 ns of slew against the pin's 0.595 ns.
# Design repair runs once more, with the delay cells held as they are so
# that it buffers behind them instead of resizing them into buffers.
set hold_cells [get_cells -quiet hold*]
set_dont_touch $hold_cells
::nufenen::grt_repair "after hold design" {repair_design -slew_margin 30 -cap_margin 25}
unset_dont_touch $hold_cells
set_dont_touch [get_cells -quiet holdin_*]

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Clock pins are held to 150 ps of slew at the typical corner, which is
# about 0.25 ns at the slow one. Design repair leaves clock nets alone, so a
# tree buffer whose pins come out over 0.16 ns at slow is upsized once. On
# run 17 two pins behind one sg13g2_buf_4 and 723 um of wire read 0.285 ns.
# On run 35's global routes one driver's pins were over 0.20 ns, and four
# after the route and extraction, hence the lower bound here. This is done
# before the route, so that the post-route stage touches no
# clock net, and after the other repairs, since a repair that followed it
# in the same session stopped on EST-0104. Run 35's stage upsized four
# drivers after the route and routed their nets again, and three clock
# trunk nets (non-default rule) came out open in sign-off's extraction.
::nufenen::grt_repair "after clock pins" {
  set upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set upsized [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.16} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
      if {![dict exists $upsized $name] && [dict exists $upsize $master]} {
        replace_cell $cell [dict get $upsize $master]
        dict set upsized $name $master
      }
    }
  }
  utl::info FLW 974 "clock drivers upsized for clock-pin slew: [dict size $upsized]"
}

# Repair above can put new gates on the nets out of the SRAMs and new
# drivers in front of their pins. Each gets its diode as before the route.
::nufenen::grt_repair "after diodes" {::nufenen::macro_diodes "after repair"}

# Worst endpoints of each clock after repair
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_tns
::nufenen::path_groups $::env(REPORTS_DIR)/5_1_grt_path_groups.txt slow 100

# ------------------------------------------------------------------------------
# Antennas and supplies
# ------------------------------------------------------------------------------

repair_antennas -iterations 3
check_antennas
global_connect
# A pin or gate whose diode legalization took out of reach is reported;
# the antenna check on the GDS (make check-antenna-gds) judges it.
if {[::nufenen::macro_diodes "end of global route" 0] > 0} {
  utl::warn FLW 995 "SRAM pins or gates driven by SRAMs without a diode within reach"
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
