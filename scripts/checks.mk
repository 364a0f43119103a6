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
# The RTL is the one that CHECKS_DESIGN describes, and ID must read CHECKS_CHIP_ID.
CHECKS_DESIGN ?= design.json
CHECKS_CHIP_ID ?= 46434D03
XCHECK_ENV = DESIGN_JSON=$(CHECKS_DESIGN) XCHECK_WORK=$(CHECKS)/xcheck CHIP_ID=$(CHECKS_CHIP_ID)

xcheck:
	mkdir -p $(CHECKS)
	status=0; \
	$(XCHECK_ENV) scripts/four_state_sim.sh > $(CHECKS)/xcheck_rtl.log 2>&1 || status=1; \
	cat $(CHECKS)/xcheck_rtl.log; \
	$(foreach netlist,$(CHECKS_NETLISTS), \
	  $(XCHECK_ENV) scripts/four_state_sim.sh $(netlist) > $(CHECKS)/xcheck_$(basename $(notdir $(netlist))).log 2>&1 || status=1; \
	  cat $(CHECKS)/xcheck_$(basename $(notdir $(netlist))).log;) \
	exit $$status

# SCAN SHIFT
# By default the latest stitched database and the flow's chain list; SCAN_SHIFT_ARGS names others.
SCAN_SHIFT_ARGS ?=

scan-shift:
	mkdir -p $(CHECKS)
	status=0; \
	SCAN_SHIFT_WORK=$(CHECKS)/scan_shift scripts/scan_shift.sh $(SCAN_SHIFT_ARGS) > $(CHECKS)/scan_shift.log 2>&1 || status=1; \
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
TOP_LAYER_DB ?= build/flow/final.odb

top-layer:
	@test -f $(TOP_LAYER_DB) || { echo "FAIL  $(TOP_LAYER_DB) is missing"; exit 1; }
	mkdir -p $(CHECKS)
	DATABASE=$(TOP_LAYER_DB) $(CHECKS_OPENROAD) scripts/check_top_layer.tcl > $(CHECKS)/top_layer.log 2>&1 \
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

# The stitched database has no clock tree yet. In a copy of the clock tree database the first core
# spare flop moves onto the nearest leaf behind a clock gate, and is timed with placement parasitics.
CLOCK_REPORT_BAD_UNTREED ?= build/flow/7_stitched.odb
CLOCK_REPORT_BAD_TREED ?= build/flow/9_cts.odb

clock-report-bad:
	@test -f $(CLOCK_REPORT_BAD_UNTREED) || { echo "FAIL  $(CLOCK_REPORT_BAD_UNTREED) is missing"; exit 1; }
	@test -f $(CLOCK_REPORT_BAD_TREED) || { echo "FAIL  $(CLOCK_REPORT_BAD_TREED) is missing"; exit 1; }
	mkdir -p $(CHECKS)
	! CORNER=slow DATABASE=$(CLOCK_REPORT_BAD_UNTREED) $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_report_bad.log 2>&1
	grep 'FAIL  rxclk: no clock tree' $(CHECKS)/clock_report_bad.log
	STAGE_IN=$(CLOCK_REPORT_BAD_TREED) STAGE_OUT=$(CHECKS)/gated_leaf.odb $(CHECKS_OPENROAD) \
	  tests/cases/clock_report/gated_leaf.tcl > $(CHECKS)/gated_leaf.log 2>&1
	grep '^gated_leaf:' $(CHECKS)/gated_leaf.log
	! CORNER=slow DATABASE=$(CHECKS)/gated_leaf.odb $(CHECKS_OPENROAD) scripts/clock_report.tcl \
	  > $(CHECKS)/clock_report_gated_leaf.log 2>&1
	spare=$$(sed -n 's/^gated_leaf: \(spare_[0-9]*_flop\) .*/\1/p' $(CHECKS)/gated_leaf.log); \
	  grep "^FAIL  $$spare on leaf .* behind clock gate " $(CHECKS)/clock_report_gated_leaf.log

# Two signal nets of the routed database gain TopMetal1 wiring and one port a pin off its pad.
top-layer-bad:
	@test -f build/flow/final.odb || { echo "FAIL  build/flow/final.odb is missing"; exit 1; }
	mkdir -p $(CHECKS)
	STAGE_IN=$(TOP_LAYER_DB) STAGE_OUT=$(CHECKS)/raised_nets.odb $(CHECKS_OPENROAD) tests/cases/top_layer/raised_nets.tcl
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

# KIT LIBERTY REVISION
# The same views timed with the kit's current cell Liberty (0.1.4) in place of the flow's copy
# (0.1.3), which the sign-off command reads. Setup and hold must stay positive on both.
KIT_CELL_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: view-check-kit view-check-kit-bad

view-check-kit:
	mkdir -p $(CHECKS)
	CELL_LIBRARIES=$(KIT_CELL_LIBRARIES) MIN_SLACK=0 scripts/view_check.sh $(VIEW_CHECK_VIEWS) $(CHECKS)/view_check_kit

# The func SDC view runs the core clock at 7.5 ns in place of 8.333 ns.
VIEW_CHECK_KIT_BAD := $(CHECKS)/view_check_kit_bad

