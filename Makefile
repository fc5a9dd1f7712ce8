# Realgar-RCC build

PROJECT_DIR := $(abspath .)
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export PROJECT_DIR FLOW_HOME NUM_CORES

SLICE_RTL ?= $(PROJECT_DIR)/rtl/rcc_pkg.sv $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SLICE_RTL TOP_RTL

# DFFHQx4 has no scan twin, so synthesis must not use it
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVEL_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/level.mk BUILD_DIR=$(BUILD_DIR) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all synth place abstract timing
all: place

# Slice partition
.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-abstract slice-gpl slice-cts slice-grt slice-route slice-gds
slice-synth:
	$(LEVEL_MAKE) LEVEL=rcc_slice synth
slice-floorplan:
	$(LEVEL_MAKE) LEVEL=rcc_slice floorplan
slice-gpl:
	$(LEVEL_MAKE) LEVEL=rcc_slice gpl
slice-place:
	$(LEVEL_MAKE) LEVEL=rcc_slice place
slice-timing:
	$(LEVEL_MAKE) LEVEL=rcc_slice timing
slice-cts:
	$(LEVEL_MAKE) LEVEL=rcc_slice cts
slice-grt:
	$(LEVEL_MAKE) LEVEL=rcc_slice grt
slice-route:
	$(LEVEL_MAKE) LEVEL=rcc_slice route
slice-gds:
	$(LEVEL_MAKE) LEVEL=rcc_slice gds
slice-abstract:
	$(LEVEL_MAKE) LEVEL=rcc_slice abstract

# Top level
.PHONY: top-synth top-floorplan top-place top-timing top-cts top-grt top-route top-gds
top-synth:
	$(LEVEL_MAKE) LEVEL=rcc_top synth
top-floorplan: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top floorplan
top-place: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top place
top-timing: top-place
	$(LEVEL_MAKE) LEVEL=rcc_top timing
top-cts: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top cts
top-grt: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top grt
top-route: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top route
top-gds: slice-abstract slice-gds
	$(LEVEL_MAKE) LEVEL=rcc_top gds

synth: slice-synth top-synth
place: slice-place top-place
abstract: slice-abstract
timing: slice-timing top-timing

# One stage of one level, without the levels below it: make stage-cts LEVEL=rcc_top
.PHONY: stage-%
stage-%:
	$(LEVEL_MAKE) LEVEL=$(LEVEL) $*

# Floorplan and scan check of a placed level against the specification
LEVEL ?= rcc_slice
DB ?= $(BUILD)/$(LEVEL)/3_2_detail_place.odb
SETTINGS ?= flow/$(LEVEL)/config.mk
.PHONY: check-floorplan
check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_DB=$(DB) CHECK_SETTINGS=$(SETTINGS) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The same check on a copy with one scan link cut must fail
.PHONY: check-floorplan-broken
check-floorplan-broken:
	mkdir -p $(BUILD)/checks
	CHECK_DB=$(DB) BROKEN_DB=$(BUILD)/checks/broken_chain.odb openroad -exit -no_init scripts/break_chain.tcl
	CHECK_LEVEL=$(LEVEL) CHECK_DB=$(BUILD)/checks/broken_chain.odb CHECK_SETTINGS=$(SETTINGS) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(BUILD)/checks/broken_chain.log || true
	grep "stitched chains" $(BUILD)/checks/broken_chain.log
	grep -q "stitched chains.*FAIL" $(BUILD)/checks/broken_chain.log

# Flow part of continuous integration
.PHONY: ci-flow
ci-flow:
	BUILD=$(BUILD) scripts/ci_flow.sh

# Bump feed points of the top for the IR-drop check, from its power grid;
# the output is committed
.PHONY: bump-sources
bump-sources: 
	$(MAKE) --no-print-directory stage-floorplan LEVEL=rcc_top
	BUMP_PITCH=50 BUMP_PAD=16 POINT_STEP=4 BUMP_DB=$(BUILD)/rcc_top/2_5_pdn.odb BUMP_TOML=signoff/rcc_top.bumps.toml \
	  openroad -exit -no_init scripts/bump_sources.tcl

# Full build of both levels to GDS, sign-off and the own checks
.PHONY: signoff
signoff:
	BUILD=$(BUILD) THREADS=$(NUM_CORES) scripts/signoff.sh

# Own checks
include checks.mk
include tests/scan/scan.mk
include checks/own.mk
include tests/misses/misses.mk
