# Top constraints, functional mode

# Declare the core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Declare the fabric clock
# The clock controller divides it by two from the source of core_clk with
# rising edges aligned, and it arrives on a port of its own. It is declared
# at that port with the same edges, and timed with core_clk as one
# synchronous pair. As a generated clock of core_clk it had no path from its
# master once the clocks were propagated (STA-1062).
create_clock -name fabric_clk -period 2222 -waveform {0 1111} [get_ports fabric_clk]
set_clock_uncertainty -setup 66.7 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Hold scan and test off
# Functional mode: scan shift is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, so the SRAM enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

# Load the outputs
set_load 4.0 [all_outputs]

# Measure budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Budget the north port: SACK records and configuration packets
set sack_inputs [get_ports {sack_valid sack_data*}]
set_input_delay {*}$core_edge -max 500 $sack_inputs
set_input_delay {*}$core_edge -min 0 $sack_inputs
set_output_delay {*}$core_edge -max 500 [get_ports sack_ready]
set_output_delay {*}$core_edge -min 0 [get_ports sack_ready]

# Budget the south ports: transmit notices
set notice_inputs [get_ports {notice_valid notice_data*}]
set_input_delay {*}$core_edge -max 445 $notice_inputs
set_input_delay {*}$core_edge -min 0 $notice_inputs
set_output_delay {*}$core_edge -max 445 [get_ports notice_credit]
set_output_delay {*}$core_edge -min 0 [get_ports notice_credit]

# Budget the south ports: retransmit requests and configuration responses
set rtx_outputs [get_ports {rtx_valid rtx_data*}]
set_output_delay {*}$core_edge -max 445 $rtx_outputs
set_output_delay {*}$core_edge -min 0 $rtx_outputs
set_input_delay {*}$core_edge -max 445 [get_ports rtx_ready]
set_input_delay {*}$core_edge -min 0 [get_ports rtx_ready]

# Budget the west port: AXI4 to context memory, on fabric_clk
set axi_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_input_delay {*}$fabric_edge -max 1220 $axi_inputs
set_input_delay {*}$fabric_edge -min 0 $axi_inputs
set_output_delay {*}$fabric_edge -max 1220 $axi_outputs
set_output_delay {*}$fabric_edge -min 0 $axi_outputs

# Budget the east ports: scan and test
# Chain 19 holds the fabric_clk registers alone, so its input is budgeted
# against fabric_clk. Budgeted against core_clk, its false setup path left
# a crossing into fabric_clk with no bound.
set test_inputs [get_ports {scan_en test_mode}]
set core_scan_names {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_names "scan_in\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_names]
set fabric_scan_input [get_ports {scan_in[19]}]
set_input_delay {*}$core_edge -max 500 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$core_edge -max 500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$fabric_edge -max 500 $fabric_scan_input
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_input
set_output_delay {*}$core_edge -max 500 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Drop the setup check of the scan paths
# With scan_en at 0 every scan flop takes D, so scan_in reaches no register
# state and scan_out carries nothing that is read in this mode. The chains
# run from the east edge to the west end, about 800 um, which no core cycle
# covers. Their hold checks stay, and shift mode times them in full.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Bound the asynchronous resets
# core_rst_n is asynchronous and enters a two-flop synchronizer: bound its
# delay to the first stage to one core period and drop the hold check.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n hold: asynchronous input, see above.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n is asynchronous and enters a two-flop synchronizer on
# fabric_clk: bound its delay to one fabric period and drop the hold check.
set_input_delay {*}$fabric_edge 0 [get_ports fabric_rst_n]
set_max_delay 2222 -ignore_clock_latency -from [get_ports fabric_rst_n]
# fabric_rst_n hold: asynchronous input, see above.
set_false_path -hold -from [get_ports fabric_rst_n]
