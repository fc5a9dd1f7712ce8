include = ["signoff/rcc_top.limits.toml", "signoff/rcc_top.bumps.toml"]
design = "designs/rcc_top.json"
# Time-outs stretched for a design of this size
patience = 3
# The chip's clock controller divides fabric_clk by two from the source of
# core_clk with rising edges aligned, and the SDC times the two together
# (the specification's Clocks section), so their paths are timed, not
# crossings
related_clocks = [["core_clk", "fabric_clk"]]

[files]
synth = "build/rcc_top/1_synth.v"
odb = "build/rcc_top/6_final.odb"
gds = "build/rcc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcc_top/func.sdc", "flow/rcc_top/derates.sdc", "flow/rcc_top/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcc_top/shift.sdc", "flow/rcc_top/derates.sdc", "flow/rcc_top/drivers.sdc"]

# Drivers and loads of every port; budgets of the scan, test and reset
# ports and of every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Asynchronous reset inputs, each into a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "the chip's reset controller drives both resets asynchronously to the clocks"

# Scan inputs into the slices' scan ports: in the functional mode scan_en
# is 0, so each slice's scan flops take D and scan_in reaches no register
# state; the SDC drops their setup check there, which makes them
# asynchronous inputs to this check. Shift mode times the chains in full.
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_slice*.scan_in*"]
modes = ["func"]
reason = "scan data, read by the slices' scan flops only in shift mode (scan_en = 1); in the functional mode it reaches no register state"

# Slice partition, hardened apart
[[macro]]
name = "rcc_slice"
lef = "build/rcc_slice/rcc_slice.lef"
gds = "build/rcc_slice/6_final.gds"
lib = { slow = "build/rcc_slice/rcc_slice_slow.lib", typical = "build/rcc_slice/rcc_slice_typical.lib", fast = "build/rcc_slice/rcc_slice_fast.lib" }

# SRAMs of the top and of the slices, and their models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# AXI4 fields that the interface specification fixes (AXI4 port section)
[[allow]]
what = "constant_output"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
]
reason = "every burst is one 16-byte beat at CTX_BASE + qpn x 16, so the four low address bits are always 0"

[[allow]]
what = "constant_output"
names = [
  "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]",
  "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]",
  "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
  "axi_arsize[0]", "axi_arsize[1]", "axi_awsize[0]", "axi_awsize[1]",
  "axi_arburst[1]", "axi_awburst[1]",
]
reason = "single-beat bursts of 16 bytes in INCR mode: length 0, size 4 and burst 1, so these bits are always 0"

[[allow]]
what = "constant_output"
names = ["axi_arid[5]", "axi_arid[6]", "axi_arid[7]", "axi_awid[7]"]
reason = "a read id is {3'b0, slice, mshr} and a write id {1'b0, slot}, so these id bits are always 0"

[[allow]]
what = "unread_input"
names = ["axi_bid[7]"]
reason = "write ids carry 0 in bit 7, so the returned id's bit 7 names no slot and is not read"

[[allow]]
what = "unread_input"
names = [
  "sack_data[0]", "sack_data[1]", "sack_data[2]", "sack_data[3]",
  "sack_data[4]", "sack_data[5]", "sack_data[6]", "sack_data[7]",
]
reason = "bits 7 to 0 of a SACK record are reserved and ignored (interface specification, SACK record)"

# Scan flops are swapped in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched after placement"

# Coverage exclusions
[[coverage.exclude]]
module = "rcc_ingress"
text = ["count = (end_delta[PSN_W-1:8] != '0) ? 8'd255 : end_delta[7:0];"]
reason = "a SACK range that starts below ack_psn ends at most 254 PSNs beyond it, because sack_count is at most 255, so the count never saturates on this arm"
