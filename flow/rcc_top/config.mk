# Top level settings

export DESIGN_NAME = rcc_top
export DESIGN_NICKNAME = rcc_top
export PLATFORM = asap7

# Synthesis: the slices are hardened apart and stay black boxes here
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_DIR)/flow/rcc_top/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rcc_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/rcc_top/synth_blackbox.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Map adders to plain gates and let ABC map for delay, as in the slice
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Memories and the slice abstract
export TOP_MACROS = fakeregfile_128x64 fakeram7_64x256
export SLICE_VIEWS = $(BUILD_DIR)/rcc_slice
export ADDITIONAL_LEFS = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(SLICE_VIEWS)/rcc_slice.lef
# The slice SRAM views stay listed because their wrappers are read with the RTL
export ADDITIONAL_LIBS = $(foreach m,$(TOP_MACROS) fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export BLOCK_VIEWS = $(SLICE_VIEWS)/rcc_slice
export BLOCK_GDS = $(SLICE_VIEWS)/6_final.gds

# Floorplan: four slices, channels, strips and the west end make about
# 6 to 1, with the core 1.08 um inside the die
export DIE_WIDTH = 874.0
export DIE_HEIGHT = 146.0
export CORE_MARGIN = 1.08

# Slices in one row, all R0, after an 80 um west end. Each x is a multiple
# of the 48 nm M5 pitch, so that the slice pins stay on the top's tracks;
# the channels are 11.968 um.
export SLICE_X = 80.016 279.984 479.952 679.920
export SLICE_Y = 16.0
export MACRO_HALO = 2.0
# Gap between each retransmit SRAM and the slice east of it, in um
export QUEUE_EAST_GAP = 0.5

# Units held in the west end, beside the AXI4 pins and the victim SRAM
export WEST_END_UNITS = u_victim_buffer u_axi_master u_fill_engine u_sweep

# Pins
export PIN_LAYER_NS = M5
export PIN_LAYER_WE = M4

# Power grid: supply pins on the M9 mesh, and the M5 straps in the strips
# as offset, pitch, width and spacing in um, which the macro placement
# keeps SRAM end pins clear of
export M5_STRAPS = 0.3 5.4 0.12 0.072
export SUPPLY_PIN_LAYER = M9

# Scan
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 16

# Placement: packed closer than the stock density, which spread the
# west-end logic thin and stretched its paths
export PLACE_DENSITY = 0.70

# Routing: M8 and M9 carry power alone. Clock nets stay on M4 and above,
# as the tree was built for M5 wires: on M2 to M7 the global route put
# 17 of 23 mm of clock wire on M2 and M3, at twice the resistance, and
# one leaf came 145 ps late (top_route_8)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_ROUTING_LAYERS = M4-M7

# Clock tree: LVT buffers on M5
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MACRO_CLUSTER_SIZE = 8
export CTS_MACRO_CLUSTER_DIAMETER = 40

# Repair margins, in ps
export SETUP_MARGIN = 20
export HOLD_MARGIN = 15

# Global route capacity held back on each layer: 0.3 on M2, 0.25 on M3 and
# M4 and 0.2 above left 8,927 overflow after three passes on top_route_8,
# these 3,835
export ROUTE_ADJUSTMENTS = M2 0.15 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1

# SRAM clocks: a chain of one to three buffers from the tree net within
# reach whose arrival best meets the registers' mean plus an offset in ps
export SRAM_CLOCK_REACH = 80
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_PS = 25
export CLOCK_WIRE_PS_PER_UM = 0.5
# The legalized chain and the SRAM pin add about 45 ps to the prediction,
# as measured on the slice's second tree
export SRAM_CLOCK_PIN_PS = 45
export SRAM_CLOCK_OFFSETS = 

# Slice clock pins: a trunk of their own from core_clk, and the top's tree
# delayed until its registers meet the slices' registers, whose mean
# insertion delay the slice flow writes
export BLOCK_CLOCK_PIN = rcc_slice core_clk
export BLOCK_INSERTION_PS = $(shell cat $(SLICE_VIEWS)/6_final_clock.txt 2>/dev/null)

# Leaf trim: register leaf nets more than the tolerance before the 90th
# percentile of leaf arrivals get delay buffers, one for each 24 ps
export CLOCK_LEAF_PERCENTILE = 90
export CLOCK_DELAY_BUFFER_PS = 24

# Clock gates: a gate whose registers come more than 10 ps early is
# delayed
export CLOCK_GATE_TOLERANCE = 10

# Clock balance: fabric_clk is delayed at its root to the core_clk leaves
export CLOCK_BALANCE = fabric_clk core_clk
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 10

# Slice clock trunk in the south strip: a centre buffer midway between the
# outer slice pins, repeaters 100 um apart, and a tap 2 um under each pin
export BLOCK_TRUNK = centre root 473.7 12.0 west_mid centre 373.7 12.0 west west_mid 273.8 12.0 east_mid centre 573.7 12.0 east east_mid 673.7 12.0
export BLOCK_TAP_PARENTS = west west east east
export BLOCK_TAP_DROP = 2.0

# The AXI4 read ids, the fabric phase toggle and the fabric reset's
# synchronizer launch the fabric's only long paths into core_clk (to the
# victim buffer's search), while the read data and the rest launch short
# ones: these keep the arrival of equal slack, and the rest of the
# fabric tree is delayed until its paths into core_clk meet hold
export CLOCK_EARLY = u_axi_master.r_entry_id* u_axi_master.fabric_toggle* u_reset.u_fabric_sync.sync_out*
export CLOCK_HOLD_TARGET = 10
export CLOCK_SETUP_FLOOR = 60

# Detailed route: the top's router took 2 h 27 min for ten passes on 12
# threads (top_route_11), so its passes are bounded and the markers that
# remain go to the routed database's ECO; a marker file every two passes
export DETAIL_ROUTE_END_ITER = 10
export DETAIL_ROUTE_REPORT_STEP = 2
