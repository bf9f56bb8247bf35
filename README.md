# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Routed layout](runs/routed.png)

The picture is release 1.1's signed-off layout. Release 1.2's routed layout, from its second release run, is
[runs/routed_1_2.png](runs/routed_1_2.png); its outline, macros and pins are the same.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status: release 1.2

Release 1.2 lowers the power on the workload from 52.7 to 30.3 mW (target 40 mW). It is not signed off yet: its release
run failed on one hold path in shift mode, and the own clock tree check failed on the rx clock-pin slew at TT. It is a new implementation from RTL with the same function, ports, clocks and die. The capture
error filter of release 1.1 is now part of the RTL, so release 1.1's testbench is the project's locked testbench. Clock
gates, each behind the `clock_gate` wrapper with `scan_en` on its test enable, stop every memory clock outside its
accesses and the registers of the key equation, the pass engine, the syndrome banks and the configuration outside the
cycles in which they can change (specification, section "Clock gating and power"). The floorplan holds release 1.0's
outline, region edges, macro places and pin places. The run records are
[runs/power_analysis.rst](runs/power_analysis.rst), [runs/clock_tree_gates.rst](runs/clock_tree_gates.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

The figures of release 1.2 come from the release run at commit `90926c0`: `make signoff SIGNOFF_RECORD=--record` in a
fresh clone beside the locked limits, with an empty build folder. It built every stage, and the sign-off's checks that
ended all passed but one, `slack`, on the path from `scan_in[1]` to the first flop of scan chain 1 (-39.1 ps of hold at
SS in shift mode). The run was stopped there. The flow had left every register behind a clock gate untimed in shift
mode, because the timer passes no edge through a gate whose test enable is held at 1; the ECO stage now times them
(`906cbc7`). Run by hand on the same layout, the own clock tree check failed at TT on the write clocks of the tap
buffers (78.5 ps of slew against 60 ps), whose gates the tree stage had not sized up; the tree stage now sizes every
memory gate (`ce16cbb`). A rerun in the same clone at `906cbc7`, which rebuilt only the ECO stage, the GDS and the views, read `SIGNOFF PASS
pcs_monitor: 28 passed` with `--record` (setup +54.0 ps, hold +3.6 ps, power 30.336 mW); that layout still has the rx
clock-pin slew, and its own checks passed but for the clock tree check, which failed on that slew, so `make signoff`
ended with `signoff: FAIL in the own checks`. The tree stage's fix needs another release
run, in one go from a fresh clone with `--record` and then `--release`, which has not been made. The run record is
[runs/release_1_2.rst](runs/release_1_2.rst). The columns of releases 1.1 and 1.0 repeat their release runs' figures.

| Target (the specification's) | Limit | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass, the locked bench unchanged | all pass, with the filter tests | all pass | sign-off, bench |
| Bench on the synthesized and final netlists | all pass | all pass (24 of 24) in the rerun | all pass (24 of 24) | all pass (24 of 24) | sign-off, gatesim |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 (CI at `690d3a7`) | 2.6003 | 2.6003 | sign-off, goals |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% and 97.9%; 30 of 30 and 20 of 20 (RTL at `c948fcb`) | 99.3% and 98.2%; 30 of 30 and 20 of 20 | 99.2% and 98.2%; 30 of 30 and 19 of 20 | sign-off |
| Equivalence to synthesis | proved | pass (6 of 6) | pass | pass | sign-off, equiv |
| Outline, pins, macros | release 1.0's | die 334.80 x 66.96 um, every pin and macro at release 1.0's place | as release 1.0 | 334.80 x 66.96 um | flow/floorplan.tcl; scripts/check_floorplan.py (CI) |
| Starting utilization | 54% (53.5 to 54.5) | 54.2% (release 1.0's core) | 54.0% | 54.0% | scripts/utilization.tcl |
| Planned size | about 50,000 placed cells | 52,444 cells | 51,114 placed | 51,096 | scripts/vt_share.tcl |
| Setup at SS, both modes | no violation | +54.0 ps (ECO stage's session, functional) | +59.1 ps | +59.1 ps | sign-off, slack |
| Hold at SS, TT, FF, both modes | no violation | **-39.1 ps in shift mode at SS**; +3.6 ps in the rerun at `906cbc7` | +6.3 ps (FF) | +6.0 ps (FF) | sign-off, slack |
| Clock trees, port skew, clock-pin slew | sign-off's rules | pass (31 of 31) | pass (31 of 31) | pass (31 of 31) | sign-off, clocks |
| Clock skew per domain | at most 80 ps | 74.8 ps (clk_core, SS); rx 18.9 ps worst | 51.1 ps (rx_clk2); clk_core 41.4 ps | 51.1 ps; 41.4 ps | scripts/clock_tree.tcl |
| Clock insertion | at most 350 ps | 323.6 ps (clk_core, SS) | 303.2 ps | 303.2 ps | scripts/clock_tree.tcl |
| clk_core and clk_half insertion match | within 30 ps | -2.7 (SS), -4.2 (TT), -4.1 (FF) ps | -0.8, -0.5, +0.3 ps | +1.8, +1.4, +1.8 | scripts/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | **78.5 ps (rx_clk0, a tap buffer's write clock)** | under 60 ps | under 60 ps | scripts/clock_tree.tcl |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass (13 of 13) | pass | pass | sign-off, electrical |
| Clock-domain crossings | every crossing has its scheme | pass (7 of 7) | pass (7 of 7) | pass (7 of 7) | sign-off, crossings |
| Hold-buffer share of cell area | under 8% | 3.47% (2,490 buffers) | 1.88% (1,321) | 1.88% (1,321) | scripts/hold_share.tcl |
| SLVT share of cells | at most 28% | 1.3% | 1.3% | 1.3% | scripts/vt_share.tcl |
| Static IR drop | 3% per rail | pass (2 of 2) in the rerun | VDD 2.13%, VSS 2.17% | VDD 2.13%, VSS 2.17% | sign-off, ir |
| Power on the workload (TT) | at most 40 mW (release 1.2's goal) | **30.34 mW**: memory clock pins 2.34, other memory 1.04, clock tree 3.83, registers 4.14, logic 0.99, fixed memory figure 18.0 | 52.7 mW: 19.91, 1.04, 5.85, 6.84, 1.07, 18.0 | 52.7 mW | sign-off, power; make power-split |
| Registers behind a clock gate | reported | 3,268 of 6,565 (49.8%) | 1,024 of 6,566 (15.6%) | 1,024 | make power-split |
| DRC (KLayout deck), LVS, routing | clean | pass in the rerun; three draws, 108 of 238 windows | pass on ten draws, 179 of 238 windows | pass on 3 draws | sign-off, drc, lvs and routing |
| Scan shift through every chain | all chains | 8 of 8 (818 and 819 flops), on the sign-off's copy of the layout | 8 of 8 | 8 of 8 | scripts/scan_shift.sh |
| Four-state reset simulation | no unknown control output | pass (CI at `690d3a7`) | pass | pass | scripts/reset_x.sh |

Closed in release 1.2: the power goal (30.3 mW against 40 mW), the rx skew that release 1.1 traced (the tap buffers'
write gates are sinks of their rx trees when the trees are built), and the held outline, pins and macro places.

Open:

- Release 1.2 is not signed off. Its release run failed on shift-mode hold and its layout on the rx clock-pin slew at
  TT, as above. The ECO fix passed the sign-off in the rerun; the tree stage's fix was run on a placed database only.
  There is no hand-off folder for release 1.2 yet; releases 1.0 and 1.1 have theirs. The pending list
  ([signoff/pending](signoff/pending)) holds the clock-pin slew at TT with its figure.
- The tree stage's own shift repair does not time the gated registers, so it leaves their shift paths to the ECO stage.
- An ECO that routes rewrites more than the nets it touches: with the clock rules on, the release run's shift pass
  routed one new buffer and the router rewrote 74 nets, 39 of them clock nets with the double-spacing rule, which
  kept it. The first layout's ECO stopped on DRT-1231 at an untouched pin instead (run record "Clock tree with clock
  gates").
- The router's own check on a final database finds markers that the router did not report when it finished: 591 on
  the rerun's and 497 on release 1.0's, none on a net with a non-default rule or a supply (`scripts/route_markers.tcl`, an own check from
  release 1.2). The same happens on the platform's stock `gcd` design (5 markers after a route that ended with none).
- Three DRC draws passed on the rerun's GDS; they reach 108 of the die's 238 windows, and 130 were not checked.
- The SRAM timing and power rest on typical-only views, and the memory clock saving is as those views charge clock
  energy (1.345 pJ on every edge, whatever the enables). The IR figures rest on an assumed bump map.
- Five survivors of the `--seed 2` and `--seed 3` mutant draws stay uncaught; the verification plan gives each one's
  reason. The extra bench caught the other three. At a release only the locked bench counts for mutants.
- Hold is thin (+3.6 ps in the rerun); the block was not timed flat inside a chip.

## Releases

Each release is built from its own commit in a fresh clone with `make signoff`:

| Release | Commit | Contents |
|---|---|---|
| 1.2 | not released | clock gates for power, from RTL in release 1.0's outline; the release run was made at `90926c0` |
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
