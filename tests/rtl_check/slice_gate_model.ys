# Slice netlist to plain Verilog for simulation
read_liberty @LIB@/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty @LIB@/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty @LIB@/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty @LIB@/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
read_liberty @LIB@/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty -ignore_miss_func @LIB@/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib @LIB@/fakeram_256x128.lib
read_liberty -lib @LIB@/fakeram_256x64.lib
read_liberty -lib @LIB@/fakeregfile_64x64.lib
read_verilog -sv -lib @CELLS@/ICGx1_ASAP7_75t_L.sv
read_verilog @NETLIST@
hierarchy -top rcc_slice
flatten
opt_clean
rename rcc_slice rcc_slice_gate
select rcc_slice_gate
write_verilog -noattr -selected slice_gate_model.v
