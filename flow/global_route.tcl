# Global routing

source flow/common.tcl
source flow/corners.tcl
read_stage 5_cts.odb {ss ff}
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_repair_cells

# Route and report congestion
global_route -congestion_report_file $reports/grt_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_corners "After global route" {ss ff}

# Repair on global-route parasitics and reroute the nets that changed
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN) -max_utilization 80
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -max_utilization 80
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# Report and save
estimate_parasitics -global_routing
report_corners "Global route stage" {ss ff}
report_design_area
write_db $build/5_1_grt.odb
