Sixth routing: P = 16 in the 5:1 die
====================================

The fifth run signed off at P = 8 in a 4.88:1 die. This run is the first layout at P = 16, in a die
sized at 5:1, with the changes of commits ``3e8b0ee`` and ``45db4d8``:

- P = 16 (``LANES``), with the trigger latency assertion in ``trigger_unit``;
- the die sized at 5:1 with the core at 54% on the 2.16 um row grid, and region widths that count
  each macro once;
- global placement at the cells' share of the free rows plus 0.06 (runs/place_density.rst);
- setup repair after the tree and at global route to a 35 ps margin;
- the M8 strap lines carried across the tap buffers;
- ``make signoff`` failing when either verdict fails, and the hand-off views of both modes.

It was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of ``45db4d8`` with an empty build
folder, placed beside the locked limits so that the lock check compares, at 8 threads (sign-off
with ``-j 6``). An earlier clone of ``3e8b0ee`` stopped in the power grid stage, because the tap
buffer script reused a list variable of the grid script as a dictionary; ``45db4d8`` fixed it.
Timing figures are at SS unless marked, with 5% OCV and 10% on the SRAM macros.

Stages
------

===============  ===========  ==========  ==========================================================
Stage            Setup WNS    Hold WNS    Notes
===============  ===========  ==========  ==========================================================
synthesis                                 50,827 cells, 6,477 um2 of standard cells
floorplan                                 die 334.80 x 66.96 um (5.000:1), 54.0% of the core
placement        +80.4 ps                 ideal clocks; target density 0.499; 6,548 scan flops in
                                          8 chains with 5 lockup latches
clock tree       +55.0 ps     +10.0 (FF)  6 pad buffers on clk_half; 922 func and 128 shift hold
                                          buffers
global route     +39.7 ps     +10.0 (FF)  -34.5 ps before repair; 12 slew buffers, 26 cells
                                          resized, 97 hold buffers; no overflow
detailed route                            16,798, 2,168, 1,449, 116 and 0 violations, 77 min
ECO, func        +65.3 ps     +5.2 (FF)   worst slew slack 3.8% of the limit, so the pass ran:
                                          2 slew buffers and 1 hold buffer, 6 nets routed again
                                          (130, 77, 77, 0 violations), 43 min
ECO, shift                    +5.2 (FF)   worst slew slack 15.3%; nothing to fix
===============  ===========  ==========  ==========================================================

``flow/region_report.py`` read the placed regions at densities of 0.415 (west), 0.464 (output),
0.439 (decoder) and 0.410 (taps). The detailed router started from more violations than at P = 8
(16,798 against 14,396), most of them on M2 (4,569 end-of-line keep-out, 2,990 to recheck and 1,463
shorts), where global routing had put 45% of its demand. M5 and M7 carried almost nothing. Raising
the M2 adjustment is the next step for the router's time.

Clock trees
-----------

The project's clock tree check on the ECO layout and its extraction (``scripts/clock_tree.tcl``)::

    clock_tree: clk_core  5714 sinks  insertion  323.2 ps (mean  287.6, least  243.5)  skew  79.8 ps  slew  57.6 ps  PASS
    clock_tree: clk_half   160 sinks  insertion  311.9 ps (mean  302.8, least  296.4)  skew  15.5 ps  slew  42.1 ps  PASS
    clock_tree: clk_core - clk_half mean insertion -15.2 ps (limit 30 ps)

The skew of clk_core is 0.2 ps inside its 80 ps limit. Its earliest sinks are the counter banks'
gated registers (243.4 to 255 ps), whose branches the tree builder balanced against the free ones
only coarsely, and its latest are the syndrome banks and the tap buffers' read clocks at the east
end (up to 323.4 ps). Commit ``e88e038`` puts a buffer ahead of each clock gate whose registers
arrive more than 20 ps ahead of the clock's mean; on this run's placement it took the estimated skew
from 67.4 to 42.7 ps. It takes effect at the next rebuild.

``runs/routed.png`` shows this run's ECO layout (``make routed-image``).

Sign-off
--------

The whole run took 197 minutes, from 01:18 to 04:35: synthesis to global route 30, detailed route
77, the ECO 48, the views 9, the sign-off run 26 and the own checks 5. The sign-off's own lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    7 of 7 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 521 s
    PASS  slack        39 of 39 items passed, 523 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 1458 s
    SIGNOFF PASS pcs_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check compared the locked limits, with the outline goal, and passed.

=================================  ====================================================
Check                              Result
=================================  ====================================================
design, bench, coverage, mutants   pass; lines 99.2%, branches 98.2%; mutants 30 of 30 and 19 of 20
gatesim                            24 of 24 runs pass on the synthesized and final netlists
size, structure, equiv, rtl        pass; 50,819 synthesized and 50,956 placed cells; 64 of 20,858
                                   RTL compare points rest on random cycles
placement, macros, grid, routing   pass
drc                                0 markers outside the 21 rules that stock blocks break, on 48 of 238
                                   windows
