source flow/fde/setup.tcl
source flow/lib/flow.tcl

read_stage place

# GLOBAL ROUTE TRIAL
# Capacity is reserved on the lower layers as for the later routing stage, so
# that overflow here predicts detailed routing.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file $build/reports/congestion_markers.rpt -verbose

estimate_parasitics -global_routing
report_stage congestion
write_stage congestion
