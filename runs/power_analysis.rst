Power analysis of release 1.1
=============================

Release 1.1 reads 52.7 mW on the workload in its sign-off run. This record splits that figure by unit and by kind,
measures how often each memory and the decoder are used, and sets out what each clock gate of release 1.2 should
save.

Method
------

``make power-split`` runs ``flow/power_split.tcl`` in OpenROAD's timer on release 1.1's layout
(``build/capture_filter/8_eco.odb``, from the release 1.1 build), with the typical Liberty, the typical parasitics
and the workload activity that the release 1.1 sign-off run wrote (its ``parasitics/TT.spef`` and
``activity/activity.tcl``). The activity is the toggle rate and duty of every pin in the ``test=workload`` run, so
gated clock nets carry their real edge rates. Each cell's power comes from the timer's power calculation, and cells
are sorted by their top-level instance and by kind:

- memory clock pins: the edge rate at each clock pin times the view's energy per edge (1.345 pJ);
- the rest of each memory's power;
- clock tree: clock buffers, clock gates and every cell that drives a clock net;
- registers: flip-flops and latches, their clock pins included;
- logic: every other cell.

The memory views charge 1.345 pJ on every edge of every clock pin, whatever the enables. The figures below, and every
saving planned from them, are as these views model it. A memory that gated its own clock internally would show less
clock power, so the savings from gating the memory clocks would be smaller on a real memory. The memories have only
typical views, so all their figures are estimates.

The sign-off adds the specification's fixed memory figure for IR analysis (3 mW for each 256 x 64 and 1.5 mW for each
64 x 64, 18 mW in all) to the cell power. The cells here add up to 34.70 mW, and 34.70 + 18 = 52.7 mW, the sign-off's
figure. The target of 40 mW therefore leaves 22.0 mW for the cells.

Split
-----

The tool's table (mW), trimmed to the units above 0.1 mW::

    unit                      macro_clock  macro_other   clock_tree    registers        logic      total
    g_tap[*]                       13.854        0.516        0.000        0.188        0.073     14.630
    g_store[*]                      6.052        0.261        0.000        0.000        0.000      6.314
    clock tree                      0.000        0.000        5.850        0.000        0.000      5.850
    u_chien_search                  0.000        0.000        0.000        1.247        0.246      1.493
    u_syndrome_unit                 0.000        0.000        0.000        1.116        0.058      1.175
    u_tap_reader                    0.000        0.000        0.000        1.062        0.074      1.137
    u_capture_ring                  0.000        0.258        0.000        0.438        0.014      0.710
    u_register_file                 0.000        0.000        0.000        0.700        0.001      0.701
    u_key_equation                  0.000        0.000        0.000        0.520        0.019      0.539
    u_host_interface                0.000        0.000        0.000        0.441        0.015      0.456
    top level repair                0.000        0.000        0.000        0.001        0.453      0.454
    u_payload_packer                0.000        0.000        0.000        0.371        0.071      0.442
    u_descrambler                   0.000        0.000        0.000        0.285        0.026      0.311
    u_tap_counters                  0.000        0.000        0.000        0.237        0.004      0.240
    u_decoder_control               0.000        0.000        0.000        0.116        0.001      0.117
    u_block_decoder                 0.000        0.000        0.000        0.099        0.008      0.107
    all                            19.906        1.035        5.850        6.842        1.068     34.702

The memory clock pins take 19.9 mW, 57% of the cell power. Each tap buffer's read clock and each store clock run at
2.25 edges/ns and draw 3.03 mW, and each tap buffer's write clock at 0.325 edges/ns draws 0.44 mW. The capture RAMs,
gated since release 1.0, draw nothing at their clock pins on this workload, which never captures. The clock tree takes
5.9 mW and the registers 6.8 mW, of which the pass engine, the syndrome unit and the tap reader take half. The
combinational logic takes only 1.1 mW.

Duties
------

The duty is the share of the workload's time in which the enable is high, from the same activity::

    g_store[0].u_store.u_macro/ce_in                             duty 0.1100  toggles 0.08044/ns
    g_store[0].u_store.u_macro/we_in                             duty 0.0370  toggles 0.0473/ns
    g_tap[0].u_tap_buffer.u_macro/ren_in                         duty 0.0280  toggles 0.008483/ns
    g_tap[0].u_tap_buffer.u_macro/wen_in                         duty 0.7640  toggles 0.0004313/ns
    u_chien_search.active$_SDFFE_PN0P_/QN                        duty 0.7580  toggles 0.005176/ns
    u_key_equation.state[0]$_DFF_P_/QN                           duty 0.0140  toggles 0.003487/ns

Every tap and both stores read alike. Synthesis encodes the key equation's state one-hot, so ``state[0]`` is the IDLE
bit, and the key equation runs 1.4% of the time. The pass engine is active 24.2% of the time (its ``QN`` is low for
that share). Of the 6,566 registers, 1,024 (15.6%) sit behind a clock gate, the counter banks and the capture ring.

Plan
----

Each saving is the power at the clock pins, or of the registers and their leaf buffers, times the share of cycles that
the gate will block.

=========================  ===============================  ============  ===============
Measure                    Power now                        Gate open     Saving (mW)
=========================  ===============================  ============  ===============
Tap buffer read clocks     4 x 3.03 mW                      2.8%          11.8
Tap buffer write clocks    4 x 0.44 mW                      76%           0.4
Store clocks               2 x 3.03 mW                      11%           5.4
Key equation cells         0.52 mW registers                under 5%      0.5
Pass engine                1.25 mW registers                about 30%     0.9
Syndrome banks             1.12 mW registers                under 15%     0.9
Configuration registers    0.70 mW registers, in part       under 1%      up to 0.6
Leaf buffers behind gates  share of 5.85 mW                                about 0.8
=========================  ===============================  ============  ===============

The memory gates alone should bring the cells from 34.7 to 17.1 mW, and the sign-off figure to 35.1 mW. The register
gates should take off another 3 to 4 mW, to about 32 mW, against the target of 40 mW. The new clock gates add a few
microwatts each.
