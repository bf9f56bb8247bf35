Third routing and the first whole sign-off
==========================================

The third run built ``pcs_monitor`` from synthesis to GDS in a fresh build folder
(``make gds BUILD_DIR=build/pcs_monitor_c``, 8 threads), with the synthesis that maps arrays one
element at a time and the reworked power grid of the second run's record. ``make signoff`` then ran
both ECO passes, the hand-off views, the whole sign-off run (``-j 6``, about 47 minutes, output in
``build/signoff/pcs_monitor``) and the project's own checks. The scripts are those of commit
``cc93f04``. The first detailed route was stopped by mistake after 15 minutes and started again
from the global route database, and the first ECO pass was stopped and its port test corrected, as
described below. Timing figures are at SS unless marked, with 5% OCV and 10% on the SRAM macros.

``runs/routed.png`` shows this run's ECO layout (``make routed-image``): the capture and store RAMs on
the north edge, the four tap buffers on the south edge of the east end, and the rings in the margin.

Stages
------

===============  ===========  ==========  ==========================================================
Stage            Setup WNS    Hold WNS    Notes
===============  ===========  ==========  ==========================================================
synthesis                                 46,808 cells; outline 311.90 x 60.48 um core
placement        +64.6 ps                 ideal clocks; 222 port buffers; SLVT 0.6%
clock tree       +46.4 ps     +8.2 (FF)   1,093 hold buffers; clk_half padded by 4 BUFx4 to 284.6 ps
shift hold                    +10.0 (FF)  43 endpoints, 99 hold buffers
global route     +39.5 ps     +10.1 (FF)  31 more hold buffers; no overflow
detailed route                            seven iterations, 14,368 to 0 violations, 69 min, 18.6 GB
ECO, func        +54.7 ps     +7.3 (FF)   flow's extraction; nothing under the 5 ps margin
ECO, shift                    +7.3 (FF)   nothing under the margin
===============  ===========  ==========  ==========================================================

The router needed one iteration more than the second run's (1,778 violations after the first
optimization against 1,339), since the M9 straps at 3 um put twice as many via stacks in the rows.

The first ECO pass reported 49 ports without a buffer and called ``buffer_ports``, which added 115
output buffers in front of the existing ones. The 49 were inputs of the register port and
``out_ready``, where hold repair had put an HB4xp67 delay cell between the pin and its port buffer.
The pass was stopped before routing, the ECO now counts delay cells as the port's buffer and
buffers only a bare port, and ``make signoff`` was started again.

Sign-off
--------

The verdict was ``SIGNOFF FAIL pcs_monitor (not signed off): 24 passed; failed: crossings, drc,
slack, electrical``. drc and slack failed only on pending rows under which nothing failed any more
(the V8 markers and the shift-mode hold, output hold and port rows of the first run), and those rows
have been removed. Two checks failed on new findings::

    FAIL  crossings    6 of 7 items passed, 238 s
            fail synchroniser/g_tap[*].u_receiver.config_acknowledge: u_tap_reader.read_blocks_gray[3] to
            g_tap[0].u_receiver.g_read_bit[3].u_sync_read_gray.stage1: stage 1 of 2 (...stage1) must feed one
            flip-flop of its own clock and nothing else, and feeds ...u_sync_read_gray.data_out, scan_lockup_7_1
    FAIL  electrical   7 of 14 items passed, 291 s
            fail slew/func/SS: 29 pins over; worst u_tap_counters.cell4709/C 0.333 ns (at most 0.32)
            fail slew/func/FF: 50 pins over; worst u_tap_counters.cell4709/C 0.3522 ns (at most 0.32)

The crossing: the stitching kept chains from ending on a synchronizer's first stage, but chain 7's
run of rx_clk0 flops ended on one, so its output also fed the lockup latch into rx_clk1. The
stitching now swaps such a flop with the nearest earlier flop of its run. A global placement of this
run's grid with the new script put ``scan_lockup_7_1`` behind the synchronizer's second stage
(``...u_sync_read_gray.data_out``); the routed layout keeps the old order until the next rebuild from
placement.

