# ==============================================================================
# port_margins_damage.tcl : front-end lanes without input delays
# ==============================================================================

unset_input_delay -clock clk_fe [get_ports {fe_data[*] fe_trig}]
unset_input_delay -clock clk_fe -clock_fall [get_ports {fe_data[*] fe_trig}]
