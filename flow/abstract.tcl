# Abstract of the ECO layout

source flow/common.tcl
read_db $build/7_eco.odb
write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN).lef
puts "Views: wrote $build/views/$::env(DESIGN).lef"
