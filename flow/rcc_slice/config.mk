# Slice partition settings

export DESIGN_NAME = rcc_slice
export DESIGN_NICKNAME = rcc_slice
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(PROJECT_DIR)/flow/rcc_slice/func.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Map adders to plain gates and let ABC map for delay, since the stock
# full-adder cells are slower at this period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Memories
export SLICE_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Floorplan: the die gives 46% utilization after placement repair, with the
# core 1.08 um inside it
export DIE_WIDTH = 188.0
export DIE_HEIGHT = 121.0
export CORE_MARGIN = 1.08
export UTILIZATION_TARGET = 46

# Macros
export MACRO_HALO = 2.0
export LINE_CHANNEL = 5.0

# Pins
export PIN_LAYER_NS = M5

# Power grid
export SUPPLY_PIN_LAYER = M6

# Scan
export SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY = 0.60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
