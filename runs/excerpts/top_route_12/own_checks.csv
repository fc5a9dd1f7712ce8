check,status,figure,limit,source
slice_utilization_pct,FAIL,49.39,44..48,7665 um2 of cells over 15520 um2 (core 22075 less macros 6554)
top_channel_max_um,PASS,11.968,<=12,"4 slices, one row 1: u_slice0-u_slice1 11.968, u_slice1-u_slice2 11.968, u_slice2-u_slice3 11.968"
top_aspect_ratio,PASS,5.986,5.5..6.5,die 874.000 by 146.000 um
pin_edges_rcc_slice,PASS,0,=0,446 signal ports
pin_edges_rcc_top,PASS,0,=0,678 signal ports
routing_layers_rcc_slice,PASS,0,=0,"signal nets with a shape above M6, of 3545922 signal shapes"
routing_layers_rcc_top,PASS,0,=0,"signal nets with a shape above M7, of 4129068 signal shapes"
slvt_pct_rcc_slice,PASS,15.96,<=32,8646 SLVT of 54182 cells
slvt_pct_rcc_top,PASS,6.96,<=32,3785 SLVT of 54379 cells
slvt_pct_all,PASS,14.15,<=32,"38369 SLVT of 271107 cells, top plus 4 slices"
ir_drop_slice_pct,FAIL,1.2495714285714286,<=1,/work/main/build/signoff/rcc_slice/report.json
ir_drop_top_pct,FAIL,5.199999999999998,<=2,/work/main/build/signoff/rcc_top/report.json
ir_drop_total_pct,FAIL,6.450,<=3,slice plus top
clock_latency_rcc_slice_core_clk_slow,PASS,317.9,measured,"min 276.3 mean 317.9 max 351.5 ps over 8342 registers, 0 without a clock arrival, SPEF SS.spef"
clock_skew_rcc_slice_core_clk_slow,FAIL,75.2,<=33.4,"min 276.3 mean 317.9 max 351.5 ps over 8342 registers, 0 without a clock arrival, SPEF SS.spef"
clock_latency_rcc_top_core_clk_slow,PASS,656.5,measured,"min 571.4 mean 656.5 max 713.7 ps over 9138 registers, 0 without a clock arrival, SPEF SS.spef"
clock_skew_rcc_top_core_clk_slow,FAIL,142.3,<=33.4,"min 571.4 mean 656.5 max 713.7 ps over 9138 registers, 0 without a clock arrival, SPEF SS.spef"
clock_latency_rcc_top_fabric_clk_slow,PASS,650.7,measured,"min 537.0 mean 650.7 max 665.3 ps over 570 registers, 0 without a clock arrival, SPEF SS.spef"
clock_skew_rcc_top_fabric_clk_slow,FAIL,128.3,<=66.7,"min 537.0 mean 650.7 max 665.3 ps over 570 registers, 0 without a clock arrival, SPEF SS.spef"
clock_balance_rcc_top_slow,PASS,5.8,<=33.4,mean fabric_clk against mean core_clk arrival
clock_skew_hierarchy_core_clk_slow,FAIL,145.7,<=33.4,"min 571.4 max 717.1 ps over the top and 4 slices, slice mean 673.9 against top mean 656.5 ps"
clock_latency_rcc_slice_core_clk_fast,PASS,196.8,measured,"min 179.6 mean 196.8 max 226.5 ps over 8342 registers, 0 without a clock arrival, SPEF FF.spef"
clock_skew_rcc_slice_core_clk_fast,FAIL,46.9,<=33.4,"min 179.6 mean 196.8 max 226.5 ps over 8342 registers, 0 without a clock arrival, SPEF FF.spef"
clock_latency_rcc_top_core_clk_fast,PASS,402.5,measured,"min 339.3 mean 402.5 max 472.2 ps over 9138 registers, 0 without a clock arrival, SPEF FF.spef"
clock_skew_rcc_top_core_clk_fast,FAIL,132.9,<=33.4,"min 339.3 mean 402.5 max 472.2 ps over 9138 registers, 0 without a clock arrival, SPEF FF.spef"
clock_latency_rcc_top_fabric_clk_fast,PASS,377.3,measured,"min 308.2 mean 377.3 max 388.2 ps over 570 registers, 0 without a clock arrival, SPEF FF.spef"
clock_skew_rcc_top_fabric_clk_fast,FAIL,80.0,<=66.7,"min 308.2 mean 377.3 max 388.2 ps over 570 registers, 0 without a clock arrival, SPEF FF.spef"
clock_balance_rcc_top_fast,PASS,25.3,<=33.4,mean fabric_clk against mean core_clk arrival
clock_skew_hierarchy_core_clk_fast,FAIL,132.9,<=33.4,"min 339.3 max 472.2 ps over the top and 4 slices, slice mean 430.2 against top mean 402.5 ps"
bench_hit_latency_cycles,PASS,11,<=14,worst of 2 runs
bench_sack_per_cycle,PASS,1.000,>=1.0,worst of 2 runs
bench_notice_per_cycle,PASS,1.000,>=1.0,worst of 2 runs
