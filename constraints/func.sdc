# ==============================================================================
# func.sdc : functional mode
# ==============================================================================

source constraints/common.sdc

# Functional mode runs every domain from its own pad with scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# With scan_en held low no flop samples its scan data pin. The four scan
# inputs reach the first flop of their chains through hold delay cells sized
# for scan shift, where the tester's budget of shift.sdc applies; against
# clk_fe's input budget and the crossing bound into the core they would be
# timed for a capture that never happens in this mode.
set_false_path -from [get_ports {fe_data[0] fe_data[13] fe_data[26] fe_data[39]}] \
  -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SCD"]
