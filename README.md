# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Routed layout](runs/routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status: release 1.2

Release 1.2 lowers the power on the workload from 52.7 to POWER mW (target 40 mW) and holds everything else that
release 1.1 signed off. It is a new implementation from RTL with the same function, ports, clocks and die. The capture
error filter of release 1.1 is now part of the RTL, so release 1.1's testbench is the project's locked testbench. Clock
gates, each behind the `clock_gate` wrapper with `scan_en` on its test enable, stop every memory clock outside its
accesses and the registers of the key equation, the pass engine, the syndrome banks and the configuration outside the
cycles in which they can change (specification, section "Clock gating and power"). The floorplan holds release 1.0's
outline, region edges, macro places and pin places. The run records are
[runs/power_analysis.rst](runs/power_analysis.rst), [runs/clock_tree_gates.rst](runs/clock_tree_gates.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

RELEASE_RUN

| Target (the specification's) | Limit | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
TABLE_ROWS

CLOSED_OPEN

## Releases

Each release is built from its own commit in a fresh clone with `make signoff`:

| Release | Commit | Contents |
|---|---|---|
| 1.2 | COMMIT12 | clock gates for power, from RTL in release 1.0's outline |
| 1.1 | `23519f1` | release 1.0's layout with the capture error filter added as an ECO (`make signoff`, then `make eco-handoff`) |
| 1.0 | `eba4344` | the first signed-off layout (`make signoff`, then `make handoff`) |

## Tools

The project needs the installed sign-off command `signoff`, which judges every result. Only its verdict SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, the four-state reset simulation, the trigger latency assertion on a copy of
the RTL with one more trigger stage (which must fail), the sign-off's lock, design, bench, coverage and mutant checks
(the mutant and coverage checks also run the extra bench of tests/extra), the flow through global placement with its
constraint, macro and supply checks, the floorplan check and the starting utilization, and the sign-off's early
checks on the placed database. CI_RUN The main build steps are:

| Command | Result |
|---|---|
| `make synth` | build/pcs_monitor/1_synth.v |
| `make place` | build/pcs_monitor/4_place.odb, with the placed timing report |
| `make gds` | build/pcs_monitor/6_final.odb and 6_final.gds, routed |
| `make eco` | build/pcs_monitor/7_eco.odb and its GDS, after a functional and a shift-mode repair pass |
| `make views` | LEF, netlist and SPEF of the ECO layout, and a stand-alone SDC and a timing model for each mode and corner, in build/pcs_monitor/views |
| `make own-checks` | the project's own checks on the ECO layout |
| `make power-split` | the workload power by unit and kind, from a sign-off run's activity and parasitics |
| `make signoff` | every stage and the views, then the whole sign-off run and the own checks; fails if any fails |
| `make handoff` | the hand-off folder, build/pcs_monitor/handoff, after `make signoff` has passed, with the stand-alone SDC check |
| `make sdc-check` | each stand-alone SDC read alone, against the flow's timing report on the same layout |
| `make bump-sources` | the supply feed points of the sign-off configuration, from the power grid settings |

`make signoff SIGNOFF_RECORD=--record` also renews runs/signoff.csv, which the sign-off writes and its record check
reads, and `make signoff SIGNOFF_RECORD=--release` applies the release bars. The sign-off refuses both flags in one
run. `BUILD_DIR=build/NAME` builds in another folder.

`build/` may be a link to a folder elsewhere. Each stage reruns only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| models/ | behavioural models of the two SRAM macros |
| tb/ | the self-checking top-level testbench |
| tests/ | reference model, generated cases, the extra bench, unit testbenches, reset and scan simulations |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow's settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | run records, the runs table and layout pictures |
