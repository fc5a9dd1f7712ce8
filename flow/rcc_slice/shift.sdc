# Slice constraints, scan shift mode

# Declare the scan shift clock
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan and test on
# Shift mode: scan_en selects the scan inputs and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode holds every SRAM enable low.
set_case_analysis 1 [get_ports test_mode]

# Load the outputs
set_load 2.0 [all_outputs]

# Measure budgets from the mean clock arrival; the tester and the top take
# 3 ns of each port path
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Budget the scan chain ports
set_input_delay {*}$scan_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# Budget the functional ports too, so that no shift path is left open
set data_inputs [get_ports {core_rst scan_en test_mode sack_req_valid sack_req_data* fill_valid fill_last fill_id* fill_data* sweep_valid sweep_set* cfg_valid cfg_write cfg_addr* cfg_wdata* notice_req_valid notice_req_data* hole_credit memreq_credit}]
set_input_delay {*}$scan_edge -max 3000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set data_outputs [get_ports {sack_req_credit notice_req_credit fill_credit sweep_credit cfg_resp_valid cfg_resp_data* hole_valid hole_data* memreq_valid memreq_kind memreq_last memreq_qpn* memreq_id* memreq_data*}]
set_output_delay {*}$scan_edge -max 3000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs
