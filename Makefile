# ==============================================================================
# Makefile : chip build from RTL to GDS and its checks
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

STAGES           = flow/nufenen
SYNTH_INPUTS     = $(RTL) constraints/nufenen.sdc constraints/common.sdc $(CONFIG) $(STAGES)/synth.mk
FLOORPLAN_INPUTS = $(STAGES)/floorplan.mk $(addprefix flow/,setup.tcl padring.tcl tracks.tcl fastroute.tcl \
                     scan.tcl macros.tcl pdn.tcl spares.tcl)
PLACE_INPUTS     = $(STAGES)/place.mk flow/setup.tcl flow/scan_chains.tcl flow/ties.tcl flow/place.tcl flow/report.tcl \
                   flow/image.tcl
CTS_INPUTS       = $(STAGES)/cts.mk flow/setup.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/clock_mux_tap.tcl \
                   flow/cts.tcl
GRT_INPUTS       = $(STAGES)/route.mk flow/setup.tcl flow/repair.tcl flow/hold_inputs.tcl flow/spares_place.tcl \
                   flow/global_route.tcl flow/grt_repair.tcl flow/macro_diodes.tcl
ROUTE_INPUTS     = $(STAGES)/route.mk flow/setup.tcl flow/decap.tcl
ECO_INPUTS       = $(STAGES)/route.mk flow/setup.tcl \
                   $(if $(filter 1,$(ECO)),flow/eco.tcl flow/macro_diodes.tcl flow/extract.tcl flow/decap.tcl $(addprefix constraints/,common.sdc func.sdc shift.sdc bist.sdc))
FINISH_INPUTS    = $(STAGES)/route.mk flow/setup.tcl flow/finish.tcl flow/final_names.tcl flow/pad_straps.tcl

.PHONY: synth floorplan place cts grt route eco finish FORCE

synth:     $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
grt:       $(RESULTS)/5_1_grt.odb
route:     $(RESULTS)/5_2_route.odb
eco:       $(RESULTS)/5_route.odb
finish:    $(RESULTS)/nufenen.gds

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

$(KEYS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call update_key,$(CTS_INPUTS) $(KEYS)/place)

$(KEYS)/grt: $(RESULTS)/4_cts.odb FORCE
	$(call update_key,$(GRT_INPUTS) $(KEYS)/cts)

$(KEYS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call update_key,$(ROUTE_INPUTS) $(KEYS)/grt)

$(KEYS)/eco: $(RESULTS)/5_2_route.odb FORCE
	$(call update_key,$(ECO_INPUTS) $(KEYS)/route)

$(KEYS)/finish: $(RESULTS)/5_route.odb FORCE
	$(call update_key,$(FINISH_INPUTS) $(KEYS)/eco)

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

$(RESULTS)/4_cts.odb: $(KEYS)/cts
	$(ORFS) do-cts

# The flow stops with an error when global routing leaves overflow. Repair on
# the global routes follows in a session of its own, which rewrites the
# stage's database and keeps the one before it.
$(RESULTS)/5_1_grt.odb: $(KEYS)/grt
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_unrepaired.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

$(RESULTS)/5_2_route.odb: $(KEYS)/route
	$(ORFS) do-5_2_route

# Repair on the extracted routes in every mode, buffers at the SRAM pins,
# a new route of the whole chip, then filler; the stage writes the database
# that the flow's fill step would. With ECO=0 the routed database goes to
# the fill step as it is. The stage is on by default since run 21, whose
# sign-off met every slack and electrical item with it (run 18, without it:
# setup -0.188 ns, hold -0.053 ns, eight SRAM pins over their limits).
ECO ?= 1

$(RESULTS)/5_route.odb: $(KEYS)/eco
ifeq ($(ECO),1)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) do-5_route do-5_route.sdc
else
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
endif

$(RESULTS)/6_final.gds: $(KEYS)/finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# Seal ring and fill go onto the flow's stream; 6_final.gds stays as the flow
# wrote it.
$(RESULTS)/nufenen.gds: $(RESULTS)/6_final.gds flow/gds_finish.py
	@rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -rd in_gds=$< -rd out_gds=$@ -rd threads=$(NUM_CORES) \
	  -r flow/gds_finish.py > $(FLOW_LOGS)/6_gds_finish.log 2>&1 || \
	  { tail -5 $(FLOW_LOGS)/6_gds_finish.log; exit 1; }
	@sed -n '/^layer/,$$p' $(FLOW_LOGS)/6_gds_finish.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/nufenen.toml
