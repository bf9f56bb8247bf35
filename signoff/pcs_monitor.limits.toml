# PCS monitor: the specification's limits
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_64x64 = 1.5

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 6.153846
uncertainty_ns = [0.008, 0.150]

# scan shift clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_half"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# tap inputs, at the rx clock pin
[[timing.port]]
name = ["tap*_sym*", "tap*_valid"]
modes = ["func"]
input_ns = [0.4, 2.8]
against = "pin"

# block output on clk_half
[[timing.port]]
name = ["out_valid", "out_block*", "out_tap*", "out_flags*"]
modes = ["func"]
output_ns = [-0.040, 0.710]

# register port and out_ready on clk_half
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.890]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [-0.040, 0.890]

# trigger outputs on clk_core
[[timing.port]]
name = ["trig_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[goal]]
figure = "bench_line_gbps"
min = 2.6

# outline: 54% starting utilization of cells and macros at P = 16 (about 7,000 um2 of
# scan-ready cells and 3,745 um2 of macros, a 19,900 um2 core) inside a 5:1 die
[[goal]]
figure = "die_area_um2"
max = 22500
