# ==============================================================================
# cts.mk : clock tree settings
# ==============================================================================

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters are
# 8 sinks at most. Non-default rules are set by cts.tcl after repair.
export CTS_ARGS     = -sink_clustering_enable \
                      -sink_clustering_size 8 \
                      -sink_clustering_max_diameter 100 \
                      -distance_between_buffers 300 \
                      -repair_clock_nets \
                      -apply_ndr none
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
