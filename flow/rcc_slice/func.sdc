# Slice constraints, functional mode

# Declare the core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan and test off
# Functional mode: scan shift is off, so clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is low, so the SRAM enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

# Load the outputs
set_load 2.0 [all_outputs]

# Measure budgets from the mean clock arrival. A top flop drives or captures
# every slice port next to its pin, so the outside takes 400 ps of each path.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Budget the north interface: SACK requests, fills, sweep, configuration
set north_inputs [get_ports {sack_req_valid sack_req_data* fill_valid fill_last fill_id* fill_data* sweep_valid sweep_set* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_edge -max 400 $north_inputs
set_input_delay {*}$core_edge -min 0 $north_inputs

# Budget the south interface: reset, notices, credits, holes, memory requests, configuration responses
set south_inputs [get_ports {core_rst notice_req_valid notice_req_data* hole_credit memreq_credit}]
set_input_delay {*}$core_edge -max 400 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set south_outputs [get_ports {sack_req_credit notice_req_credit fill_credit sweep_credit cfg_resp_valid cfg_resp_data* hole_valid hole_data* memreq_valid memreq_kind memreq_last memreq_qpn* memreq_id* memreq_data*}]
set_output_delay {*}$core_edge -max 400 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# Budget the scan and test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_edge -max 400 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
