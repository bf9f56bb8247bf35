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

## Status: release 1.0

Release 1.0 is the layout of commit `295639b`, with P = 16 in a die of 334.80 x 66.96 um (5.000:1, 22,418 um2). Its
figures come from the release run: `make signoff SIGNOFF_RECORD=--release` and then `make handoff` in a fresh clone of
commit `eba4344` with an empty build folder, placed beside the locked limits so that the lock check compared them.
`eba4344` differs from `295639b` only in the sign-off record (runs/signoff.csv), which no stage reads. The run built
every stage from synthesis to GDS, both ECO passes, the views and the own checks; the sign-off read
`SIGNOFF PASS pcs_monitor: 29 passed` with the release bars, every own check passed, and `make handoff` built the
hand-off folder, where each mode's stand-alone SDC, read alone, gave the flow's slacks within 0.05 ps at every
corner. The record of the run is [runs/release_1_0.rst](runs/release_1_0.rst).

The sign-off command refuses `--record` and `--release` in one run, because a release compares its figures with the
committed record. The record in `eba4344` was therefore written by `signoff run ... --record` on an earlier build of a
fresh clone of `295639b`, and the release run, which rebuilt the layout from nothing at the same thread count,
compared its figures with it (record: 16 of 16).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass | release sign-off, bench |
| Bench on the synthesized and final netlists | all pass | all pass (24 of 24) | release sign-off, gatesim |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | release sign-off, goals |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.2% and 98.2%; 30 of 30 and 19 of 20 | release sign-off |
| Equivalence to synthesis and to the RTL | proved | pass (66 of 20,858 RTL points on random cycles) | release sign-off, equiv and rtl |
| Planned size | about 50,000 placed cells | 51,096 placed (50,819 synthesized) | release sign-off, size; scripts/vt_share.tcl |
| Die aspect | 5:1 within 1% | 5.000:1 | scripts/check_floorplan.py (CI) |
| Die area | at most 22,500 um2 | 22,418 um2 | release sign-off, goals |
| Starting utilization | 54% (53.5 to 54.5) | 54.0% | scripts/utilization.tcl |
| Setup at SS, both modes | no violation | +59.1 ps | release sign-off, slack |
| Hold at SS, TT, FF, both modes | no violation | +6.0 ps worst (FF) | release sign-off, slack |
| Clock trees, port skew, clock-pin slew | sign-off's rules | pass (31 of 31) | release sign-off, clocks |
| Clock skew per domain | at most 80 ps | 51.1 ps worst (rx_clk2); clk_core 41.4 ps (SS) | scripts/clock_tree.tcl |
| Clock insertion | at most 350 ps | 303.2 ps (clk_core, SS) | scripts/clock_tree.tcl |
| clk_core and clk_half insertion match | within 30 ps | +1.8 ps (SS), +1.4 (TT), +1.8 (FF) | scripts/clock_tree.tcl |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass; worst slew 280.9 ps at SS against 320 ps | release sign-off, electrical |
| Clock-domain crossings | every crossing has its scheme | pass (7 of 7) | release sign-off, crossings |
| Hold-buffer share of cell area | under 8% | 1.88% (1,321 buffers) | scripts/hold_share.tcl |
| SLVT share of cells | at most 28% | 1.3% | scripts/vt_share.tcl |
| Static IR drop | 3% per rail | VDD 2.13%, VSS 2.17% | release sign-off, ir |
| Power on the workload | reported | 52.7 mW (38.9 mW in the macros, an estimate) | release sign-off, power |
| DRC (KLayout deck), LVS, routing | clean | pass on the sign-off's draw of 48 of 238 windows, and on draws `--seed 2` and `--seed 3` | release sign-off, drc, lvs and routing; runs/release_1_0.rst |
| Scan shift through every chain | all chains | 8 of 8 chains of 818 and 819 flops | scripts/scan_shift.sh |
| Four-state reset simulation | no unknown control output | pass | scripts/reset_x.sh |

Closed: every target above, in both modes and at every corner that the specification names, on the release run. The
pending list ([signoff/pending](signoff/pending)) is empty, as the release bars require.

`scripts/hold_share.tcl` counts the cells that hold repair and the ECO inserted, by the names that they receive
(`hold<N>`, `eco_func_hold<N>` and `eco_shift_hold<N>`), against the standard-cell area without macros, fill and taps.
It leaves out cells that hold repair resized rather than inserted, and buffers that setup or slew repair inserted on
paths that also needed hold. The hold-buffer share of release 1.0 is 1.88%. The runs table
([runs/runs.csv](runs/runs.csv)) gives the share for each routed run in its `hold_buffer_share_pct` column.

Open, and thin margins:

- The SRAM timing rests on typical-only views, derated by 10% at every corner, so every path through a macro, and the
  38.9 mW of macro power, is an estimate.
- The static IR figures rest on an assumed bump map (a 25 um checkerboard, two rows, 16 um pads; see the integration
  notes). The analysis adds the specification's macro power to each macro's Liberty power, so it takes 6.2 mW for a
  256x64 and 5.1 mW for a 64x64 where the specification gives 3 and 1.5 mW.
- The KLayout deck ran on three draws of 48 of the die's 238 windows (the sign-off's own, `--seed 2` and `--seed 3`).
  The draws may overlap, so some windows have not been checked.
- Mutant 104 (`tap_in_reset[0]` stuck at 0 in the tap reader) survives at P = 16 because the sign-off's proof did not
  end in time. At P = 8 the same proof showed that it changes no output, so no test can catch it.
- Hold at FF is +6.0 ps. The block was not timed flat inside a chip here; where ASAP7 blocks have been, hold read 4
  to 6 ps worse than on the block alone, so time the block flat at chip level or keep that margin.
- The skew of rx_clk0 and rx_clk2 rose from 23.2 and 19.8 ps in the sixth routed run to 42.6 and 51.1 ps, inside the
  80 ps limit; the cause was not traced.
- Detailed routing is the longest stage: 41 minutes from 16,226 violations in the release run, and 108 minutes for
  the same layout in the earlier build that wrote the record, on another machine; the difference was not traced.

## Tools

The project needs the installed sign-off command `signoff`, which judges every result. Only its verdict SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, read in place.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test, the four-state reset simulation, the trigger latency assertion on a copy of
the RTL with one more trigger stage (which must fail), the sign-off's lock, design, bench, coverage and mutant checks on
the RTL, the flow through global placement with its constraint, macro and supply checks, the floorplan check and the
starting utilization, and the sign-off's early checks on the placed database. The main build steps are:

| Command | Result |
|---|---|
| `make synth` | build/pcs_monitor/1_synth.v |
| `make place` | build/pcs_monitor/4_place.odb, with the placed timing report |
| `make gds` | build/pcs_monitor/6_final.odb and 6_final.gds, routed |
| `make eco` | build/pcs_monitor/7_eco.odb and its GDS, after a functional and a shift-mode repair pass |
| `make views` | LEF, netlist and SPEF of the ECO layout, and a stand-alone SDC and a timing model for each mode and corner, in build/pcs_monitor/views |
| `make own-checks` | the project's own checks on the ECO layout |
| `make signoff` | every stage to GDS, the ECO and the views, then the whole sign-off run and the own checks; fails if either fails |
| `make handoff` | the hand-off folder build/pcs_monitor/handoff, after `make signoff` has passed, with the stand-alone SDC check |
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
| tests/ | reference model, generated cases, unit testbenches, reset and scan simulations |
| constraints/ | SDC for the functional and the scan shift mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the flow's settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, verification plan, design review |
| runs/ | run records, the runs table and layout pictures |
