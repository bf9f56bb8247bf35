# Chojnice-PCS: four-tap PCS monitor

`pcs_monitor` is a receive-only PCS monitor for gigabit Ethernet over plastic optical fiber, built as one flat block in
ASAP7. It taps two full-duplex links, so it decodes four line-side symbol streams: it finds each frame header, slips
to frame lock, de-interleaves the symbols through a two-clock buffer per tap, decodes the two-level BCH code over
GF(2^11) (t = 8) in one shared decoder, descrambles the payload and checks the 64B/65B blocks. Decoded blocks leave on
a valid/ready port on `clk_half`. Two trigger outputs, eight counters per tap and a 256-entry capture ring serve the
capture and host block, configured over a request and acknowledge register port. The core runs at 1.125 GHz.

![Routed layout](runs/routed.png)

The picture is release 1.3's signed-off layout, streamed from the GDS of its record run. Its outline, macros and pins
are those of releases 1.0 to 1.2.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the integration notes.

## Status: release 1.3 signed off, release 1.4 not yet

Release 1.3 (`d3b8cc4`) is the latest signed-off release. Release 1.4 mends two faults of release 1.3 in its RTL:

- A frame that the receiver truncated and that a tap reset then discarded in the core counted twice in counter 2
  (13 for 12 lost frames in `test=lost_reset`). The receiver also passes a 2-bit Gray count of the frames that it
  truncated, and the core counts the open frame at a tap reset only if the receiver did not truncate it (`77b070a`).
- An enable bit cleared and set between two headers put the gap flag on a frame that follows the one before it
  without a break. The receiver now takes the break from the frame decision at a header where it is locked and its
  copy is disabled, and the load of the copy sets nothing (`d5a9c8e`).

`test=lost_reset` and `test=truncate_reset` of the extra bench fail on release 1.3's RTL, `test=enable_toggle` fails
on the receiver before `d5a9c8e`, and all three pass on the mended RTL. `test=open_reset` and three reset cases of
the arrival path unit bench were added. The locked bench passes 20 of 20, and coverage and mutants pass (`signoff --only`
at `e98ed81`). The run record is [runs/release_1_4.rst](runs/release_1_4.rst).

Release 1.4 is not signed off, and none of its figures is in the table below. Its record run, `make signoff
SIGNOFF_RECORD=--record` in a fresh clone of `f033180` beside the locked limits with an empty build folder at 8
threads, read `SIGNOFF PASS pcs_monitor: 28 passed` and wrote runs/signoff.csv. The layout routed with no violation,
with setup +41.7 ps at SS and hold +5.1 ps at FF, static IR drop of 0.89% on each rail and 30.97 mW on the workload.
A second fresh clone of `f033180` ran `make signoff`, with that record copied in before its record check, and read
`SIGNOFF PASS pcs_monitor: 29 passed`, the record check 16 of 16. Of the own checks in the record run, utilization
(54.1%), hold buffers (3.91%, 2,843), SLVT (24.0%, against 1.3% in release 1.3), scan shift (8 of 8 chains) and the
four-state reset simulation passed, and the router markers check found 670 markers, none on a net with a
non-default rule or a supply.

The own clock tree check failed on that layout: clk_core skew read 120.3 ps (80 ps allowed) and insertion 371.0 ps
(350 ps) at SS. Three causes were found, and the flow now mends them (`5a2082d`, `ff3eeea`, `26d056d`):

- Decoder cells filled the 25 um of the taps region east of the tap fences. The syndrome unit is now fenced there.
- The tree builder delays every gated branch to its estimate of the deepest one. The clock tree stage now removes its
  delay buffers and feeds each clock gate of `clk_core` from the clock buffer whose arrival balances the gate's
  registers with the ungated ones.
- The Chien search gate's own tree had a 73 um branch. The tree builder now buffers every branch over 40 um.

With those fences the taps region is fenced whole, so `137fb91` also fences each tap's buffer clock gates and reset
synchronizer with its receiver, which the placer had put up to 60 um from their macros and whose clock pins then
missed the 60 ps slew limit at TT. On that placement the tree stage meets the slew limits, but `clk_core` read 86.6 ps
of skew with placement parasitics, so the head does not yet meet the clock tree limits.

