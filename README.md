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

## Status: release 1.1

Release 1.1 adds the capture ring's error filter (CAPTURE_CONTROL bit 2, PCS monitor interface, section "Error
filter") to release 1.0 as a functional ECO on its routed layout. Release 1.0's RTL, testbench, constraints and stage
scripts are unchanged, so `make signoff` still rebuilds its layout; make gained the ECO's targets, CI moved coverage
and mutants to the patched copy, and the reset simulation can read the patched copy's design file. The RTL, testbench and model change is a patch in eco/, which
`make eco-source` applies to a copy in the ECO's build folder, and the stage `flow/capture_filter_eco.tcl` makes the
change on release 1.0's final database: one flop and 17 gates beside the register file and the capture ring, with every
start cell locked, the flop on the ungated clk_core leaf of the other CAPTURE_CONTROL flops and stitched into scan
chain 1, 46 nets routed again, and repair passes in both modes at SS, TT and FF, which found nothing to repair. The run
record is [runs/capture_filter_eco.rst](runs/capture_filter_eco.rst).

Its sign-off configuration, [signoff/pcs_monitor_capture_filter.toml](signoff/pcs_monitor_capture_filter.toml),
includes the same locked limits, judges the patched copy and the ECO layout, and holds ports, pins, pin order,
outline, placement and clock tree to release 1.0's database, except for the new flop on the clk_core tree. Its own
targets are no start cell moved and at most 48 cells added.

The figures of release 1.1 come from the release run, `make signoff SIGNOFF_RECORD=--release` and then
`make eco-handoff` in a clone beside the locked limits, at commit `23519f1`. That clone was made with an empty build
folder at `857b632`, where `make eco views` built release 1.0's stages; it was then brought to `23519f1`, whose
changes touch no input of those stages, so `make signoff` judged that layout again and built the ECO from it. The run
read `SIGNOFF PASS pcs_monitor: 29 passed` with the release bars (record 16 of 16) for release 1.0 and `SIGNOFF PASS
pcs_monitor-capture_filter: 30 passed` (record 16 of 16, frozen 7 of 7) for release 1.1, and every own check passed on
both layouts. The ECO configuration's record in runs/signoff.csv was written by `signoff run ... --record` on an
earlier build of the same ECO in the working tree. The record of the run is [runs/release_1_1.rst](runs/release_1_1.rst).
The release 1.0 column repeats that release's figures (run record "Release 1.0").