FLOW_LOGS      := $(BUILD)/logs/ihp-sg13g2/nufenen/$(VARIANT)
OPENROAD       := openroad -exit -no_splash
CHECK_FLOORPLAN = FLOW_CONFIG=$(CONFIG) $(OPENROAD) tests/check_floorplan.tcl

.PHONY: bench early check-constraints check-floorplan ci

# Testbench, design description and lock; mutants and coverage are judged
# with them.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench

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
	elif ! grep -q "^FAIL  scan_chain_starts " build/check_floorplan_damaged.log; then \
	  echo "FAIL  damaged placement did not fail scan_chain_starts"; exit 1; \
	else \
	  grep -E "^FAIL" build/check_floorplan_damaged.log; \
	  echo "PASS  floorplan check fails on a damaged placement"; \
	fi

ci: bench place check-constraints early check-floorplan check-antenna-gds-damaged

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------

CHECK_LAYOUT  = $(OPENROAD) tests/check_layout.tcl
LAYOUT_DAMAGE = tests/cases/layout_damage.tcl

.PHONY: check-layout

# The damaged runs must fail every check that they break, or the check proves
# nothing.
check-layout: $(RESULTS)/2_floorplan.odb $(RESULTS)/nufenen.gds
	ODB=$(RESULTS)/2_floorplan.odb STAGE=floorplan $(CHECK_LAYOUT)
	ODB=$(RESULTS)/6_final.odb STAGE=final $(CHECK_LAYOUT)
	@for stage in floorplan final; do \
	  if [ $$stage = floorplan ]; then \
	    odb=$(RESULTS)/2_floorplan.odb; names="utilization"; \
	  else \
	    odb=$(RESULTS)/6_final.odb; names="decap_share spare_groups spare_distance spare_inputs top_layer"; \
	  fi; \
	  log=build/check_layout_damaged_$$stage.log; \
	  if ODB=$$odb STAGE=$$stage DAMAGE=$(LAYOUT_DAMAGE) $(CHECK_LAYOUT) > $$log 2>&1; then \
	    echo "FAIL  layout check passed a damaged $$stage database"; exit 1; \
	  fi; \
	  for name in $$names; do \
	    grep -q "^FAIL  $$name " $$log || { echo "FAIL  damaged $$stage database did not fail $$name"; exit 1; }; \
	  done; \
	  grep -E "^FAIL" $$log; \
	done
	@echo "PASS  layout check fails on a damaged floorplan and final database"

# Antenna ratios of the nets into the output pads, whose input gate area the
# kit's LEF leaves out, so that the sign-off antenna check skips them.
CHECK_PAD_ANTENNA  = $(OPENROAD) tests/check_pad_antenna.tcl
PAD_ANTENNA_DAMAGE = tests/cases/pad_antenna_damage.tcl
PAD_ANTENNA_ODB   ?= $(RESULTS)/6_final.odb

.PHONY: check-pad-antenna check-pad-antenna-damaged

check-pad-antenna: $(PAD_ANTENNA_ODB)
	ODB=$(PAD_ANTENNA_ODB) $(CHECK_PAD_ANTENNA)

check-pad-antenna-damaged: $(PAD_ANTENNA_ODB)
	@mkdir -p build
	@if ODB=$(PAD_ANTENNA_ODB) DAMAGE=$(PAD_ANTENNA_DAMAGE) $(CHECK_PAD_ANTENNA) \
	    > build/check_pad_antenna_damaged.log 2>&1; then \
	  echo "FAIL  pad antenna check passed a damaged database"; exit 1; \
	elif grep -q "^FAIL  setup" build/check_pad_antenna_damaged.log || \
	     ! grep -qE "^FAIL  out_data\[0\] +worst Metal2 cumulative" build/check_pad_antenna_damaged.log; then \
	  cat build/check_pad_antenna_damaged.log; \
	  echo "FAIL  damaged database did not fail out_data[0] on Metal2"; exit 1; \
	else \
	  grep -E "^FAIL" build/check_pad_antenna_damaged.log; \
	  echo "PASS  pad antenna check fails on a damaged output pad net"; \
	fi

