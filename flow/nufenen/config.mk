# ==============================================================================
# config.mk : flow settings for the nufenen chip
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         = RM_IHPSG13_1P_512x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = nufenen
export DESIGN_NICKNAME = nufenen

export VERILOG_FILES  ?= $(PROJECT_DIR)/rtl/nufenen_pkg.sv \
                         $(filter-out %/nufenen_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE        = $(PROJECT_DIR)/constraints/nufenen.sdc

export ADDITIONAL_LEFS      += $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       += $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Repair sees both ends of the range in one session.
export CORNERS = slow fast

export NUM_CORES ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS     = 1

# Input pads would otherwise be taken as buffers. Flops are kept to the one
# cell with a scan twin, sg13g2_dfrbpq_1, so that every flop can be replaced.
export DONT_USE_CELLS += sg13g2_IOPad* \
                         sg13g2_dfrbp_1 \
                         sg13g2_dfrbpq_2

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.58
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.05
export TNS_END_PERCENT        = 100
