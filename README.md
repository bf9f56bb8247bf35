# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Routed layout](runs/route_first.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

The block is **not signed off**. It has been routed to GDS once, and the sign-off's layout, timing, DRC and LVS checks
were run on that layout (`6_final`), but no whole sign-off run has been made yet. The figures below come from the
design and flow at commit `0cf7f28` and the runs named in the table. The RTL is frozen at that commit: a later RTL change
needs a reason from a report, a review or a failing test.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass | `signoff --only bench` |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | bench run `test=workload` |
| Coverage of RTL lines and branches | 90% | passed | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `signoff --only mutants` |
| Planned size | about 50,000 placed cells | 46,316 placed (46,635 synthesized) | runs/route_first.rst |
| Setup at SS, functional | no violation | +67.1 ps | sign-off timing on `6_final` |
| Hold at SS, TT, FF, functional | no violation | +25.9, +15.3, +0.9 ps | sign-off timing on `6_final` |
| Hold in scan shift, every corner | no violation | **-146.8 ps** at SS, 27 endpoints | sign-off timing on `6_final` |
| Clock skew per domain | at most 80 ps | 56.0 ps (clk_core, SS) | scripts/clock_tree.tcl on `6_final` |
| Clock insertion | at most 350 ps | 300.2 ps (clk_core, SS) | scripts/clock_tree.tcl on `6_final` |
| clk_core and clk_half insertion match | within 30 ps | 8.5 ps | scripts/clock_tree.tcl on `6_final` |
| Hold-buffer share of cell area | under 8% | 1.61% (1,036 buffers) | scripts/hold_share.tcl on `6_final` |
| SLVT share of cells | at most 28% | 1.2% | scripts/vt_share.tcl on `6_final` |
| Starting utilization | 54% | 54.0% | scripts/utilization.tcl on the floorplan |
| Outline | 5:1 strip | core 312.34 x 60.48 um, die 316.66 x 64.80 um (20,519 um2) | runs/place_first.rst |
| Router violations | none | 0 | sign-off routing on `6_final` |
| LVS | clean | pass | sign-off decks on `6_final` |
| DRC | clean | **1,344 V8 spacing markers** | sign-off decks on `6_final` |
| Port buffers | every switching port | **60 ports unbuffered** | sign-off electrical on `6_final` |
| Scan shift through every chain | all chains | 8 of 8 | scripts/scan_shift.sh on `6_final` |
| Four-state reset simulation | no unknown control output | pass | scripts/reset_x.sh |
| Static IR drop | 3% per rail | not run | |
| Power on the workload | reported | not run | |

Closed: the specification, the interface, the RTL of every unit at full size with P = 8, the reference model, the
testbench with all review findings covered, the flow to GDS, functional timing, clock trees, hold-buffer and Vt shares.
Open, each listed with its figure in [signoff/pending](signoff/pending): the DRC markers from the M8 straps of the power
grid, scan-shift hold between the rx and core clock trees, and unbuffered ports. The ECO stage (`make eco`) adds the
hold and port buffers, but its first run did not finish. Static IR drop, power, equivalence and the gate-level runs have
not been run yet.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result. Only its verdict SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, the four-state reset simulation, the sign-off's lock, design, bench,
coverage and mutant checks on the RTL, the flow through global placement with its constraint, macro and supply checks and the
floorplan check, and the sign-off's early checks on the placed database. The main build steps are:

| Command | Result |
|---|---|
| `make synth` | build/pcs_monitor/1_synth.v |
| `make place` | build/pcs_monitor/4_place.odb, with the placed timing report |
| `make gds` | build/pcs_monitor/6_final.odb and 6_final.gds, routed |
| `make eco` | build/pcs_monitor/7_eco.odb and its GDS, the last repairs on the routed layout |
| `make own-checks` | the project's own checks on the final layout |
| `make signoff` | every stage to GDS, then the whole sign-off run and the project's own checks |

`build/` may be a link to a folder elsewhere. Each stage reruns only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| models/ | behavioural models of the two SRAM macros |
| tb/ | the self-checking top-level testbench |
| tests/ | reference model, generated cases, unit testbenches, reset and scan simulations |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow's settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | run records, the runs table and layout pictures |