view-check-kit-bad:
	@test -d $(VIEW_CHECK_VIEWS) || { echo "FAIL  $(VIEW_CHECK_VIEWS) is missing, run make views first"; exit 1; }
	rm -rf $(VIEW_CHECK_KIT_BAD)
	mkdir -p $(VIEW_CHECK_KIT_BAD)/views
	for view in $(VIEW_CHECK_VIEWS)/kultarr_fcm*; do ln -s $(abspath $(VIEW_CHECK_VIEWS))/$$(basename $$view) $(VIEW_CHECK_KIT_BAD)/views/; done
	rm $(VIEW_CHECK_KIT_BAD)/views/kultarr_fcm_func.sdc
	sed -f tests/cases/view_check/short_core_period.sed $(VIEW_CHECK_VIEWS)/kultarr_fcm_func.sdc > $(VIEW_CHECK_KIT_BAD)/views/kultarr_fcm_func.sdc
	! cmp -s $(VIEW_CHECK_VIEWS)/kultarr_fcm_func.sdc $(VIEW_CHECK_KIT_BAD)/views/kultarr_fcm_func.sdc
	! CELL_LIBRARIES=$(KIT_CELL_LIBRARIES) MIN_SLACK=0 scripts/view_check.sh $(VIEW_CHECK_KIT_BAD)/views $(VIEW_CHECK_KIT_BAD)/work \
	  > $(VIEW_CHECK_KIT_BAD)/view_check.log 2>&1
	grep 'FAIL  func slow worst setup slack -[0-9.]* ns is below 0 ns' $(VIEW_CHECK_KIT_BAD)/view_check.log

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

# TIMING WITH METAL FILL
# The routed database holds no fill, so the sign-off extraction leaves it out. The fill of the
# final GDS is drawn into a copy as a grounded net, both copies are extracted with the same rules,
# and each corner is timed with either.
FILL_TIMING := $(CHECKS)/fill_timing
FILL_TIMING_DB ?= build/flow/final.odb
FILL_TIMING_GDS ?= build/flow/final.gds

.PHONY: fill-timing fill-timing-bad

fill-timing:
	mkdir -p $(CHECKS)
	status=0; \
	scripts/fill_timing.sh $(FILL_TIMING_DB) $(FILL_TIMING_GDS) $(FILL_TIMING) > $(CHECKS)/fill_timing.log 2>&1 || status=1; \
	cat $(CHECKS)/fill_timing.log; \
	exit $$status

# The nets of the worst setup path get fill 0.2 um beside their wires and over and under them.
FILL_TIMING_BAD := $(CHECKS)/fill_timing_bad

fill-timing-bad:
	@test -f $(FILL_TIMING_DB) || { echo "FAIL  $(FILL_TIMING_DB) is missing"; exit 1; }
	@test -f $(FILL_TIMING_GDS) || { echo "FAIL  $(FILL_TIMING_GDS) is missing"; exit 1; }
	rm -rf $(FILL_TIMING_BAD)
	mkdir -p $(FILL_TIMING_BAD)
	CORNER=slow DATABASE=$(FILL_TIMING_DB) CROWDED_SHAPES=$(FILL_TIMING_BAD)/crowded_shapes.txt \
	  $(CHECKS_OPENROAD) tests/cases/fill_timing/crowded_path.tcl > $(FILL_TIMING_BAD)/crowded_path.log 2>&1
	grep '^crowded_path:' $(FILL_TIMING_BAD)/crowded_path.log
	klayout -zz -r tests/cases/fill_timing/crowded_fill.py -rd input_file=$(FILL_TIMING_GDS) -rd top=kultarr_fcm \
	  -rd shapes_file=$(FILL_TIMING_BAD)/crowded_shapes.txt -rd output_file=$(FILL_TIMING_BAD)/crowded.gds
	! scripts/fill_timing.sh $(FILL_TIMING_DB) $(FILL_TIMING_BAD)/crowded.gds $(FILL_TIMING_BAD)/work \
	  > $(FILL_TIMING_BAD)/fill_timing_bad.log 2>&1
	start=$$(sed -n 's/^crowded_path: \([^ ]*\) to .*/\1/p' $(FILL_TIMING_BAD)/crowded_path.log); \
	grep -F "worst path with fill: slow setup -" $(FILL_TIMING_BAD)/fill_timing_bad.log | grep -F " $$start to "
	grep 'FAIL  slow setup with fill -' $(FILL_TIMING_BAD)/fill_timing_bad.log

# STRICTER ANTENNA READING
# The kit's antenna deck with diodes credited only where they are joined, on the final GDS. Any
# gate at a cumulative ratio of 200 or more fails. It takes about 50 minutes on one core.
ANTENNA_STRICT_BAD := $(CHECKS)/antenna_strict_bad

.PHONY: antenna-strict antenna-strict-bad

ANTENNA_STRICT_GDS ?= build/flow/final.gds

antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_STRICT_GDS) $(CHECKS)/antenna_strict

# A lone sg13g2_inv_1 whose input carries a Metal2 wire of 360 um, a ratio of 298.2.
antenna-strict-bad:
	rm -rf $(ANTENNA_STRICT_BAD)
	mkdir -p $(ANTENNA_STRICT_BAD)
	klayout -b -r tests/cases/antenna_strict/long_wire.py \
	  -rd cells_file=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd output_file=$(ANTENNA_STRICT_BAD)/long_wire.gds
	! scripts/antenna_strict.sh $(ANTENNA_STRICT_BAD)/long_wire.gds $(ANTENNA_STRICT_BAD) \
	  > $(ANTENNA_STRICT_BAD)/antenna_strict_bad.log 2>&1
	grep 'gate shape at 0.650 0.590 um: cumulative metal ratio 298.2' $(ANTENNA_STRICT_BAD)/antenna_strict_bad.log
	grep '^FAIL  antenna_strict: .* largest cumulative ratio 298.2, limit 200' $(ANTENNA_STRICT_BAD)/antenna_strict_bad.log
