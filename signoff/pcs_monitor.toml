# PCS monitor sign-off configuration
include = ["signoff/pcs_monitor.limits.toml", "signoff/pcs_monitor.bumps.toml"]
design = "design.json"
patience = 4

# The chip clock generator divides clk_half from clk_core and aligns their edges at the pins
related_clocks = [["clk_core", "clk_half"]]

# The database to judge: 6_final of the flow's build folder by default, another with -D stage=NAME
# or -D build=FOLDER
[vars]
build = "build/pcs_monitor"
stage = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_in is unread and scan_out tied low in the RTL until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain"

# Power from the workload run; the supplies are fed at the chip's bumps, as the bump file gives them
[power]
workload = "test=workload"

# Release 1.2: the workload's power, the specification's fixed memory figure included
[[goal]]
figure = "power_mw"
max = 40

[[allow]]
what = "unread_input"
names = ["tap*_sym0*", "tap*_sym1*"]
reason = "the stage-1 slicer keeps bits 7 to 3 of each symbol (the label and the residual sign); bits 2 to 0 of the residual are below what the demapper uses"

# Crossings between the rx domains and the core, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["g_tap[*].u_receiver.config_acknowledge", "g_tap[*].u_receiver.locked", "g_tap[*].u_receiver.written_blocks_gray", "g_tap[*].u_receiver.lost_frames_gray", "g_tap[*].u_receiver.truncated_frames_gray", "u_register_file.config_request", "u_tap_reader.read_blocks_gray"]
reason = "Gray block, lost-frame and truncated-frame counts, which change by one count at a time also in a core reset, lock status and the four-phase configuration handshake, each bit through its own sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.config_value"]
reason = "the core holds the configuration word from raising the request until the acknowledge has fallen, in a core reset too, and the receiver loads it only while the synchronized request is high"

[[crossing]]
scheme = "reset"
from = ["g_tap[*].u_reset.retime_stages"]
modes = ["func"]
reason = "each tap's synchronized reset reaches the core only through a sync_cell, as the tap's reset status"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "half_rst_n", "tap*_rst_n"]
modes = ["func"]
reason = "reset inputs, asserted asynchronously into reset_sync and released through it"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held low in mission mode and changes only when the tester switches between test and mission"

# Capture restarts and mid-run changes, half resets around capture, receiver start, block types, round robin and
# lost frames in a stall and across tap resets
[[extra_bench]]
top = "pcs_monitor_extra_tb"
files = ["tb/pcs_line_pkg.sv", "tests/extra/pcs_monitor_extra_tb.sv"]
plusargs = ["+test=receiver", "+test=restart", "+test=switch", "+test=half_reset", "+test=lost_stall", "+test=lost_reset",
            "+test=open_reset", "+test=truncate_reset", "+test=enable_toggle"]
