Release 1.2 runs
================

Release 1.2 took three runs. The first release run, in a fresh clone of ``90926c0``, failed the sign-off on one hold
path in shift mode and the own clock tree check on the rx clock-pin slew at TT. A rerun of its ECO stage passed the
sign-off but kept the slew. After the tree stage's fix, the record run in a fresh clone of ``61e7ccd`` and the release
run in a fresh clone of ``a620e5c`` both passed the sign-off and every own check, and the release run is release 1.2's
sign-off. This record gives what each run showed, the two faults that the first one found, and their fixes.

First release run
-----------------

The run was started in a fresh clone of ``90926c0`` beside the locked limits, with an empty build folder, as ``make
signoff SIGNOFF_RECORD=--record`` at 8 threads. It built every stage from synthesis to the views in about 90 minutes.

Synthesis, floorplan, placement, the clock tree, routing and the ECO stage ran without a stop. The floorplan held
release 1.0's outline, macro places and pin places (``Outline: held at core 316.44 x 62.64 um, die 334.80 x 66.96 um``,
``Pins: held at the places in flow/held_pins_1_0.tcl``). The tree stage removed the two delay buffers at the register
tree's root, and the detailed router ended with no violation::

    Clock tree: 2 delay buffers removed at the root of the register tree
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage found nothing to repair in the functional mode (setup 54.0 ps, hold 8.0 ps at FF, worst slew slack 9.3%
of the limit). In shift mode it found 1.6 ps of hold at FF, under its 5 ps margin, inserted one hold buffer and routed
with the clock trees' rules on. The router went from 147 markers to none in a few iterations, without the DRT-1231
stop of the first layout. It rewrote the wires of 74 nets, 72 of which the ECO had not touched, among them 39 clock
nets that carry the double-spacing rule. Those kept their rule, because it was on, but the ECO did not keep to the
nets that it touched, which stays open.

The sign-off run was stopped after 21 of its checks had ended, because its result was already a failure and a rerun
was due. Every check that ended passed except one::

    FAIL  slack        36 of 39 items passed, 214 s
            fail hold/shift/SS: -0.039137 ns (at least 0), scan_in[1] to u_register_file.trigger_mask[84]$_SDFFE_PN0P_/SI; 1 of 13854 endpoints miss, by 0.03914 ns in all
    PASS  equiv        6 of 6 items passed, 728 s
    PASS  clocks       31 of 31 items passed, 823 s
    PASS  bench        20 of 20 items passed, 976 s
    PASS  power        8 of 8 items passed, 1157 s
    PASS  routing      6 of 6 items passed, 1289 s

The checks that passed were lock, size, structure, design, grid, lvs, crossings, parasitics, electrical, corners,
placement, equiv, clocks, sdc, exceptions, constrained, macros, bench, power and routing. Coverage, mutants, gatesim,
rtl, ir and drc had not ended. The power check read 30.34 mW on the workload, against 52.7 mW in release 1.1 and the
target of 40 mW.

Fault 1: gated registers untimed in the flow's shift mode
---------------------------------------------------------

The failing flop is the first of scan chain 1 and sits behind the configuration gate, whose clock reaches it 58 ps
after the register that the port budget refers to. The flow never saw the path: in its shift-mode sessions the timer
reported ``No paths found`` to that pin, and with ``-unconstrained`` the flop showed no clock. With ``scan_en`` held at
1 by case analysis, the timer passes no edge through an ICG whose SE is constant, so every register behind a gate,
half of all registers in release 1.2, was left untimed in shift mode, and hold repair in shift mode never reached them.
The sign-off times them.

Fix (``906cbc7``): the ECO stage's shift pass sets SE to 0 on every clock gate in its own session, so the clock passes
as a gated clock. On the routed layout that session then read::

    ss  setup WNS   2118.9 ps   hold WNS    -57.3 ps
    ff  setup WNS   2223.1 ps   hold WNS    -39.0 ps

