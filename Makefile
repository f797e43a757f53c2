# ==============================================================================
# Makefile : synthesis, floorplan and placement of the chip
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base
NUM_CORES ?= 8

CONFIG  := flow/nufenen/config.mk
BUILD   := build/flow
KEYS    := $(BUILD)/keys/$(VARIANT)
RESULTS := $(BUILD)/results/ihp-sg13g2/nufenen/$(VARIANT)

RTL ?= rtl/nufenen_pkg.sv $(filter-out rtl/nufenen_pkg.sv,$(sort $(wildcard rtl/*.sv)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
         WORK_HOME=$(CURDIR)/$(BUILD) \
         FLOW_VARIANT=$(VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         VERILOG_FILES="$(abspath $(RTL))"

SYNTH_INPUTS     = $(RTL) constraints/nufenen.sdc constraints/common.sdc $(CONFIG)
FLOORPLAN_INPUTS = $(CONFIG) $(addprefix flow/,setup.tcl padring.tcl tracks.tcl fastroute.tcl \
                     scan.tcl macros.tcl pdn.tcl spares.tcl)
PLACE_INPUTS     = $(CONFIG) flow/place.tcl flow/report.tcl flow/image.tcl

.PHONY: synth floorplan place FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not their dates. A key
# file is rewritten only then.
define update_key
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(KEYS)/synth: FORCE
	$(call update_key,$(SYNTH_INPUTS))

$(KEYS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call update_key,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc)

$(KEYS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_key,$(PLACE_INPUTS) $(KEYS)/floorplan)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(RESULTS)/1_synth.odb: $(KEYS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(KEYS)/place
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_6_report
