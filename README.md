# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Routed layout](runs/routed.png)

The picture is release 1.2's signed-off layout, streamed from the GDS of its release run. Its outline, macros and pins
are those of releases 1.0 and 1.1.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status: release 1.2

Release 1.2 is signed off. It lowers the power on the workload from 52.7 to 30.3 mW (goal 40 mW), as a new
implementation from RTL with the same function, ports, clocks and die. The capture error filter of release 1.1 is part
of the RTL, so release 1.1's testbench is the project's locked testbench. Clock gates, each behind the `clock_gate`
wrapper with `scan_en` on its test enable, stop every memory clock outside its accesses and the registers of the key
equation, the pass engine, the syndrome banks and the configuration outside the cycles in which they can change
(specification, section "Clock gating and power"). The floorplan holds release 1.0's outline, region edges, macro
places and pin places. The run records are [runs/power_analysis.rst](runs/power_analysis.rst),
[runs/clock_tree_gates.rst](runs/clock_tree_gates.rst) and [runs/release_1_2.rst](runs/release_1_2.rst).

The figures of release 1.2 come from its release run at commit `a620e5c`: `make signoff SIGNOFF_RECORD=--release` in a
fresh clone beside the locked limits, with an empty build folder, at 8 threads. It built every stage, read `SIGNOFF
PASS pcs_monitor: 29 passed` and passed every own check (`signoff: sign-off and own checks passed`). The sign-off
record that it compared against (runs/signoff.csv) was written by `--record` in the same way from a fresh clone of
`61e7ccd`, which differs from `a620e5c` only in that record and the pending list, and which gave the same layout.
The columns of releases 1.1 and 1.0 repeat their release runs' figures.

