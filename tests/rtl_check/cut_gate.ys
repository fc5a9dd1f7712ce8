# Netlist with cell functions, flip-flops single bit
read_liberty -ignore_miss_func @LIB@/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty @LIB@/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty @LIB@/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog -sv macro_stub.sv
read_verilog miss_synth.v
hierarchy -top rcc_slice_miss
flatten
techmap
dffunmap
opt_clean
select rcc_slice_miss
write_json -selected gate_flat.json
