# PCS monitor sign-off configuration
include = "signoff/pcs_monitor.limits.toml"
design = "design.json"
patience = 4

# The chip clock generator divides clk_half from clk_core and aligns their edges at the pins
related_clocks = [["clk_core", "clk_half"]]

[files]
synth = "build/pcs_monitor/1_synth.v"
odb = "build/pcs_monitor/6_final.odb"
gds = "build/pcs_monitor/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pcs_monitor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_monitor_shift.sdc"]

# Pin drivers and loads, as in the integration notes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Tester interface in shift mode
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.5, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL until then"

[power]
workload = "test=workload"
