# ==============================================================================
# place.mk : placement and repair settings
# ==============================================================================

export PLACE_DENSITY          = 0.58
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100
