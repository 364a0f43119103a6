# REVISION 2: METAL-ONLY FUNCTIONAL ECO
# rtl/, model/ and tb/ stay as released in 1.1. The revision 2 sources are a patched copy under
# build/eco/: the RTL, the reference model and the testbench each have one patch here, the
# patched model writes the bench's cases, and eco/design.py writes the design description that
# signoff/kultarr_fcm_eco1.toml reads.
ECO := build/eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SIGNOFF_CONFIG := signoff/kultarr_fcm_eco1.toml

.PHONY: eco-sources

eco-sources: $(ECO)/design.json

$(ECO)/design.json: $(ECO_PATCHES) eco/design.py design.json $(wildcard rtl/*.sv) $(wildcard tb/*) \
    $(wildcard model/*.py)
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO)/tests
	mkdir -p $(ECO)
	cp -r rtl tb model $(ECO)/
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO) -p1 --no-backup-if-mismatch --forward --reject-file=- < $$p || exit 1; \
	done
	python3 $(ECO)/model/gen_cases.py --out $(ECO)/tests/cases
	python3 eco/design.py design.json $(ECO) > $@.tmp
	mv $@.tmp $@

# SYNTHESIS OF THE PATCHED RTL
# The reference for the sign-off command's equivalence check of the ECO layout, in the flow's
# own synthesis settings.
ECO_ORFS := $(abspath $(ECO))/orfs
# The patched copy appears during the run, so its files are listed by the shell.
ECO_RTL = $(ECO)/rtl/fcm_pkg.sv $$(ls $(ECO)/rtl/*.sv | grep -v /fcm_pkg.sv)

.PHONY: eco-synth eco-layout eco-gds

eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.v: $(ECO)/design.json $(SDC_FILE) flow/config.mk
	rm -rf $(ECO_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS) \
	  PROJECT_ROOT=$(CURDIR) NUM_CORES=4 \
	  VERILOG_FILES="$(abspath $(ECO)/rtl/fcm_pkg.sv) $$(ls $(abspath $(ECO))/rtl/*.sv | grep -v /fcm_pkg.sv | tr "\n" " ")" \
	  $(ECO_ORFS)/results/ihp-sg13g2/kultarr_fcm/base/1_2_yosys.v
	cp $(ECO_ORFS)/results/ihp-sg13g2/kultarr_fcm/base/1_2_yosys.v $@

# METAL-ONLY ECO ON THE 1.1 DATABASE
# connect: the spare cells are wired to the new function. route: a scratch session holds every
# other net and routes the new branches. splice: their wiring goes into the patched DEF. final:
# the database, netlist and DEF of revision 2, with the antenna count and the timing of the
# changed endpoints.
ECO_FLOW := $(ECO)/flow
ECO_ROUTE_THREADS := 8

eco-layout: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/1_connect.odb: eco/connect.tcl $(BUILD)/final.odb
	mkdir -p $(ECO_FLOW)
	STAGE_IN=$(BUILD)/final.odb STAGE_OUT=$@ CHANGED_NETS=$(ECO_FLOW)/changed_nets.txt \
	  PIN_CHANGES=$(ECO_FLOW)/pin_changes.txt $(OPENROAD) eco/connect.tcl 2>&1 | tee $(ECO_FLOW)/1_connect.log

$(ECO_FLOW)/2_route.def: eco/route.py $(ECO_FLOW)/1_connect.odb
	STAGE_IN=$(ECO_FLOW)/1_connect.def STAGE_OUT=$@ CHANGED_NETS=$(ECO_FLOW)/changed_nets.txt \
	  PIN_CHANGES=$(ECO_FLOW)/pin_changes.txt KEPT_WIRING=$(ECO_FLOW)/2_route_kept.json \
	  FLOW_THREADS=$(ECO_ROUTE_THREADS) openroad -python -no_init -no_splash -threads $(ECO_ROUTE_THREADS) \
	  -exit eco/route.py 2>&1 | tee $(ECO_FLOW)/2_route.log

$(ECO_FLOW)/3_eco.def: eco/splice.py $(ECO_FLOW)/2_route.def
	python3 eco/splice.py $(ECO_FLOW)/1_connect.def $(ECO_FLOW)/2_route.def $(ECO_FLOW)/2_route_kept.json \
	  $(ECO_FLOW)/changed_nets.txt $@

$(ECO_FLOW)/final.odb: eco/final.tcl $(BACKEND_TCL) $(SDC) $(ECO_FLOW)/3_eco.def
	STAGE_IN=$(ECO_FLOW)/3_eco.def STAGE_OUT=$@ $(BACKEND_OPENROAD) eco/final.tcl 2>&1 | tee $(ECO_FLOW)/final.log

# GDS
# The flow's own recipe on the ECO's DEF: the metal fill is drawn again around the new wiring.
ECO_GDS_WORK := $(ECO_FLOW)/gds

eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.gds: flow/gds.py flow/device_fill.py flow/metal_fill.py $(ECO_FLOW)/final.odb
	mkdir -p $(ECO_GDS_WORK)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW)/final.def -rd top=kultarr_fcm \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd out_file=$(ECO_GDS_WORK)/streamed.gds 2>&1 | tee $(ECO_GDS_WORK)/streamed.log
	read die_x die_y <<< "$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(ECO_FLOW)/final.def)"; \
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(ECO_GDS_WORK)/streamed.gds \
	  -rd width=$$die_y -rd height=$$die_x -rd output=$(ECO_GDS_WORK)/sealed.gds 2>&1 | tee $(ECO_GDS_WORK)/sealed.log
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(ECO_GDS_WORK)/filled.gds \
	  $(ECO_GDS_WORK)/sealed.gds 2>&1 | tee $(ECO_GDS_WORK)/filled.log
	klayout -zz -r flow/device_fill.py -rd input_file=$(ECO_GDS_WORK)/filled.gds -rd top=kultarr_fcm \
	  -rd output_file=$(ECO_GDS_WORK)/device_filled.gds 2>&1 | tee $(ECO_GDS_WORK)/device_fill.log
	klayout -zz -r flow/metal_fill.py -rd input_file=$(ECO_GDS_WORK)/device_filled.gds -rd top=kultarr_fcm \
	  -rd output_file=$@ 2>&1 | tee $(ECO_GDS_WORK)/metal_fill.log

# HAND-OFF VIEWS OF REVISION 2
ECO_VIEWS := $(ECO)/views

.PHONY: eco-views eco-bench

eco-views: $(ECO_FLOW)/final.gds flow/views.tcl $(SDC)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/kultarr_fcm.gds
	VIEW=abstract VIEWS=$(ECO_VIEWS) STAGE_IN=$(ECO_FLOW)/final.odb $(OPENROAD) flow/views.tcl \
	  2>&1 | tee $(ECO_VIEWS)/abstract.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW=liberty CORNER=$$corner VIEWS=$(ECO_VIEWS) STAGE_IN=$(ECO_FLOW)/final.odb $(OPENROAD) flow/views.tcl \
	    2>&1 | tee $(ECO_VIEWS)/liberty_$$corner.log; \
	done
	for view in $(VIEW_FILES); do \
	  test -s $(ECO_VIEWS)/$$view || { echo "views: $(ECO_VIEWS)/$$view is missing or empty"; exit 1; }; \
	done

# BENCH ON THE PATCHED COPY
# The released runs and the errored-frame run, built from the patched RTL and testbench.
ECO_BENCH := $(ECO)/ver
ECO_BENCH_RUNS := $(BENCH_RUNS) errored

$(ECO_BENCH)/obj/sim $(ECO_BENCH)/preset/sim: $(ECO)/design.json
	mkdir -p $(dir $@)
	verilator --binary --timing -j 3 --threads 1 -O2 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
	  +define+FUNCTIONAL --top-module $(if $(findstring preset,$@),kultarr_fcm_preset_tb,kultarr_fcm_tb) \
	  -I$(ECO)/tb -Mdir $(dir $@) -o sim \
	  $(BENCH_MODELS) $(ECO_RTL) $(ECO)/tb/kultarr_fcm_tb.sv $(if $(findstring preset,$@),$(ECO)/tb/kultarr_fcm_preset_tb.sv) \
	  > $(dir $@)build.log 2>&1

eco-bench: $(ECO_BENCH)/obj/sim $(ECO_BENCH)/preset/sim
	@status=0; for run in $(ECO_BENCH_RUNS) $(addprefix preset/,$(BENCH_PRESET_RUNS)); do \
	  sim=$(ECO_BENCH)/obj/sim; case $$run in preset/*) sim=$(ECO_BENCH)/preset/sim; run=$${run#preset/};; esac; \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(ECO_BENCH)/$$test.$$seed.log; \
	  timeout 300 $$sim +test=$$test +seed=$$seed +period_ns=8.3333 > $$log 2>&1 || true; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench $$test seed $$seed: pass"; \
	  else \
	    echo "bench $$test seed $$seed: FAIL"; grep 'BENCH FAIL' $$log | head -5; status=1; \
	  fi; \
	done; exit $$status

# LAYOUT PICTURE
# The 1.1 picture of cells by unit, with the changed nets drawn over it: the wiring that they kept
# in grey and their new branches in green.
.PHONY: eco-picture

eco-picture: $(ECO)/kultarr_fcm_eco1.png

$(ECO)/kultarr_fcm_eco1.png: $(ECO_FLOW)/final.odb flow/picture_boxes.tcl flow/picture.py eco/picture_nets.py
	PICTURE_DB=$< PICTURE_BOXES=$(ECO)/picture_boxes.txt $(OPENROAD) flow/picture_boxes.tcl
	python3 eco/picture_nets.py $(ECO_FLOW)/final.def $(ECO_FLOW)/changed_nets.txt $(ECO_FLOW)/2_route_kept.json \
	  $(ECO)/picture_boxes.txt
	klayout -zz -rd box_file=$(ECO)/picture_boxes.txt -rd png_file=$@ -rd image_height=$(PICTURE_HEIGHT) \
	  -r flow/picture.py
