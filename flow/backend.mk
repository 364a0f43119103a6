# BACK END
# Clock tree to GDS. Each stage is one OpenROAD run of one script, with six threads.
BACKEND_OPENROAD := FLOW_THREADS=6 openroad -no_init -no_splash -threads 6 -exit
BACKEND_TCL := flow/common.tcl flow/timing_report.tcl

.PHONY: cts grt route eco fill gds final

cts: $(BUILD)/9_cts.odb
grt: $(BUILD)/10_grt.odb
route: $(BUILD)/11_route.odb
eco: $(BUILD)/12_eco.odb
fill: $(BUILD)/13_fill.odb
gds final: $(BUILD)/final.gds

backend_stage = STAGE_IN=$(1) STAGE_OUT=$@ $(BACKEND_OPENROAD) $(2) 2>&1 | tee $(@:.odb=.log)

# The leaves that carry spare flops are checked for clock-pin slew at the typical and slow corners,
# one corner a session.
$(BUILD)/9_cts.odb: flow/cts.tcl flow/spare_leaves.tcl $(BACKEND_TCL) $(SDC) $(BUILD)/8_place.odb
	$(call backend_stage,$(BUILD)/8_place.odb,flow/cts.tcl)
	for corner in typ slow; do \
	  CORNER=$$corner STAGE_IN=$@ $(OPENROAD) flow/spare_leaves.tcl 2>&1 | tee -a $(@:.odb=.log); \
	done

$(BUILD)/10_grt.odb: flow/global_route.tcl $(BACKEND_TCL) $(SDC) $(BUILD)/9_cts.odb
	$(call backend_stage,$(BUILD)/9_cts.odb,flow/global_route.tcl)

# Detailed routing is most of the run, so it takes twelve threads.
ROUTE_OPENROAD := FLOW_THREADS=12 openroad -no_init -no_splash -threads 12 -exit

$(BUILD)/11_route.odb: flow/route.tcl $(BACKEND_TCL) $(SDC) $(BUILD)/10_grt.odb
	STAGE_IN=$(BUILD)/10_grt.odb STAGE_OUT=$@ $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(@:.odb=.log)

# ECO: two rounds of repair on the previous stage's extraction, each routing again only the nets
# that it changed.
$(BUILD)/12_eco1.odb: flow/eco.tcl $(BACKEND_TCL) $(SDC) $(BUILD)/11_route.odb
	STAGE_IN=$(BUILD)/11_route.odb SPEF_IN=$(BUILD)/11_route STAGE_OUT=$@ \
	  $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(@:.odb=.log)

$(BUILD)/12_eco.odb: flow/eco.tcl $(BACKEND_TCL) $(SDC) $(BUILD)/12_eco1.odb
	STAGE_IN=$(BUILD)/12_eco1.odb SPEF_IN=$(BUILD)/12_eco1 STAGE_OUT=$@ \
	  $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(@:.odb=.log)

# The fill stage also writes final.odb, final.def and final.v.
$(BUILD)/13_fill.odb: flow/fill.tcl $(BACKEND_TCL) $(BUILD)/12_eco.odb
	$(call backend_stage,$(BUILD)/12_eco.odb,flow/fill.tcl)

# GDS
# The layout is streamed from the DEF with the platform's layer map. The kit's seal ring goes
# around the die and the kit's TopMetal fill inside it. Our own Activ and GatPoly fill goes
# wherever no cell lies, and our own Metal1 to Metal5 fill, which keeps 1.0 um from wires, into
# the 400 um tiles that are short of metal.
# Kit scripts run from the PDK itself.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(GDS_SRAMS),$(SRAM_KIT)/lef/$(macro).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(GDS_SRAMS),$(SRAM_KIT)/gds/$(macro).gds)
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
GDS_WORK := $(BUILD)/gds

$(BUILD)/final.gds: flow/gds.py flow/device_fill.py flow/metal_fill.py $(BUILD)/13_fill.odb
	mkdir -p $(GDS_WORK)
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd top=kultarr_fcm \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" \
	  -rd out_file=$(GDS_WORK)/streamed.gds 2>&1 | tee $(GDS_WORK)/streamed.log
	@# The seal ring cell takes its width along y and its height along x.
	read die_x die_y <<< "$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(BUILD)/final.def)"; \
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(GDS_WORK)/streamed.gds \
	  -rd width=$$die_y -rd height=$$die_x -rd output=$(GDS_WORK)/sealed.gds 2>&1 | tee $(GDS_WORK)/sealed.log
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(GDS_WORK)/filled.gds \
	  $(GDS_WORK)/sealed.gds 2>&1 | tee $(GDS_WORK)/filled.log
	klayout -zz -r flow/device_fill.py -rd input_file=$(GDS_WORK)/filled.gds -rd top=kultarr_fcm \
	  -rd output_file=$(GDS_WORK)/device_filled.gds 2>&1 | tee $(GDS_WORK)/device_fill.log
	klayout -zz -r flow/metal_fill.py -rd input_file=$(GDS_WORK)/device_filled.gds -rd top=kultarr_fcm \
	  -rd output_file=$@ 2>&1 | tee $(GDS_WORK)/metal_fill.log
