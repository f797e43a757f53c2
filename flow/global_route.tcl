# ==============================================================================
# global_route.tcl : spare cells and routing capacity before global route
# ==============================================================================

source [file join [file dirname [info script]] spares_place.tcl]
source [file join [file dirname [info script]] repair.tcl]

# ------------------------------------------------------------------------------
# Repair after global route
# ------------------------------------------------------------------------------

# Repair after the tree strings dozens of rebuffer cells along some side
# paths (31 in a row at a row unit's pending register), and they come out
# here. The flow's own repair after global routing is skipped
# (SKIP_INCREMENTAL_REPAIR in route.mk): on this layout it took over half an
# hour to buffer 44,000 nets before timing repair even began, which stalled
# on those chains. Timing is closed on the routed database instead.
::nufenen::remove_rebuffer_chains 4

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------

# Placement is judged with the headroom of fastroute.tcl. For the route
# itself more of each layer is given to the router, because east-west
# traffic between the image and the row units, on the band's east side,
# leaves about 140 gcells one to three tracks short at that headroom.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