On the same placement, with global-route parasitics, `clk_core` then read 349.1 ps of insertion and 64.3 ps of skew
at SS, against 392.9 ps and 109.5 ps for the record run's global route, whose routed layout read 371.0 ps and
120.3 ps. The global route stage read +29.4 ps of setup at SS and +12.7 ps of hold at FF. The mend is judged at
global route only, and the tap fence of `137fb91` at global placement only. No layout of the head has been routed or
been through the ECO stage, the sign-off or the own checks, so the clock tree miss stays in
[signoff/pending](signoff/pending).

The flow mends of the earlier runs stay in: `8c408db` builds a tree on `scan_en` instead of the chain of 37 buffers
that global placement's repair made, and `bbfa90a` fences the receivers and the tap reader for global placement and
lets the core reach 3.024 um further east in the same die, because the larger netlist filled release 1.0's core to
just over CI's 54.5% bound. Die, macros and pins keep their places. Lockup latches are placed at the flop whose
clock they take (`5a2082d`).

### Release 1.3

Release 1.3 is signed off. Its release run, `make signoff SIGNOFF_RECORD=--release` in a fresh clone of `d3b8cc4`
beside the locked limits, read `SIGNOFF PASS pcs_monitor: 29 passed` and passed every own check (`signoff: sign-off
and own checks passed`).

Release 1.3 mends four faults of release 1.2, as a new implementation from RTL with the same ports, clocks, die, pin
places and macro places:

- Counter 2 counts every frame that a receiver drops or truncates. The receiver passes its lost frames count to the
  core continuously as a 4-bit Gray code, and the core adds each step, so no number of losses between two written
  frames and no tap reset loses any (release 1.2 counted modulo 256 and lost the drops that no tag had carried before
  a tap reset).
- In a core reset the read counts step one Gray count a cycle up to the written counts, and the configuration
  handshake ends before the reset values are loaded, so neither crossing into the rx domains changes several bits at
  once or changes a word under a load.
- The shift-mode constraints hold the scan flops' SE pins and leave `scan_en` free, so the clock gates pass the clock
  and the 3,268 registers behind them are timed in the flow, in the hand-off SDC and in the timing models. The
  stand-alone SDC check also compares the count of timed endpoints with the sign-off's.

The extra bench's runs `test=lost_stall` and `test=lost_reset` fail on release 1.2's RTL and pass on release 1.3's.
The interface and the specification also state fifteen rules that release 1.2's documents left to guess, each as the
RTL already behaved.
The run record is [runs/release_1_3.rst](runs/release_1_3.rst). No script or patch of an earlier ECO is needed to build
release 1.3. Release 1.2's flow, with its shift-mode workarounds in the ECO stage and the CI check, builds at
`a620e5c`, and release 1.1's capture filter ECO at `23519f1`.

The figures of release 1.3 come from its record run, `make signoff SIGNOFF_RECORD=--record` in a fresh clone of
`be63ef3` with an empty build folder at 8 threads, which wrote runs/signoff.csv. The release run's clone started at
`eb7933d` with an empty build folder, built every stage with `make eco views`, was brought to `d3b8cc4` (which changes
only the record and the stand-alone SDC check, neither of them read by a stage), and then ran `make signoff
SIGNOFF_RECORD=--release`, which rebuilt nothing and ran the sign-off and the own checks. Its routed and ECO databases
are byte for byte the record run's, and its GDS differs only in the stream's date records. Between `be63ef3` and
`d3b8cc4` only the record and the stand-alone SDC check changed. The columns of releases 1.2 and 1.1 repeat their
release runs' figures.

