# pcs_monitor functional mode
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

# Core clocks
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half is divided from clk_core outside the block and arrives edge-aligned at its own pin.
# It is therefore a port clock with the same origin, and paths to and from clk_core are timed.
create_clock -name clk_half -period 1777.778 [get_ports clk_half]
set_clock_uncertainty -setup 50 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# Tap clocks at +100 ppm
create_clock -name rx_clk0 -period 6153.231 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 6153.231 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 6153.231 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 6153.231 [get_ports rx_clk3]
set_clock_uncertainty -setup 150 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Register port and out_ready on clk_half
set half_edge [at_mean_arrival clk_half]
set half_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] out_ready}]
set_input_delay {*}$half_edge -max 890 $half_inputs
set_input_delay {*}$half_edge -min 0 $half_inputs
set_output_delay {*}$half_edge -max 890 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$half_edge -min -40 [get_ports {reg_ack reg_rdata[*]}]

# Block output on clk_half
set block_outputs [get_ports {out_valid out_block[*] out_tap[*] out_flags[*]}]
set_output_delay {*}$half_edge -max 710 $block_outputs
set_output_delay {*}$half_edge -min -40 $block_outputs

# Trigger outputs on clk_core
set core_edge [at_mean_arrival clk_core]
set_output_delay {*}$core_edge -max 355 [get_ports {trig_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {trig_out[*]}]

# Tap inputs change 400 to 2800 ps after their rx clock at the pin
set_input_delay -clock rx_clk0 -max 2800 [get_ports {tap0_sym0[*] tap0_sym1[*] tap0_valid}]
set_input_delay -clock rx_clk0 -min 400 [get_ports {tap0_sym0[*] tap0_sym1[*] tap0_valid}]
set_input_delay -clock rx_clk1 -max 2800 [get_ports {tap1_sym0[*] tap1_sym1[*] tap1_valid}]
set_input_delay -clock rx_clk1 -min 400 [get_ports {tap1_sym0[*] tap1_sym1[*] tap1_valid}]
set_input_delay -clock rx_clk2 -max 2800 [get_ports {tap2_sym0[*] tap2_sym1[*] tap2_valid}]
set_input_delay -clock rx_clk2 -min 400 [get_ports {tap2_sym0[*] tap2_sym1[*] tap2_valid}]
set_input_delay -clock rx_clk3 -max 2800 [get_ports {tap3_sym0[*] tap3_sym1[*] tap3_valid}]
set_input_delay -clock rx_clk3 -min 400 [get_ports {tap3_sym0[*] tap3_sym1[*] tap3_valid}]

# Reset inputs assert asynchronously and release through reset_sync. Bound each to one clk_core
# period so that a release reaches its synchronizer within a cycle; removal is left to the synchronizer.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n half_rst_n tap*_rst_n}]
# Removal is not timed at the synchronizer's asynchronous stages, as explained above
set_false_path -hold -from [get_ports {core_rst_n half_rst_n tap*_rst_n}]

# Test inputs are static in this mode and change only between shift and capture, at least one
# 200 MHz shift period apart. Bound them to that period and leave hold untimed.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en test_mode scan_in[*]}]
# Hold is not timed from the static test inputs, as explained above
set_false_path -hold -from [get_ports {scan_en test_mode scan_in[*]}]
# The scan outputs are read only by the tester in shift mode: bound them to one shift period
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Hold is not timed at the scan outputs in this mode, as explained above
set_false_path -hold -to [get_ports {scan_out[*]}]

# The rx domains reach clk_core only through sync_cell (Gray block and lost-frame counts, lock and reset status)
# and take their configuration copy through a request and acknowledge handshake. Bound every such
# path to one clk_core period, well under the rx period, so that a Gray count has at most one bit
# in flight and a held word settles before the synchronized request that qualifies it.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to [get_clocks clk_core]
# Same bound from clk_core into the rx domains (Gray read count, configuration request and held copy)
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
# Hold across the asynchronous rx crossings has no meaning; the synchronizers absorb it
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}] -to [get_clocks clk_core]
# Hold from clk_core into the rx domains, for the same reason
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