The tree stage's shift repair (``flow/cts_shift.tcl``) does not yet do the same, so it still leaves these paths to the
ECO stage.

Fault 2: write clock slew at TT
-------------------------------

The own clock tree check (``scripts/clock_tree.tcl``), run by hand on the sign-off's copy of this layout with the
sign-off's parasitics of each corner, passed at SS and FF and failed at TT on the clock-pin slew of every rx clock::

    clock_tree: rx_clk0    176 sinks  insertion  121.1 ps (mean  110.2, least  105.7)  skew  15.4 ps  slew  78.5 ps  FAIL
    clock_tree: FAIL rx_clk0 clock-pin slew 78.5 ps over 60 ps

The worst pin is each tap buffer's write clock, driven by its own ICGx2. The tree stage sizes a memory's gate up only
when the split step finds its net slow, and that step found the read gates and the store gates but not the write
gates. Fix (``ce16cbb``): the tree stage sizes every gate whose only load is a macro clock pin to
ICGx5. It was run on a placed database only, and needs the flow to be run again from the tree stage.

Figures of the first run
------------------------

These figures come from the first run, on the layout of ``90926c0``, and are not signed off.

====================================  ================================  ===================
Figure                                Release 1.2 run                   Release 1.1
====================================  ================================  ===================
Power on the workload (TT)            30.34 mW                          52.7 mW
Cells' share of it                    12.33 mW                          34.70 mW
Registers behind a clock gate         3,268 of 6,565 (49.8%)            1,024 of 6,566
clk_core insertion, skew (SS)         323.6 ps, 74.8 ps                 303.2 ps, 41.4 ps
clk_core - clk_half mean (SS/TT/FF)   -2.7, -4.2, -4.1 ps               -0.8, -0.5, +0.3 ps
rx skew (SS), worst                   18.9 ps (rx_clk2)                 51.1 ps (rx_clk2)
Setup at SS, functional mode          +54.0 ps (ECO stage's session)    +59.1 ps
Hold at FF, functional mode           +8.0 ps (ECO stage's session)     +6.3 ps
Hold in shift mode                    -39.1 ps at SS (sign-off)         +6.3 ps
====================================  ================================  ===================

Rerun of the ECO stage
----------------------

The same clone was then brought to ``906cbc7``, whose change touches only the ECO stage, and ``make signoff
SIGNOFF_RECORD=--record`` was started again. The content stamps rebuilt only the ECO stage, the GDS and the views, so
the rerun's layout has the first run's tree, with the write gates unsized. Its ECO stage read, in shift mode with the
gates timed::

    Before the ECO (shift mode)
      ss  setup WNS   2119.1 ps   hold WNS    -56.9 ps
      ff  setup WNS   2223.1 ps   hold WNS    -38.8 ps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    After the ECO (shift mode)
      ss  setup WNS   2118.9 ps   hold WNS     19.5 ps
      ff  setup WNS   2223.1 ps   hold WNS      2.6 ps

and routed with no violation. The sign-off then passed every check::

    PASS  slack        39 of 39 items passed, 239 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  mutants      2 of 2 items passed, 1396 s
    PASS  rtl          7 of 7 items passed, 1492 s
    figures: bench_line_gbps=2.6003 synth_cells=50797 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7330.5 wire_length_um=3.1322e+05 power_mw=30.336 period_ns=0.88889 setup_slack_ns=0.053964 hold_slack_ns=0.003588 timed_endpoints=34704 exceptions=16 excepted_endpoints=19380 max_delays_ns=5.8889
    SIGNOFF PASS pcs_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This was a ``--record`` run, so runs/signoff.csv held its figures until the record run below renewed them. It is not release 1.2's sign-off: it was
not one run from an empty folder at a single commit, it ran without the release bars, and its layout still has the rx
clock-pin slew of fault 2 (which only the own clock tree check judges). The own checks of ``make signoff`` then ran on
that layout: utilization, hold share (3.47%, 2,491 buffers), SLVT share, scan shift, the reset simulation and the
router markers passed, and the clock tree check failed on the rx clock-pin slew at TT (78.5 ps), so ``make signoff``
ended with ``signoff: FAIL in the own checks``. The router's own check found 591 markers on the final database, none
on a net with a non-default rule or a supply. Hold is +3.6 ps, setup +54.0 ps. Two more DRC draws (``--seed 2`` and
``--seed 3``) passed on its GDS, and with the sign-off's own draw they reach 108 of the 238 windows by
``scripts/drc_windows.py``.


Record run
----------

With the tree stage's fix in (``ce16cbb``), ``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of
``61e7ccd`` beside the locked limits, with an empty build folder, at 8 threads. It built every stage in about 80
minutes. The tree stage sized the memory gates and split two slow leaves::

    Clock tree: 2 delay buffers removed at the root of the register tree
    Clock tree: 10 memory clock gates sized to ICGx5_ASAP7_75t_L
    Clock tree: 5 pad buffers on clk_half
    [INFO RSZ-0032] Inserted 2272 hold buffers.

The detailed router ended with no violation. The ECO stage found nothing to repair in the functional mode, and in
shift mode, with the gated registers timed, it repaired hold::

    Before the ECO (shift mode)
      ss  setup WNS   2119.8 ps   hold WNS    -57.7 ps
      ff  setup WNS   2223.7 ps   hold WNS    -39.6 ps
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: 6 nets to route again
    After the ECO (shift mode)
      ss  setup WNS   2119.8 ps   hold WNS     20.1 ps
      ff  setup WNS   2223.7 ps   hold WNS      7.7 ps

The sign-off and every own check passed::

    figures: bench_line_gbps=2.6003 synth_cells=50797 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7326.7 wire_length_um=3.131e+05 power_mw=30.337 period_ns=0.88889 setup_slack_ns=0.04778 hold_slack_ns=0.003828 timed_endpoints=34704 exceptions=16 excepted_endpoints=19380 max_delays_ns=5.8889
    SIGNOFF PASS pcs_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_tree: rx_clk0    176 sinks  insertion  123.0 ps (mean  110.5, least   90.7)  skew  32.2 ps  slew  55.8 ps  PASS
    hold_share: 3.42% (limit under 8.0%)
    route_markers: 610 markers in all, 0 on a net with a non-default rule or a supply
    signoff: sign-off and own checks passed

The fix of fault 2 took the worst rx clock-pin slew at TT from 78.5 to 55.8 ps, and that pin is now a register's, not
a tap buffer's write clock. The larger write gates moved the rx trees' latest sinks, so the worst rx skew rose from
18.9 to 35.1 ps (rx_clk0 at SS), still under 80 ps and under release 1.1's 51.1 ps. The run renewed
runs/signoff.csv (``e84d585``), and the pending list was emptied (``a620e5c``). The sign-off with ``--release`` on
the same layout, in a folder of its own, also passed (``SIGNOFF PASS pcs_monitor: 29 passed``).

The ECO's shift pass routed six nets again, and the router rewrote more than those. Between the routed database
(6_final.def) and the ECO's (7_eco.def), three nets are new and the routing of 76 others differs, 57 of them clock
nets, 54 of which carry the double-spacing rule and kept it::

    routed_nets_diff: 3 new, 0 removed, 76 changed of 52600 nets; 57 changed clock nets, 54 with a non-default rule

The count is from ``scripts/routed_nets_diff.py 6_final.def 7_eco.def``, which compares each net's whole statement,
routing included. It reports and judges nothing, and ``make signoff`` does not run it.

Release run
-----------

The record and the pending list were then committed, and ``make signoff SIGNOFF_RECORD=--release`` was run in a fresh
clone of ``a620e5c`` beside the locked limits, with an empty build folder, at 8 threads. Its routed database and its
ECO database are byte for byte those of the record run (6_final.odb and 7_eco.odb compared with ``cmp``), and its GDS
differs only in 1,542 bytes of the stream's date records. It read::

    figures: bench_line_gbps=2.6003 synth_cells=50797 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7326.7 wire_length_um=3.131e+05 power_mw=30.337 period_ns=0.88889 setup_slack_ns=0.04778 hold_slack_ns=0.003828 timed_endpoints=34704 exceptions=16 excepted_endpoints=19380 max_delays_ns=5.8889
    SIGNOFF PASS pcs_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off and own checks passed

This run is release 1.2's sign-off. The own checks' figures are those of the record run above. ``make handoff`` in
the same clone then built the hand-off folder, and each stand-alone SDC gave the flow's slacks and constraints::

    sdc-check: every stand-alone SDC gave the flow's slacks and constraints
    handoff: 19 files and SHA256SUMS in build/pcs_monitor/handoff

Figures
-------

========================================  ===========================  ===========================  ==============
Figure                                    First run (``90926c0``)      Release run (``a620e5c``)    Release 1.1
========================================  ===========================  ===========================  ==============
Power on the workload (TT)                30.34 mW                     30.34 mW                     52.7 mW
Setup at SS                               +54.0 ps (ECO's session)     +47.8 ps                     +59.1 ps
Hold, worst of both modes and corners     -39.1 ps (shift, SS)         +3.8 ps (shift, FF)          +6.3 ps
Clock-pin slew at TT, worst               78.5 ps (rx_clk0 write)      55.8 ps (rx_clk0 register)   under 60 ps
rx skew, worst                            18.9 ps (rx_clk2)            35.1 ps (rx_clk0, SS)        51.1 ps
clk_core insertion and skew (SS)          323.6 ps, 74.8 ps            323.4 ps, 75.1 ps            303.2, 41.4 ps
clk_core - clk_half mean (SS/TT/FF)       -2.7, -4.2, -4.1 ps          -2.5, -4.1, -3.9 ps          -0.8, -0.5, +0.3
Hold buffers, share of cell area          2,490, 3.47%                 2,452, 3.42%                 1,321, 1.88%
Static IR drop, VDD and VSS               not run                      0.97%, 0.88%                 2.13%, 2.17%
Router's own check, markers               591 (rerun)                  610, none on ruled nets      497 (1.0)
DRC windows checked                       108 of 238 (rerun)           183 of 238                  179 of 238
========================================  ===========================  ===========================  ==============

Not done
--------

- The ECO does not keep to the nets that it touches, as above.
- The router's own check finds markers on the final database that the router did not report when it finished (610),
  none on a net with a non-default rule or a supply, so the bar of no marker at all is not met. Run on the detailed
  router's own database (5_2_route.odb), written after ``Number of violations = 0``, the same check found the same
  610 markers (``route_markers: 610 markers in all, 0 on a net with a non-default rule or a supply``), so the ECO
  added none. Their cause inside the router was not traced.
- DRC: the sign-off's own draw and ten more (``--seed 2`` to ``--seed 11``, each ``--only drc`` with its own
  ``--out``) passed on the record run's GDS, whose database equals the release run's. ``scripts/drc_windows.py`` counts
  183 of the 238 windows reached; the other 55 were not checked by any draw. With ``--region 0 0 334.7 66.9`` it
  lists them by (column, row) of about 9.8 x 9.6 um from the south-west corner: the whole west and east margin columns
  (0 and 33), and (5, 3) to (5, 6), (6, 6), (7, 5), (7, 6), (8, 3) to (8, 6), (9, 0), (10, 0), (12, 5), (19, 0),
  (19, 3) to (19, 6), (20, 3) to (20, 6), (22, 2) to (22, 6), (24, 0) to (24, 2), (26, 2), (27, 1), (28, 0), (28, 2),
  (28, 5), (28, 6), (30, 0) to (30, 2) and (30, 6). Most of the inner ones lie over the macros, whose GDS is empty.
  Whether the draws can reach the margin columns at all was not found out.
- The tree stage's shift repair does not time the gated registers, so it leaves their shift paths to the ECO stage.
