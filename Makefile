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

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/nufenen.toml
FLOW_LOGS      := $(BUILD)/logs/ihp-sg13g2/nufenen/$(VARIANT)
OPENROAD       := openroad -exit -no_splash
CHECK_FLOORPLAN = FLOW_CONFIG=$(CONFIG) $(OPENROAD) tests/check_floorplan.tcl

.PHONY: bench early check-constraints check-floorplan ci

# Testbench, design description and lock; mutants are judged with them.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-bench

# A constraint that matches nothing is only a warning in the flow's own log.
check-constraints: $(RESULTS)/2_floorplan.odb
	@if grep -E "STA-[0-9]+.*(not found|matches nothing)" $(FLOW_LOGS)/2_1_floorplan.log; then \
	  echo "FAIL  constraints name objects that do not exist"; exit 1; \
	else \
	  echo "PASS  constraints: every name matched"; \
	fi

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff-early

# The damaged run must fail, or the check proves nothing.
check-floorplan: $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/2_floorplan.odb STAGE=floorplan $(CHECK_FLOORPLAN)
	ODB=$(RESULTS)/3_place.odb STAGE=placed $(CHECK_FLOORPLAN)
	@if ODB=$(RESULTS)/3_place.odb STAGE=placed DAMAGE=tests/cases/floorplan_damage.tcl \
	    $(CHECK_FLOORPLAN) > build/check_floorplan_damaged.log 2>&1; then \
	  echo "FAIL  floorplan check passed a damaged placement"; exit 1; \
	else \
	  grep -E "^FAIL" build/check_floorplan_damaged.log; \
	  echo "PASS  floorplan check fails on a damaged placement"; \
	fi

ci: bench place check-constraints early check-floorplan
