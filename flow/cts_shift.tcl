# Hold repair in shift mode

source flow/common.tcl
source flow/corners.tcl
set corners {ss ff}
read_corners $corners
read_db $build/objects/5_2_func.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_repair_cells
estimate_parasitics -placement
report_corners "Shift mode, before repair" $corners

# Repair hold between the domains' trees
# In shift mode the tester's one clock drives every clock input, so registers on the short rx trees
# launch into clk_core registers about 190 ps further down their tree. The functional stages time
# these paths only as crossings, with no hold check.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 5 -max_utilization 80
report_corners "Shift mode, after repair" $corners

# Legalize and connect the new cells
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "Shift mode, clock tree stage" $corners
report_design_area
write_db $build/5_cts.odb