The slew: every pin over the limit is a load of ``net2131``, a BUFx10 with 95 loads in
``u_tap_counters``, which repair met at placement with estimated wires. The ECO stage now counts
pins over the slew limit and runs ``repair_design`` with a 10% margin, on the sign-off's parasitics
when ``ECO_SPEF_DIR`` names them. That pass has not been run on this layout.

=================================  ====================================================
Check                              Result
=================================  ====================================================
lock, design, bench, coverage      pass
mutants                            pass
gatesim                            24 of 24 runs pass on the synthesized and final netlists
size, structure, equiv             pass; 46,808 synthesized cells
rtl                                pass; 64 of 20,150 points rest on 20,000 random cycles
placement, macros, grid, routing   pass
drc                                no marker outside the rules that stock blocks break, on 45 of 224 windows
lvs                                pass (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
power                              51.96 mW on the workload, TT
ir                                 VDD 2.54% (17.8 mV), VSS 2.93% (20.5 mV), limit 3%
corners, parasitics, sdc           pass
constrained, exceptions            pass
slack                              setup +54.7 ps, hold +7.3 ps (FF), both modes
clocks                             pass, 31 of 31
electrical                         29 pins over the slew limit (see above)
crossings                          one synchronizer also feeds a lockup latch (see above)
goals                              bench_line_gbps 2.6003 (at least 2.6)
record                             14 figures written to runs/signoff.csv
=================================  ====================================================

The worst drops are at the tap buffers' supply pins (VDD 17.8 mV at ``g_tap[0]``, VSS 20.5 mV at
``g_tap[1]``), and no standard cell sees more than 8.0 mV on either net, as the check's voltage
files give them. The figures rest on the bump map that ``flow/bump_sources.py`` writes, and on macro
power that is the Liberty figure plus the specification's, both estimates. The VSS drop leaves
0.5 mV against the 21 mV limit, so a change to the tap buffers' supply or to the bump map must be
checked again.

Own checks
----------

``make signoff`` stopped in its own checks. The clock tree step called ``make clock-tree``, which
inherited the build folder from the outer make, found that the scan stitching script had changed
since the run started, and began to rebuild global and detailed placement in that folder. It was
stopped during detailed placement: the run's ``4_1_global.odb`` had been rewritten, and the routed
databases, the ECO layout and the sign-off's output were untouched. The own checks now run the clock
tree script directly, and were run on their own on the ECO layout::

    utilization: 46902 instances, 54.0% of the core (limits 53.5% to 54.5%)
    hold_share: 1223 hold buffers, 124.8 um2 of 6618.0 um2 standard-cell area
    hold_share: 1.89% (limit under 8.0%)
    vt_share: SLVT 1.0% of 46914 cells (limit 28.0%)
    clock_tree: clk_core  5478 sinks  insertion  310.9 ps (mean  272.3, least  246.0)  skew  64.8 ps  slew  61.1 ps  PASS
    clock_tree: clk_half   160 sinks  insertion  265.9 ps (mean  261.9, least  257.0)  skew   8.9 ps  slew  34.4 ps  PASS
    clock_tree: clk_core - clk_half mean insertion +10.4 ps (limit 30 ps)
    scan_shift: chain 7  789 flops  parity 1  2 of 2 runs pass  PASS
    scan_shift: PASS
    reset_x: PASS

The clock tree figures are at SS with the ECO layout's own extraction; TT and FF read less (clk_core
237.6 and 196.9 ps of insertion, 54.1 and 49.3 ps of skew) and also pass. The specification's clock-pin slew
limit applies at TT, where the script reads 49.1 ps on clk_core against 60 ps, and the sign-off's
clocks check passed it too. All six own checks passed.
