# ==============================================================================
# floorplan.mk : floorplan, pad ring and grid settings
# ==============================================================================

# Core side for 52% starting utilization, with scan flops and macros counted
# (670,800 um2 of cells and 478,300 um2 of macros after synthesis). The side
# is a multiple of 30.24 um, the least length that holds whole sites
# (0.48 um) and whole rows (3.78 um), so the core stays square. Each side
# then adds at least 17.5 um for the supply ring and 320 um of pad, bond pad
# and seal-ring offset.
export CORE_SIDE ?= 1482
CORE_SQUARE     := $(shell echo "$(CORE_SIDE) 30.24" | awk '{printf "%.2f", int($$1 / $$2 + 0.5) * $$2}')
CORE_X          := 337.92
CORE_Y          := 340.20
DIE_SIDE        := $(shell echo "$(CORE_Y) $(CORE_SQUARE)" | awk '{printf "%d", $$1 + $$2 + 338.5}')
export DIE_AREA  = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_X) $(CORE_Y) \
                   $(shell echo "$(CORE_X) $(CORE_SQUARE)" | awk '{printf "%.2f", $$1 + $$2}') \
                   $(shell echo "$(CORE_Y) $(CORE_SQUARE)" | awk '{printf "%.2f", $$1 + $$2}')

export FOOTPRINT_TCL       = $(FLOW_DIR)/padring.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/spares.tcl

export DONT_BUFFER_PORTS = 1
export MACRO_PLACE_HALO  = 10 10
