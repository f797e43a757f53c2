# ==============================================================================
# cts.mk : clock tree settings
# ==============================================================================

# Clock gates are copied next to their registers before the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters are
# 8 sinks at most, for registers and for the gate copies alike. The builder
# takes the gate copies as macro sinks, and clusters of 60 um left most leaf
# buffers of the core tree with two to four copies (run 25). Non-default
# rules are set by cts.tcl after repair. The balance of clock_balance.tcl
# replaces the builder's dummy loads, which only add switched capacitance.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 150 \
                  -macro_clustering_size 8 \
                  -macro_clustering_max_diameter 200 \
                  -distance_between_buffers 300 \
                  -repair_clock_nets \
                  -dont_use_dummy_load \
                  -apply_ndr none

# cts.tcl balances the leaves first and then repairs timing itself.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
