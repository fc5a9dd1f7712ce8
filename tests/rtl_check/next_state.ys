# Next-state comparison, register by register
read_json gold_cut.json
rename rcc_slice_miss gold
design -stash gold
read_json gate_cut.json
rename rcc_slice_miss gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x -make_outputs gold gate miter
hierarchy -top miter
opt_clean
stat
sat -verify -prove trigger 0 -enable_undef -set-def-inputs -show-ports miter