| Target (the specification's) | Limit | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass (20 of 20), the locked bench unchanged | all pass, with the filter tests | all pass | sign-off, bench |
| Bench on the synthesized and final netlists | all pass | all pass (24 of 24) | all pass (24 of 24) | all pass (24 of 24) | sign-off, gatesim |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | 2.6003 | 2.6003 | sign-off, goals |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% and 97.9%; 30 of 30 and 20 of 20 | 99.3% and 98.2%; 30 of 30 and 20 of 20 | 99.2% and 98.2%; 30 of 30 and 19 of 20 | sign-off |
| Equivalence to synthesis | proved | pass (6 of 6) | pass | pass | sign-off, equiv |
| Outline, pins, macros | release 1.0's | die 334.80 x 66.96 um, every pin and macro at release 1.0's place | as release 1.0 | 334.80 x 66.96 um | flow/floorplan.tcl; scripts/check_floorplan.py (CI) |
| Starting utilization | 54% (53.5 to 54.5) | 54.2% (release 1.0's core) | 54.0% | 54.0% | scripts/utilization.tcl |
| Planned size | about 50,000 placed cells | 52,406 cells | 51,114 placed | 51,096 | scripts/vt_share.tcl |
| Setup at SS, both modes | no violation | +47.8 ps (functional) | +59.1 ps | +59.1 ps | sign-off, slack |
| Hold at SS, TT, FF, both modes | no violation | +3.8 ps (shift, FF, at `scan_out[7]`); +7.7 ps functional (FF) | +6.3 ps (FF) | +6.0 ps (FF) | sign-off, slack |
| Clock trees, port skew, clock-pin slew | sign-off's rules | pass (31 of 31) | pass (31 of 31) | pass (31 of 31) | sign-off, clocks |
| Clock skew per domain | at most 80 ps | 75.1 ps (clk_core, SS); rx 35.1 ps worst (rx_clk0, SS) | 51.1 ps (rx_clk2); clk_core 41.4 ps | 51.1 ps; 41.4 ps | scripts/clock_tree.tcl |
| Clock insertion | at most 350 ps | 323.4 ps (clk_core, SS) | 303.2 ps | 303.2 ps | scripts/clock_tree.tcl |
| clk_core and clk_half insertion match | within 30 ps | -2.5 (SS), -4.1 (TT), -3.9 (FF) ps | -0.8, -0.5, +0.3 ps | +1.8, +1.4, +1.8 | scripts/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 55.8 ps (rx_clk0) | under 60 ps | under 60 ps | scripts/clock_tree.tcl; sign-off, clocks |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass (13 of 13) | pass | pass | sign-off, electrical |
| Clock-domain crossings | every crossing has its scheme | pass (7 of 7) | pass (7 of 7) | pass (7 of 7) | sign-off, crossings |
| Hold-buffer share of cell area | under 8% | 3.42% (2,452 buffers) | 1.88% (1,321) | 1.88% (1,321) | scripts/hold_share.tcl |
| SLVT share of cells | at most 28% | 1.3% | 1.3% | 1.3% | scripts/vt_share.tcl |
| Static IR drop | 3% per rail | VDD 0.97%, VSS 0.88% | VDD 2.13%, VSS 2.17% | VDD 2.13%, VSS 2.17% | sign-off, ir |
| Power on the workload (TT) | at most 40 mW (release 1.2's goal) | **30.34 mW**: memory clock pins 2.34, other memory 1.04, clock tree 3.83, registers 4.14, logic 0.99, fixed memory figure 18.0 | 52.7 mW: 19.91, 1.04, 5.85, 6.84, 1.07, 18.0 | 52.7 mW | sign-off, power and goals; make power-split |
| Registers behind a clock gate | reported | 3,268 of 6,565 (49.8%) | 1,024 of 6,566 (15.6%) | 1,024 | make power-split |
| DRC (KLayout deck), LVS, routing | clean | pass; eleven draws, 183 of 238 windows | pass on ten draws, 179 of 238 windows | pass on 3 draws | sign-off, drc, lvs and routing |
| Scan shift through every chain | all chains | 8 of 8 (818 and 819 flops) | 8 of 8 | 8 of 8 | scripts/scan_shift.sh |
| Four-state reset simulation | no unknown control output | pass | pass | pass | scripts/reset_x.sh |

Closed in release 1.2: the power goal (30.3 mW against 40 mW), the rx skew that release 1.1 traced (the tap buffers'
write gates are sinks of their rx trees when the trees are built), the clock-pin slew of the gated memory clocks, and
the held outline, pins and macro places. `make handoff` in the release run's clone built the hand-off folder
(19 files and SHA256SUMS), and its stand-alone SDC check passed for both modes at SS, TT and FF. The pending list ([signoff/pending](signoff/pending)) is empty.

Open:

- An ECO that routes rewrites more than the nets it touches. In the release run the shift pass inserted three hold
  buffers and routed six nets again, and 76 nets that were there before differ between the routed database and the
  ECO's (57 of them clock nets, 54 with the double-spacing rule, which they kept; `scripts/routed_nets_diff.py`). The review finding asked for the
  ECO to route only the nets it touches, which is not met.
- The router's own check on the final database finds markers that the router did not report when it finished: 610
  on release 1.2's, none on a net with a non-default rule or a supply (`scripts/route_markers.tcl`). The review
  finding asked for none at all. The check finds the same 610 on the database that the detailed router wrote
  (5_2_route.odb) after it reported `Number of violations = 0`, so they do not come from the ECO. The same happens on
  the platform's stock `gcd` design (5 markers after a route that ended with none), and the sign-off's routing, DRC
  and LVS checks pass.
- DRC: eleven draws passed on release 1.2's layout and reach 183 of the die's 238 windows; 55 windows were not
  checked by any draw (listed in the run record: the two margin columns, and windows mostly over the macros).
- The tree stage's own shift repair does not time the registers behind clock gates, so it leaves their shift paths to
  the ECO stage, which times them.
- The SRAM timing and power rest on typical-only views, and the memory clock saving is as those views charge clock
  energy (1.345 pJ on every edge, whatever the enables). A memory that gates its own clock would show less saving. The
  IR figures rest on an assumed bump map.
- Five survivors of the `--seed 2` and `--seed 3` mutant draws stay uncaught; the verification plan gives each one's
  reason. The extra bench caught the other three. At a release only the locked bench counts for mutants.
- Hold is thin (+3.8 ps); the block was not timed flat inside a chip.

## Releases

Each release is built from its own commit in a fresh clone with `make signoff`:

| Release | Commit | Contents |
|---|---|---|
| 1.2 | `a620e5c` | clock gates for power, from RTL in release 1.0's outline (`make signoff SIGNOFF_RECORD=--release`, then `make handoff`) |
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
checks on the placed database. In a fresh clone of `690d3a7` with an empty HOME, `.ci/run` passed in 22 minutes. The main build steps are:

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
