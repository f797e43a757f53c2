# ==============================================================================
# global_route.tcl : spare cells and routing capacity before global route
# ==============================================================================

source [file join [file dirname [info script]] spares_place.tcl]
source [file join [file dirname [info script]] repair.tcl]

# ------------------------------------------------------------------------------
# Repair after global route
# ------------------------------------------------------------------------------

# Repair after the tree strings dozens of rebuffer cells along some side
# paths (31 in a row at a row unit's pending register), and the flow's
# repair after global routing then stalled on them for over half an hour.
# Chains come out first, and that repair works through the worst tenth of
# the failing endpoints only.
::nufenen::remove_rebuffer_chains 4
set ::env(TNS_END_PERCENT) 10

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
