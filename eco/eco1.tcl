# ==============================================================================
# eco1.tcl : ECO 1 connection edits on release 1.1's database
# ==============================================================================

read_db $::env(BASE_ODB)
source [file join [file dirname [info script]] netlist.tcl]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set nets_file [open $::env(RESULTS_DIR)/eco1_nets.txt w]
puts $nets_file [join $eco_changed_nets \n]
close $nets_file

set spares_file [open $::env(RESULTS_DIR)/eco1_spares.txt w]
puts $spares_file [join $eco_spares \n]
close $spares_file

write_db $::env(RESULTS_DIR)/6_0_edited.odb
