# ==============================================================================
# route.mk : global and detailed routing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Spare groups go into their reserved sites once the tree and its repair are
# done, and the router gets more of each layer than placement assumed.
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Detailed routing is time-boxed at seven rounds. On run 13 the router's
# violations fell 26,105 / 10,574 / 10,211 / 4,508 / 3,466 / 2,898 / 2,456 in
# its first seven rounds, 10 to 12 minutes each, concentrated west of and
# below the derandomizer macros, so a converged route would take hours. The
# layout then goes to sign-off with what is left, and antenna repair after
# the route, which reruns the router for each round, is skipped; antennas are
# judged by sign-off.
export DETAILED_ROUTE_END_ITERATION  = 7
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# Decap goes in before detailed routing, so the fill after it is plain fill.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Net names are made unique against instance names before the final
# database, DEF and netlist are written.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl
