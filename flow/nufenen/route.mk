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

# Decap goes in before detailed routing, so the fill after it is plain fill.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