# Antenna rules on the GDS, macros' own layout included, with a driver or a
# diode counted only from the metal that joins it (tests/antenna_gds). The
# damaged run reads two small layouts: a gate whose driver joins its Metal3
# only through Metal4 must fail, and the same gate with a diode beside it
# must pass.
ANTENNA_GDS     = tests/antenna_gds/check.sh
ANTENNA_GDS_OUT = build/antenna_gds

.PHONY: check-antenna-gds check-antenna-gds-damaged

check-antenna-gds: $(RESULTS)/nufenen.gds
	THREADS=$(NUM_CORES) $(ANTENNA_GDS) $(RESULTS)/nufenen.gds nufenen $(ANTENNA_GDS_OUT) $(RESULTS)/6_final.odb

check-antenna-gds-damaged:
	@mkdir -p $(ANTENNA_GDS_OUT)/damaged
	@for diode in 0 1; do \
	  klayout -b -r tests/cases/antenna_gds_case.py -rd out=$(ANTENNA_GDS_OUT)/damaged/case$$diode.gds \
	    -rd diode=$$diode > $(ANTENNA_GDS_OUT)/damaged/case$$diode.log 2>&1 || \
	    { cat $(ANTENNA_GDS_OUT)/damaged/case$$diode.log; echo "FAIL  antenna case $$diode not written"; exit 1; }; \
	done
	@if THREADS=2 $(ANTENNA_GDS) $(ANTENNA_GDS_OUT)/damaged/case0.gds antenna_case $(ANTENNA_GDS_OUT)/damaged/out0 \
	    > $(ANTENNA_GDS_OUT)/damaged/check0.log 2>&1; then \
	  cat $(ANTENNA_GDS_OUT)/damaged/check0.log; echo "FAIL  GDS antenna check passed a gate without diode"; exit 1; \
	elif grep -q "^FAIL  setup" $(ANTENNA_GDS_OUT)/damaged/check0.log || \
	     ! grep -qE "^FAIL  antenna_gate .*Ant.b: 426.9 on Metal3 against 200" $(ANTENNA_GDS_OUT)/damaged/check0.log; then \
	  cat $(ANTENNA_GDS_OUT)/damaged/check0.log; echo "FAIL  GDS antenna check failed the case for another reason"; exit 1; \
	fi
	@grep -E "^FAIL" $(ANTENNA_GDS_OUT)/damaged/check0.log
	@if ! THREADS=2 $(ANTENNA_GDS) $(ANTENNA_GDS_OUT)/damaged/case1.gds antenna_case $(ANTENNA_GDS_OUT)/damaged/out1 \
	    > $(ANTENNA_GDS_OUT)/damaged/check1.log 2>&1; then \
	  cat $(ANTENNA_GDS_OUT)/damaged/check1.log; echo "FAIL  GDS antenna check failed the gate with its diode"; exit 1; \
	fi
	@echo "PASS  GDS antenna check fails on a gate whose driver joins above Metal3, and passes it with a diode"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

NETLIST     ?= $(RESULTS)/6_final.v
SCAN_ODB    ?= $(RESULTS)/6_final.odb
SCAN_REPORT ?= $(BUILD)/reports/ihp-sg13g2/nufenen/$(VARIANT)/scan_chains.rpt
SCAN_OUT    ?= build/scan_shift

.PHONY: scan-shift scan-shift-damaged

scan-shift:
	tests/scan_shift/run.sh $(NETLIST) $(SCAN_REPORT) $(SCAN_OUT)/netlist

