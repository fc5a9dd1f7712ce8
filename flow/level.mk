# Flow of one level: ORFS synthesis, then the project's own stages

include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
include $(PLATFORM_DIR)/config.mk

OUT = $(BUILD_DIR)/$(LEVEL)
ORFS_RESULTS = $(OUT)/orfs/results/asap7/$(DESIGN_NICKNAME)/base
export OUT LEVEL

# Each stage keeps its whole output, and a failure stops the flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
STAGE = mkdir -p $(OUT)/logs $(OUT)/reports && $(OPENROAD) $(PROJECT_DIR)/flow/$(2) 2>&1 | tee $(OUT)/logs/$(1).log

# A stage is redone when the content of a project file that it reads
# changes, not its date: each such file stands behind a stamp that holds
# its SHA-256 and is rewritten only when that changes, so that a checkout
# laid anew over a kept build/ redoes nothing that it need not
STAMPS = $(OUT)/stamps
src = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum < $(PROJECT_DIR)/$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan gpl place cts-tree cts grt route eco gds timing abstract handoff

# Synthesis
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(call src,$(patsubst $(PROJECT_DIR)/%,%,$(VERILOG_FILES))) $(call src,flow/$(LEVEL)/config.mk)
	$(MAKE) -C $(FLOW_HOME) WORK_HOME=$(OUT)/orfs DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(OUT)/orfs/reports/asap7/$(DESIGN_NICKNAME)/base/synth_stat.txt $(OUT)/1_synth_stat.txt

# Floorplan stages, each on the previous database; the taps cut the rows
# around the macros before the grid draws its rails
floorplan: $(OUT)/2_6_scan.odb
$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v $(call src,flow/scripts/floorplan.tcl) $(call src,flow/$(LEVEL)/config.mk)
	$(call STAGE,2_1_floorplan,scripts/floorplan.tcl)
$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb $(call src,flow/$(LEVEL)/macros.tcl)
	$(call STAGE,2_2_macros,$(LEVEL)/macros.tcl)
$(OUT)/2_3_pins.odb: $(OUT)/2_2_macros.odb $(call src,flow/$(LEVEL)/pins.tcl)
	$(call STAGE,2_3_pins,$(LEVEL)/pins.tcl)
$(OUT)/2_4_taps.odb: $(OUT)/2_3_pins.odb $(call src,flow/scripts/taps.tcl)
	$(call STAGE,2_4_taps,scripts/taps.tcl)
$(OUT)/2_5_pdn.odb: $(OUT)/2_4_taps.odb $(call src,flow/$(LEVEL)/pdn.tcl)
	$(call STAGE,2_5_pdn,$(LEVEL)/pdn.tcl)
$(OUT)/2_6_scan.odb: $(OUT)/2_5_pdn.odb $(call src,flow/scripts/scan.tcl)
	$(call STAGE,2_6_scan,scripts/scan.tcl)

# Placement
gpl: $(OUT)/3_1_global_place.odb
place: $(OUT)/3_2_detail_place.odb
$(OUT)/3_1_global_place.odb: $(OUT)/2_6_scan.odb $(call src,flow/scripts/global_place.tcl)
	$(call STAGE,3_1_global_place,scripts/global_place.tcl)
$(OUT)/3_2_detail_place.odb: $(OUT)/3_1_global_place.odb $(call src,flow/scripts/detail_place.tcl)
	$(call STAGE,3_2_detail_place,scripts/detail_place.tcl)

# Clock tree and its timing repair
cts-tree: $(OUT)/4_1_cts.odb
cts: $(OUT)/4_2_cts_repair.odb
$(OUT)/4_1_cts.odb: $(OUT)/3_2_detail_place.odb $(call src,flow/scripts/clock_tree.tcl)
	$(call STAGE,4_1_cts,scripts/clock_tree.tcl)
$(OUT)/4_2_cts_repair.odb: $(OUT)/4_1_cts.odb $(call src,flow/scripts/clock_repair.tcl)
	$(call STAGE,4_2_cts_repair,scripts/clock_repair.tcl)

# Routing, fill and the final database
grt: $(OUT)/5_1_global_route.odb
route: $(OUT)/6_final.odb
$(OUT)/5_1_global_route.odb: $(OUT)/4_2_cts_repair.odb $(call src,flow/scripts/route_global.tcl)
	$(call STAGE,5_1_global_route,scripts/route_global.tcl)
$(OUT)/5_2_detail_route.odb: $(OUT)/5_1_global_route.odb $(call src,flow/scripts/route_detail.tcl)
	$(call STAGE,5_2_detail_route,scripts/route_detail.tcl)
