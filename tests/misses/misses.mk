# Listed misses

.PHONY: known-misses

MISSES_WORK ?= $(BUILD_DIR)/misses
MISSES_THREADS ?= 2
MISSES_TIMEOUT ?= 300
MISSES_BENCH = $(MISSES_WORK)/obj/Vrcc_tb

MISSES_SOURCES = rtl/rcc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard macros/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
  model/rcc_model.sv $(sort $(wildcard tb/*.sv))

# Same Verilator options as the sign-off bench build
MISSES_VERILATOR = verilator --binary --timing -j $(MISSES_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module rcc_tb

$(MISSES_BENCH): $(MISSES_SOURCES) tests/misses/misses.mk
	@echo "known-misses: building rcc_tb with Verilator, $(MISSES_THREADS) threads"
	@mkdir -p $(MISSES_WORK)
	@rm -f $@
	@$(MISSES_VERILATOR) -Mdir $(MISSES_WORK)/obj $(MISSES_SOURCES) > $(MISSES_WORK)/build.log 2>&1 || \
	  { tail -20 $(MISSES_WORK)/build.log; echo "known-misses: FAIL, rcc_tb did not build, see $(MISSES_WORK)/build.log"; exit 1; }
	@test -x $@ || { echo "known-misses: FAIL, Verilator left no $@"; exit 1; }
	@grep "Walltime" $(MISSES_WORK)/build.log || true

known-misses: $(MISSES_BENCH)
	@cd $(PROJECT_DIR) && MISSES_BENCH=$(MISSES_BENCH) MISSES_WORK=$(MISSES_WORK) MISSES_TIMEOUT=$(MISSES_TIMEOUT) \
	  tests/misses/known_misses.sh
