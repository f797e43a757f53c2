# ==============================================================================
# nufenen.sdc : flow constraints with scan_en and test_mode free
# ==============================================================================

source constraints/common.sdc

# ------------------------------------------------------------------------------
# Test-mode paths
# ------------------------------------------------------------------------------

# The clock muxes also carry clk into the fe and spi domains here. Port
# budgets hold against each domain's own clock only, since clk reaches them
# in scan shift alone, where shift.sdc gives the tester's budgets. The four
# scan inputs keep a hold check against clk_core, so that the flow repairs
# hold into the first flop of each chain.
set scan_inputs  {fe_data[0] fe_data[13] fe_data[26] fe_data[39]}
set other_inputs {}
foreach port [get_ports {fe_data[*] fe_trig spi_mosi spi_cs_n}] {
  if {[get_name $port] ni $scan_inputs} {
    lappend other_inputs $port
  }
}
set_false_path -from $other_inputs -to [get_clocks clk_core]
set_input_delay -clock clk_core -min 0.0 -add_delay [get_ports $scan_inputs]

# Their clk_fe budget would otherwise be timed into the fe flops' clk_core
# branch against the 8.0 ns crossing bound, through the hold delay chains
# at the slow corner. No mode has that path, and in shift the tester has
# inputs settled 12 ns into a 50 ns cycle. Repair chased it and left the real
# core paths.
set_false_path -setup -from [get_ports $scan_inputs] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Output lanes in the flow
# ------------------------------------------------------------------------------

# The flow loads the slow and fast corners in one session, where clk_out takes
# its latency through the out_clk register from one corner at the other too.
# Lane hold then reads 1.4 ns short where one corner alone gives 2.85 ns to
# spare. Lane setup read -1.19 ns on the global routes of run 33 at 8.0 ns,
# and out_data[1] +3.05 ns with one corner alone on run 32's final database
# against +0.08 ns with both. Repair would load the lanes with buffers for
# neither. The lanes are judged by the mode constraints, one
# corner at a time, in the post-route stage and in sign-off.
set_false_path -hold  -to [get_ports {out_data[*]}]
set_false_path -setup -to [get_ports {out_data[*]}]

# ------------------------------------------------------------------------------
# Design rules in the flow
# ------------------------------------------------------------------------------

# Repair holds every net to 1.0 ns of slew, well inside Liberty's limits.
# On run 14 single-drive gates that global route estimated at 1.7 to 2.0 ns
# and 130 fF came out of detailed routing at 3.0 ns and 224 fF, and the
# image-to-row-unit paths through them missed setup by 2.2 ns.
set_max_transition 1.0 [current_design]