# One flop is cut out of a chain in the database before the netlist is
# written. The simulation must then fail on that chain alone.
scan-shift-damaged:
	SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_DAMAGE=$(CURDIR)/tests/cases/scan_break.tcl \
	  SCAN_NETLIST=$(abspath $(SCAN_OUT))/damaged/netlist.v \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/scan_shift/write_netlist.tcl RUN_LOG_NAME_STEM=scan_shift_damaged
	@if tests/scan_shift/run.sh $(SCAN_OUT)/damaged/netlist.v $(SCAN_REPORT) $(SCAN_OUT)/damaged \
	    > $(SCAN_OUT)/damaged.log 2>&1; then \
	  echo "FAIL  scan shift passed a broken chain"; exit 1; \
	elif [ "$$(grep -c '^PASS  chain' $(SCAN_OUT)/damaged.log)" -ne 3 ] || \
	     ! grep -q '^FAIL  chain .* bits wrong' $(SCAN_OUT)/damaged.log; then \
	  cat $(SCAN_OUT)/damaged.log; echo "FAIL  scan shift did not run through on the damaged netlist"; exit 1; \
	else \
	  grep -E '^(PASS|FAIL)  chain' $(SCAN_OUT)/damaged.log; \
	  echo "PASS  scan shift fails on a broken chain"; \
	fi

# ------------------------------------------------------------------------------
# Reset simulation and clock tree
# ------------------------------------------------------------------------------

RESET_SIM     := tests/reset_sim/run.sh
SIGNOFF_SPEF  := build/signoff/nufenen/parasitics
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_CLOCK    = ODB=$(RESULTS)/6_final.odb SDC=constraints/func.sdc $(OPENROAD) tests/check_clock.tcl

.PHONY: reset-sim reset-sim-damaged check-clock check-clock-damaged

reset-sim: $(RESULTS)/6_final.v
	$(RESET_SIM) $<

# The damaged run must fail in its output checks, not in its setup.
reset-sim-damaged: $(RESULTS)/6_final.v
	@mkdir -p build
	@if $(RESET_SIM) $< tests/cases/reset_cut.py > build/reset_sim_damaged.log 2>&1; then \
	  echo "FAIL  reset simulation passed a netlist with an open reset pin"; exit 1; \
	elif grep -q "^FAIL  setup" build/reset_sim_damaged.log || \
	     ! grep -q "^FAIL  known_outputs .*out_clk=x" build/reset_sim_damaged.log; then \
	  cat build/reset_sim_damaged.log; \
	  echo "FAIL  reset simulation of the damaged netlist did not reach its output checks"; exit 1; \
	else \
	  grep -E "^FAIL" build/reset_sim_damaged.log; \
	  echo "PASS  reset simulation fails on an open reset pin"; \
	fi

# One session per corner, on the sign-off run's parasitics.
check-clock: $(RESULTS)/6_final.odb
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CORNER=$$corner SPEF=$(SIGNOFF_SPEF)/$$corner.spef $(CHECK_CLOCK) || status=1; \
	done; \
	exit $$status

check-clock-damaged: $(RESULTS)/6_final.odb
	@mkdir -p build
	@if CORNER=fast_1p32V_m40C SPEF=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef DAMAGE=tests/cases/clock_damage.tcl \
	    $(CHECK_CLOCK) > build/check_clock_damaged.log 2>&1; then \
	  echo "FAIL  clock check passed a damaged clock tree"; exit 1; \
	elif grep -q "^FAIL  setup" build/check_clock_damaged.log || \
	     ! grep -qE "^FAIL  \S+ insertion .*u_out_ser\.phase_q" build/check_clock_damaged.log; then \
	  cat build/check_clock_damaged.log; \
	  echo "FAIL  clock check of the damaged tree did not reach its figures"; exit 1; \
	else \
	  grep -E "^FAIL" build/check_clock_damaged.log; \
	  echo "PASS  clock check fails on a damaged clock tree"; \
	fi

# ------------------------------------------------------------------------------
# Cells and power by kind
# ------------------------------------------------------------------------------

SIGNOFF_POWER = build/signoff/nufenen/power/instances.tsv
CELL_COUNT    = POWER_TSV=$(SIGNOFF_POWER) SPEF=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef SDC=constraints/func.sdc \
                ACTIVITY=build/signoff/nufenen/activity/activity.tcl $(OPENROAD) runs/cell_count.tcl

.PHONY: cell-count cell-count-damaged

# Cells, area and power at the workload by kind, on the sign-off run's
# power table and on the flow's own analysis with the same activity
cell-count: $(RESULTS)/6_final.odb
	ODB=$(RESULTS)/6_final.odb $(CELL_COUNT) > build/cell_count.rst
	@sed -n '/^Standard cells by kind/,/^all instances/p' build/cell_count.rst

