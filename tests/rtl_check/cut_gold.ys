# RTL as the sign-off check reads it, flip-flops single bit
read_slang --top rcc_slice_miss --compat=vcs --ignore-assertions -D SYNTHESIS @RTL@/rcc_pkg.sv @RTL@/common/rcc_sram_miss.sv @RTL@/slice/rcc_slice_prefix.sv @RTL@/slice/rcc_slice_encoder.sv @RTL@/slice/rcc_slice_miss.sv macro_stub.sv
setattr -unset init
proc -norom
flatten
opt_expr -keepdc
opt_clean
memory_collect
memory_map
opt_clean
techmap
dffunmap
opt_clean
write_json gold_flat.json
