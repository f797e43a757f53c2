# ==============================================================================
# common.sdc : clocks, ports and crossings of the functional clocking
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 8.0   [get_ports clk]
create_clock -name clk_fe   -period 12.5  [get_ports fe_clk]
create_clock -name clk_spi  -period 100.0 [get_ports spi_sclk]

# out_clk is a falling-edge core register that copies the lane phase, so it
# rises on a falling edge of clk and runs at half its rate.
create_generated_clock -name clk_out -source [get_ports clk] -edges {2 4 6} [get_ports out_clk]

set_clock_uncertainty -setup 0.26 [get_clocks {clk_core clk_spi clk_out}]
set_clock_uncertainty -setup 0.38 [get_clocks clk_fe]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_input_transition 0.5 [all_inputs]
set_load             5.0 [get_ports {out_data[*] out_clk spi_miso}]

# ------------------------------------------------------------------------------
# Front-end lanes (clk_fe)
# ------------------------------------------------------------------------------

set_input_delay -clock clk_fe -max 5.6 [get_ports {fe_data[*] fe_trig}]
set_input_delay -clock clk_fe -min 0.0 [get_ports {fe_data[*] fe_trig}]

# ------------------------------------------------------------------------------
# Output lanes (clk_out)
# ------------------------------------------------------------------------------

set_output_delay -clock clk_out -max 8.5 [get_ports {out_data[*]}]
set_output_delay -clock clk_out -min 0.0 [get_ports {out_data[*]}]

# The lane registers load only in the enabled, alternate core cycles, and
# out_clk rises 12.0 ns after each lane change. Setup is therefore taken from
# the launch one core cycle earlier, and hold against the next lane change.
# The testbench asserts this phase at the pins in every run.
set_multicycle_path -setup 2 -start -to [get_ports {out_data[*]}]
set_multicycle_path -hold  1 -start -to [get_ports {out_data[*]}]

# ------------------------------------------------------------------------------
# SPI (clk_spi)
# ------------------------------------------------------------------------------

# A mode-0 master changes MOSI and CS_N on the falling edge of spi_sclk.
set_input_delay  -clock clk_spi -clock_fall -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock clk_spi -clock_fall -min 0.0  [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 40.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0  [get_ports spi_miso]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous. It releases the spi domain directly and the core and
# fe domains through their reset synchronizers, so only a bound is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Crossing FIFO words and Gray pointers, taken into the core by a
# synchronized pointer and sync_2ff.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# Core-in-reset level and the FIFO read pointer, through sync_2ff in the fe
# domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# Held configuration and command toggles, captured in the core on a
# synchronized toggle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Status snapshot words held by the core, read after the synchronized
# acknowledge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
