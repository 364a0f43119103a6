# SIGN-OFF
# Rebuilds every stage that is out of date up to the final GDS of 1.1, then the metal-only ECO of
# revision 2 on it, and runs the two levels side by side. Each level runs its sign-off command and,
# as soon as that command has written its parasitics, builds its hand-off views and runs its own
# checks on those parasitics while the command's DRC and the rest go on. A failing own check whose
# name (1.1) or eco1-name (revision 2) stands as a key in signoff/pending is reported as open. The
# recipe fails if either sign-off fails, the views fail or an unlisted own check fails. The
# stricter antenna reading takes about 50 minutes on one core for each GDS. Both start beside the
# sign-off commands and are waited for at the end.
SIGNOFF_OUT := build/signoff/kultarr_fcm
ECO_SIGNOFF_OUT := build/signoff/kultarr_fcm_eco1
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_JOBS := 7
# The parts of check-own run one by one, so that each gets its own verdict and pending row.
OWN_CHECKS := xcheck scan-shift lane-skew clock-report bench-terms64 top-layer passthrough-sdf view-check \
  view-check-kit fill-timing term-write-proof bench equivalence
ECO_OWN_CHECKS := xcheck scan-shift lane-skew clock-report top-layer passthrough-sdf view-check view-check-kit \
  fill-timing eco-bench

# The own checks of revision 2 read its layout, netlists, views and patched RTL, and write under
# build/eco. Its chains are those of 1.1, which the ECO leaves alone.
ECO_CHECK_VARS = CHECKS=$(ECO)/checks CHECKS_DESIGN=$(ECO)/design.json CHECKS_CHIP_ID=46434D02 CHECKS_DB=$(ECO_FLOW)/final.odb \
  CHECKS_NETLISTS="$(ECO)/1_synth.v $(ECO_FLOW)/final.v" \
  SCAN_SHIFT_ARGS="$(ECO_FLOW)/final.odb $(BUILD)/scan_chains.txt" TOP_LAYER_DB=$(ECO_FLOW)/final.odb \
  PASSTHROUGH=$(ECO)/passthrough_sdf VIEWS=$(ECO_VIEWS) FILL_TIMING_DB=$(ECO_FLOW)/final.odb \
  FILL_TIMING_GDS=$(ECO_FLOW)/final.gds ANTENNA_STRICT_GDS=$(ECO_FLOW)/final.gds

# A development run may pass --record, so that the sign-off command renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# The own checks are called through a variable of their own. A recipe line that names $$(MAKE)
# itself would run under make -n, and this one starts the whole sign-off run.
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# One level's own checks: LEVEL, the pending prefix, the check list, the make variables and the
# file that collects their verdicts.
define own_checks
for check in $(3); do \
  if $(OWN_MAKE) $$check $(4) CHECKS_SPEF_slow=$$spef_slow_$(1) CHECKS_SPEF_fast=$$spef_fast_$(1) \
      > $(SIGNOFF_LOGS)/$(2)$$check.log 2>&1; then \
    echo "PASS  $(2)$$check" >> $(5); \
  elif grep -qE "^$(2)$$check[[:space:]]" signoff/pending; then \
    echo "OPEN  $(2)$$check, listed in signoff/pending" >> $(5); \
  else \
    echo "FAIL  $(2)$$check, see $(SIGNOFF_LOGS)/$(2)$$check.log" >> $(5); \
    status=1; \
  fi; \
done
endef

define waited_check
if wait $(1); then \
  echo "PASS  $(2)" >> $(SIGNOFF_LOGS)/own.txt; \
elif grep -qE "^$(2)[[:space:]]" signoff/pending; then \
  echo "OPEN  $(2), listed in signoff/pending" >> $(SIGNOFF_LOGS)/own.txt; \
else \
  echo "FAIL  $(2), see $(SIGNOFF_LOGS)/$(2).log" >> $(SIGNOFF_LOGS)/own.txt; \
  status=1; \
fi
endef

define built_view
if $(OWN_MAKE) $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  echo "PASS  $(1)" >> $(2); \
else \
  echo "FAIL  $(1), see $(SIGNOFF_LOGS)/$(1).log" >> $(2); \
  status=1; \
fi
endef