# A level with ECO_ROUTE = 1 repairs timing on the routed database first;
# its ECO settings stand in eco.mk, apart from config.mk, so that a change
# to them redoes only the stages after the detailed route
-include $(PROJECT_DIR)/flow/$(LEVEL)/eco.mk
ECO_SETTINGS = $(if $(wildcard $(PROJECT_DIR)/flow/$(LEVEL)/eco.mk),$(call src,flow/$(LEVEL)/eco.mk))
ROUTED_STAGE = $(if $(filter 1,$(ECO_ROUTE)),5_3_eco,5_2_detail_route)
export ROUTED_STAGE
eco: $(OUT)/5_3_eco.odb
$(OUT)/5_3_eco.odb: $(OUT)/5_2_detail_route.odb $(call src,flow/scripts/route_eco.tcl) $(call src,flow/scripts/route_eco_extract.tcl) $(ECO_SETTINGS)
	$(call STAGE,5_3_eco_extract,scripts/route_eco_extract.tcl)
	$(call STAGE,5_3_eco,scripts/route_eco.tcl)
$(OUT)/6_final.odb: $(OUT)/$(ROUTED_STAGE).odb $(call src,flow/scripts/final.tcl) $(ECO_SETTINGS)
	$(call STAGE,6_final,scripts/final.tcl)

# GDS: the cells' and blocks' layouts merged under the routed DEF; the
# SRAM views have no layout
GDS_LAYOUTS = $(GDS_FILES) $(BLOCK_GDS)
gds: $(OUT)/6_final.gds
$(OUT)/6_final.gds: $(OUT)/6_final.odb $(BLOCK_GDS)
	mkdir -p $(OUT)/klayout
	cp $(TECH_LEF) $(OUT)/klayout/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(OUT)/klayout/layout.lyt --lef-files $(OUT)/klayout/tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(OUT) --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(GDS_LAYOUTS)" -rd seal_file="" -rd out_file=$(OUT)/6_final.tmp.gds -rd tech_file=$(OUT)/klayout/layout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(OUT)/logs/6_gds.log
	mv $(OUT)/6_final.tmp.gds $@

# Timing at placement in both modes
TIMING_DB ?= 3_2_detail_place
timing: $(OUT)/$(TIMING_DB).odb
	export MODE=func TIMING_DB=$(TIMING_DB); $(call STAGE,timing_func,scripts/timing.tcl)
	export MODE=shift TIMING_DB=$(TIMING_DB); $(call STAGE,timing_shift,scripts/timing.tcl)

# Abstract of a placed level: LEF, then one timing view a corner, each in
# a session of its own
ABSTRACT_DB ?= 6_final
abstract: $(OUT)/$(DESIGN_NAME).lef $(OUT)/$(DESIGN_NAME)_slow.lib $(OUT)/$(DESIGN_NAME)_typical.lib $(OUT)/$(DESIGN_NAME)_fast.lib
$(OUT)/$(DESIGN_NAME).lef: $(OUT)/$(ABSTRACT_DB).odb $(call src,flow/scripts/abstract.tcl)
	export VIEW=lef ABSTRACT_DB=$(ABSTRACT_DB); $(call STAGE,4_abstract_lef,scripts/abstract.tcl)
$(OUT)/$(DESIGN_NAME)_%.lib: $(OUT)/$(ABSTRACT_DB).odb $(call src,flow/scripts/abstract.tcl) $(call src,flow/$(LEVEL)/func.sdc)
	export VIEW=$* ABSTRACT_DB=$(ABSTRACT_DB); $(call STAGE,4_abstract_$*,scripts/abstract.tcl)

# Any OpenROAD script with this level's settings
.PHONY: tcl
tcl:
	$(OPENROAD) $(SCRIPT)

# Hand-off views of a routed level: GDS, LEF, one Liberty view a corner,
# netlist, SPEF, the constraints of each mode and the pin file
HANDOFF_DIR = $(OUT)/handoff
export HANDOFF_DIR
handoff: $(OUT)/6_final.gds abstract
	mkdir -p $(HANDOFF_DIR)
	export MODE=func; $(call STAGE,7_handoff_func,scripts/handoff_sdc.tcl)
	export MODE=shift; $(call STAGE,7_handoff_shift,scripts/handoff_sdc.tcl)
	cp $(OUT)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(OUT)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(OUT)/6_final.spef $(HANDOFF_DIR)/$(DESIGN_NAME).spef
	cp $(OUT)/6_final_pins.csv $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv
	cp $(OUT)/$(DESIGN_NAME).lef $(OUT)/$(DESIGN_NAME)_slow.lib $(OUT)/$(DESIGN_NAME)_typical.lib $(OUT)/$(DESIGN_NAME)_fast.lib $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