# The report stops on a power table with one instance renamed.
cell-count-damaged: $(RESULTS)/6_final.odb
	@mkdir -p build/cell_count_damaged
	tests/cases/power_tsv_rename.sh $(SIGNOFF_POWER) build/cell_count_damaged/instances.tsv
	@if ODB=$(RESULTS)/6_final.odb POWER_TSV=build/cell_count_damaged/instances.tsv \
	    SPEF=$(SIGNOFF_SPEF)/typ_1p20V_25C.spef SDC=constraints/func.sdc \
	    ACTIVITY=build/signoff/nufenen/activity/activity.tcl $(OPENROAD) runs/cell_count.tcl \
	    > build/cell_count_damaged/report.log 2>&1; then \
	  echo "FAIL  cell count passed a power table with a renamed instance"; exit 1; \
	elif ! grep -q "not in the database: 1 " build/cell_count_damaged/report.log; then \
	  tail -3 build/cell_count_damaged/report.log; echo "FAIL  cell count failed for another reason"; exit 1; \
	else \
	  echo "PASS  cell count fails on a power table with a renamed instance"; \
	fi

# ------------------------------------------------------------------------------
# Post-route stage against sign-off
# ------------------------------------------------------------------------------

STAGE_LOG    = $(FLOW_LOGS)/5_4_eco.log
STAGE_REPORT = build/signoff/nufenen/report.json

.PHONY: check-stage check-stage-damaged

# The stage's worst setup at slow and hold at fast in each mode, after its
# last route, within 20 ps of the sign-off run's
check-stage:
	python3 tests/check_stage.py $(STAGE_LOG) $(STAGE_REPORT)

check-stage-damaged:
	@mkdir -p build
	tests/cases/stage_log_shift.sh $(STAGE_LOG) build/stage_log_damaged.log
	@if python3 tests/check_stage.py build/stage_log_damaged.log $(STAGE_REPORT) \
	    > build/check_stage_damaged.log 2>&1; then \
	  echo "FAIL  stage check passed a stage log with func hold 50 ps higher"; exit 1; \
	elif ! grep -q "^FAIL  hold/func/fast " build/check_stage_damaged.log; then \
	  cat build/check_stage_damaged.log; echo "FAIL  damaged stage log did not fail hold/func/fast"; exit 1; \
	else \
	  grep -E "^FAIL" build/check_stage_damaged.log; \
	  echo "PASS  stage check fails on a stage log 50 ps away from sign-off"; \
	fi

# ------------------------------------------------------------------------------
# Slower speed grade
# ------------------------------------------------------------------------------

BENCH_GRADE = BENCH_GRADE_WORK=$(CURDIR)/build/bench_grade tests/bench_grade/run.sh

.PHONY: bench-grade bench-grade-damaged

# The workload run of the testbench at 8.51 ns, 117.5 MHz, held to the
# engine's 11 cycles per event and 24 cycles from trigger capture to header
bench-grade:
	$(BENCH_GRADE) 8.51 11 24

# With a limit of 9 engine cycles the same run must fail.
bench-grade-damaged:
	@mkdir -p build
	@if $(BENCH_GRADE) 8.51 9 24 > build/bench_grade_damaged.log 2>&1; then \
	  echo "FAIL  speed grade check passed a limit of 9 engine cycles"; exit 1; \
	elif ! grep -q "^FAIL  event_cycles " build/bench_grade_damaged.log; then \
	  cat build/bench_grade_damaged.log; echo "FAIL  speed grade check failed for another reason"; exit 1; \
	else \
	  grep -E "^FAIL" build/bench_grade_damaged.log; \
	  echo "PASS  speed grade check fails on a limit below the measured cycles"; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

OWN_CHECKS = check-floorplan check-layout check-clock check-clock-damaged \
             scan-shift scan-shift-damaged reset-sim reset-sim-damaged \
             check-pad-antenna check-pad-antenna-damaged check-antenna-gds check-antenna-gds-damaged \
             cell-count cell-count-damaged check-stage check-stage-damaged \
             bench-grade bench-grade-damaged

.PHONY: signoff signoff-run signoff-steps own-checks

