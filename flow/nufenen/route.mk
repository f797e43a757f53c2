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

# Detailed routing runs until it converges. Run 13, time-boxed at eight
# rounds, left 2,054 violations in the crowded strip beside the derandomizer
# (26,105 after the first round, then 10,574 / 10,211 / 4,508 / 3,466 /
# 2,898 / 2,456). Antennas are repaired after the route, each round rerouting
# what the diodes moved.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap goes in before detailed routing, so the fill after it is plain fill.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Net names are made unique against instance names, and the north and south
# supply pads are strapped to the core ring, before the final database, DEF
# and netlist are written.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/finish.tcl
