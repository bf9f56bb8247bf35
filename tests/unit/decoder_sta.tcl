# Register-to-register timing of a mapped decoder unit after buffering and sizing
#
# Usage: openroad -no_init -exit tests/unit/decoder_sta.tcl, with UNIT, LIB_DIR and OUT_DIR set

foreach lib [glob $::env(LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(OUT_DIR)/$::env(UNIT)_asap7.v
link_design $::env(UNIT)
create_clock -name clk_core -period 888.9 [get_ports clock]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 2.0 [all_outputs]
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7*}]
set_max_fanout 12 [current_design]
repair_design
repair_timing -setup -setup_margin 0
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format full -digits 1 -fields {fanout}
report_design_area
exit