# Every own check runs even when an earlier one fails, and the target fails
# if any did. The clock check reads the sign-off run's parasitics.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  own checks:$$failed"; exit 1; fi; \
	echo "PASS  own checks"

signoff-run: $(RESULTS)/nufenen.gds
	signoff run $(SIGNOFF_CONFIG) --record

# The sign-off run, then the own checks even when it fails, since the clock
# check reads its parasitics; the target fails if either did. The sign-off
# run stays off the line that calls make, which make -n would execute.
.NOTPARALLEL: signoff-steps
signoff-steps: signoff-run own-checks

signoff: $(RESULTS)/nufenen.gds
	@$(MAKE) --no-print-directory --keep-going signoff-steps

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

SIGNOFF_RUN     := build/signoff/nufenen
HANDOFF         := build/handoff
HANDOFF_SPEF    := $(SIGNOFF_RUN)/parasitics
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC     := $(addprefix constraints/,func.sdc shift.sdc bist.sdc)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/nufenen_$(corner).lib)
HANDOFF_ODB     := $(RESULTS)/6_final.odb

.PHONY: handoff handoff-inputs handoff-files handoff-lef handoff-liberty handoff-reports \
        handoff-port-margins handoff-port-margins-damaged handoff-pad-map \
        handoff-pad-map-compare handoff-pad-map-damaged pad-map

handoff: handoff-files handoff-lef handoff-liberty handoff-reports handoff-port-margins-damaged \
         handoff-pad-map-compare handoff-pad-map-damaged
	@find $(HANDOFF) -type f -printf '%12s  %P\n' | sort -k2

# The views are built from the files that the last sign-off run checked, and
# never from a newer flow run: no stage of the flow is a prerequisite, and
# the database, GDS and mode constraints must match the run's record.
handoff-inputs:
	python3 flow/handoff_inputs.py $(SIGNOFF_RUN) $(HANDOFF_ODB) $(RESULTS)/nufenen.gds $(HANDOFF_SDC)

# The mode constraints source constraints/common.sdc from the repository
# root, so they keep that folder and resolve from $(HANDOFF)/sdc.
handoff-files: handoff-inputs
	@rm -rf $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc/constraints
	cp $(RESULTS)/nufenen.gds $(HANDOFF)/gds/nufenen.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/netlist/nufenen.v
	cp $(SIGNOFF_RUN)/layout/final.pg.v $(HANDOFF)/netlist/nufenen.pg.v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(corner).spef) $(HANDOFF)/spef/
	cp constraints/common.sdc $(HANDOFF_SDC) $(HANDOFF)/sdc/constraints/

handoff-lef: handoff-inputs
	@rm -f $(HANDOFF)/lef/nufenen.lef
	@mkdir -p $(FLOW_LOGS)
	ODB=$(HANDOFF_ODB) LEF=$(HANDOFF)/lef/nufenen.lef $(OPENROAD) flow/handoff_lef.tcl \
	  > $(FLOW_LOGS)/handoff_lef.log 2>&1 || { tail -5 $(FLOW_LOGS)/handoff_lef.log; exit 1; }
	@grep "^abstract" $(FLOW_LOGS)/handoff_lef.log

# One OpenROAD session per corner, in func mode, on the sign-off run's
# parasitics of that corner.
handoff-liberty: $(HANDOFF_LIBS)

$(HANDOFF_LIBS): $(HANDOFF)/lib/nufenen_%.lib: handoff-inputs
	@rm -f $@
	@mkdir -p $(FLOW_LOGS)
	ODB=$(HANDOFF_ODB) SDC=constraints/func.sdc SPEF=$(HANDOFF_SPEF)/$*.spef CORNER=$* LIB=$@ \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/handoff_liberty.tcl \
	  > $(FLOW_LOGS)/handoff_liberty_$*.log 2>&1 || { tail -5 $(FLOW_LOGS)/handoff_liberty_$*.log; exit 1; }
	@grep "^model" $(FLOW_LOGS)/handoff_liberty_$*.log

