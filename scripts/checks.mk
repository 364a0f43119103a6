# OWN CHECKS
CHECKS := build/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 3 -exit
CHECKS_CORNERS := slow fast

# The latest database of the flow, and the netlists for the four-state run.
CHECKS_DB ?= $(or $(wildcard build/flow/final.odb),$(shell ls build/flow/[0-9]*_*.odb 2>/dev/null | sort -V | tail -n 1))
CHECKS_NETLISTS ?= build/flow/1_synth.v $(wildcard build/flow/final.v)

# Extracted parasitics of each corner, when they exist (CHECKS_SPEF_slow, CHECKS_SPEF_fast).
CHECKS_SPEF_slow ?=
CHECKS_SPEF_fast ?=

.PHONY: check-own xcheck scan-shift lane-skew clock-report top-layer
.PHONY: check-own-bad xcheck-bad scan-shift-bad lane-skew-bad clock-report-bad top-layer-bad

check-own: xcheck scan-shift lane-skew clock-report top-layer

# FOUR-STATE RESET
xcheck:
	mkdir -p $(CHECKS)
	status=0; \
	scripts/four_state_sim.sh > $(CHECKS)/xcheck_rtl.log 2>&1 || status=1; \
	cat $(CHECKS)/xcheck_rtl.log; \
	$(foreach netlist,$(CHECKS_NETLISTS), \
	  scripts/four_state_sim.sh $(netlist) > $(CHECKS)/xcheck_$(basename $(notdir $(netlist))).log 2>&1 || status=1; \
	  cat $(CHECKS)/xcheck_$(basename $(notdir $(netlist))).log;) \
	exit $$status

# SCAN SHIFT
scan-shift:
	mkdir -p $(CHECKS)
	status=0; \
	scripts/scan_shift.sh > $(CHECKS)/scan_shift.log 2>&1 || status=1; \
	cat $(CHECKS)/scan_shift.log; \
	exit $$status

# LANE SKEW AND CLOCK TREES
# One corner a session. The timer's messages stay in the log, and the report keeps the rest.
lane-skew clock-report:
	@test -n "$(CHECKS_DB)" || { echo "FAIL  no database under build/flow"; exit 1; }
	mkdir -p $(CHECKS)
	status=0; \
	$(foreach corner,$(CHECKS_CORNERS), \
	  CORNER=$(corner) DATABASE=$(CHECKS_DB) SPEF=$(CHECKS_SPEF_$(corner)) $(CHECKS_OPENROAD) \
	    scripts/$(subst -,_,$@).tcl > $(CHECKS)/$(subst -,_,$@)_$(corner).log 2>&1 || status=1; \
	  grep -v '^\[' $(CHECKS)/$(subst -,_,$@)_$(corner).log > $(CHECKS)/$(subst -,_,$@)_$(corner).rpt || true; \
	  cat $(CHECKS)/$(subst -,_,$@)_$(corner).rpt;) \
	exit $$status

# SIGNAL LAYERS
# Signals are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the grid and the bond
# pads. The sign-off command does not measure this, so the routed database is read here.
top-layer:
	@test -f build/flow/final.odb || { echo "FAIL  build/flow/final.odb is missing"; exit 1; }
	mkdir -p $(CHECKS)
	DATABASE=build/flow/final.odb $(CHECKS_OPENROAD) scripts/check_top_layer.tcl > $(CHECKS)/top_layer.log 2>&1 \
	  || { grep -v '^\[' $(CHECKS)/top_layer.log; exit 1; }
	grep -v '^\[' $(CHECKS)/top_layer.log

# BAD INPUTS
# Each own check must fail on these. A target passes only when its check fails for the
# planted reason.
check-own-bad: xcheck-bad scan-shift-bad lane-skew-bad clock-report-bad top-layer-bad

