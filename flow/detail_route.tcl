# Detailed routing

source flow/common.tcl
read_db $build/5_1_grt.odb

# Route on the signal layers; the checker's markers go to the report
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Check antennas; ASAP7 has no antenna rules, so this must find nothing
check_antennas -report_file $reports/route_antennas.rpt
write_db $build/5_2_route.odb
