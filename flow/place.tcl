# ==============================================================================
# place.tcl : supply pins of cells added during placement
# ==============================================================================

# Buffers from timing-driven placement and repair come after the power grid
# and are not yet on VDD and VSS.
global_connect