# One level in a subshell: LEVEL, configuration, the command's output folder, its log name, the
# views target, the pending prefix, the check list and the make variables. The own checks start
# once the command prints its parasitics verdict, or once it has ended without one, and read the
# SPEF files that it wrote (none, if it wrote none). The subshell fails if the command fails or a
# view or an unlisted own check fails.
define level_run
( status=0; \
  signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(4).log 2>&1 & command=$$!; \
  while kill -0 $$command 2> /dev/null && ! grep -qE '^[A-Z/]+ +parasitics ' $(SIGNOFF_LOGS)/$(4).log; do \
    sleep 20; \
  done; \
  for corner in slow fast; do \
    spef=$(3)/parasitics/$${corner}_$$( [ $$corner = slow ] && echo 1p08V_125C || echo 1p32V_m40C ).spef; \
    [ -f $$spef ] || spef=; \
    eval spef_$${corner}_$(1)=$$spef; \
  done; \
  $(call built_view,$(5),$(SIGNOFF_LOGS)/own_$(1).txt); \
  $(call own_checks,$(1),$(6),$(7),$(8),$(SIGNOFF_LOGS)/own_$(1).txt); \
  wait $$command || status=1; \
  exit $$status )
endef

.PHONY: signoff views pad-table

signoff: $(BUILD)/final.gds
	mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/own.txt $(SIGNOFF_LOGS)/own_base.txt $(SIGNOFF_LOGS)/own_eco.txt
	$(OWN_MAKE) eco-sources eco-synth eco-gds 2>&1 | tee $(SIGNOFF_LOGS)/eco.log
	status=0; \
	$(OWN_MAKE) antenna-strict > $(SIGNOFF_LOGS)/antenna-strict.log 2>&1 & antenna_strict=$$!; \
	$(OWN_MAKE) antenna-strict $(ECO_CHECK_VARS) > $(SIGNOFF_LOGS)/eco1-antenna-strict.log 2>&1 & \
	  eco_antenna_strict=$$!; \
	$(call level_run,base,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),signoff,views,,$(OWN_CHECKS),) & base=$$!; \
	$(call level_run,eco,$(ECO_SIGNOFF_CONFIG),$(ECO_SIGNOFF_OUT),signoff_eco1,eco-views,eco1-,$(ECO_OWN_CHECKS),$(ECO_CHECK_VARS)) & \
	  eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/own_base.txt $(SIGNOFF_LOGS)/own_eco.txt > $(SIGNOFF_LOGS)/own.txt || status=1; \
	$(call waited_check,$$antenna_strict,antenna-strict); \
	$(call waited_check,$$eco_antenna_strict,eco1-antenna-strict); \
	for log in signoff signoff_eco1; do \
	  echo "SIGN-OFF COMMAND ($$log)"; \
	  grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) ' $(SIGNOFF_LOGS)/$$log.log || true; \
	  grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$log.log || { echo "signoff printed no verdict in $$log.log"; status=1; }; \
	done; \
	echo "OWN CHECKS"; \
	cat $(SIGNOFF_LOGS)/own.txt; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF and Liberty for each corner, and the constraints of both
# modes. Each Liberty view is written in a session of its own, since a session that holds
# several corners gives the fast view the slow corner's clock-to-output.
VIEWS ?= build/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := kultarr_fcm.gds kultarr_fcm.lef kultarr_fcm.v kultarr_fcm_func.sdc kultarr_fcm_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),kultarr_fcm_$(corner).spef kultarr_fcm_$(corner).lib)

views: $(BUILD)/final.gds flow/views.tcl $(SDC)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/kultarr_fcm.gds
	VIEW=abstract VIEWS=$(VIEWS) STAGE_IN=$(BUILD)/final.odb $(OPENROAD) flow/views.tcl \
	  2>&1 | tee $(VIEWS)/abstract.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW=liberty CORNER=$$corner VIEWS=$(VIEWS) STAGE_IN=$(BUILD)/final.odb $(OPENROAD) flow/views.tcl \
	    2>&1 | tee $(VIEWS)/liberty_$$corner.log; \
	done
	for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "views: $(VIEWS)/$$view is missing or empty"; exit 1; }; \
	done
	ls -l $(VIEWS)

# PAD TABLE
# The board's pad order per die edge, read from the routed database as a reStructuredText
# fragment for the integration notes.
PAD_TABLE_DB ?= $(BUILD)/final.odb
PAD_TABLE_SOURCE ?= $(PAD_TABLE_DB) at commit $(shell git rev-parse --short HEAD)
PAD_TABLE ?= build/pad_table/kultarr_fcm_pads.rst

pad-table: $(PAD_TABLE_DB) scripts/pad_table.tcl
	mkdir -p $(dir $(PAD_TABLE))
	DATABASE=$(PAD_TABLE_DB) PAD_TABLE=$(PAD_TABLE) PAD_TABLE_SOURCE="$(PAD_TABLE_SOURCE)" $(OPENROAD) scripts/pad_table.tcl
