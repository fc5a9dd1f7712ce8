# Own checks and flat timing

# Inputs, each of which can be set on the command line
CHECK_DIR ?= $(BUILD_DIR)/checks
SLICE_ODB ?= $(BUILD_DIR)/rcc_slice/6_final.odb
TOP_ODB ?= $(BUILD_DIR)/rcc_top/6_final.odb
SLICE_SIGNOFF ?= $(BUILD_DIR)/signoff/rcc_slice
TOP_SIGNOFF ?= $(BUILD_DIR)/signoff/rcc_top
SLICE_REPORT ?= $(SLICE_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
BENCH_LOGS ?= $(TOP_SIGNOFF)/bench $(SLICE_SIGNOFF)/bench
SLICE_VIEWS_DIR ?= $(BUILD_DIR)/rcc_slice
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v

CHECK_SCRIPTS = $(PROJECT_DIR)/checks
CHECK_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
CHECK_STA = sta -no_init -no_splash -threads $(NUM_CORES) -exit

# Liberty files of a level at a corner (slow or fast), from the flow's lists
check_libs = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(CHECK_SCRIPTS)/libs.mk \
  PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD_DIR) LEVEL=$(1) $(2))

# Sign-off names its parasitics by corner
spef_slow = SS
spef_fast = FF

# Run one step, keep its log and show its result lines. A step that stops
# leaves its items unwritten, and the collection then fails them.
# $(1) label, $(2) log, $(3) command
define check_step
@echo "own checks: $(1)"
@$(3) > $(2) 2>&1 || { tail -5 $(2); echo "own checks: $(1) stopped, see $(2)"; }
@grep -h '^check:' $(2) || true
endef

# Layout targets of one database
# $(1) label, $(2) database, $(3) folder, $(4) name of the rows and facts
define layout_step
$(call check_step,layout of $(1),$(3)/layout_$(4).log,\
  CHECK_DB=$(2) CHECK_ROWS=$(3)/rows_layout_$(4).csv CHECK_FACTS=$(3)/cells_$(4).txt \
  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/layout.tcl)
endef

# Clock arrivals of one level at one corner, in the functional mode
# $(1) level, $(2) corner, $(3) database, $(4) extra Liberty, $(5) SDC files, $(6) SPEF, $(7) folder
define clock_step
$(call check_step,clock tree of $(1) at $(2),$(7)/clock_$(1)_$(2).log,\
  CHECK_CORNER=$(2) CHECK_DB=$(3) CHECK_LIBS="$(call check_libs,$(1),$(2)) $(4)" \
  CHECK_SDC="$(5)" CHECK_SPEF=$(6) CHECK_SCRATCH=$(7) \
  CHECK_RC="$(FLOW_HOME)/platforms/asap7/setRC.tcl $(wildcard $(PROJECT_DIR)/flow/$(1)/rc.tcl)" \
  CHECK_ROWS=$(7)/rows_clock_$(1)_$(2).csv CHECK_FACTS=$(7)/clock_$(1)_$(2).txt \
  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/clock_tree.tcl)
endef

# IR drop and testbench figures
# $(1) slice report, $(2) top report, $(3) bench logs, $(4) rows file, $(5) log
define reports_step
$(call check_step,IR drop and testbench figures,$(5),\
  SLICE_REPORT=$(1) TOP_REPORT=$(2) BENCH_LOGS="$(3)" CHECK_ROWS=$(4) tclsh $(CHECK_SCRIPTS)/reports.tcl)
endef

SLICE_CLOCK_SDC = $(PROJECT_DIR)/flow/rcc_slice/func.sdc
TOP_CLOCK_SDC = $(PROJECT_DIR)/flow/rcc_top/func.sdc $(PROJECT_DIR)/flow/rcc_top/drivers.sdc

.PHONY: own-checks own-checks-broken flat-timing flat-timing-broken

own-checks:
	rm -f $(CHECK_DIR)/rows_*.csv $(CHECK_DIR)/cells_*.txt $(CHECK_DIR)/clock_*.txt $(CHECK_DIR)/own_checks.csv
	mkdir -p $(CHECK_DIR)
	$(call layout_step,rcc_slice,$(SLICE_ODB),$(CHECK_DIR),rcc_slice)
	$(call layout_step,rcc_top,$(TOP_ODB),$(CHECK_DIR),rcc_top)
	$(call reports_step,$(SLICE_REPORT),$(TOP_REPORT),$(BENCH_LOGS),$(CHECK_DIR)/rows_reports.csv,$(CHECK_DIR)/reports.log)
	$(call clock_step,rcc_slice,slow,$(SLICE_ODB),,$(SLICE_CLOCK_SDC),$(SLICE_SIGNOFF)/parasitics/$(spef_slow).spef,$(CHECK_DIR))
	$(call clock_step,rcc_slice,fast,$(SLICE_ODB),,$(SLICE_CLOCK_SDC),$(SLICE_SIGNOFF)/parasitics/$(spef_fast).spef,$(CHECK_DIR))
	$(call clock_step,rcc_top,slow,$(TOP_ODB),$(SLICE_VIEWS_DIR)/rcc_slice_slow.lib,$(TOP_CLOCK_SDC),$(TOP_SIGNOFF)/parasitics/$(spef_slow).spef,$(CHECK_DIR))
	$(call clock_step,rcc_top,fast,$(TOP_ODB),$(SLICE_VIEWS_DIR)/rcc_slice_fast.lib,$(TOP_CLOCK_SDC),$(TOP_SIGNOFF)/parasitics/$(spef_fast).spef,$(CHECK_DIR))
	@echo "own checks: collecting"
	@CHECK_DIR=$(CHECK_DIR) CHECK_ROWS=$(CHECK_DIR)/rows_collect.csv CHECK_CSV=$(CHECK_DIR)/own_checks.csv \
	  tclsh $(CHECK_SCRIPTS)/collect.tcl