# Timing and IR come from the sign-off run's own reports. A worst path that
# its reports leave out is reported again by flow/handoff_paths.tcl.
handoff-reports: handoff-inputs
	@rm -rf $(HANDOFF)/reports
	FLOW_HOME=$(FLOW_HOME) python3 flow/handoff_timing.py $(SIGNOFF_RUN) $(HANDOFF_ODB) $(HANDOFF_SPEF) \
	  $(HANDOFF)/reports/timing
	python3 flow/handoff_ir.py $(SIGNOFF_RUN)/ir $(HANDOFF)/reports/ir
	$(MAKE) --no-print-directory handoff-port-margins

# Worst slack at each group of ports, for every mode and corner, one OpenROAD
# session each (run side by side) on the sign-off run's parasitics.
HANDOFF_MODES := func shift bist
PORT_MARGINS  := $(HANDOFF)/reports/timing/port_margins

handoff-port-margins: handoff-inputs
	@rm -rf $(PORT_MARGINS) $(PORT_MARGINS).tsv
	@mkdir -p $(PORT_MARGINS)
	@pids=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  ODB=$(HANDOFF_ODB) SDC=constraints/$$mode.sdc SPEF=$(HANDOFF_SPEF)/$$corner.spef CORNER=$$corner MODE=$$mode \
	    OUT=$(PORT_MARGINS)/$${mode}_$$corner.tsv FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/port_margins.tcl > $(PORT_MARGINS)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -l -i error $(PORT_MARGINS)/*.log; echo "FAIL  port margins: a session failed"; exit 1; fi
	@printf 'mode\tcorner\tgroup\tside\tcheck\tslack_ns\tstart\tend\n' > $(PORT_MARGINS).tsv
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  cat $(PORT_MARGINS)/$${mode}_$$corner.tsv >> $(PORT_MARGINS).tsv || exit 1; \
	done; done
	@echo "port margins: $$(($$(wc -l < $(PORT_MARGINS).tsv) - 1)) rows in $(PORT_MARGINS).tsv"

# The report stops when the front-end lanes lose their input delays.
handoff-port-margins-damaged: handoff-inputs
	@mkdir -p build/handoff_damaged
	@if DAMAGE=tests/cases/port_margins_damage.tcl ODB=$(HANDOFF_ODB) SDC=constraints/func.sdc \
	    SPEF=$(HANDOFF_SPEF)/slow_1p08V_125C.spef CORNER=slow_1p08V_125C MODE=func \
	    OUT=build/handoff_damaged/port_margins.tsv FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/port_margins.tcl > build/handoff_damaged/port_margins.log 2>&1; then \
	  echo "FAIL  port margin report passed lanes without input delays"; exit 1; \
	elif ! grep -q "no timed max path for the port group fe_data" build/handoff_damaged/port_margins.log; then \
	  tail -5 build/handoff_damaged/port_margins.log; echo "FAIL  port margin report failed for another reason"; exit 1; \
	else \
	  echo "PASS  port margin report fails on lanes without input delays"; \
	fi

handoff-pad-map: handoff-inputs
	@rm -rf $(HANDOFF)/pad_map
	@mkdir -p $(HANDOFF)/pad_map $(FLOW_LOGS)
	ODB=$(HANDOFF_ODB) RST=$(HANDOFF)/pad_map/pad_map.rst TSV=$(HANDOFF)/pad_map/pads.tsv \
	  $(OPENROAD) flow/pad_map.tcl > $(FLOW_LOGS)/pad_map.log 2>&1 || { tail -5 $(FLOW_LOGS)/pad_map.log; exit 1; }
	@grep "^pad map" $(FLOW_LOGS)/pad_map.log
	python3 flow/pad_ring.py $(HANDOFF)/pad_map/pads.tsv $(HANDOFF)/pad_map/pad_ring.png

# The pad ring stays as it is from release to release, so the hand-off's pad
# table must equal the one in doc/.
handoff-pad-map-compare: handoff-pad-map
	tests/compare_pad_map.sh doc/pad_map.tsv $(HANDOFF)/pad_map/pads.tsv

# The same comparison fails on the hand-off's table with two ports swapped.
handoff-pad-map-damaged: handoff-pad-map
	@mkdir -p build/handoff_damaged
	tests/cases/pad_map_swap.sh $(HANDOFF)/pad_map/pads.tsv build/handoff_damaged/pads_swapped.tsv
	@if tests/compare_pad_map.sh doc/pad_map.tsv build/handoff_damaged/pads_swapped.tsv \
	    > build/handoff_damaged/pad_map.log 2>&1; then \
	  echo "FAIL  pad map comparison passed two swapped ports"; exit 1; \
	elif ! grep -q "out_data\[1\]" build/handoff_damaged/pad_map.log; then \
	  cat build/handoff_damaged/pad_map.log; echo "FAIL  pad map comparison did not name the swapped ports"; exit 1; \
	else \
	  echo "PASS  pad map comparison fails on two swapped ports"; \
	fi

# The pad map in doc/ is generated, and is renewed from the signed-off database.
pad-map: handoff-pad-map
	cp $(HANDOFF)/pad_map/pad_map.rst doc/pad_map.rst
	cp $(HANDOFF)/pad_map/pad_ring.png doc/pad_ring.png
	digest=$$(sha256sum $(HANDOFF_ODB)) && \
	{ printf '# Generated by flow/pad_map.tcl (make pad-map) from 6_final.odb, SHA-256 %.16s...; do not edit by hand\n' \
	    "$$digest"; cat $(HANDOFF)/pad_map/pads.tsv; } > doc/pad_map.tsv

# ------------------------------------------------------------------------------
# Mask comparison
# ------------------------------------------------------------------------------

# Mask layers that differ between two GDS files, compared layer by layer, for
# a metal-only change: make compare-masks BASE_GDS=... CHANGED_GDS=...
# No other target runs these two.
MASKS     := build/compare_masks
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: compare-masks compare-masks-damaged

compare-masks:
	@if [ -z "$(BASE_GDS)" ] || [ -z "$(CHANGED_GDS)" ]; then \
	  echo "FAIL  mask comparison needs BASE_GDS and CHANGED_GDS"; exit 1; \
	fi
	@rm -f $(MASKS)/mask_layers.rst
	@mkdir -p $(MASKS)
	klayout -b -r flow/gds_compare.py -rd base=$(BASE_GDS) -rd changed=$(CHANGED_GDS) \
	  -rd out=$(MASKS)/mask_layers.rst -rd lyp=$(LAYER_MAP) \
	  -rd threads=$(NUM_CORES) > $(MASKS)/gds_compare.log 2>&1 || { tail -5 $(MASKS)/gds_compare.log; exit 1; }
	@tail -1 $(MASKS)/gds_compare.log

# The same comparison must list Metal5 for a copy of CHANGED_GDS with one
# Metal5 box added.
compare-masks-damaged:
	@if [ -z "$(CHANGED_GDS)" ]; then \
	  echo "FAIL  damaged mask comparison needs CHANGED_GDS"; exit 1; \
	fi
	@mkdir -p $(MASKS)/damaged
	klayout -b -r tests/cases/gds_extra_box.py -rd in_gds=$(CHANGED_GDS) \
	  -rd out_gds=$(MASKS)/damaged/extra_box.gds > $(MASKS)/damaged/extra_box.log 2>&1
	klayout -b -r flow/gds_compare.py -rd base=$(CHANGED_GDS) -rd changed=$(MASKS)/damaged/extra_box.gds \
	  -rd out=$(MASKS)/damaged/mask_layers.rst -rd lyp=$(LAYER_MAP) \
	  -rd threads=$(NUM_CORES) > $(MASKS)/damaged/gds_compare.log 2>&1
	@if grep -qE "^67/0 +Metal5.drawing .* 20.000 +1$$" $(MASKS)/damaged/mask_layers.rst && \
	    grep -q "1 differ" $(MASKS)/damaged/mask_layers.rst; then \
	  echo "PASS  GDS comparison finds one added Metal5 box"; \
	else \
	  cat $(MASKS)/damaged/mask_layers.rst; echo "FAIL  GDS comparison missed an added Metal5 box"; exit 1; \
	fi
	@rm -f $(MASKS)/damaged/extra_box.gds

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: picture

# The routed chip, scaled down for runs/ and the README.
picture: $(RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen ODB=$(RESULTS)/6_final.odb IMAGE=$(abspath build/nufenen_routed_full.png) \
	  $(OPENROAD) flow/picture.tcl > build/picture.log 2>&1
	convert build/nufenen_routed_full.png -resize 560x560 -colors 32 PNG8:runs/nufenen_routed.png
