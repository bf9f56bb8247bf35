# Global placement and scan stitching

source flow/common.tcl
read_checkpoint 3_pdn.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_repair_cells

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains along the placement
source flow/scan_chains.tcl
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_1_global.odb
