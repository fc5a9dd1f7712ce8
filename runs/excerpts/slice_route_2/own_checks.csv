check,status,figure,limit,source
slice_utilization_pct,FAIL,49.39,44..48,7665 um2 of cells over 15520 um2 (core 22075 less macros 6554)
top_channel_max_um,FAIL,missing,-,not measured
top_aspect_ratio,FAIL,missing,-,not measured
pin_edges_rcc_slice,PASS,0,=0,446 signal ports
pin_edges_rcc_top,FAIL,missing,-,not measured
routing_layers_rcc_slice,PASS,0,=0,"signal nets with a shape above M6, of 3545922 signal shapes"
routing_layers_rcc_top,FAIL,missing,-,not measured
slvt_pct_rcc_slice,PASS,15.96,<=32,8646 SLVT of 54182 cells
slvt_pct_rcc_top,FAIL,missing,-,not measured
slvt_pct_all,FAIL,missing,<=32,cell counts of a level are missing
ir_drop_slice_pct,FAIL,1.2495714285714286,<=1,build/signoff/rcc_slice/report.json
ir_drop_top_pct,FAIL,missing,<=2,no top sign-off run
ir_drop_total_pct,FAIL,missing,<=3,slice plus top
clock_latency_rcc_slice_core_clk_slow,PASS,317.9,measured,"min 276.3 mean 317.9 max 351.5 ps over 8342 registers, 0 without a clock arrival, SPEF SS.spef"
clock_skew_rcc_slice_core_clk_slow,FAIL,75.2,<=33.4,"min 276.3 mean 317.9 max 351.5 ps over 8342 registers, 0 without a clock arrival, SPEF SS.spef"
clock_latency_rcc_top_core_clk_slow,FAIL,missing,-,not measured
clock_skew_rcc_top_core_clk_slow,FAIL,missing,-,not measured
clock_latency_rcc_top_fabric_clk_slow,FAIL,missing,-,not measured
clock_skew_rcc_top_fabric_clk_slow,FAIL,missing,-,not measured
clock_balance_rcc_top_slow,FAIL,missing,<=33.4,clock arrivals of the top are missing
clock_skew_hierarchy_core_clk_slow,FAIL,missing,<=33.4,clock arrivals of a level are missing
clock_latency_rcc_slice_core_clk_fast,PASS,196.8,measured,"min 179.6 mean 196.8 max 226.5 ps over 8342 registers, 0 without a clock arrival, SPEF FF.spef"
clock_skew_rcc_slice_core_clk_fast,FAIL,46.9,<=33.4,"min 179.6 mean 196.8 max 226.5 ps over 8342 registers, 0 without a clock arrival, SPEF FF.spef"
clock_latency_rcc_top_core_clk_fast,FAIL,missing,-,not measured
clock_skew_rcc_top_core_clk_fast,FAIL,missing,-,not measured
clock_latency_rcc_top_fabric_clk_fast,FAIL,missing,-,not measured
clock_skew_rcc_top_fabric_clk_fast,FAIL,missing,-,not measured
clock_balance_rcc_top_fast,FAIL,missing,<=33.4,clock arrivals of the top are missing
clock_skew_hierarchy_core_clk_fast,FAIL,missing,<=33.4,clock arrivals of a level are missing
bench_hit_latency_cycles,PASS,11,<=14,worst of 1 runs
bench_sack_per_cycle,PASS,1.000,>=1.0,worst of 1 runs
bench_notice_per_cycle,PASS,1.000,>=1.0,worst of 1 runs
