Release 1.3 runs
================

Release 1.3 mends four faults of release 1.2 in one new layout from RTL, in release 1.0's outline, pins and macro
places. Three are in the RTL (counter 2 and the two crossings into the rx domains in a core reset) and one in the
shift-mode constraints. This record gives each fault's cause and fix, then the runs: a first run in the working
build, the record run in a fresh clone, and the release run in another fresh clone.

Fault 1: counter 2 counts lost frames modulo 256
------------------------------------------------

The receiver counted its dropped and truncated frames in an 8-bit register and sent the count to the core only in
the tag of the next frame that it wrote. The core added the difference between two tags, so a stall that lost 256 or
more frames between two written frames lost a multiple of 256. The extra bench's new run ``test=lost_stall`` (tap 0
alone, ``out_ready`` low for 1,330,000 core cycles after two frames) read, on release 1.2's RTL::

    [1221867.3 ns] lost stall: the bench counts 316 lost frames
    [1221879.8 ns] lost stall: counter 2 of tap 0 reads 60
    BENCH FAIL at 1221879.808 ns: lost stall: counter 2 of tap 0 reads 60, expected 316

Fix (``0a17f27``): the receiver keeps the count as a 4-bit Gray register that steps in the cycle of the drop and
crosses to the core through ``sync_cell``, as the block counts do. The core adds every step to counter 2 as it
arrives, one step per tap and cycle. A drop comes at most once a frame, so no number of losses between two written
frames is missed. Tag bits 48:41 are now zero. On the mended RTL the run reads::

    [1221879.8 ns] lost stall: counter 2 of tap 0 reads 316
    BENCH PASS

Fault 2: drops before a tap reset are never counted
---------------------------------------------------

With the count carried only by tags, a tap reset that cleared the receiver's count lost every drop that no tag had
carried yet. The core counted only the frame that it had open. The new run ``test=lost_reset`` (``out_ready`` low for
51,600 core cycles, then a tap 0 reset of 10 ``rx_clk0`` cycles in the ``clk_half`` cycle in which ``out_ready``
rises) read, on release 1.2's RTL::

    [91961.3 ns] lost reset: the bench counts 12 lost frames and 0 cut by the reset, and accepts 12 to 13
    [91973.9 ns] lost reset: counter 2 of tap 0 reads 1

Fix (``0a17f27``): the same continuous count, with an order between the count and the reset status. The receiver's
flops clear one ``rx_clk`` cycle after its synchronized reset falls. In the core the reset status reaches the lost
count's step two core cycles after the count does (three registers after the reset's ``sync_cell`` against one
after the count's), so the last steps before the reset are counted and the clear is not. On the mended RTL::

    [91973.9 ns] lost reset: counter 2 of tap 0 reads 13
    BENCH PASS

The 13 is the 12 frames lost in the stall and the open frame that the tap reset discards. That open frame is the one
the receiver truncated, so it is counted twice, once as truncated and once as discarded. This is what the
specification's rule for counter 2 says when read word for word, and the run accepts 12 or 13. A user may expect 12.

Fault 3: a core reset breaks the two crossings into the rx domains
-------------------------------------------------------------------

In a core reset the tap reader loaded the synchronized written count into its read count in one cycle. With seven
blocks unread, a read count of 1 (Gray 0001) jumped to 7 (Gray 0100), two bits at once, and a receiver that sampled
bit 0 new and bit 2 old read 0 and so a full buffer. Going through every 4-bit state gives 44 such combinations, all
with 5 to 7 unread blocks. The register file, in the same reset, cleared the configuration request and loaded the
reset word while a receiver's synchronized request could still be high with its acknowledge low, so the receiver
could load a mixed copy.

Fix (``0a17f27``): in a core reset the read count steps one Gray count a cycle up to the written count, and goes on
after the reset until the two meet, with the tap left out of the round robin until then. A core reset now only marks
every tap's configuration pending. The request falls only on the synchronized acknowledge, the word changes only at a
load, and a load waits for the end of the reset. Neither case can be shown in a two-state simulation. They were
checked by reading the RTL, and the sign-off's crossing check passed on the mended layout with the crossing reasons
updated (the lost count added to the synchronizer list).

