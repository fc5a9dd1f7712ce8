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
.PHONY: slice-synth slice-floorplan slice-place slice-timing slice-abstract slice-gpl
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
slice-abstract:
	$(LEVEL_MAKE) LEVEL=rcc_slice abstract

# Top level
.PHONY: top-synth top-floorplan top-place top-timing
top-synth:
	$(LEVEL_MAKE) LEVEL=rcc_top synth
top-floorplan: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top floorplan
top-place: slice-abstract
	$(LEVEL_MAKE) LEVEL=rcc_top place
top-timing: top-place
	$(LEVEL_MAKE) LEVEL=rcc_top timing

synth: slice-synth top-synth
place: slice-place top-place
abstract: slice-abstract
timing: slice-timing top-timing

# Floorplan and scan check of a placed level against the specification
LEVEL ?= rcc_slice
DB ?= $(BUILD)/$(LEVEL)/3_2_detail_place.odb
SETTINGS ?= flow/$(LEVEL)/config.mk
.PHONY: check-floorplan
check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_DB=$(DB) CHECK_SETTINGS=$(SETTINGS) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Flow part of continuous integration
.PHONY: ci-flow
ci-flow:
	BUILD=$(BUILD) scripts/ci_flow.sh

# Own checks
include checks.mk
