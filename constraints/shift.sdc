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

# The scan clock reaches the registers 1.0 to 2.6 ns after the clk pin
# through the whole tree, the fe and spi branches behind their test
# multiplexers included. The tester therefore changes its inputs 3 to 12 ns
# after its clock edge at the pin, which keeps every shift hold path positive
# without delay cells on the scan inputs.
set_input_delay  -clock clk_core -max 12.0 [get_ports {fe_data[*] fe_trig spi_mosi spi_cs_n}]
set_input_delay  -clock clk_core -min 3.0  [get_ports {fe_data[*] fe_trig spi_mosi spi_cs_n}]
set_output_delay -clock clk_core -max 10.0 [get_ports {out_data[*] out_clk spi_miso}]
set_output_delay -clock clk_core -min 0.0  [get_ports {out_data[*] out_clk spi_miso}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n drives every register's reset directly in test mode. The tester
# moves it only on its own clock, so it is timed as a tester input and its
# recovery and removal are checked against the scan clock.
set_input_delay -clock clk_core -max 12.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 3.0  [get_ports rst_n]
