# Miss queue alone through the ORFS synthesis steps
read_liberty -lib @LIB@/fakeregfile_64x64.lib
read_liberty -lib @LIB@/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib @LIB@/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty -lib @LIB@/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty -lib @LIB@/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty -lib @LIB@/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top rcc_slice_miss --blackboxed-module fakeregfile_64x64 @RTL@/rcc_pkg.sv @RTL@/common/rcc_sram_miss.sv @RTL@/slice/rcc_slice_prefix.sv @RTL@/slice/rcc_slice_encoder.sv @RTL@/slice/rcc_slice_miss.sv
setattr -unset init
hierarchy -check -top rcc_slice_miss
synth -flatten -run :fine -noabc -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
tee -o memories.txt select -list t:$mem_v2
tee -q -a memories.txt dump t:$mem_v2
synth -top rcc_slice_miss -run fine: -noabc -extra-map /opt/orfs/flow/platforms/common/lcu_kogge_stone.v
chformal -remove
rename -wire
opt -purge
dfflibmap -liberty @LIB@/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use SDF* -dont_use ICG*
opt
setundef -zero
abc -liberty @LIB@/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz -liberty @LIB@/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty @LIB@/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz -liberty @LIB@/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
stat
write_verilog -noattr miss_synth.v
