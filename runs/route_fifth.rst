Fifth routing: slew margin at global route and in the ECO
=========================================================

The fourth run signed off, but its slowest pin read 315.8 ps at FF against the 320 ps limit, on
``net2131``, a BUFx10 with 95 loads in ``u_tap_counters``. Repair at global route met the limit on
estimated wires, and the ECO repaired slew only once a pin failed. Two changes followed, made in
commit ``d8c4fcb``:

- ``repair_design`` at global route works to a 10% slew margin (``ROUTE_SLEW_MARGIN``);
- the ECO repairs slew whenever the worst pin is within 5% of its limit (``ECO_SLEW_MARGIN``), to
  a 10% margin.

The fifth run was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of that commit, with an
empty build folder, at 8 threads (sign-off with ``-j 6``). Timing figures are at SS unless marked,
with 5% OCV and 10% on the SRAM macros.

Stages
------

===============  ===========  ==========  ==========================================================
Stage            Setup WNS    Hold WNS    Notes
===============  ===========  ==========  ==========================================================
placement        +64.6 ps                 as in the fourth run; 46,808 synthesized cells
clock tree       +46.4 ps     +8.2 (FF)   as in the fourth run
global route     +39.5 ps     +10.1 (FF)  11 pins inside the 10% margin, 15 buffers in 9 nets
detailed route                            six iterations, 14,396 to 0 violations, 69 min, 18.6 GB
ECO, func        +50.7 ps     +7.8 (FF)   worst slew slack 2.6% of the limit, so the pass ran:
                                          1 buffer, 2 nets routed again, 0 violations, 33 min
ECO, shift                    +7.8 (FF)   worst slew slack 15.6%; nothing to fix
===============  ===========  ==========  ==========================================================

The margin at global route did not reach the net that read closest at sign-off: after detailed
routing the worst pin was still 2.6% (8 ps) under its limit in the flow's extraction. The ECO's new
test caught it and added one buffer, which left 15.6% on the worst pin. The ECO's detailed route
took 33 minutes for two nets, most of it in the router's first pass over the whole layout (128
violations, then 87, 87, 21 and 0), as a full incremental route does.

``runs/routed.png`` shows this run's ECO layout (``make routed-image``).

Sign-off
--------

The whole run took 166 minutes, 48 more than the fourth run's: the ECO's detailed route took 33, and
the router took 69 minutes against 60. Two more draws of the DRC deck (``--only drc --seed 2`` and
``--seed 3``) ran on the same GDS beside it. The sign-off's own lines::

    PASS  crossings    7 of 7 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        39 of 39 items passed, 283 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 1244 s
    SIGNOFF PASS pcs_monitor: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

As in the fourth run, the lock check had nothing to compare in the clone, because the locked limits
were not next to it, and it passed in the working checkout.

=================================  ====================================================
Check                              Result
=================================  ====================================================
design, bench, coverage, mutants   pass
gatesim                            24 of 24 runs pass on the synthesized and final netlists
size, structure, equiv, rtl        pass
placement, macros, grid, routing   pass
drc                                0 markers outside the 20 rules that stock blocks break, on 45 of 224
                                   windows; seeds 2 and 3 drew 45 windows each and also passed
lvs                                pass (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
power                              51.96 mW on the workload, TT
ir                                 VDD 2.54% (17.8 mV), VSS 2.93% (20.5 mV), limit 3%
slack                              setup +50.7 ps, hold +7.8 ps (FF), both modes
clocks, sdc, constrained           pass
electrical                         pass; worst slew 270.0 ps at FF (limit 320)
crossings                          pass, 7 of 7
goals                              bench_line_gbps 2.6003 (at least 2.6)
=================================  ====================================================

Own checks
----------

All six passed in the same ``make signoff``::

    utilization: 46902 instances, 54.0% of the core (limits 53.5% to 54.5%)
    hold_share: 1226 hold buffers, 125.1 um2 of 6620.2 um2 standard-cell area
    hold_share: 1.89% (limit under 8.0%)
    vt_share: SLVT 1.0% of 46928 cells (limit 28.0%)
    clock_tree: clk_core  5478 sinks  insertion  311.2 ps (mean  272.3, least  246.7)  skew  64.5 ps  slew  61.0 ps  PASS
    clock_tree: clk_half   160 sinks  insertion  266.2 ps (mean  262.7, least  257.8)  skew   8.3 ps  slew  38.9 ps  PASS
    clock_tree: clk_core - clk_half mean insertion +9.6 ps (limit 30 ps)
    scan_shift: PASS
    reset_x: PASS no control output unknown after reset

The clock tree lines are at SS. At TT and FF clk_core reads 237.8 and 197.1 ps of insertion, with
53.9 and 49.3 ps of skew.

Before and after
----------------

==========================  ==================  ==================
Figure                      Fourth run          Fifth run
==========================  ==================  ==================
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Worst slew (FF)             315.8 ps            270.0 ps
Setup WNS (SS)              +54.0 ps            +50.7 ps
Hold WNS (FF)               +7.7 ps             +7.8 ps
Cell area                   6,618.3 um2         6,620.2 um2
Placed cells                46,917              46,928
==========================  ==================  ==================

Setup lost 3.3 ps to the added buffers, on a path (``u_payload_packer.fill[5]`` to
``u_chien_search.window[63]``) that is the worst in both runs. Not checked: the DRC deck ran on three
draws of 45 of the die's 224 windows, and every figure through a macro rests on the typical-only
SRAM views and is an estimate.
