# Fill, final checks and outputs

source flow/common.tcl
read_views
read_db $build/5_2_route.odb

# Fill the empty sites and connect the fill's rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count signal nets that have pins but no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} { puts "Unrouted net [$net getName]" }
  }
}
puts "Final checks: $unrouted unrouted signal nets"
check_antennas -report_file $reports/final_antennas.rpt
report_design_area

# Write the layout before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract with the platform's rules; ASAP7 has one set, which serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
if {$unrouted > 0} {
  puts "Error: $unrouted signal nets are not routed"
  exit 1
}
