# SIGN-OFF
# Rebuilds every stage that is out of date up to the final GDS and runs the sign-off command. As
# soon as that command has written its parasitics, the hand-off views are built and the own checks
# run on those parasitics while the command's DRC and the rest go on. A failing own check whose
# name stands as a key in signoff/pending is reported as open. The recipe fails if the sign-off
# fails, the views fail or an unlisted own check fails. The power report reads the command's power
# figures, so it runs once the command has ended. The stricter antenna reading takes about 50
# minutes on one core, so it starts beside the sign-off command and is waited for at the end.
SIGNOFF_OUT := build/signoff/kultarr_fcm
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_JOBS := 7
# The parts of check-own run one by one, so that each gets its own verdict and pending row.
OWN_CHECKS := xcheck scan-shift lane-skew clock-report clock-report-bad bench-terms64 top-layer passthrough-sdf \
  view-check view-check-kit fill-timing term-write-proof bench equivalence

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
	rm -f $(SIGNOFF_LOGS)/own.txt $(SIGNOFF_LOGS)/own_base.txt
	status=0; \
	$(OWN_MAKE) antenna-strict > $(SIGNOFF_LOGS)/antenna-strict.log 2>&1 & antenna_strict=$$!; \
	$(call level_run,base,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),signoff,views,,$(OWN_CHECKS),) || status=1; \
	$(call own_checks,base,,power-report power-report-bad,,$(SIGNOFF_LOGS)/own_base.txt); \
	cat $(SIGNOFF_LOGS)/own_base.txt > $(SIGNOFF_LOGS)/own.txt || status=1; \
	$(call waited_check,$$antenna_strict,antenna-strict); \
	echo "SIGN-OFF COMMAND"; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) ' $(SIGNOFF_LOGS)/signoff.log || true; \
	grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log || { echo "signoff printed no verdict in signoff.log"; status=1; }; \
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

# RXCLK ROOT NET
# The height of the rxclk root against its pad's pin, and the routed length of the root's output net.
ROOT_NET_DB ?= $(BUILD)/final.odb

.PHONY: root-net

root-net: $(ROOT_NET_DB) scripts/root_net.tcl
	DATABASE=$(ROOT_NET_DB) $(OPENROAD) scripts/root_net.tcl 2>&1 | grep -E '^(root-net|FAIL|\[INFO GRT-0240\])'
