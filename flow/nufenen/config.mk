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
# Stages
# ------------------------------------------------------------------------------

# One file for each stage, so that a stage reruns only when its own settings
# or those of an earlier stage change.
include $(FLOW_DIR)/nufenen/synth.mk
include $(FLOW_DIR)/nufenen/floorplan.mk
include $(FLOW_DIR)/nufenen/place.mk
include $(FLOW_DIR)/nufenen/cts.mk
include $(FLOW_DIR)/nufenen/route.mk
