# pcs_monitor scan shift mode
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# Shift clocks: the tester drives every clock input at 200 MHz with one origin
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_half -period 5000 [get_ports clk_half]
create_clock -name rx_clk0 -period 5000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 5000 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 5000 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 5000 [get_ports rx_clk3]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -setup 150 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Find the scan flops' enables. The floorplan swaps every flop for its SDFH scan twin, so a netlist
# from before then has none.
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# Hold the block in shift
if {[llength $scan_enables]} {
  # Hold SE at 1 on the scan flops, so that every scan mux selects SI. The hold goes on these pins and not
  # on scan_en, which also drives the clock gates' SE. The timer passes no clock edge through a gate whose
  # SE is constant, and would leave every register behind one untimed.
  set_case_analysis 1 $scan_enables
}
# Test mode holds every reset_sync output released, so scan owns the reset flops
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port environment: a BUFx4 drives every input, clocks included, and every output sees 4 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Scan ports: the tester allows 40% of the shift period on each side. scan_en gets the same budget,
# which the clock gates' SE pins see on the way into and out of a shift.
set_input_delay {*}$core_edge -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# The tester holds the functional ports still while it shifts, so they carry no port budget in this
# mode. Bound every path from and to them to one shift period, and leave hold untimed there.
set held_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] out_ready tap*_valid tap*_sym0[*] tap*_sym1[*]}]
set held_outputs [get_ports {out_valid out_block[*] out_tap[*] out_flags[*] reg_ack reg_rdata[*] trig_out[*]}]
set_max_delay 5000 -ignore_clock_latency -from $held_inputs
# Hold is not timed from the held functional inputs, as explained above
set_false_path -hold -from $held_inputs
set_max_delay 5000 -ignore_clock_latency -to $held_outputs
# Hold is not timed at the held functional outputs, as explained above
set_false_path -hold -to $held_outputs
