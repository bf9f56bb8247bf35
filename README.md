# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Placed layout](runs/place_first.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status

The figures below come from commit `COMMIT` and the runs named in the table. The block is **not signed off**: it has
been placed but not yet routed, and no whole sign-off run has been made.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass | `signoff --only bench` |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | bench run `test=workload` |
| Coverage of RTL lines and branches | 90% | passed | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passed, 2 survivors | `signoff --only mutants` |
| Planned size | about 50,000 placed cells | 46,635 synthesized, 44,242 placed before the clock tree | runs/place_first.rst |
| Setup at SS, clk_core, placed, ideal clocks | -44 ps at this stage | +64.5 ps | runs/place_first.rst |
| Setup at SS, clk_half and rx clocks, placed | 5% of the period | +447.8 ps, above +2.7 ns | runs/place_first.rst |
| Starting utilization | 54% | 54.0% | runs/place_first.rst |
| SLVT share of cells | at most 28% | 0.8% | runs/place_first.rst |
| Setup and hold in every mode and corner, routed | no violation | not yet run | |
| Clock skew and insertion, core/half match | 80 ps, 350 ps, 30 ps | not yet run | |
| Hold-buffer share | under 8% | not yet run | |
| Static IR drop | 3% per rail | not yet run | |
| DRC, LVS | clean | not yet run | |

Closed: the specification, the interface, the RTL of every unit at full size with P = 8, the reference model, the
testbench, and the flow through placement. Open: clock tree, routing, GDS and the whole sign-off run. The pending items
are listed in [signoff/pending](signoff/pending).

## Tools

The project needs the installed sign-off command `signoff`, which judges every result. Only its verdict SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, the four-state reset simulation, the sign-off's lock, design, bench and
mutant checks on the RTL, the flow through global placement with its constraint, macro and supply checks and the
floorplan check, and the sign-off's early checks on the placed database. The main build steps are:

| Command | Result |
|---|---|
| `make synth` | build/pcs_monitor/1_synth.v |
| `make place` | build/pcs_monitor/4_place.odb, with the placed timing report |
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
