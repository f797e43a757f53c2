# ==============================================================================
# global_route.tcl : spare cells and routing capacity before global route
# ==============================================================================

source [file join [file dirname [info script]] spares_place.tcl]

# Same padding as in clock_gates.tcl, for this session's legalizations. It
# is set once the spare cells stand in their reserved sites, whose check
# would otherwise fail on a multiplexer beside them.
set_placement_padding -masters sg13g2_a22oi_1 -left 1 -right 1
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

# Hold on the input paths, which repair after the tree leaves alone
source [file join [file dirname [info script]] hold_inputs.tcl]

# ------------------------------------------------------------------------------
# Antenna diodes at the macros
# ------------------------------------------------------------------------------

# Diodes at every SRAM input and beside every gate that an SRAM drives
# (macro_diodes.tcl), placed before the first global route so that the
# router joins each one to its pin or gate
source [file join [file dirname [info script]] macro_diodes.tcl]
::nufenen::macro_diodes "before global route"
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------------

# Placement is judged with the headroom of fastroute.tcl. For the route
# itself the router gets more of Metal3 to Metal5, because east-west traffic
# between the image and the row units, on the band's east side, leaves about
# 140 gcells one to three tracks short at that headroom. Metal2 keeps most of
# its headroom for pin access: run 12, routed globally with 0.5 there, left
# detailed routing with 36,363 violations after its first pass, two thirds
# of them Metal2 shorts and spacing. Run 14's first global route, with 0.3
# on Metal3, ended with 50 gcells of overflow in the channel east of the
# south latency-buffer row, where legalization had pushed clock buffers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