# The txd[0] launch register of the synthesized netlist loses its reset and holds its own value.
xcheck-bad:
	@test -f build/flow/1_synth.v || { echo "FAIL  build/flow/1_synth.v is missing"; exit 1; }
	mkdir -p $(CHECKS)
	sed -f tests/cases/xcheck/launch_without_reset.sed build/flow/1_synth.v > $(CHECKS)/launch_without_reset.v
	! scripts/four_state_sim.sh $(CHECKS)/launch_without_reset.v > $(CHECKS)/xcheck_bad.log 2>&1
	grep -m 1 'XCHECK ERROR .*transmit pins' $(CHECKS)/xcheck_bad.log

# Chain 2 of a hand-stitched netlist skips its first register.
scan-shift-bad:
	mkdir -p $(CHECKS)
	! scripts/scan_shift.sh tests/cases/scan_shift/broken_chain.v tests/cases/scan_shift/broken_chain.txt \
	  > $(CHECKS)/scan_shift_bad.log 2>&1
	grep 'SCAN chain 2 .* [1-9][0-9]* mismatches' $(CHECKS)/scan_shift_bad.log

# Lane rxd[5] of the stitched database loses its capture register.
lane-skew-bad:
	@test -f build/flow/7_stitched.odb || { echo "FAIL  build/flow/7_stitched.odb is missing"; exit 1; }
	mkdir -p $(CHECKS)
	STAGE_IN=build/flow/7_stitched.odb STAGE_OUT=$(CHECKS)/cut_lane.odb $(CHECKS_OPENROAD) tests/cases/lane_skew/cut_lane.tcl
	! CORNER=slow DATABASE=$(CHECKS)/cut_lane.odb $(CHECKS_OPENROAD) scripts/lane_skew.tcl > $(CHECKS)/lane_skew_bad.log 2>&1
	grep 'FAIL  receive lane rxd\[5\]' $(CHECKS)/lane_skew_bad.log

# The stitched database has no clock tree yet.
clock-report-bad:
	@test -f build/flow/7_stitched.odb || { echo "FAIL  build/flow/7_stitched.odb is missing"; exit 1; }
	mkdir -p $(CHECKS)
	! CORNER=slow DATABASE=build/flow/7_stitched.odb $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log 2>&1
	grep 'FAIL  rxclk: no clock tree' $(CHECKS)/clock_report_bad.log

# Two signal nets of the routed database gain TopMetal1 wiring and one port a pin off its pad.
top-layer-bad:
	@test -f build/flow/final.odb || { echo "FAIL  build/flow/final.odb is missing"; exit 1; }
	mkdir -p $(CHECKS)
	STAGE_IN=build/flow/final.odb STAGE_OUT=$(CHECKS)/raised_nets.odb $(CHECKS_OPENROAD) tests/cases/top_layer/raised_nets.tcl
	! DATABASE=$(CHECKS)/raised_nets.odb $(CHECKS_OPENROAD) scripts/check_top_layer.tcl > $(CHECKS)/top_layer_bad.log 2>&1
	grep 'FAIL  signal wiring above Metal5: 2 of' $(CHECKS)/top_layer_bad.log
	grep 'FAIL  port pins above Metal5 off a bond pad: 1 of' $(CHECKS)/top_layer_bad.log

# HAND-OFF VIEWS
# Pins of the LEF, Liberty and netlist views, then a timing session per mode and corner on the
# netlist, SPEF and SDC views.
VIEW_CHECK_VIEWS ?= $(or $(VIEWS),build/views)

.PHONY: view-check view-check-bad

view-check:
	mkdir -p $(CHECKS)
	scripts/view_check.sh $(VIEW_CHECK_VIEWS) $(CHECKS)/view_check

# The slow Liberty view names mosi spi_mosi, and the func SDC view names a port the chip lacks.
VIEW_CHECK_BAD := $(CHECKS)/view_check_bad

