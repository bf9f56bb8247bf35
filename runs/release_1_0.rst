Release 1.0
===========

Release 1.0 is the layout of commit ``295639b``, built from an empty build folder in a fresh clone placed beside the
locked limits, so that the lock check compares them. It is the first rebuild with the three fixes that followed the
sixth run (runs/route_sixth.rst):

- the power grid stage removes M8-to-M9 vias narrower than their cut (``32b0bde``);
- the clock tree stage buffers the clock input of a clock gate whose registers arrive over 20 ps early (``e88e038``);
- the store RAMs are snapped west of tap 0's placed edge (``e2f4d9c``).

``295639b`` also cleared the V8.AUX.1 row from signoff/pending, since the release bars allow no open item.

How it was run
--------------

The sign-off command refuses ``--record`` and ``--release`` in one run, because a release compares its figures with
the committed record. The record and the release were therefore two runs, both at 8 threads:

1. The record: in an earlier build of a fresh clone of ``295639b``, ``signoff run signoff/pcs_monitor.toml -j 6 -D
   build=build/pcs_monitor -D stage=7_eco --record`` read ``SIGNOFF PASS pcs_monitor: 28 passed`` and renewed
   runs/signoff.csv, committed as ``eba4344`` (setup +59.1 ps, hold +6.0 ps). That build folder is not kept.
2. The release: ``make signoff SIGNOFF_RECORD=--release`` and then ``make handoff`` in a fresh clone of ``eba4344`` with
   an empty build folder, placed beside the locked limits. ``eba4344`` differs from ``295639b`` only in runs/signoff.csv,
   which no stage reads. The run built every stage from synthesis to the ECO, the GDS, the views and the own checks,
   then ran the whole sign-off with the release bars, from 11:25 to 12:40 UTC on 2026-12-22; ``make handoff`` then
   took four minutes. The flow repeats exactly at a fixed thread count, and every figure that the record holds came
   out equal to it (record: 16 of 16).

All figures below come from the release run.

Stages
------

Timing figures are at SS unless marked, with 5% OCV and 10% on the SRAM macros.

===============  ===========  ==========  ==========================================================
Stage            Setup WNS    Hold WNS    Notes
===============  ===========  ==========  ==========================================================
synthesis                                 50,819 cells
floorplan                                 die 334.80 x 66.96 um (5.000:1), 54.0% of the core; one
                                          narrow M8-to-M9 via removed from the grid
placement        +64.4 ps                 ideal clocks
clock tree       +42.1 ps     +7.2 (FF)   no clock gate needed a buffer; 5 pad buffers on clk_half;
                                          1,123 func and 103 shift hold buffers
global route     +35.2 ps     +10.0 (FF)  -140.8 ps before repair; 30 slew buffers, 18 cells
                                          resized, 95 hold buffers; no overflow
detailed route                            16,226, 2,243, 1,407, 95, 14, 14 and 0 violations, 41 min
ECO, func        +59.1 ps     +6.0 (FF)   worst slew slack 12.2% of the limit; nothing to fix
ECO, shift                    +6.0 (FF)   nothing to fix
===============  ===========  ==========  ==========================================================

Synthesis to global routing took 11 minutes, the detailed router 41, and the ECO, GDS and views 8; the sign-off and
the own checks took 15. The earlier build of ``295639b`` made the same layout, with the same seven violation counts,
but its detailed router took 108 minutes. That build ran on another machine of the same kind; the cause of the
difference was not traced.

Clock trees
-----------

The project's clock tree check on the ECO layout and its extraction (``scripts/clock_tree.tcl``) at SS::

    clock_tree: clk_core  5714 sinks  insertion  303.2 ps (mean  278.6, least  261.8)  skew  41.4 ps  slew  55.2 ps  PASS
    clock_tree: clk_half   160 sinks  insertion  286.2 ps (mean  276.7, least  269.7)  skew  16.4 ps  slew  35.1 ps  PASS
    clock_tree: rx_clk0    176 sinks  insertion  160.9 ps (mean  124.6, least  118.3)  skew  42.6 ps  slew  42.6 ps  PASS
    clock_tree: rx_clk2    176 sinks  insertion  157.9 ps (mean  116.7, least  106.8)  skew  51.1 ps  slew  52.9 ps  PASS
    clock_tree: clk_core - clk_half mean insertion +1.8 ps (limit 30 ps)

The skew of clk_core fell from 79.8 to 41.4 ps, and its earliest sink arrives at 261.8 ps against 243.5 ps. No clock
gate's registers were more than 20 ps early, so the gate buffering of ``e88e038`` inserted nothing, and the change
comes from the tree that the builder made on the new placement. Which placement change moved the gated branches was
not traced. The skew of rx_clk0 and rx_clk2 rose from 23.2 and 19.8 ps to 42.6 and 51.1 ps, inside the 80 ps limit,
and its cause was not traced either.

Sign-off
--------