lvs                                pass (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
power                              52.67 mW on the workload, TT, 38.9 mW of it in the macros
ir                                 VDD 2.13% (14.9 mV), VSS 2.17% (15.2 mV), limit 3%
slack                              setup +65.3 ps (SS), hold +5.2 ps (FF), both modes
clocks, sdc, constrained           pass
electrical                         pass; worst slew 271.2 ps at FF (limit 320)
crossings                          pass, 7 of 7
goals                              bench_line_gbps 2.6003 (at least 2.6); die 22,418 um2 (at most 22,500)
=================================  ====================================================

The mutant that survived is number 104, ``tap_in_reset[0]`` stuck at 0 in the tap reader's reset
branch. At P = 8 the sign-off proved it changes no output; at P = 16 its proof did not end in time,
so it counts as a survivor, within the bar. No test was added for it, since the P = 8 proof shows
that no input sequence tells it apart.

A second draw of the DRC deck on the same GDS (``--only drc --seed 2``, 48 more windows) failed::

    FAIL  drc          3 of 4 items passed, 1462 s
            fail rule/V8.AUX.1: 5 of 'V8 must be inside M8 and M9' at (213.45, 22.95) in pcs_monitor,
            (213.45, 24.57) in pcs_monitor, (213.45, 26.19) in pcs_monitor and 2 more; stock blocks have none

Where an M8 strap ends at store RAM 1's west edge under an M9 strap, pdngen made M8-to-M9 vias on a
40 nm sliver of overlap, with an enclosure of 26 nm around a 40 nm cut. The grid has 27 such vias
narrower than their cut, at several macro edges. Commit ``32b0bde`` removes them in the power grid
stage, and the markers stand in signoff/pending until the next rebuild. So this layout is not DRC
clean, although the sign-off's own draw passed. On a copy of this run's ECO database with those 27
vias deleted by a probe script (outside the flow) and the GDS streamed again, the same ``--seed 2``
draw passed (``PASS  drc  3 of 3 items passed, 532 s``). Only that draw was run on the copy. Before this run, the same strap change had been
tried on the P = 8 layout, where the deck's default draw and ``--seed 2`` passed, and the IR drop fell
from 2.93% to 2.10% (VSS) and from 2.54% to 2.08% (VDD).

Own checks
----------

All six passed in the same ``make signoff``::

    utilization: 50917 instances, 54.0% of the core (limits 53.5% to 54.5%)
    hold_share: 1148 hold buffers, 117.2 um2 of 7144.2 um2 standard-cell area
    hold_share: 1.64% (limit under 8.0%)
    vt_share: SLVT 1.0% of 50956 cells (limit 28.0%)
    scan_shift: PASS
    reset_x: PASS no control output unknown after reset

The clock tree lines are given above. ``make signoff`` exited 0. Run afterwards in the same folder
with the sign-off command replaced by ``false`` and the own checks pointed at a missing database,
it printed ``signoff: FAIL in the sign-off run and in the own checks`` and exited non-zero.

Hand-off folder
---------------

``make handoff`` then ran in the same folder. It built the hand-off folder from this layout, 19 files and their
checksums, and ``make sdc-check`` read each stand-alone SDC alone against the flow's report on the same database::

    sdc-check: PASS func_ss setup WNS: flow 65.3 ps, stand-alone 65.253 ps, difference -0.047 ps
    sdc-check: PASS func_ss hold WNS: flow 24.4 ps, stand-alone 24.442 ps, difference +0.042 ps
    sdc-check: PASS func_ss constraints: the same 736 commands as in the flow's session
    sdc-check: PASS func_ff hold WNS: flow 5.2 ps, stand-alone 5.201 ps, difference +0.001 ps
    sdc-check: PASS shift_ss constraints: the same 323 commands as in the flow's session
    handoff: 19 files and SHA256SUMS in build/pcs_monitor/handoff

All six modes and corners passed. This was not the release run: it used the sign-off's default bars, and the folder is
of a layout with the DRC markers above.

Before and after
----------------

==========================  ==================  ==================
Figure                      Fifth run (P = 8)   Sixth run (P = 16)
==========================  ==================  ==================
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Die                         316.22 x 64.80 um   334.80 x 66.96 um
Die aspect                  4.88:1              5.000:1
Synthesized cells           46,808              50,819
Placed cells                46,928              50,956
Setup WNS (SS)              +50.7 ps            +65.3 ps
Hold WNS (FF)               +7.8 ps             +5.2 ps
Worst slew (FF)             270.0 ps            271.2 ps
clk_core insertion (SS)     311.2 ps            323.2 ps
clk_core skew (SS)          64.5 ps             79.8 ps
IR drop VDD / VSS           2.54% / 2.93%       2.13% / 2.17%
Hold-buffer share           1.89%               1.64%
Detailed route              69 min              77 min
==========================  ==================  ==================

Not checked: the DRC deck ran on two draws of the die's 238 windows, and the second found the V8
markers above. Every figure through a macro rests on the typical-only SRAM views and is an estimate.

After this run, a fresh clone of ``e72cd67``, which carries the three fixes, was taken through global routing only, at 8
threads. The power grid stage removed one narrow via (the snapped store RAMs leave fewer slivers than this run's 27),
no clock gate's registers were more than 20 ps early, and the estimated skew of clk_core after the tree was 38.9 ps.
Setup read -140.8 ps after global routing and +35.2 ps after its repair, hold +10.0 ps at FF, with no overflow. The
floorplan check passed. It was not routed further.
