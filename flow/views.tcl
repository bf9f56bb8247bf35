# Hand-off views

source flow/common.tcl
source flow/corners.tcl
set corner $::env(CORNER)
set design $::env(DESIGN)
set views $build/views
read_corners [list $corner]
read_db $build/7_eco.odb
read_spef $build/7_eco.spef

# The views' SDC has no driving cell, which write_timing_model would add to every arc
set ::clock_tree_built 1
read_sdc $views/$design.sdc

# Timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Views: wrote $views/${design}_$corner.lib"

# Abstract, netlist and parasitics, once
if {$corner eq "ss"} {
  write_verilog $views/$design.v
  file copy -force $build/7_eco.spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Views: wrote $views/$design.lef, $design.v and $design.spef"
}
