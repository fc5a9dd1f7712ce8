# Own checks: protocol models, four-state reset simulation, continuous integration

.PHONY: model model-broken xprop xprop-broken ci pictures

# Murphi models, outside continuous integration
model:
	$(MAKE) --no-print-directory -C model check MODEL_BUILD=$(BUILD_DIR)/model

model-broken:
	$(MAKE) --no-print-directory -C model broken MODEL_BUILD=$(BUILD_DIR)/model

# Icarus four-state simulation: no control output unknown after reset
XPROP_SOURCES = rtl/rcc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard macros/*.sv)) \
  $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  tests/xprop/rcc_xprop_tb.sv

$(BUILD_DIR)/xprop/rcc_xprop.vvp: $(XPROP_SOURCES)
	mkdir -p $(BUILD_DIR)/xprop
	rm -f $@
	iverilog -g2012 -o $@ $(XPROP_SOURCES) 2>&1 | grep -v "sorry: constant selects" || true
	test -s $@

xprop: $(BUILD_DIR)/xprop/rcc_xprop.vvp
	vvp -n $< | tee $(BUILD_DIR)/xprop/xprop.log
	grep -q "^XPROP PASS" $(BUILD_DIR)/xprop/xprop.log

# the same simulation without reset must fail
xprop-broken: $(BUILD_DIR)/xprop/rcc_xprop.vvp
	vvp -n $< +skip_reset | tee $(BUILD_DIR)/xprop/xprop_broken.log
	grep -q "^XPROP FAIL" $(BUILD_DIR)/xprop/xprop_broken.log

ci:
	BUILD=$(BUILD) scripts/ci.sh

# Layout pictures of the placed levels, committed under runs/pictures
PICTURE_STAGE ?= 3_2_detail_place
pictures:
	mkdir -p runs/pictures
	for level in rcc_slice rcc_top; do \
	  PIC_DB=$(BUILD_DIR)/$$level/$(PICTURE_STAGE).odb PIC_TXT=$(BUILD_DIR)/$$level/boxes.txt \
	    openroad -exit -no_init scripts/dump_boxes.tcl && \
	  PIC_TXT=$(BUILD_DIR)/$$level/boxes.txt PIC_OUT=runs/pictures/$${level}_placed.png \
	    PIC_WIDTH=$$([ $$level = rcc_top ] && echo 1400 || echo 800) $${PYTHON_EXE:-python3} scripts/layout_picture.py || exit 1; \
	done

# Pictures of the routed levels' GDS, drawn by KLayout
.PHONY: gds-pictures
gds-pictures:
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(BUILD_DIR)/rcc_slice/6_final.gds runs/pictures/rcc_slice_routed.png 1000
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(BUILD_DIR)/rcc_top/6_final.gds runs/pictures/rcc_top_routed.png 1400 260

# Slice netlist against the RTL where the sign-off rtl check pairs widened
# memory words by name
.PHONY: rtl-check
rtl-check:
	tests/rtl_check/run.sh