The release sign-off's own lines, from ``make signoff SIGNOFF_RECORD=--release``::

    signoff 1.6d: pcs_monitor (block, asap7)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  crossings    7 of 7 items passed, 105 s
    PASS  lvs          7 of 7 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 139 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  corners      11 of 11 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 251 s
    PASS  clocks       31 of 31 items passed, 252 s
    PASS  sdc          25 of 25 items passed, 252 s
    PASS  constrained  19 of 19 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 288 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  macros       11 of 11 items passed, 492 s
    PASS  power        8 of 8 items passed, 538 s
    PASS  bench        20 of 20 items passed, 572 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  drc          3 of 3 items passed, 676 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 677 s
    PASS  mutants      2 of 2 items passed, 763 s
            note: survivor 104 (control): rtl/tap_reader.sv:450: u_register_file.tap_in_reset[0] stuck at 0 as the
            condition of 'if (tap_in_reset[tap]) begin', in the logic of u_tap_reader.expected_block
    PASS  rtl          7 of 7 items passed, 794 s
            note: not a full proof: 66 of 20858 compare points rest on 20000 random cycles
            (u_chien_search.evaluated_roots[11], u_chien_search.evaluated_roots[12], ... and 63 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pcs_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes shown are three of the run's; the others are the same as in the sixth run. Its report.json reads
``"verdict": "PASS"`` and ``"release": true``, with nothing in ``not_run``. From that report: the worst slew is 280.9 ps
at SS (``place3254/A``) and 272.3 ps at FF, against 320 ps; IR drop is 2.13% (14.9 mV) on VDD and 2.17% (15.2 mV) on
VSS, both at tap buffer macros; power on the workload is 52.70 mW, 38.9 mW of it in the macros.

Own checks
----------

All six passed in the release run, on the layout that the sign-off judged::

    utilization: 50917 instances, 54.0% of the core (limits 53.5% to 54.5%)
    hold_share: 1321 hold buffers, 134.8 um2 of 7166.1 um2 standard-cell area
    hold_share: 1.88% (limit under 8.0%)
    vt_share: SLVT 1.3% of 51096 cells (limit 28.0%)
    trace: 6548 of 6548 scan flops on 8 chains
    scan_shift: chain 0  818 flops  parity 0  2 of 2 runs pass  PASS
    scan_shift: chain 7  819 flops  parity 1  2 of 2 runs pass  PASS
    reset_x: PASS no control output unknown after reset

The make target then printed ``signoff: sign-off and own checks passed`` and exited 0.

More DRC draws
--------------

The sign-off draws 48 of the die's 238 DRC windows. Two more draws on the release GDS, in runs of their own
(``signoff run signoff/pcs_monitor.toml -j 4 -D build=build/pcs_monitor -D stage=7_eco --only drc --seed 2``, and the
same with ``--seed 3``, each with its own ``--out``), read::

    PASS  drc          3 of 3 items passed, 418 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    SIGNOFF PARTIAL pcs_monitor (not signed off): 1 passed; not run: lock, design, ...

    PASS  drc          3 of 3 items passed, 392 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    SIGNOFF PARTIAL pcs_monitor (not signed off): 1 passed; not run: lock, design, ...

PARTIAL is the command's verdict for a run of one check. The draws may overlap, so together the three draws cover at
most 144 of the 238 windows. The seed 2 draw found five V8.AUX.1 markers on the sixth run's GDS, and none on this one.

Hand-off folder
---------------

``make handoff`` built the folder build/pcs_monitor/handoff from the release layout and ran the stand-alone SDC check
on each mode and corner. Its own lines, for the functional mode at SS and FF and the shift mode at FF::

    sdc-check: PASS func_ss setup WNS: flow 59.1 ps, stand-alone 59.143 ps, difference +0.043 ps
    sdc-check: PASS func_ss TNS: flow 0.0 ps, stand-alone 0.000 ps, difference +0.000 ps
    sdc-check: PASS func_ss hold WNS: flow 25.6 ps, stand-alone 25.605 ps, difference +0.005 ps
    sdc-check: PASS func_ss constraints: the same 736 commands as in the flow's session
    sdc-check: PASS func_ff setup WNS: flow 310.4 ps, stand-alone 310.357 ps, difference -0.043 ps
    sdc-check: PASS func_ff hold WNS: flow 6.0 ps, stand-alone 5.993 ps, difference -0.007 ps
    sdc-check: PASS shift_ff setup WNS: flow 2202.1 ps, stand-alone 2202.107 ps, difference +0.007 ps
    sdc-check: PASS shift_ff hold WNS: flow 6.0 ps, stand-alone 5.993 ps, difference -0.007 ps
    sdc-check: PASS shift_ff constraints: the same 323 commands as in the flow's session
    sdc-check: every stand-alone SDC gave the flow's slacks and constraints
    handoff: 19 files and SHA256SUMS in build/pcs_monitor/handoff

All 24 sdc-check lines (four for each of the six mode and corner pairs) read PASS, and the target exited 0.

Before and after
----------------

==========================  ==================  ==================
Figure                      Sixth run           Release 1.0
==========================  ==================  ==================
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Release bars                no                  yes
Placed cells                50,956              51,096
Setup WNS (SS)              +65.3 ps            +59.1 ps
Hold WNS (FF)               +5.2 ps             +6.0 ps
clk_core insertion (SS)     323.2 ps            303.2 ps
clk_core skew (SS)          79.8 ps             41.4 ps
clk_core - clk_half (SS)    -15.2 ps            +1.8 ps
IR drop VDD / VSS           2.13% / 2.17%       2.13% / 2.17%
Hold-buffer share           1.64%               1.88%
DRC, --seed 2               5 V8.AUX.1          pass
Detailed route              77 min              41 min
==========================  ==================  ==================

The chains' lines above are two of eight, each flushed in two runs; all eight pass. Not checked: the DRC deck ran on three draws of 48 of the 238 windows, so some windows have not been checked. Every
figure through a macro rests on the typical-only SRAM views and is an estimate, and the IR figures rest on the assumed
bump map of the integration notes.
