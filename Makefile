SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
SIGNOFF_CONFIG := signoff/kultarr_fcm.toml

RTL := rtl/fcm_pkg.sv $(filter-out rtl/fcm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE := $(CURDIR)/constraints/kultarr_fcm_func.sdc
SDC := constraints/kultarr_fcm_func.sdc constraints/kultarr_fcm_shift.sdc

.PHONY: all synth floorplan macros scan pdn global_place stitch spares place ci-place ci ci-function ci-flow ci-early ci-own-bad check-floorplan-bad figures picture clean
all: place

# SYNTHESIS
# ORFS runs in a folder of its own under build/, started clean every time so
# that a change to flow/config.mk is never missed.
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/kultarr_fcm/base

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL) $(SDC_FILE) flow/config.mk flow/common.tcl flow/synth_report.tcl
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(CURDIR) NUM_CORES=4 $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	STAGE_IN=$@ $(OPENROAD) flow/synth_report.tcl 2>&1 | tee $(BUILD)/1_synth.log
	grep -A8 "synthesis buffers removed" $(BUILD)/1_synth.log > $(BUILD)/1_synth_cells.rpt

# PHYSICAL STAGES
# Each stage is one OpenROAD run of one script, from the previous stage's file
# to its own. STAGE_IN and STAGE_OUT name them.
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
scan: $(BUILD)/4_scan.odb
pdn: $(BUILD)/5_pdn.odb
global_place: $(BUILD)/6_global_place.odb
stitch: $(BUILD)/7_stitched.odb
spares: $(BUILD)/7_spares.odb
place: $(BUILD)/8_place.odb

run_stage = STAGE_IN=$(1) STAGE_OUT=$@ $(OPENROAD) $(2) 2>&1 | tee $(@:.odb=.log)

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl flow/common.tcl $(BUILD)/1_synth.v
	$(call run_stage,$(BUILD)/1_synth.v,flow/floorplan.tcl)

$(BUILD)/3_macros.odb: flow/macros.tcl flow/common.tcl $(BUILD)/2_floorplan.odb
	$(call run_stage,$(BUILD)/2_floorplan.odb,flow/macros.tcl)

$(BUILD)/4_scan.odb: flow/scan_swap.tcl flow/common.tcl $(BUILD)/3_macros.odb
	$(call run_stage,$(BUILD)/3_macros.odb,flow/scan_swap.tcl)

$(BUILD)/5_pdn.odb: flow/pdn.tcl flow/common.tcl $(BUILD)/4_scan.odb
	$(call run_stage,$(BUILD)/4_scan.odb,flow/pdn.tcl)

$(BUILD)/6_global_place.odb: flow/global_place.tcl flow/common.tcl $(SDC) $(BUILD)/5_pdn.odb
	$(call run_stage,$(BUILD)/5_pdn.odb,flow/global_place.tcl)

$(BUILD)/7_stitched.odb: flow/scan_stitch.tcl flow/common.tcl $(BUILD)/6_global_place.odb
	$(call run_stage,$(BUILD)/6_global_place.odb,flow/scan_stitch.tcl)

# Spare cells go in after stitching, so that no chain takes their flops.
$(BUILD)/7_spares.odb: flow/spares.tcl flow/common.tcl $(BUILD)/7_stitched.odb
	$(call run_stage,$(BUILD)/7_stitched.odb,flow/spares.tcl)

$(BUILD)/8_place.odb: flow/place.tcl flow/common.tcl $(SDC) $(BUILD)/7_spares.odb
	$(call run_stage,$(BUILD)/7_spares.odb,flow/place.tcl)

# CONTINUOUS INTEGRATION
# Global placement stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. The floorplan
# check then holds the placed design to the floorplan and scan targets.
ci-place: $(BUILD)/7_spares.odb
	STAGE_IN=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# Each step runs even when an earlier one fails, and the last line counts them.
CI_LOGS := build/ci
CI_STEPS := function bench-mutants flow early own-bad

ci:
	mkdir -p $(CI_LOGS)
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_LOGS)/$$step.log 2>&1; then \
	    echo "PASS  $$step"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$step, see $(CI_LOGS)/$$step.log"; tail -n 20 $(CI_LOGS)/$$step.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_function

ci-bench-mutants: bench-mutants bench-mutants-bad

ci-flow: ci-place

ci-early: $(BUILD)/7_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_spares.odb -j 4

ci-own-bad: check-floorplan-bad

# The floorplan check must fail on a database whose core lost its top fifth, and on a placed
# database that lost every spare group within 400 um of the core register nearest the core centre.
check-floorplan-bad: $(BUILD)/7_stitched.odb $(BUILD)/7_spares.odb
	mkdir -p $(CI_LOGS)
	STAGE_IN=$< STAGE_OUT=$(CI_LOGS)/short_core.odb $(OPENROAD) tests/cases/check_floorplan/short_core.tcl \
	  > $(CI_LOGS)/short_core.log 2>&1
	! STAGE_IN=$(CI_LOGS)/short_core.odb $(OPENROAD) scripts/check_floorplan.tcl > $(CI_LOGS)/check_floorplan_bad.log 2>&1
	grep -c '^FAIL' $(CI_LOGS)/check_floorplan_bad.log
	STAGE_IN=$(BUILD)/7_spares.odb STAGE_OUT=$(CI_LOGS)/cleared_area.odb $(OPENROAD) \
	  tests/cases/check_floorplan/cleared_area.tcl > $(CI_LOGS)/cleared_area.log 2>&1
	grep '^cleared_area:' $(CI_LOGS)/cleared_area.log
	! STAGE_IN=$(CI_LOGS)/cleared_area.odb $(OPENROAD) scripts/check_floorplan.tcl > $(CI_LOGS)/cleared_area_check.log 2>&1
	grep '^FAIL  spare_cover_core_clk *[1-9][0-9]* of ' $(CI_LOGS)/cleared_area_check.log

# FIGURES
# Die, core and utilization of every stage built so far.
STAGES := $(wildcard $(BUILD)/[2-9]_*.odb)

figures:
	@test -n "$(STAGES)" || { echo "no stage has been built"; exit 1; }
	@for stage in $(STAGES); do \
	  STAGE_IN=$$stage $(OPENROAD) flow/figures.tcl 2>&1 | grep " die " ; \
	done

# LAYOUT PICTURE
# Macros, pads and cells drawn as boxes, coloured by unit, with the grid and wires left out.
PICTURE_DB ?= $(or $(wildcard $(BUILD)/final.odb),$(BUILD)/8_place.odb)
PICTURE_HEIGHT ?= 800

picture: $(BUILD)/kultarr_fcm.png

$(BUILD)/kultarr_fcm.png: $(PICTURE_DB) flow/picture_boxes.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/picture_boxes.txt $(OPENROAD) flow/picture_boxes.tcl
	klayout -zz -rd box_file=$(BUILD)/picture_boxes.txt -rd png_file=$@ -rd image_height=$(PICTURE_HEIGHT) \
	  -r flow/picture.py

clean:
	rm -rf $(BUILD)

# FRAGMENTS
# Back-end stages after placement, sign-off and hand-off views, the bench and
# the project's own measurements.
-include flow/backend.mk
-include flow/signoff.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/power.mk
include tests/formal/formal.mk
include tests/equivalence/equivalence.mk
