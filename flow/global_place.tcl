# Global placement and scan stitching

source flow/common.tcl
read_checkpoint 3_pdn.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
set_repair_cells

# Place for timing and routability at a target density just above the cells' share of the rows
# that the macros leave free, so that the cells spread evenly over every region.
set block [ord::get_db_block]
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {$cell_area / $free_area + $::env(PLACE_DENSITY_MARGIN)}]
puts [format "Placement: cells fill %.1f%% of the free rows, target density %.3f" \
  [expr {100 * $cell_area / $free_area}] $density]
global_placement -timing_driven -routability_driven -density $density

# Release the receiver fences, so that legalization and the cells that later stages add see none
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Region [$region getName] released"
  odb::dbRegion_destroy $region
}

# Stitch the scan chains along the placement and buffer scan_en
source flow/scan_chains.tcl
source flow/scan_enable_tree.tcl
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_1_global.odb
