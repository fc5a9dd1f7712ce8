# Top constraints, scan shift mode

# Declare the scan shift clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {core_clk fabric_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan and test on
# Shift mode: scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode holds every SRAM enable low.
set_case_analysis 1 [get_ports test_mode]

# Load the outputs
set_load 4.0 [all_outputs]

# Measure budgets from the mean clock arrival; the tester takes 3 ns of
# each port path
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Budget the east ports: scan chains
set_input_delay {*}$scan_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# Budget the functional ports too, so that no shift path is left open
set data_inputs [get_ports {scan_en test_mode sack_valid sack_data* notice_valid notice_data* rtx_ready axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set_input_delay {*}$scan_edge -max 3000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set data_outputs [get_ports {sack_ready notice_credit rtx_valid rtx_data* axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_output_delay {*}$scan_edge -max 3000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# Bound the asynchronous resets
# core_rst_n is asynchronous and enters a two-flop synchronizer: bound its
# delay to the first stage to one core period and drop the hold check.
set_input_delay {*}$scan_edge 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n hold: asynchronous input, see above.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n is asynchronous and enters a two-flop synchronizer on
# fabric_clk: bound its delay to one fabric period and drop the hold check.
set_input_delay {*}$scan_edge 0 [get_ports fabric_rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports fabric_rst_n]
# fabric_rst_n hold: asynchronous input, see above.
set_false_path -hold -from [get_ports fabric_rst_n]
