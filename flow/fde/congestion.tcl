source flow/fde/setup.tcl
source flow/lib/flow.tcl

read_stage place

# GLOBAL ROUTE TRIAL
# Capacity is reserved on the lower layers as for the later routing stage, so
# that overflow here predicts detailed routing.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build/reports/congestion_markers.rpt -verbose

estimate_parasitics -global_routing
report_stage congestion
write_stage congestion