| Target (the specification's) | Limit | Release 1.3 | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|---|
| Bench on RTL, twelve runs | all pass | all pass (20 of 20), the locked bench unchanged | all pass (20 of 20) | all pass, with the filter tests | sign-off, bench |
| Bench on the synthesized and final netlists | all pass | all pass (24 of 24) | all pass (24 of 24) | all pass (24 of 24) | sign-off, gatesim |
| Throughput, `bench_line_gbps` | at least 2.6 | 2.6003 | 2.6003 | 2.6003 | sign-off, goals |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% and 98.0%; 30 of 30 and 19 of 20 | 99.3% and 97.9%; 30 of 30 and 20 of 20 | 99.3% and 98.2%; 30 of 30 and 20 of 20 | sign-off |
| Equivalence to synthesis | proved | pass (6 of 6) | pass (6 of 6) | pass | sign-off, equiv |
| Outline, pins, macros | release 1.0's | die 334.80 x 66.96 um, every pin and macro at release 1.0's place | as release 1.0 | as release 1.0 | flow/floorplan.tcl; scripts/check_floorplan.py (CI) |
| Starting utilization | 54% (53.5 to 54.5) | 54.1% (release 1.0's core) | 54.2% | 54.0% | scripts/utilization.tcl |
| Planned size | about 50,000 placed cells | 52,290 cells | 52,406 cells | 51,114 placed | scripts/vt_share.tcl |
| Setup at SS, both modes | no violation | +36.7 ps (shift, `scan_en` to a clock gate's SE); +52.5 ps functional | +47.8 ps (functional) | +59.1 ps | sign-off, slack |
| Hold at SS, TT, FF, both modes | no violation | +8.5 ps (FF, both modes) | +3.8 ps (shift, FF); +7.7 ps functional | +6.3 ps (FF) | sign-off, slack |
| Timed endpoints in shift mode | every register | 14,001 in the flow's report, equal to the sign-off's | the flow's report left the gated registers out (6,388 with release 1.2's SDC on release 1.3's layout); the sign-off timed 13,854 | not counted | flow's timing report; sign-off, slack |
| Clock trees, port skew, clock-pin slew | sign-off's rules | pass (31 of 31) | pass (31 of 31) | pass (31 of 31) | sign-off, clocks |
| Clock skew per domain | at most 80 ps | 71.1 ps (clk_core, SS); rx 33.3 ps worst (rx_clk0, SS) | 75.1 ps; rx 35.1 ps | 41.4 ps; rx 51.1 ps | scripts/clock_tree.tcl |
| Clock insertion | at most 350 ps | 322.9 ps (clk_core, SS) | 323.4 ps | 303.2 ps | scripts/clock_tree.tcl |
| clk_core and clk_half insertion match | within 30 ps | -4.1 (SS), -5.7 (TT), -5.5 (FF) ps | -2.5, -4.1, -3.9 ps | -0.8, -0.5, +0.3 ps | scripts/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 46.2 ps (clk_half) | 55.8 ps (rx_clk0) | under 60 ps | scripts/clock_tree.tcl; sign-off, clocks |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | pass (13 of 13) | pass (13 of 13) | pass | sign-off, electrical |
| Clock-domain crossings | every crossing has its scheme | pass (7 of 7), the lost frames count added | pass (7 of 7) | pass (7 of 7) | sign-off, crossings |
| Hold-buffer share of cell area | under 8% | 3.45% (2,473 buffers) | 3.42% (2,452) | 1.88% (1,321) | scripts/hold_share.tcl |
| SLVT share of cells | at most 28% | 1.3% | 1.3% | 1.3% | scripts/vt_share.tcl |
| Static IR drop | 3% per rail | VDD 0.88%, VSS 0.89% | VDD 0.97%, VSS 0.88% | VDD 2.13%, VSS 2.17% | sign-off, ir |
| Power on the workload (TT) | at most 40 mW (release 1.2's goal) | 30.44 mW: memory clock pins 2.34, other memory 1.04, clock tree 3.90, registers 4.16, logic 1.00, fixed memory figure 18.0 | 30.34 mW: 2.34, 1.04, 3.83, 4.14, 0.99, 18.0 | 52.7 mW | sign-off, power and goals; make power-split |
| DRC (KLayout deck), LVS, routing | clean | pass; seven draws, 162 of 238 windows | pass; eleven draws, 183 of 238 windows | pass on ten draws, 179 of 238 windows | sign-off, drc, lvs and routing |
| Scan shift through every chain | all chains | 8 of 8 (815 and 816 flops) | 8 of 8 (818 and 819 flops) | 8 of 8 | scripts/scan_shift.sh |
| Four-state reset simulation | no unknown control output | pass | pass | pass | scripts/reset_x.sh |

Closed in release 1.3: counter 2 counts every lost frame, also past 255 between two written frames and before a tap
reset; the read count and the configuration word cross into the rx domains whole through a core reset; the shift-mode
constraints time every register behind a clock gate, so the tree stage's own shift repair now reaches them (146 hold
buffers in the record run); and the stand-alone SDC check compares timed endpoints. `make handoff` in the release run's clone built the hand-off folder (19 files and SHA256SUMS) after `make sdc-check` passed for both modes at SS, TT and FF with equal counts of timed endpoints. In the record run's clone `make sdc-check-fails` saw the check fail on each of its bad inputs. The pending list
([signoff/pending](signoff/pending)) is empty.

Open, in release 1.3 and at the head of main:

- Release 1.4 is not signed off (see above). Until it is, the released design (1.3) counts a truncated frame that a
  tap reset discards twice in counter 2, and puts the gap flag on a frame after an enable cleared and set between two
  headers. The RTL at the head of main mends both.
- A frame whose data block 1 the core has not read when its tap is reset, and that the receiver had not truncated, is
  not counted in counter 2. The interface states this. It is lost all the same.
- The read count's stepping and the configuration hold in a core reset were checked by reading the RTL and by the
  sign-off's crossing check, which judges structure only. No simulation shows either case, since a two-state
  simulation cannot.
- An ECO that routes rewrites more than the nets it touches. In the record run the two ECO passes routed 14 nets
  again, and 131 nets that were there before differ between the routed database and the ECO's (49 of them clock nets,
  47 with the double-spacing rule, which they kept; `scripts/routed_nets_diff.py`). The review finding asked for the
  ECO to route only the nets it touches, which is not met.
- The router's own check on the final database finds markers that the router did not report when it finished: 614 on
  release 1.3's, none on a net with a non-default rule or a supply (`scripts/route_markers.tcl`). The review finding
  asked for none at all, and the cause inside the router was not traced. The sign-off's routing, DRC and LVS checks
  pass.
- DRC: the sign-off's draw and six more (`--seed 2` to `--seed 7`) passed on release 1.3's layout and reach 162 of the
  die's 238 windows (`scripts/drc_windows.py`). The other 76 windows were not checked by any draw on this layout.
- The SRAM timing and power rest on typical-only views, and the memory clock saving is as those views charge clock
  energy (1.345 pJ on every edge, whatever the enables). The IR figures rest on an assumed bump map.
- One survivor of the default control mutant draw (19 of 20) can't be caught: the verification plan shows that no
  commit reaches it. The `--seed 2` and `--seed 3` draws were not run again on release 1.3's RTL.
- In release 1.3 `scan_en` reaches the clock gates' test enables through a chain of repair buffers, and its setup to
  the tap buffer write gates in shift mode is the block's worst setup (+36.7 ps at SS, -140.6 ps before the ECO stage
  resized five cells). The flow at the head of main builds a tree instead, which no signed-off layout has yet.
- Release 1.2's hand-off shift-mode SDC and timing models, as released, leave the registers behind clock gates untimed.
  Release 1.3's replace them.
- Hold is thin (+8.5 ps); the block was not timed flat inside a chip.

## Releases

Each release is built from its own commit in a fresh clone with `make signoff`:

| Release | Commit | Contents |
|---|---|---|
| 1.3 | `d3b8cc4` | counter 2, the core reset crossings and the shift-mode constraints mended, from RTL in release 1.0's outline (`make signoff SIGNOFF_RECORD=--release`, then `make handoff`) |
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
checks on the placed database. In a fresh clone of `f9bf9fa` with an empty HOME, `.ci/run` passed in 47 minutes, beside another build (lock, design, bench 20 of 20, coverage, mutants, the supply feed points against their generator, the flow's checks at global placement in both modes, the floorplan and utilization checks, and the sign-off's early checks). The later commits change only the run record and this file. The main build steps are:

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
| `make sdc-check` | each stand-alone SDC read alone, against the flow's timing report on the same layout and the sign-off's count of timed endpoints |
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