# Broken inputs: faulty copies of the final databases, reports with a high
# drop, testbench logs with figures out of bounds and clock arrivals that
# are out of balance. Every check must fail on them.
BROKEN_DIR = $(CHECK_DIR)/broken
EXPECT_FAIL = tclsh $(CHECK_SCRIPTS)/expect_fail.tcl

# Faulty copy of a database
# $(1) database, $(2) faults, $(3) name of the copy
define doctor_step
@echo "own checks broken: $(3) with faults: $(2)"
@CHECK_DB=$(1) DOCTOR_FAULTS="$(2)" DOCTOR_OUT=$(BROKEN_DIR)/$(3).odb \
  $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/doctor.tcl > $(BROKEN_DIR)/doctor_$(3).log 2>&1
@grep -h '^doctor:' $(BROKEN_DIR)/doctor_$(3).log
endef

own-checks-broken:
	rm -rf $(BROKEN_DIR)
	mkdir -p $(BROKEN_DIR)/reports $(BROKEN_DIR)/bench $(BROKEN_DIR)/collect

	$(call doctor_step,$(SLICE_ODB),slvt cells pin wire,slice_layout)
	$(call doctor_step,$(TOP_ODB),slvt pin wire channel,top_layout)
	$(call doctor_step,$(TOP_ODB),outline,top_outline)
	$(call doctor_step,$(SLICE_ODB),clock,slice_clock)

	$(call layout_step,faulty rcc_slice,$(BROKEN_DIR)/slice_layout.odb,$(BROKEN_DIR),slice)
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_layout_slice.csv slice_utilization_pct pin_edges_rcc_slice routing_layers_rcc_slice slvt_pct_rcc_slice
	$(call layout_step,faulty rcc_top,$(BROKEN_DIR)/top_layout.odb,$(BROKEN_DIR),top)
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_layout_top.csv top_channel_max_um pin_edges_rcc_top routing_layers_rcc_top slvt_pct_rcc_top
	$(call layout_step,rcc_top with a halved die,$(BROKEN_DIR)/top_outline.odb,$(BROKEN_DIR),outline)
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_layout_outline.csv top_aspect_ratio

	$(call clock_step,rcc_slice,slow,$(BROKEN_DIR)/slice_clock.odb,,$(SLICE_CLOCK_SDC),$(BROKEN_DIR)/none.spef,$(BROKEN_DIR))
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_clock_rcc_slice_slow.csv clock_latency_rcc_slice_core_clk_slow clock_skew_rcc_slice_core_clk_slow

	@echo "own checks broken: reports over the limits"
	echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 1.6}}' > $(BROKEN_DIR)/reports/slice.json
	echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 2.4}}' > $(BROKEN_DIR)/reports/top.json
	printf 'FIGURE hit_latency_cycles 15\nFIGURE sack_per_cycle 0.950\nFIGURE notice_per_cycle 0.998\n' > $(BROKEN_DIR)/bench/run.test=workload.log
	$(call reports_step,$(BROKEN_DIR)/reports/slice.json,$(BROKEN_DIR)/reports/top.json,$(BROKEN_DIR)/bench,$(BROKEN_DIR)/rows_reports.csv,$(BROKEN_DIR)/reports.log)
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_reports.csv ir_drop_slice_pct ir_drop_top_pct ir_drop_total_pct \
	  bench_hit_latency_cycles bench_sack_per_cycle bench_notice_per_cycle

	@echo "own checks broken: reports and logs missing"
	echo 'no figures here' > $(BROKEN_DIR)/reports/bench.log
	echo '{"verdict": "PARTIAL", "figures": {}}' > $(BROKEN_DIR)/reports/top_early.json
	$(call reports_step,$(BROKEN_DIR)/reports/none.json,$(BROKEN_DIR)/reports/top_early.json,$(BROKEN_DIR)/reports/bench.log,$(BROKEN_DIR)/rows_missing.csv,$(BROKEN_DIR)/missing.log)
	$(EXPECT_FAIL) $(BROKEN_DIR)/rows_missing.csv -missing ir_drop_slice_pct ir_drop_top_pct ir_drop_total_pct \
	  bench_hit_latency_cycles bench_sack_per_cycle bench_notice_per_cycle

	@echo "own checks broken: collection of unbalanced figures"
	printf 'cells 20000\nslvt 8000\n' > $(BROKEN_DIR)/collect/cells_rcc_slice.txt
	printf 'cells 14000\nslvt 1000\nslices 4\n' > $(BROKEN_DIR)/collect/cells_rcc_top.txt
	printf 'core_clk {100.0 120.0 140.0 20000}\n' > $(BROKEN_DIR)/collect/clock_rcc_slice_slow.txt
	printf 'core_clk {300.0 310.0 320.0 9000}\nfabric_clk {360.0 370.0 380.0 900}\n' > $(BROKEN_DIR)/collect/clock_rcc_top_slow.txt
	printf 'u_slice0/core_clk 150.0\nu_slice1/core_clk 190.0\nu_slice2/core_clk 190.0\nu_slice3/core_clk 150.0\n' >> $(BROKEN_DIR)/collect/clock_rcc_top_slow.txt
	! CHECK_DIR=$(BROKEN_DIR)/collect CHECK_ROWS=$(BROKEN_DIR)/collect/rows_collect.csv CHECK_CSV=$(BROKEN_DIR)/collect/own_checks.csv \
	  tclsh $(CHECK_SCRIPTS)/collect.tcl > $(BROKEN_DIR)/collect.log 2>&1
	$(EXPECT_FAIL) $(BROKEN_DIR)/collect/rows_collect.csv slvt_pct_all clock_skew_hierarchy_core_clk_slow clock_balance_rcc_top_slow
	$(EXPECT_FAIL) $(BROKEN_DIR)/collect/own_checks.csv -missing slice_utilization_pct clock_skew_hierarchy_core_clk_fast
	@echo "own checks broken: PASS, every check failed on its bad input"

