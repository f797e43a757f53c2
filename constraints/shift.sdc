# ==============================================================================
# shift.sdc : scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# test_mode hands the fe and spi roots to clk through the clock muxes and
# bypasses the reset synchronizers. scan_en selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_input_transition 0.5 [all_inputs]
set_load             5.0 [get_ports {out_data[*] out_clk spi_miso}]

# ------------------------------------------------------------------------------
# Tester ports (clk_core)
# ------------------------------------------------------------------------------

# The tester's edges are taken at the mean clock arrival of the registers,
# since the scan clock reaches them through the whole tree, the fe and spi
# branches behind their test multiplexers included.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_core]

set_input_delay  {*}$tester -max 10.0 [get_ports {fe_data[*] fe_trig spi_mosi spi_cs_n}]
set_input_delay  {*}$tester -min 0.0  [get_ports {fe_data[*] fe_trig spi_mosi spi_cs_n}]
set_output_delay {*}$tester -max 10.0 [get_ports {out_data[*] out_clk spi_miso}]
set_output_delay {*}$tester -min 0.0  [get_ports {out_data[*] out_clk spi_miso}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n drives every register's reset directly in test mode and is held
# still while the chains shift, so only a bound is kept.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
