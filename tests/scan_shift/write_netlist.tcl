# ==============================================================================
# write_netlist.tcl : simulation netlist of a database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ODB)

if {[env_var_exists_and_non_empty SCAN_DAMAGE]} {
  source $::env(SCAN_DAMAGE)
}

# Written as the flow writes its final netlist
file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells [find_physical_only_masters] $::env(SCAN_NETLIST)
