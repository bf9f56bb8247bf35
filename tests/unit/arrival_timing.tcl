# Arrival path unit timing at the slow corner

set unit $::env(UNIT)
set libs $::env(LIB_DIR)
set out $::env(OUT_DIR)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $libs/*.lib] {
  read_liberty $lib
}
read_verilog $out/$unit.mapped.v
link_design $unit
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Every unit input comes from a flop of a neighbour or from a macro output (218 ps plus 10%)
create_clock -name clock -period $::env(PERIOD) [get_ports clock]
set_clock_uncertainty -setup 25 [get_clocks clock]
set_input_delay 60 -clock clock [delete_from_list [all_inputs] [get_ports clock]]
set_input_delay 240 -clock clock [get_ports {buffer_read_data* store_ram_read_data*}]
set_output_delay 0 -clock clock [all_outputs]
set_load 4 [all_outputs]
set_timing_derate -late 1.05 -cell_delay

# Buffer and size without placement, so wire load is left out
set_max_fanout 12 [current_design]
repair_design
repair_timing -setup -setup_margin 0

report_checks -path_delay max -group_path_count 2 -fields {net fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
