include = "signoff/rcc_slice.limits.toml"
design = "designs/rcc_slice.json"
# Time-outs stretched for a design of this size
patience = 2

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

# Inputs that the slice does not read
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]",
  "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]",
  "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
  "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
  "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
  "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the slice has one writable register bit, SLICE_CONTROL.post_enable, so only cfg_wdata[0] is stored"

[[allow]]
what = "unread_input"
names = [
  "notice_req_data[6]", "notice_req_data[7]", "notice_req_data[8]",
  "notice_req_data[9]", "notice_req_data[10]", "notice_req_data[11]",
  "notice_req_data[12]", "notice_req_data[13]", "notice_req_data[14]",
  "notice_req_data[15]", "notice_req_data[16]", "notice_req_data[17]",
  "notice_req_data[18]", "notice_req_data[19]", "notice_req_data[20]",
  "notice_req_data[21]",
]
reason = "a notice request carries no SACK range, so its offset and count fields are always zero and are not stored"

# Scan flops are swapped in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched after placement"