Fault 4: the shift-mode constraints left the gated registers untimed
----------------------------------------------------------------------

The shift-mode SDC held ``scan_en`` at 1 by case analysis. That port is also the test enable of every clock gate, and
OpenSTA passes no clock edge through an ICG whose SE is constant, so the flow's shift sessions, the hand-off SDC and
the timing models left every register behind a clock gate untimed. The ECO stage and the CI check had their own
workarounds. Fix (``f917877``, ``3724e00``): the SDC holds the scan flops' SE pins, found by query, and leaves the port
free, and both workarounds are gone. On release 1.3's first routed layout the flow's timing report reads::

    shift ss ... timed endpoints 6388      (release 1.2's shift SDC, scan_en held)
    shift ss ... timed endpoints 14001     (release 1.3's shift SDC)
    func ss  ... timed endpoints 20541

The sign-off lists the same 14,001 and 20,541 endpoints as timed at SS. ``make sdc-check`` now also compares each
mode's and corner's count of timed endpoints in the flow's session and in the stand-alone session with the sign-off's
list (``56ef5db``, ``eb7933d``), and fails when they differ or when the sign-off's list can't be read.

With the gates' SE now timed from ``scan_en``, the tree stage's shift repair reaches the gated registers (it found
100 endpoints with hold misses, down to -96.2 ps at SS, and inserted 146 hold buffers), and the ECO stage's shift pass
found a new setup path. The gates of the tap buffers' write clocks check SE against their rx clock, and after routing
``scan_en`` reached them late::

    Before the ECO (shift mode)
      ss  setup WNS   -140.6 ps   hold WNS     13.9 ps
    ... 5 instances resized (threshold voltage)
    After the ECO (shift mode)
      ss  setup WNS     36.6 ps   hold WNS     33.5 ps

First run
---------

The first run was ``make eco`` in the working build at 8 threads, from synthesis, while the constraint change was
being written. Its tree stage's shift pass read the new shift SDC, but its stamp held the old file's hash, so the
working build was not used for the record. Its routed databases (5_cts, 5_1_grt, 5_2_route, 6_final) are byte for
byte those of the record run. A sign-off run of its timing, logic and layout checks (without bench, power, IR, DRC
and LVS) passed 16 of 16, with setup +36.7 ps and hold +8.5 ps, and the own clock tree check passed at SS, TT and FF.

Record run
----------

``make signoff SIGNOFF_RECORD=--record`` was run in a fresh clone of ``be63ef3`` beside the locked limits, with an
empty build folder, at 8 threads. It built every stage in about 85 minutes, with the CI run and other checks beside
it. The tree stage and the router read::

    Clock tree: 10 memory clock gates sized to ICGx5_ASAP7_75t_L
    Clock tree: 5 pad buffers on clk_half
    [INFO RSZ-0032] Inserted 2246 hold buffers.
    [INFO RSZ-0046] Found 100 endpoints with hold violations.     (shift mode, gated registers now timed)
    [INFO RSZ-0032] Inserted 146 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage's functional pass found a slew slack of 0.7% of the limit, inserted one buffer and routed two nets
again. Its shift pass resized five cells on the ``scan_en`` paths to the write gates (setup -140.6 to +36.6 ps at SS),
inserted one hold buffer and routed 12 nets again. Both routes ended with no violation. Between the routed database
and the ECO's, two nets are new and 131 others changed, 49 of them clock nets, 47 with the double-spacing rule, which
they kept::

    routed_nets_diff: 2 new, 0 removed, 131 changed of 52475 nets; 49 changed clock nets, 47 with a non-default rule

The sign-off and every own check passed::

    figures: bench_line_gbps=2.6003 synth_cells=50682 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7305.8 wire_length_um=3.1664e+05 power_mw=30.444 period_ns=0.88889 setup_slack_ns=0.03666 hold_slack_ns=0.008478 timed_endpoints=34542 exceptions=16 excepted_endpoints=19274 max_delays_ns=5.8889
    SIGNOFF PASS pcs_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_tree: clk_core  5738 sinks  insertion  322.9 ps (mean  289.5, least  251.8)  skew  71.1 ps  slew  52.2 ps  PASS
    hold_share: 3.45% (limit under 8.0%)
    vt_share: SLVT 1.3% of 52290 cells (limit 28.0%)
    route_markers: 614 markers in all, 0 on a net with a non-default rule or a supply
    signoff: sign-off and own checks passed

Its routed databases (5_cts to 6_final) are byte for byte those of the first run. The worst setup is now in shift mode,
from ``scan_en`` to a tap buffer write gate's SE (+36.7 ps at SS), and the functional mode has +52.5 ps. Hold is +8.5 ps
at FF in both modes. The run renewed runs/signoff.csv (``9f101e3``).

In the same clone, ``make handoff`` then built the hand-off folder (19 files and SHA256SUMS), and ``make sdc-check``
passed at every mode and corner, with the endpoint counts equal::

    sdc-check: PASS shift_ss timed endpoints: sign-off 14001, flow 14001, stand-alone 14001
    sdc-check: PASS func_ss timed endpoints: sign-off 20541, flow 20541, stand-alone 20541

Release run
-----------

The release run's clone was made at ``eb7933d`` beside the locked limits, with an empty build folder, and built every
stage with ``make eco views`` at 8 threads. While its ECO stage ran, the record was committed, and the clone was
brought to ``d3b8cc4``, which differs from ``eb7933d`` only in runs/signoff.csv and the stand-alone SDC check, neither
of which a stage reads. ``make signoff SIGNOFF_RECORD=--release`` then rebuilt nothing and ran the sign-off and the own
checks. Its routed and ECO databases are byte for byte those of the record run (5_cts to 7_eco compared with
``cmp``), and its GDS differs only in 1,578 bytes of the stream's date records. It read::

    figures: bench_line_gbps=2.6003 synth_cells=50682 die_area_um2=22418 core_area_um2=19822 cell_area_um2=7305.8 wire_length_um=3.1664e+05 power_mw=30.444 period_ns=0.88889 setup_slack_ns=0.03666 hold_slack_ns=0.008478 timed_endpoints=34542 exceptions=16 excepted_endpoints=19274 max_delays_ns=5.8889
    SIGNOFF PASS pcs_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: sign-off and own checks passed

This run is release 1.3's sign-off. The own checks' figures are those of the record run above. ``make handoff`` in the
same clone then built the hand-off folder, and every stand-alone SDC gave the flow's slacks, constraints and the
sign-off's timed endpoints::

    sdc-check: every stand-alone SDC gave the flow's slacks and constraints, and the sign-off's timed endpoints
    handoff: 19 files and SHA256SUMS in build/pcs_monitor/handoff

Not done
--------

- Neither core reset case of fault 3 was simulated, since a two-state simulation cannot show a mixed sample. The fix
  was checked by reading the RTL and by the sign-off's crossing check, which judges the structure only.
- A truncated frame that is still open in the core at a tap reset counts twice in counter 2 (13 for 12 lost frames in
  ``test=lost_reset``), as the specification's rule reads. The bench accepts 12 or 13.
- ``test=lost_stall`` and ``test=lost_reset`` run in the extra bench, which the sign-off's coverage and mutant checks
  run but its bench check does not. The locked testbench is unchanged.
- The control mutant draw has one survivor (19 of 20) that no test can catch (verification plan). The ``--seed 2`` and
  ``--seed 3`` draws were not run on release 1.3's RTL.
- ``scan_en`` reaches the clock gates through a chain of repair buffers. The shift setup from ``scan_en`` to the write
  gates' SE is the block's worst setup (+36.7 ps at SS). A buffer tree for ``scan_en`` was not tried.
- The ECO's routing rewrote 131 nets that it did not touch, and the router's own check finds 614 markers, none on a
  net with a non-default rule or a supply. Neither was traced further.
- DRC: the sign-off's own draw and six more (``--seed 2`` to ``--seed 7``, each ``--only drc`` with its own
  ``--out``) passed on the record run's GDS. ``scripts/drc_windows.py`` counts 162 of the 238 windows reached, so 76
  were not checked by any draw. Release 1.2's eleven draws reached 183 on its own layout.
