include = "signoff/rcc_slice.limits.toml"
design = "designs/rcc_slice.json"

[files]
synth = "build/rcc_slice/1_synth.v"
odb = "build/rcc_slice/6_final.odb"
gds = "build/rcc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rcc_slice/func.sdc", "flow/rcc_slice/derates.sdc", "flow/rcc_slice/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rcc_slice/shift.sdc", "flow/rcc_slice/derates.sdc", "flow/rcc_slice/drivers.sdc"]

# Slice port budgets: a top flop drives or captures every port next to its
# pin, so the outside takes 400 ps of each port path
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# SRAMs and their models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SRAMs of the top, which the bench around the slice holds
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan flops are swapped in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched after placement"