view-check-bad:
	@test -d $(VIEW_CHECK_VIEWS) || { echo "FAIL  $(VIEW_CHECK_VIEWS) is missing, run make views first"; exit 1; }
	rm -rf $(VIEW_CHECK_BAD)
	mkdir -p $(VIEW_CHECK_BAD)/views
	for view in $(VIEW_CHECK_VIEWS)/kultarr_fcm*; do ln -s $(abspath $(VIEW_CHECK_VIEWS))/$$(basename $$view) $(VIEW_CHECK_BAD)/views/; done
	rm $(VIEW_CHECK_BAD)/views/kultarr_fcm_slow.lib $(VIEW_CHECK_BAD)/views/kultarr_fcm_func.sdc
	sed -f tests/cases/view_check/renamed_pin.sed $(VIEW_CHECK_VIEWS)/kultarr_fcm_slow.lib > $(VIEW_CHECK_BAD)/views/kultarr_fcm_slow.lib
	cat $(VIEW_CHECK_VIEWS)/kultarr_fcm_func.sdc tests/cases/view_check/missing_port.sdc > $(VIEW_CHECK_BAD)/views/kultarr_fcm_func.sdc
	! scripts/view_check.sh $(VIEW_CHECK_BAD)/views $(VIEW_CHECK_BAD)/work > $(VIEW_CHECK_BAD)/view_check.log 2>&1
	grep 'FAIL  liberty slow: .*spi_mosi' $(VIEW_CHECK_BAD)/view_check.log
	grep -A1 'FAIL  func slow read_sdc' $(VIEW_CHECK_BAD)/view_check.log | grep spi_wp_n

# PASS-THROUGH WITH SDF DELAYS
# The netlist written beside the database, with SDF from the extracted parasitics of each corner.
PASSTHROUGH := build/passthrough_sdf
PASSTHROUGH_NETLIST ?= $(basename $(CHECKS_DB)).v
PASSTHROUGH_RUN = DATABASE=$(CHECKS_DB) SPEF_slow=$(CHECKS_SPEF_slow) SPEF_fast=$(CHECKS_SPEF_fast) \
  PASSTHROUGH_OUT=$(PASSTHROUGH)

.PHONY: passthrough-sdf passthrough-sdf-bad

passthrough-sdf:
	@test -n "$(CHECKS_DB)" || { echo "FAIL  no database under build/flow"; exit 1; }
	mkdir -p $(PASSTHROUGH)
	status=0; \
	$(PASSTHROUGH_RUN) NETLIST=$(PASSTHROUGH_NETLIST) scripts/passthrough_sdf.sh \
	  > $(PASSTHROUGH)/passthrough_sdf.log 2>&1 || status=1; \
	cat $(PASSTHROUGH)/passthrough_sdf.log; \
	exit $$status

# Lane txd[5] of the netlist gets a second launch register, one rxclk cycle more than the others.
passthrough-sdf-bad:
	@test -f "$(PASSTHROUGH_NETLIST)" || { echo "FAIL  $(PASSTHROUGH_NETLIST) is missing"; exit 1; }
	mkdir -p $(PASSTHROUGH)
	sed -f tests/cases/passthrough_sdf/extra_launch_stage.sed $(PASSTHROUGH_NETLIST) > $(PASSTHROUGH)/extra_launch_stage.v
	grep -q 'extra_launch_stage5' $(PASSTHROUGH)/extra_launch_stage.v
	! $(PASSTHROUGH_RUN) NETLIST=$(PASSTHROUGH)/extra_launch_stage.v PASSTHROUGH_WORDS=100 scripts/passthrough_sdf.sh \
	  > $(PASSTHROUGH)/passthrough_sdf_bad.log 2>&1
	grep 'lane txd\[5\] latency 3.5 rxclk cycles, not 2.5' $(PASSTHROUGH)/passthrough_sdf_bad.log

# STRICTER ANTENNA READING
# A measurement, not a check: the kit's antenna deck with diodes credited only where they are
# joined, on the final GDS. It takes about 50 minutes on one core.
.PHONY: antenna-strict

antenna-strict:
	scripts/antenna_strict.sh build/flow/final.gds $(CHECKS)/antenna_strict
