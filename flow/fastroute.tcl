# ==============================================================================
# fastroute.tcl : signal layers and global-route capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5

# Headroom kept on the lower layers speeds up detailed routing. Metal3 keeps
# less of it than Metal2, because the east-west traffic between the band and
# the east column crosses a 40 um channel beside the south latency-buffer row
# (143 gcells of overflow there at 0.5).
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