| Target (the specification's) | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass, with the filter tests | all pass | sign-off, bench |
| Bench on the synthesized and final netlists | all pass | all pass (24 of 24) | all pass (24 of 24) | sign-off, gatesim |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | 2.6003 | sign-off, goals |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% and 98.2%; 30 of 30 and 20 of 20 | 99.2% and 98.2%; 30 of 30 and 19 of 20 | sign-off |
| Equivalence to synthesis and to the RTL | proved | pass (57 of 20,861 RTL points on random cycles) | pass (66 of 20,858) | sign-off, equiv and rtl |
| ECO: start cells moved | 0 | 0 (0 removed, 0 resized) | | sign-off, frozen and goals |
| ECO: cells added | at most 48 (run record) | 18; 85 nets rerouted | | sign-off, goals |
| ECO: ports, pins, pin order, outline, placement, clock tree | as release 1.0 | pass (7 of 7), one new clock sink | | sign-off, frozen |
| Planned size | about 50,000 placed cells | 51,114 placed (50,918 synthesized) | 51,096 (50,819) | sign-off, size; scripts/vt_share.tcl |
| Die aspect and area | 5:1 within 1%; at most 22,500 um2 | 5.000:1, 22,418 um2 | 5.000:1, 22,418 um2 | scripts/check_floorplan.py (CI); sign-off, goals |
| Starting utilization | 54% (53.5 to 54.5) | 54.0% (release 1.0's floorplan) | 54.0% | scripts/utilization.tcl |
| Setup at SS, both modes | no violation | +59.1 ps | +59.1 ps | sign-off, slack |
| Hold at SS, TT, FF, both modes | no violation | +6.3 ps worst (FF) | +6.0 ps (FF) | sign-off, slack |
| Clock trees, port skew, clock-pin slew | sign-off's rules | pass (31 of 31) | pass (31 of 31) | sign-off, clocks |
| Clock skew per domain | at most 80 ps | 51.1 ps worst (rx_clk2); clk_core 41.4 ps (SS) | 51.1 ps; 41.4 ps | scripts/clock_tree.tcl |
| Clock insertion | at most 350 ps | 303.2 ps (clk_core, SS) | 303.2 ps | scripts/clock_tree.tcl |
| clk_core and clk_half insertion match | within 30 ps | -0.8 ps (SS), -0.5 (TT), +0.3 (FF) | +1.8, +1.4, +1.8 | scripts/clock_tree.tcl |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass; worst slew 280.9 ps at SS against 320 ps | pass; 280.9 ps | sign-off, electrical |
| Clock-domain crossings | every crossing has its scheme | pass (7 of 7) | pass (7 of 7) | sign-off, crossings |
| Hold-buffer share of cell area | under 8% | 1.88% (1,321 buffers, none added by the ECO) | 1.88% (1,321) | scripts/hold_share.tcl |
| SLVT share of cells | at most 28% | 1.3% | 1.3% | scripts/vt_share.tcl |
| Static IR drop | 3% per rail | VDD 2.13%, VSS 2.17% | VDD 2.13%, VSS 2.17% | sign-off, ir |
| Power on the workload | reported | 52.7 mW (38.9 mW in the macros, an estimate) | 52.7 mW | sign-off, power |
| DRC (KLayout deck), LVS, routing | clean | pass on the sign-off's draw and `--seed 2` to `--seed 10`: 179 of 238 windows, all 6 over the new cells | pass on 3 draws of 48 windows | sign-off, drc, lvs and routing |
| Scan shift through every chain | all chains | 8 of 8; chain 1 has 820 flops, the others 818 and 819 | 8 of 8 (818 and 819) | scripts/scan_shift.sh |
| Four-state reset simulation | no unknown control output | pass (patched RTL) | pass | scripts/reset_x.sh |

Closed: every target above, in both modes and at every corner that the specification names, on both layouts. The
pending list ([signoff/pending](signoff/pending)) is empty, as the release bars require.

`scripts/hold_share.tcl` counts the cells that hold repair and the ECO passes inserted, by the names that they receive
(`hold<N>`, `eco_func_hold<N>`, `eco_shift_hold<N>`, and `eco_filter_func_hold<N>` and `eco_filter_shift_hold<N>` for
this ECO), against the standard-cell area without macros, fill and taps. It leaves out cells that hold repair resized
rather than inserted, and buffers that setup or slew repair inserted on paths that also needed hold. The ECO inserted
no hold buffer, so the share of release 1.1 is release 1.0's 1,321 buffers over a cell area 18 cells larger. The
runs table ([runs/runs.csv](runs/runs.csv)) gives the share for each routed run.

Open, and thin margins:

- The SRAM timing rests on typical-only views, derated by 10% at every corner, so every path through a macro, and the
  macro power, is an estimate.
- The static IR figures rest on an assumed bump map (a 25 um checkerboard, two rows, 16 um pads; see the integration
  notes). The analysis adds the specification's macro power to each macro's Liberty power.
- The KLayout deck ran on ten draws of 48 windows on release 1.1's GDS (the sign-off's own and `--seed 2` to
  `--seed 10`), which reached 179 of the die's 238 windows by `scripts/drc_windows.py`, including the six over the new
  cells. 59 windows were not checked by any draw. The router's checker, which the sign-off runs on the whole die,
  found no marker.
- The filter tests share the bench's twelve runs. Their windows around a filter write are about 16 blocks wide, no test
  restarts a run while blocks flow, changes the source or the depth during a run, or repeats a start after a half
  reset, and the default mutant draw put no mutant into the filter logic. The verification plan lists these.
- Two extra mutant draws on the patched copy (`--seed 2` and `--seed 3`) met the bars but left six and two survivors,
  seven in release 1.0's logic and one on the capture ring's write enable in the cycle of a start, whose only effect
  is on an entry that the new run has not written. No test was added for them (verification plan, "What is not
  covered").
- Mutant 104 of release 1.0 (`tap_in_reset[0]` stuck at 0 in the tap reader) survived there because the proof did not
  end in time; at P = 8 the same proof showed that it changes no output. The patched copy's draw has no survivor.
- Hold at FF is +6.3 ps. The block was not timed flat inside a chip here; where ASAP7 blocks have been, hold read 4
  to 6 ps worse than on the block alone, so time the block flat at chip level or keep that margin.
- The skew of rx_clk0 and rx_clk2 (42.6 and 51.1 ps, limit 80) comes from the clock tree stage's split of the leaf
  that carries each tap buffer's write clock, which adds a stage to those sinks alone. The run record traces it.
  Release 1.0's flow was not changed for it.
- The ECO's detailed route takes the clock trees' non-default rules off while it runs and puts them back, because with
  them on the router found markers across the die on untouched clock roots and stopped on pin access (run record).
  The router then also rerouted 39 nets that the change did not touch, among them the root of clk_half
  (`clknet_0_clk_half`, 6.4 to 8.4 fF extracted), without its double spacing. clk_half's insertion rose by 3.2 ps at
  SS, and the core/half match moved from +1.8 to -0.8 ps. The sign-off holds non-default nets to the LEF's spacing.
- The release run did not start from a commit with an empty build folder in one go: the clone was made empty at
  `857b632`, built release 1.0 there, and was then brought to `23519f1`, which changed no input of release 1.0's stages,
  before `make signoff` ran (see above).

## Tools

The project needs the installed sign-off command `signoff`, which judges every result. Only its verdict SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, the four-state reset simulation, the trigger latency assertion on a copy of
the RTL with one more trigger stage (which must fail), the sign-off's lock, design and bench checks on release 1.0's
frozen RTL, the patched reference model's self-test and the same checks with coverage and mutants on release 1.1's
patched copy (`make eco-function`), the flow through global placement with its constraint, macro and supply checks,
the floorplan check and the starting utilization, and the sign-off's early checks on the placed database. In a fresh
clone of `6613746` with an empty HOME, `.ci/run` passed in 18 minutes. The main build steps are:

| Command | Result |
|---|---|
| `make synth` | build/pcs_monitor/1_synth.v |
| `make place` | build/pcs_monitor/4_place.odb, with the placed timing report |
| `make gds` | build/pcs_monitor/6_final.odb and 6_final.gds, routed |
| `make eco` | build/pcs_monitor/7_eco.odb and its GDS, after a functional and a shift-mode repair pass |
| `make views` | LEF, netlist and SPEF of the ECO layout, and a stand-alone SDC and a timing model for each mode and corner, in build/pcs_monitor/views |
| `make own-checks` | the project's own checks on the ECO layout |
| `make eco-source` | release 1.1's patched copy of the RTL, testbench and model, in build/capture_filter/src |
| `make eco-synth` | synthesis of the patched copy, build/capture_filter/1_synth.v |
| `make capture-filter-gds` | release 1.1's layout, build/capture_filter/8_eco.odb and its GDS, made from release 1.0's by the ECO stage |
| `make eco-own-checks` | the project's own checks on release 1.1's layout |
| `make signoff` | both releases: every stage of release 1.0 and its views, then the ECO; the whole sign-off run and the own checks on each layout; fails if any fails |
| `make handoff` | release 1.0's hand-off folder, build/pcs_monitor/handoff, after `make signoff` has passed, with the stand-alone SDC check |
| `make eco-handoff` | release 1.1's hand-off folder, build/capture_filter/handoff_build/handoff, in the same way |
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
| eco/ | release 1.1's RTL, testbench and model changes, as patches |
| tests/ | reference model, generated cases, unit testbenches, reset and scan simulations |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow's settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | run records, the runs table and layout pictures |