# Flat timing: the top linked with the slice netlist in each copy, with the
# extracted parasitics of both levels, one session a mode and corner. The
# slice's derates are read after the top's, so that its SRAMs keep their
# 10% in the flat design.
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast

# $(1) mode, $(2) corner, $(3) folder, $(4) extra SDC file
define flat_session
@echo "flat timing: $(1) at $(2)"
@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call check_libs,rcc_top,$(2))" FLAT_SCRATCH=$(CHECK_DIR) \
  FLAT_SLICE_NETLIST=$(SLICE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
  FLAT_SLICE_SPEF=$(SLICE_SIGNOFF)/parasitics/$(spef_$(2)).spef FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(spef_$(2)).spef \
  FLAT_SDC="$(PROJECT_DIR)/flow/rcc_top/$(1).sdc $(PROJECT_DIR)/flow/rcc_top/derates.sdc $(PROJECT_DIR)/flow/rcc_top/drivers.sdc $(PROJECT_DIR)/flow/rcc_slice/derates.sdc $(4)" \
  FLAT_ROWS=$(3)/rows_$(1)_$(2).csv FLAT_REPORT=$(3)/$(1)_$(2).rpt \
  $(CHECK_STA) $(CHECK_SCRIPTS)/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 || { tail -5 $(3)/$(1)_$(2).log; echo "flat timing: $(1) at $(2) stopped"; }
@grep -h '^flat timing: $(1) $(2)' $(3)/$(1)_$(2).log || true
endef

flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	$(call flat_session,func,slow,$(FLAT_DIR))
	$(call flat_session,func,fast,$(FLAT_DIR))
	$(call flat_session,shift,slow,$(FLAT_DIR))
	$(call flat_session,shift,fast,$(FLAT_DIR))
	@FLAT_DIR=$(FLAT_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  FLAT_CSV=$(CHECK_DIR)/flat_timing.csv FLAT_SUMMARY=$(CHECK_DIR)/flat_timing.rpt tclsh $(CHECK_SCRIPTS)/flat_summary.tcl

# The same analysis with 1 ns more setup uncertainty on core_clk and a
# 1 ps transition limit must fail on both
flat-timing-broken:
	rm -rf $(FLAT_DIR)-broken
	mkdir -p $(FLAT_DIR)-broken
	echo 'set_clock_uncertainty -setup 1033.4 [get_clocks core_clk]' > $(FLAT_DIR)-broken/tighter.sdc
	echo 'set_max_transition 1 [current_design]' >> $(FLAT_DIR)-broken/tighter.sdc
	$(call flat_session,func,slow,$(FLAT_DIR)-broken,$(FLAT_DIR)-broken/tighter.sdc)
	! FLAT_DIR=$(FLAT_DIR)-broken FLAT_MODES=func FLAT_CORNERS=slow FLAT_CSV=$(FLAT_DIR)-broken/flat_timing.csv \
	  FLAT_SUMMARY=$(FLAT_DIR)-broken/flat_timing.rpt tclsh $(CHECK_SCRIPTS)/flat_summary.tcl
	grep -q '^func,slow,-' $(FLAT_DIR)-broken/flat_timing.csv
	grep -q '^func,slow,.*,[1-9][0-9]*,FAIL$$' $(FLAT_DIR)-broken/flat_timing.csv
	@echo "flat timing broken: PASS, the tighter clock and transition limit fail"
