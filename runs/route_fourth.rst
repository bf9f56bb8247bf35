Fourth routing and the first SIGNOFF PASS
=========================================

The fourth run was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit ``9147448``,
whose build folder started empty. It took 118 minutes at 8 threads (sign-off with ``-j 6``): synthesis,
every stage to GDS, both ECO passes, the hand-off views, the whole sign-off run and the project's own
checks. It carries the two fixes that the third run's record called for. The scan stitching ends no
domain's run on a synchronizer's first stage, and the ECO stage counts pins over the slew limit and
repairs them. The pending list was emptied before the run. Timing figures are at SS unless marked,
with 5% OCV and 10% on the SRAM macros.

``runs/routed.png`` shows this run's ECO layout (``make routed-image``).

Stages
------

===============  ===========  ==========  ==========================================================
Stage            Setup WNS    Hold WNS    Notes
===============  ===========  ==========  ==========================================================
synthesis                                 46,808 cells
placement        +64.6 ps                 ideal clocks; 222 port buffers; SLVT 0.6%
clock tree       +46.4 ps     +8.2 (FF)   1,096 hold buffers
shift hold                    +10.0 (FF)  43 endpoints, 99 hold buffers
global route     +39.5 ps     +10.1 (FF)  31 more hold buffers; no overflow
detailed route                            seven iterations, 14,055 to 0 violations, 60 min, 19.1 GB
ECO, func        +54.0 ps     +7.7 (FF)   flow's extraction; 0 ports without a buffer, 0 pins over
                                          the slew limit, nothing under the 5 ps hold margin
ECO, shift                    +7.7 (FF)   nothing to fix
===============  ===========  ==========  ==========================================================

Fixes since the third run
-------------------------

Scan chain 7 now hands over from rx_clk0 to rx_clk1 behind the synchronizer's second stage. The placed
database reads::

    scan_lockup_7_1 D <- g_tap[0].u_receiver.g_read_bit[3].u_sync_read_gray.data_out

The slew repair in the ECO had nothing to do. The changed stitching moved a few cells in
``u_tap_counters``, and the routed wire of ``net2131`` came out at 19.1 fF against the third run's 19.7 fF,
so its worst load reads 315.8 ps at FF against the 320 ps limit. This margin of 4.2 ps is thin. Repair
at placement still meets this net with estimated wires, and the ECO repairs it only once it fails.

Sign-off
--------

The verdict was ``SIGNOFF PASS pcs_monitor: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``. The lock check had nothing to compare in the clone, because the locked
limits were not next to it. The same check passed in the working checkout (``signoff run
signoff/pcs_monitor.toml --only lock``, 2 of 2 items).

=================================  ====================================================
Check                              Result
=================================  ====================================================
design, bench, coverage, mutants   pass
gatesim                            24 of 24 runs pass on the synthesized and final netlists
size, structure, equiv             pass; 46,808 synthesized cells
rtl                                pass; 59 of 20,150 points rest on 20,000 random cycles
placement, macros, grid, routing   pass
drc                                0 markers outside the 21 rules that stock blocks break, on 45 of 224 windows
lvs                                pass (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
power                              51.96 mW on the workload, TT
ir                                 VDD 2.54% (17.8 mV), VSS 2.93% (20.5 mV), limit 3%
corners, parasitics, sdc           pass
constrained, exceptions            pass
slack                              setup +54.0 ps, hold +7.7 ps (FF), both modes
clocks                             pass, 31 of 31
electrical                         pass; worst slew 315.8 ps at FF (limit 320)
crossings                          pass, 7 of 7
goals                              bench_line_gbps 2.6003 (at least 2.6)
record                             14 figures written to runs/signoff.csv
=================================  ====================================================

The sign-off's own lines::

    PASS  crossings    7 of 7 items passed, 203 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1213 s
    SIGNOFF PASS pcs_monitor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The IR drop is unchanged from the third run, since the macros and the grid are the same, and the VSS
drop still leaves only 0.5 mV against the limit at ``g_tap[1]``'s buffer.

Own checks
----------

All six passed in the same ``make signoff``::

    utilization: 46902 instances, 54.0% of the core (limits 53.5% to 54.5%)
    hold_share: 1226 hold buffers, 125.1 um2 of 6618.3 um2 standard-cell area
    hold_share: 1.89% (limit under 8.0%)
    vt_share: SLVT 1.0% of 46917 cells (limit 28.0%)
    clock_tree: clk_core  5478 sinks  insertion  310.7 ps (mean  271.9, least  246.0)  skew  64.7 ps  slew  61.0 ps  PASS
    clock_tree: clk_half   160 sinks  insertion  266.4 ps (mean  262.6, least  257.7)  skew   8.7 ps  slew  35.0 ps  PASS
    clock_tree: clk_core - clk_half mean insertion +9.3 ps (limit 30 ps)
    scan_shift: PASS
    reset_x: PASS no control output unknown after reset

The clock tree lines are at SS. TT and FF read 237.5 and 196.9 ps of insertion on clk_core, with 54.0
and 49.4 ps of skew, and the core/half match reads +4.9 and +3.3 ps.

Before and after
----------------

==========================  ==================  ==================
Figure                      Third run           Fourth run
==========================  ==================  ==================
Verdict                     SIGNOFF FAIL        SIGNOFF PASS
Setup WNS (SS)              +54.7 ps            +54.0 ps
Hold WNS (FF)               +7.3 ps             +7.7 ps
Worst slew (FF)             352.2 ps            315.8 ps
Crossings                   6 of 7              7 of 7
Hold buffers                1,223 (1.89%)       1,226 (1.89%)
Cell area                   6,618.0 um2         6,618.3 um2
==========================  ==================  ==================

Four more draws of the DRC deck on this run's GDS (``signoff run ... --only drc --seed N`` for N of 2
to 5, 45 windows each) also passed. Not checked: the draws may overlap, so some of the die's 224
windows have not been checked, and every figure through a macro rests on the typical-only SRAM views
and is an estimate.
