Release 1.1
===========

Release 1.1 is release 1.0's layout with the capture error filter added by the ECO stage (run record "Capture error
filter ECO"). Its sign-off configuration is signoff/pcs_monitor_capture_filter.toml.

How it was run
--------------

The sign-off command refuses ``--record`` and ``--release`` in one run, so the record and the release were two runs,
both at 8 threads in the flow:

1. The record: in the working tree, after ``make capture-filter-gds`` had built the ECO from release 1.0's layout,
   ``signoff run signoff/pcs_monitor_capture_filter.toml -j 6 --record`` read ``SIGNOFF PASS
   pcs_monitor-capture_filter: 29 passed`` and added the configuration's 14 figures to runs/signoff.csv, committed as
   ``23519f1``.
2. The release: a clone beside the locked limits, made with an empty build folder at ``857b632``, where ``make eco
   views`` built release 1.0 from synthesis to its views in 60 minutes. The clone was then brought to ``23519f1``,
   which changed no input of those stages (their content stamps held), and ``make signoff SIGNOFF_RECORD=--release``
   ran from 21:58 to 22:57 UTC on 2026-12-22. It judged release 1.0's layout again, built the patched copy, its
   synthesis and the ECO, and judged the ECO layout. ``make eco-handoff`` then built the hand-off folder.

The release run printed::

    SIGNOFF PASS pcs_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off and own checks passed
    PASS  frozen       7 of 7 items passed, 169 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_gbps=2.6003 synth_cells=50918 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7168.1
      wire_length_um=3.0925e+05 power_mw=52.709 period_ns=0.88889 setup_slack_ns=0.059139 hold_slack_ns=0.006281 ...
    SIGNOFF PASS pcs_monitor-capture_filter: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco-signoff: sign-off and own checks passed

The ECO stage in the clone made the same layout as in the working tree: the same 18 cells, the same marker counts in
the router (195, 33, 23 and 0), and every figure of the record within its bounds (16 of 16), with setup and hold
equal to the picosecond.

Figures
-------

=================================  ======================  ======================
Figure                             Release 1.0             Release 1.1
=================================  ======================  ======================
Setup WNS, SS                      +59.1 ps                +59.1 ps
Hold WNS, FF                       +6.0 ps                 +6.3 ps
Cells added, moved, resized                                18, 0, 0
Nets rerouted                                              85
Placed cells                       51,096                  51,114
Standard-cell area                 7,166.1 um2             7,168.1 um2
Wire length                        308,908 um              309,253 um
Power on the workload              52.70 mW                52.71 mW
IR drop, VDD and VSS               2.13%, 2.17%            2.13%, 2.17%
clk_core skew and insertion, SS    41.4 ps, 303.2 ps       41.4 ps, 303.2 ps
clk_core - clk_half match, SS      +1.8 ps                 -0.8 ps
Hold-buffer share                  1.88% (1,321)           1.88% (1,321)
Scan chains                        818 and 819 flops       chain 1 has 820
=================================  ======================  ======================

DRC draws
---------

The KLayout deck runs on 48 of the die's 238 windows a draw. On the ECO's GDS the sign-off's own draw and the draws
``--seed 2`` to ``--seed 10`` all passed, each with its own ``--out`` (``build/signoff/eco_drc_seedN``). They ran on the
working tree's ECO layout, whose figures equal the release run's. ``scripts/drc_windows.py`` places each window file
that a draw wrote on the 34 x 7 grid: the ten draws reached 179 of the 238 windows. The draws to ``--seed 6`` left one
of the six windows over the new cells unchecked, which is why four more draws were run; ``--seed 10`` reached it.
59 windows, none over the new cells, were not checked by any draw.

Hand-off
--------

``make eco-handoff`` in the clone built the 19 files of the hand-off folder and their checksums from the ECO layout, in
``build/capture_filter/handoff_build/handoff``. Each mode's stand-alone SDC, read alone with the layout, its parasitics
and one corner's Liberty, read the flow's setup, total negative and hold slack within 0.05 ps at every corner, and the
same constraints as the flow's session (24 of 24 ``sdc-check`` lines PASS)::

    sdc-check: PASS func_ss setup WNS: flow 59.1 ps, stand-alone 59.139 ps, difference +0.039 ps
    sdc-check: PASS func_ss hold WNS: flow 25.6 ps, stand-alone 25.600 ps, difference +0.000 ps
    sdc-check: PASS func_ss constraints: the same 736 commands as in the flow's session
    handoff: 19 files and SHA256SUMS in build/capture_filter/handoff_build/handoff

Not run
-------

- No fresh clone went from an empty build folder to the release in one ``make signoff`` at ``23519f1``; the clone
  built release 1.0 at ``857b632`` first, as above.
- Two extra mutant draws (``--seed 2`` and ``--seed 3``) were run after the release run, on the working tree's patched
  copy. They met the bars and left eight survivors, listed in the verification plan.
