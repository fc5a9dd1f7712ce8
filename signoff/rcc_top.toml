include = ["signoff/rcc_top.limits.toml", "signoff/rcc_top.bumps.toml"]
design = "designs/rcc_top.json"
# Time-outs stretched for a design of this size
patience = 3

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
