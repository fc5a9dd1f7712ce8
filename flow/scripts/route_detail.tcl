# Fill and detailed route

source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage $::env(OUT)/5_1_global_route.odb
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $layers
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
  set clock_layers $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers -signal $layers -clock $clock_layers

# Buffer any port still wired straight to logic, and route the new nets
# globally again
source $::env(PROJECT_DIR)/flow/scripts/stitch.tcl
if {[buffer_bare_outputs] + [buffer_bare_inputs]} {
  detailed_placement
  global_connect
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100
}

# Fill the rows before routing, so that the router sees the decap cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Route
# A level may bound the router's passes (DETAIL_ROUTE_END_ITER), so that a
# run that does not converge still ends with a database and a marker file;
# a marker file is written every DETAIL_ROUTE_REPORT_STEP passes
set end_iter 64
if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
  set end_iter $::env(DETAIL_ROUTE_END_ITER)
}
set report_args {}
if {[info exists ::env(DETAIL_ROUTE_REPORT_STEP)]} {
  set report_args [list -drc_report_iter_step $::env(DETAIL_ROUTE_REPORT_STEP)]
}
detailed_route -output_drc $::env(OUT)/reports/route_drc.rpt -droute_end_iter $end_iter \
  {*}$report_args -verbose 1
check_antennas
check_supplies

save_stage 5_2_detail_route
