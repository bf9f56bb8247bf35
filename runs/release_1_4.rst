Release 1.4 runs
================

Release 1.4 mends two faults of release 1.3 in one new layout from RTL, in release 1.0's die, pins and macro places:
a frame counted twice in counter 2, and the gap flag on a frame that follows another without a break when the
enable bit is cleared and set between their headers. This record gives each fault's cause and fix, the tests that
show them, the ECO stage's stops on the first layout, and the flow changes that followed.

Fault: a truncated open frame counts twice at a tap reset
---------------------------------------------------------

The core added one to counter 2 for the open frame that a tap reset discarded, whether or not the receiver had
already counted that frame as truncated. The receiver counts a truncation at the data block that finds the buffer
full, but the core keeps the truncated frame open until it reads the start of a later written frame, so a tap reset
before that start found the frame still open and counted it again. The extra bench's ``test=lost_reset`` (tap 0
alone, ``out_ready`` low for 51,600 core cycles, then a tap 0 reset of 10 ``rx_clk0`` cycles) read on release 1.3's
RTL, once the run required exactly the number of lost frames (``3cb1d5f``)::

    [91961.3 ns] lost reset: the bench counts 12 lost frames and 0 cut by the reset, and expects 12
    [91973.9 ns] lost reset: counter 2 of tap 0 reads 13
    BENCH FAIL at 91973.889 ns: lost reset: counter 2 of tap 0 reads 13, expected 12

Fix (``77b070a``): the receiver also passes a 2-bit Gray count of the frames that it truncated, each bit through its
own ``sync_cell``. A truncation is always of the receiver's newest frame. The tap reader takes a step of that count
as a truncation of its open frame while the receiver has written at most 17 blocks of that frame, and otherwise
counts it ahead. Of the frames that the receiver has started and the core has not opened, all but the newest are
truncated, since no whole frame fits in the 8-block buffer, so the next frame that the core opens after a step
counted ahead is a truncated one. At a tap reset the core waits three core cycles, so that a truncation just before
the reset is in, and then counts the open frame only if the receiver did not truncate it. The synthesized tap reader
grew from 4,833 to 5,259 cells. On the mended RTL::

    [91973.9 ns] lost reset: counter 2 of tap 0 reads 12
    BENCH PASS

Fault: an enable cleared and set between two headers marks a frame
-------------------------------------------------------------------

The receiver set its break in the cycle in which the configuration copy loaded an enable bit that was set over one
that was clear, at whatever point of a frame the load landed, while the enable's effect on writing is taken at the
frame decision. A clear and set between two headers at which the tap was enabled therefore marked the frame whose data
block 1 came next: frame N when the load landed between its header and its data block 1, and frame N + 1 when it
landed later. Both frames are written whole, and the marked one left with the gap flag. The extra bench's new run
``test=enable_toggle`` read on the receiver of ``77b070a``::

    [22839.7 ns] enable toggle, one reload 0 core cycles after the header: tap 0 frame 6, writes from symbol 36, copy loaded by symbol 64
    BENCH FAIL at 26614.670 ns: tap 0 frame 6 block 0: gap flag 1, expected 0
    BENCH FAIL at 41581.783 ns: tap 0 frame 10 block 0: gap flag 1, expected 0
    ...
    BENCH FAIL at 92070.678 ns: tap 2 frame 23 block 0: gap flag 1, expected 0
    BENCH FAIL: 7 errors

Fix (``d5a9c8e``): the receiver sets its break at a frame decision that reaches or keeps lock with the copy disabled,
as it does on reaching lock, and data block 1 of the next written frame takes it and clears it. The load of the copy
sets nothing. On the mended RTL every placement leaves both frames clean, and the frame after one or two skipped
headers carries the gap flag::

    [109048.5 ns] enable toggle, tap 0 disabled across one header: frames 26 and 28 delivered, gap flags 0 and 1
    [126783.6 ns] enable toggle, tap 3 disabled across two headers: frames 29 and 32 delivered, gap flags 0 and 1
    [143684.1 ns] enable toggle: counters checked, 9044 blocks delivered
    BENCH PASS

The cases across skipped headers pass on both receivers, so they keep the gap flag of a real skip covered but do not
tell the two apart. The bench sees a load only through STATUS bit 8, so it places each write by its start (0, 60,
1,000 and 3,000 core cycles after the header decision, two rx cycles after the header's last pair) and fails the run
if a load is seen only after frame N + 1 starts. A load within a few rx cycles of a header, a clear and set on a tap
whose frame N is truncated or lost, and a toggle together with a lock or unlock are not run. The tap receiver unit
bench, which disables the tap for the headers of three frames, passed on the mended receiver.

Tests
-----

Four runs were added or changed in the extra bench, and the arrival path unit bench was brought up to the tap
reader's ports of release 1.3, which it had not been, so it did not build.

=================== ===================================================== ======================= =======================
Run                 Case                                                  Release 1.3's RTL       Release 1.4's RTL
=================== ===================================================== ======================= =======================
test=lost_reset     truncated open frame, then a tap reset                FAIL, counter 2 13      PASS, 12
test=open_reset     three resets of a frame open and not truncated        PASS, 1, 2 and 3        PASS, 1, 2 and 3
test=truncate_reset the reset at 18 positions around the truncation       FAIL at 10 positions    PASS, 1 (16 times), 2, 3
arrival_path_tb     unopened truncated frame, then a reset (tap 2)        did not build           PASS, 3 of 3
arrival_path_tb     whole open frame, later frame truncated (tap 0)       did not build           PASS, 2 of 2
test=enable_toggle  enable cleared and set between headers, 7 placements  FAIL 7 of 7 at 77b070a  PASS, 7 of 7
=================== ===================================================== ======================= =======================

Three changed copies of the tap reader, run on the arrival path unit bench and never committed, were caught: one
that counted a truncated open frame again at the reset and one that dropped the truncation counted ahead (both read
4 for 3 at tap 2), and one that took every truncation as the open frame's (1 for 2 at tap 0). No run from the
block's ports reaches a truncation of a frame that the core has not opened, because the core stops reading a tap only
on a full ring, with data blocks 1 to 6 of its open frame read. On release 1.3's RTL, ``test=truncate_reset`` read one
more than expected from the position of the room check on (offset 0 rx cycles) to the last, and the expected count
before it, so its positions straddle the check::

    [869341.1 ns] truncate reset:  7    -1   6   958  1   1
    [869341.1 ns] truncate reset:  8     0   6   960  1   2
    [869341.1 ns] truncate reset: 17   820   8   168  3   4
    BENCH FAIL: 10 errors

A tap reader that waited one cycle instead of three after the reset also passes ``test=truncate_reset``, because in simulation the reset status and the truncated frames
count cross in synchronizers of the same depth.

The locked bench passed 20 of 20 on the mended RTL (``signoff --only bench``), and every extra bench run passed.

First run
---------

A fresh clone of ``77b070a`` beside the locked limits ran ``make eco views`` with an empty build folder at 8 threads,
beside a second clone doing the same. Synthesis gave the tap reader 5,259 cells (4,833 in release 1.3). The tree stage
inserted 2,389 hold buffers, global routing had no overflow, and detailed routing ended with no violation::

    After global route repair:  ss  setup WNS   36.6 ps   hold WNS   36.2 ps
                                ff  setup WNS  287.6 ps   hold WNS   15.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    Design area 11255 um^2 57% utilization.

The ECO stage's functional pass then read, on the final layout::

    Before the ECO (func mode)
      ss  setup WNS     47.6 ps   hold WNS     35.2 ps
      ff  setup WNS    303.8 ps   hold WNS      3.4 ps
    ECO: 33 pins over their slew limit, worst slew slack -4.1% of the limit
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 4 nets to route again

The new cells lie at (71.0, 61.3) and (208.3, 53.5) um. The router checks the whole block again in an ECO, and its
first iteration found 162 markers, as release 1.3's ECO found 216. In its third iteration it stopped on a pin that no
new cell is near, on the scan enable net ``net803``::

    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0199]   Number of violations = 152.
    [ERROR DRT-1231] Pin g_tap\[2\].u_receiver.buffer_write_data\[0\]$_DFFE_PP_/SE does not have access point

Both clones stopped the same way. ``e41a012`` made the stage destroy that pin's net and route again in the same
session. The second route started from the aborted route's state and did not converge::

    ECO: net803 routes again, since its pin g_tap\[2\].u_receiver.buffer_write_data\[0\]$_DFFE_PP_/SE had no access point
    [INFO DRT-0199]   Number of violations = 16617.
    [INFO DRT-0199]   Number of violations = 2479.
    [INFO DRT-0199]   Number of violations = 1622.
    [INFO DRT-0199]   Number of violations = 251.
    [INFO DRT-0199]   Number of violations = 152.     (the same count in every later iteration, up to the 64th)

All 152 were metal spacing between clock nets and the supply rails, or between a clock net and a signal net, on M1
and M2. The functional pass ended with setup +49.1 ps and hold +7.0 ps. The shift pass read -210.3 ps of setup at SS
on that layout and stopped on the same pin. The run was stopped there, with no sign-off run.

A trial in a separate build folder ran the functional pass from the final layout with ``net803`` added to the nets
whose wires are destroyed before the first route. It routed clean::

    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 0.
    After the ECO (func mode)
      ss  setup WNS     47.7 ps   hold WNS     34.6 ps
      ff  setup WNS    304.0 ps   hold WNS      6.0 ps

So ``d54029c`` replaced the in-session retry: on DRT-1231 the stage lists the pin's net and exits with code 3, and
make runs the pass again from its input with that net's wires destroyed too, at most three more times.

CI
--

``.ci/run`` in a fresh clone of ``14a98c0`` with an empty HOME passed the reference model, the four-state reset
simulation, the trigger bound check, the sign-off's lock, design, bench (20 of 20), coverage and mutant checks, and
the flow's checks at global placement in both modes. The floorplan check then failed::

    FAIL g_tap\[2\].u_tap_buffer.u_macro (R0): pins face west, away from their logic

The mean x of the standard cells on the tap 2 buffer's pins is 285.3 um, against the macro's middle at 283.1 um and
a tie band of 2.09 um (a quarter of its width). In release 1.3's global placement it was 281.7 um. The tap reader
holds its cells west of the buffer (mean 279.4 um), but the receiver's cells moved east, from a mean of 286.7 um to
293.1 um, past the buffer's east edge at 287.3 um. The taps region keeps release 1.0's width while the tap reader grew
by 426 cells. After detailed placement the mean is 284.9 um, inside the band, but CI judges the global placement.
``make early-place`` passed in the same clone. No placement change was tried.

Second ECO run
--------------

The first run's clone, brought to ``d54029c``, ran ``make eco views`` again from its final layout. The functional
pass stopped with DRT-1231 on the same pin, as expected, listed ``net803``, and ran again from its input. The second
attempt routed clean, as the trial did::

    ECO: route again from the input, with net net803 of pin g_tap\[2\].u_receiver.buffer_write_data\[0\]$_DFFE_PP_/SE destroyed too
    ECO: 5 nets to route again
    [INFO DRT-0199]   Number of violations = 167.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0199]   Number of violations = 0.
    After the ECO (func mode)
      ss  setup WNS     47.7 ps   hold WNS     34.6 ps
      ff  setup WNS    304.0 ps   hold WNS      6.0 ps

The shift pass then read its worst setup from ``scan_en`` to a tap buffer write gate's SE, as in release 1.3 but
further off (-140.6 ps there), and its timing repair stopped on a net of the ``scan_en`` tree that neither pass had
changed::

    Before the ECO (shift mode)
      ss  setup WNS   -231.5 ps   hold WNS     33.3 ps
      ff  setup WNS    819.7 ps   hold WNS      6.0 ps
    ... | -231.486 | -231.5 | -259.5 | 2 | g_tap\[3\].u_tap_buffer.u_write_clock_gate.u_cell/SE
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire864/Y' and net 'net863' at grid (45315, 31065): found route to 1 pins, expected 26

``net863`` drives 26 SE pins and has its wires and 65 route guides in the functional pass's output. A trial of the
shift pass with placement parasitics for the repair ran, but its repair found no setup violation (it does not see
the routed ``scan_en`` wires), so it was stopped. The stage therefore does not complete on release 1.4's layout, and
no sign-off run was made.

Third run: scan_en tree and fences
----------------------------------

The shift pass's setup miss came from the ``scan_en`` net. Global placement's timing repair had buffered it along
its Steiner tree, which on this strip is one chain: 220 buffers, 37 in series, from the west edge to the east end.
On the functional pass's routed layout the path from ``scan_en`` to tap 3's write gate read, at SS::

    2000.0 2292.1 v input external delay
    ...    (37 buffers, BUFx24 and BUFx12f, 19 to 36 loads each)
    5097.6        v g_tap[3].u_tap_buffer.u_write_clock_gate.u_cell/SE (ICGx5_ASAP7_75t_L)
    -231.6   slack (VIOLATED)

``8c408db`` takes those buffers out after global placement and builds a tree by location
(flow/scan_enable_tree.tcl): 277 leaf buffers of at most 24 enables, 35 branch buffers and 5 at the top. At detailed
placement the same path took 535 ps from the port, and its slack with ideal clocks was +2261 ps. The shift hold
repair of the tree stage then read +1992.6 ps of shift setup at SS.

The same commit fenced each receiver, with the tap reader's cells on its buffer's pins, to the buffer's span for
global placement. The floorplan check passed, but the global route stage ended at -51.1 ps of setup at SS, TNS
-105.2 ps, on the tap reader's ``row_data`` flops::

    u_tap_reader.current_tap[0]  ->  place3605/Y (34 loads)  ->  u_tap_reader.cell791/Y (NAND2x1, 21.2 fF, 386 ps slew)
    u_tap_reader.row_data[32]$_DFFE_PN_/D   -81.6 (VIOLATED)   (global route parasitics)

The fence had split the row mux: its first gates sat at each buffer, the rest with the tap reader east of the group.
``bbfa90a`` fences the receivers alone and the whole tap reader to the rows above them, across the four spans. A
trial build of that fence on release 1.0's core read at the global route stage::

    Global route stage
      ss  setup WNS      7.9 ps   hold WNS     34.6 ps
      ff  setup WNS    295.0 ps   hold WNS     15.0 ps
    tns max 0.0

The build of ``8c408db`` was routed on (0 violations at the end of detailed routing) and finished. Its final layout
read, with the flow's extraction::

    6_final, shift mode
      ss  setup WNS   2110.4 ps   hold WNS     30.3 ps
      ff  setup WNS   2214.7 ps   hold WNS    -23.0 ps
    Before the ECO (func mode)
      ss  setup WNS    -89.7 ps   hold WNS     30.3 ps
      ff  setup WNS    310.0 ps   hold WNS      4.1 ps
    ECO: 163 pins over their slew limit, worst slew slack -53.8% of the limit

So ``scan_en`` no longer binds in shift mode. The shift hold miss is on the ``rx_clk2`` to ``clk_core`` input of tap 2's
truncated count synchronizer, which the shift pass repairs. The functional pass fixed the slew on 62 nets, after
which its repair found no setup violation, and added one hold buffer. Its ECO route was still running when this
record was written, so neither pass's result on that layout is known.

In CI at ``8c408db`` the floorplan check passed, and the utilization check then failed on the floorplan::

    utilization: 51338 instances, 54.5% of the core (limits 53.5% to 54.5%)
    utilization: FAIL

The mended netlist holds 7,060 um2 of cells after the scan swap, which filled release 1.0's core to just over the
bound. ``bbfa90a`` lets the core reach 3.024 um further east inside the same die (319.464 um), for 54.0%, and keeps
every macro and pin in place. CI at ``bbfa90a`` then stopped at its check of the supply feed points, which the
generator derives from the core's width and which had not been written again. ``b35df10`` wrote them, but for a core
centred in the die, so every point lay 1.5 um west of its own net's strap, on a strap of the other net. CI does not
see that, and the sign-off's IR check does (section "Sign-off from a clean checkout"). ``.ci/run`` in a fresh
clone of ``b35df10`` with an empty HOME passed in 30 minutes, with the floorplan check, the utilization check (54.0%)
and the sign-off's early checks on its global placement.

Fourth run: both mends, routed and judged
-----------------------------------------

Two fresh clones of ``d5a9c8e``, which adds the enable break mend to ``bc16f90``, ran ``make eco views`` beside the
locked limits with empty build folders at 8 threads. Both gave the same databases up to the ECO stage::

    Placement (ideal clocks)            worst slack max 43.83
    Global route stage                  ss  setup WNS     38.9 ps   hold WNS     31.7 ps
                                        ff  setup WNS    318.6 ps   hold WNS      9.5 ps
    [INFO DRT-0199]   Number of violations = 20422.   ...   = 0.   (8 iterations)
    Before the ECO (func mode)          ss  setup WNS     42.5 ps   ff  hold WNS      2.7 ps

The global route had no overflow. The tree stage inserted 2,597 hold buffers, its shift pass 130 and the global route
stage 105.

The functional ECO pass then ended at -7.6 ps of setup at SS. It had judged setup before its slew repair, and that
repair took the HB delay cells, which the stage frees for hold repair, as slew and wire buffers::

    u_chien_search.evaluated_records[2][0]$_DFFE_PP_/QN     96.7   425.7
    load_slew7580/Y (HB1xp67_ASAP7_75t_L)                   121.2   547.1
    wire7579/Y (HB1xp67_ASAP7_75t_L)                        146.5   712.7
    u_chien_search.level2_syndromes[67]$_SDFFE_PP0P_/D             1160.1   -7.6 slack (VIOLATED)

``1cbb8f7`` bars the HB cells from that repair and reads setup again after it. The stage was run again from the
routed layout in the same clones::

    After the ECO (func mode)           ss  setup WNS     41.8 ps   ff  hold WNS      5.1 ps
    Before the ECO (shift mode)         ss  setup WNS   2085.9 ps   ff  hold WNS     -4.3 ps
    After the ECO (shift mode)          ss  setup WNS   2085.8 ps   ff  hold WNS      5.1 ps

One clone then ran ``make signoff SIGNOFF_RECORD=--record`` at ``1cbb8f7`` on that layout. It read ``SIGNOFF FAIL``
with 18 checks passed, among them slack (setup +41.8 ps at SS, hold +5.1 ps at FF), routing, DRC, LVS, electrical,
bench (20 of 20), coverage (99.3% and 98.1%) and mutants (30 of 30, 19 of 20). The record it wrote was not
committed. Eight checks failed on one cause, the scan_en tree's names::

    ERROR rtl   error run: yosys exited with 1: .../layout/final.v:84838: ERROR: Cannot add cell `\scan_enable_1_0'
                because a signal with the same name was already created at .../layout/final.v:19323.7-19323.22!
    FAIL  parasitics  fail SS: 317 of 53965 loaded nets have no or partial parasitics (unrouted or open?):
                scan_enable_1_266, scan_enable_1_265, ...

flow/scan_enable_tree.tcl gave each buffer the name of the net that it drives, so the netlist could not be read
(rtl, structure, crossings, equiv, gatesim, power, ir and goals), and the SPEF reader took the coupling entries of
those nets for pins of the buffers. The scan shift simulation failed to compile for the same reason. ``aa2185f``
names the buffers apart. The second clone's rebuild from global placement at that commit gave the same timing at the
global route stage as before (+38.9 ps, hold +9.5 ps), so the names do not move the placement.

The clock check read two real misses::

    fail port_skew/func/SS/clk_core: 0.044981 ns (at most 0.044444), u_trigger_unit.trigger_out[0]$_SDFF_PN0_/CLK
         at 0.2356, mean 0.2806; 1 of 2 port registers over
    fail slew/func/TT: 60.271 ps (at most 60), u_syndrome_unit.bank[564]$_DFFE_PP_/CLK; 2 of 6641 pins over

``99fee4a`` mends both in the functional ECO pass. A clock buffer whose register pins pass 60 ps at the slow corner
is sized from BUFx12 to BUFx16f, and a register behind an output port with a budget whose clock arrives more than
4% of the period ahead of its clock's mean gets a BUFx4 on its clock pin. On this layout the pass found two clock
buffers (the syndrome bank leaf at 63.8 ps and a Chien search leaf at 63.1 ps, at the slowest corner) and both
trigger_out registers (48.9 and 46.4 ps early). The second clone, rebuilt at ``99fee4a`` from global placement, ran
that pass (setup +41.7 ps at SS, hold +4.7 ps at FF after it), and ``signoff --only clocks,parasitics`` on its
output read::

    PASS  parasitics   3 of 3 items passed, 198 s
    PASS  clocks       31 of 31 items passed, 329 s
    port_skew/func/SS/clk_core: 0.017631 ns (at most 0.044444), u_trigger_unit.trigger_out[0]$_SDFF_PN0_/CLK at 0.2631
    slew/func/TT: 53.182 ps (at most 60), u_chien_search.words[213]$_DFF_P_/CLK; 0 of 6641 pins over

So the names and both clock items are mended. The sign-off's ``clock_skew`` figure for that layout is 95.0 ps,
which its clock check passed, and the specification's 80 ps is judged by the own clock tree check.

The own clock tree check failed on the same layout, and this is the main open item::

    clock_tree: clk_core  5830 sinks  insertion  371.0 ps (mean  300.7, least  250.6)  skew 120.4 ps  slew  77.7 ps  FAIL

In release 1.3 it read 322.9 ps and 71.1 ps. The sinks spread from 250 ps (the host interface's entry registers at the
west end of the decoder, x about 100 um) to 347 ps (syndrome bank registers at x 310 to 326 um) and 371 ps (the
capture and store RAM clock pins). The placement shows the cause. The fences of ``bbfa90a`` hold the receivers and
the tap reader to the four buffer spans, x 238.2 to 303.7 um, but the taps region runs to the core's east edge at
328.6 um. The 25 um east of the spans filled with decoder logic: 2,302 Chien search cells and 1,397 syndrome unit
cells lie at x 300 to 340 um, beyond the taps, away from the rest of their units at x 120 to 238 um. Their clock
gates and leaves stretch across the taps, and the timing repair that this forces is one likely reason why the SLVT
share rose to 24.0% of cells, from 1.3% in release 1.3. The fix belongs in the floorplan, which must give the taps'
fences the whole taps region or keep the decoder's units in their own, and it needs a new run from the floorplan.

One such fence was tried and not committed: the decoder region's units (21,417 cells of 2,895 um2) fenced to x 106.6
to 238.2 um for global placement, in a build seeded with the fourth run's synthesis. Global placement held its
overflow near 0.41 for about 3,000 iterations and then stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

A second trial fenced the Chien search alone (8,446 cells) to the same box. Global placement converged, but its
timing at the end of the stage read ``worst slack max -734.90`` (TNS -135,941 ps), against +33.5 ps in the fourth
run, so the Chien search must stay near the syndrome unit. The syndrome unit's own place, between the decoder and
the taps, is what the next floorplan has to settle.

The own checks on that layout otherwise read: utilization 54.1% of the core, hold buffers 3.90% of standard-cell
area (2,841), SLVT 24.0%, the four-state reset simulation passed, and 670 router markers, none on a net with a
non-default rule or a supply.

Sign-off from a clean checkout
------------------------------

``make signoff`` in a clean checkout of ``2685c73`` ended on four items that the pending list does not hold::

    pcs_monitor:ir:drop/VDD: power.sources: ['M9', 23.42, 13.98] lies on no wire of VDD
    pcs_monitor:ir:drop/VSS: power.sources: ['M9', 48.92, 13.98] lies on no wire of VSS
    pcs_monitor:record:excepted_endpoints: 19562, recorded as 19274 (within 0.02)
    pcs_monitor:record:wire_length_um: 3.6145e+05, recorded as 3.1664e+05 (within 6.33e+03)

The M9 straps start at the core's west edge, which the held outline keeps at x = 9.18 um, so VDD straps stand at
9.93 + 3k um and VSS straps at 11.43 + 3k um. The feed point generator placed the core in the middle of the die, 7.67
um from its west edge, so every point lay 1.5 um west of its net's strap and within 0.01 um of a strap of the other
net. ``f033180`` takes the west edge from the held outline and centres the bumps on the die. The feed points are
again those of release 1.3.

runs/signoff.csv held release 1.3's figures. Release 1.4's netlist and layout differ from them by more than the
record allows: 288 more endpoints under exceptions, and 14% more wire. The wire grew with release 1.4's floorplan,
which fences the taps and leaves decoder cells placed beyond them (section "Fourth run: both mends, routed and
judged"). How much of the growth each change adds was not measured.

Two fresh clones of ``f033180`` ran ``make signoff`` beside the locked limits with empty build folders at 8 threads,
the first with ``SIGNOFF_RECORD=--record``. Both read the fourth run's figures at global route (+38.9 ps at SS and
hold +9.5 ps at FF, no overflow) and before the ECO's functional pass (+42.5 ps and +2.7 ps). In the record run the
functional pass sized two clock leaves to BUFx16f and padded both ``trigger_out`` registers, and ended at +41.7 ps
setup at SS and +4.7 ps hold at FF. The shift pass took shift hold from -4.3 ps to +5.1 ps at FF, with +2029.9 ps of
shift setup. The record run read::

    PASS  ir           2 of 2 items passed, 3073 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pcs_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================== ===================== =========================
Figure                      Release 1.3's record  Record run, ``f033180``
=========================== ===================== =========================
Setup slack (SS)            +36.7 ps              +41.7 ps
Hold slack (FF)             +8.5 ps               +5.1 ps
Static IR drop              VDD 0.88%, VSS 0.89%  VDD 0.89%, VSS 0.89%
Power on the workload       30.44 mW              30.97 mW
Cell area                   7,305.8 um2           7,420.6 um2
Core area                   19,821.8 um2          20,011.2 um2
Synthesized cells           50,682                51,455
Timed endpoints             34,542                35,034
Endpoints under exceptions  19,274                19,562
Signal wire length          316,641 um            361,454 um
=========================== ===================== =========================

The wire length and the endpoint count agree with the figures that the clean checkout's run of ``2685c73`` printed
(3.6145e+05 um and 19562), so the figures repeat from a clean checkout. The record run's figures are committed in runs/signoff.csv.

The second clone ran plain ``make signoff``. The record run's runs/signoff.csv was copied into it while its sign-off
ran, before the record check, which then read::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pcs_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the record run::

    utilization: 51589 instances, 54.1% of the core (limits 53.5% to 54.5%)
    hold_share: 3.91% (limit under 8.0%)
    vt_share: SLVT 24.0% of 53898 cells (limit 28.0%)
    clock_tree: clk_core  5830 sinks  insertion  371.0 ps (mean  300.7, least  250.7)  skew 120.3 ps  slew  77.7 ps  FAIL
    clock_tree: clk_core - clk_half mean insertion +16.9 ps (limit 30 ps)
    scan_shift: PASS
    reset_x: PASS no control output unknown after reset
    route_markers: 670 markers in all, 0 on a net with a non-default rule or a supply

The scan shift simulation, which the scan_en tree's names had kept from compiling in the fourth run, passed through
all 8 chains of 828 flops, so its pending row is removed. The clock tree miss stays pending with this run's figures.

Clock tree mend
---------------

The record run's own clock tree check read, at SS::

    clock_tree: clk_core  5830 sinks  insertion  371.0 ps (mean  300.7, least  250.7)  skew 120.3 ps  slew  77.7 ps  FAIL

A scratch script (not committed) that lists every ``clk_core`` sink with its arrival, place and driving net, run on
that layout with its SS parasitics, showed two groups late and none of them ungated. The syndrome unit's and the
Chien search's registers arrived at 328 ps on average and up to 352 ps. The latest lay east of the tap spans, fed
from leaf buffers 50 to 65 um west of them (``clkbuf_4_12_0_u_syndrome_unit.g_bank\[3\].gated_clock`` at x 259 um
driving bank registers at x 309 to 326 um). The
capture and store RAM clock pins arrived at 367 to 371 ps. Their path showed why::

    u_capture_ring.u_capture_high.u_macro/clk    fakeram_256x64      371.0  (47.7, 22.8)
    clkbuf_1_0__f_u_capture_ring.ram_clock/A     BUFx12_ASAP7_75t_L  329.1  (70.5, 64.0)
    u_capture_ring.u_clock_gate.u_cell/CLK       ICGx2_ASAP7_75t_L   274.2  (70.3, 64.5)
    clkbuf_leaf_0_clk_core/A                     BUFx12_ASAP7_75t_L  205.0  (206.6, 64.5)
    delaybuf_6_clk_core/A                        BUFx12_ASAP7_75t_L  175.8  (186.7, 56.4)
    delaybuf_5_clk_core/A                        BUFx12_ASAP7_75t_L  142.9  (186.7, 48.1)
    delaybuf_7_clk_core/A                        BUFx12_ASAP7_75t_L   96.5  (206.6, 35.6)

The tree builder gives the clock gates a tree of their own and delays each gated branch, and the register tree, to the
delay that it estimates for the deepest gated branch. The tree stage removes only the chain at the register tree's
root (release 1.2, run record "Clock tree with clock gates"), so every gated branch that kept its delay buffers came
out late.

Fences first. The syndrome unit was fenced to the 25 um of the taps region east of the tap spans (x 303.65 to
328.64 um, 1,566 um2 for its 696.6 um2 of cells, so 0.445 against a target density of 0.501). A build from the record
run's synthesis placed every syndrome unit cell there and the Chien search at x 80 to 240 um, with the same worst
slack after detailed placement (+43.78 ps). Its tree, with the tree stage unchanged, was worse::

    clock_tree: clk_core  5830 sinks  insertion  412.5 ps (mean  321.0, least  270.6)  skew 141.8 ps  slew 136.0 ps  FAIL

Every gated unit's registers now arrived 330 to 412 ps, and the ungated ones 270 to 300 ps. The syndrome fence
took the long leaves away, but the delay buffers ahead of the gates remained. Variants of the tree stage were then run
on that placement and judged by the clock tree check with placement parasitics, on the tree before repair (the
first two rows are on the stage's output after repair). The record run's tree stage read 382.4 ps and 108.3 ps
this way against 371.0 ps and 120.3 ps on its routed layout, so at this stage the skew reads about 12 ps low and
the insertion about 11 ps high.

=============================================================== ============== ========= =========
Tree stage on the syndrome-fenced placement                     Insertion (ps) Skew (ps) Mean (ps)
=============================================================== ============== ========= =========
record run's placement and tree stage, for reference            382.4          108.3     314.4
chain at the register root removed (stage of ``f033180``)       412.5          141.8     321.0
tree builder's delay buffers all kept                           408.4          90.9      351.0
every delay buffer removed                                      402.4          131.8     309.5
all removed, the latest gate moved up one level, 6 rounds       338.9          68.3      298.1
all removed, the latest gate moved up one level, 12 rounds      341.2          79.7      291.1
all removed, gates fed from the balancing buffer within 60 um   337.3          76.2      294.3
the same within 100 um, two passes, lockups at their flop       341.7          63.6      305.2
the same, counting the delay added to the other sinks           333.5          55.4      301.5
the same, branches over 40 um buffered by the tree builder      339.0          62.0      304.8
=============================================================== ============== ========= =========

``-balance_levels`` gave the same tree as the stage of ``f033180`` (clk_core mean 321.1 ps after the tree in
both). With every delay buffer removed, the gated branches fell to 280 to 330 ps except the Chien search's (361 to 402
ps), whose gate now shared a leaf with gates that the delay buffers had kept apart. Moving a late gate's clock pin to
the net above its driver loaded the high nets, so each move made another gate late, and twelve rounds ended worse
than six. The stage now measures what each gate needs: its registers' mean less the arrival at its clock pin is
its own delay, and the gate is fed from the clock buffer output, within 100 um, whose arrival plus the wire to the
gate best gives the ungated registers' mean less that delay. The three best by that estimate are tried in turn and
the one that measures best is kept. The first form judged a trial by the gate's own registers only. The counter
banks' gates then took the level-one net of the register tree's west half, and the ungated registers at the west end
arrived 35 ps later (``u_tap_counters.read_data[0]`` at 341.7 ps). Counting twice any rise in the latest arrival
of the other sinks stopped that. In the same table, one lockup latch was the latest sink (337.3 ps): it sits on the
clock net of the flop before it in the chain but was placed at the flop after it, 67 um from its leaf across the
syndrome fence's edge. It is now placed at the flop whose clock it takes.

The Chien search gate, whose tree has four levels under the gate, is now fed from the root net of the register tree,
and the tap buffers' read gates, whose trees are one macro pin, from third-level and leaf nets. Setup at the global route
stage read:

=================================================== ================ ================= =========
Global route stage, SS setup and FF hold            Setup WNS (ps)   Hold WNS (ps)     Overflow
=================================================== ================ ================= =========
fourth run (``f033180`` flow)                       +38.9            +9.5              0
``5a2082d``: fence, fed gates, lockups              +10.0            +15.0             0
``ff3eeea``: counting the other sinks, 6 threads    +35.3            +15.0             0
``26d056d``: branches over 40 um buffered           +29.4            +12.7             0
=================================================== ================ ================= =========

Wire at global route grew from 449,686 um in the fourth run to 470,080 um with the syndrome fence (470,757 um with
``ff3eeea``). The syndrome banks now sit 70 to 210 um east of the key equation that reads them, and the worst slack at
the end of global placement read -491.1 ps (+33.5 ps in the fourth run) before the repair of detailed placement
brought it to +43.8 ps. Which nets carry the extra wire was not traced.

Judged with global-route parasitics
-----------------------------------

The tree stage judges the tree with placement parasitics, which take every clock wire as a straight run on M5. The
same sink listing with global-route parasitics (``estimate_parasitics -global_routing``, clocks on M4 to M7) read the
record run's global route layout at 392.9 ps of insertion and 109.5 ps of skew, against 371.0 ps and 120.3 ps on
its routed layout. So at global route the insertion reads about 22 ps high and the skew about 11 ps low. The build of
``ff3eeea`` read 386.3 ps and 96.9 ps this way, so most of its gain at the tree stage was lost. Its latest sinks were
Chien search registers behind a 73 um branch of the gate's own tree::

    u_chien_search.words\[232\]$_DFF_P_/CLK              SDFHx1_ASAP7_75t_L    386.3  (208.2, 60.8)
    clkbuf_leaf_52_u_chien_search.engine_clock/A         BUFx12_ASAP7_75t_L    324.0  (231.3, 61.0)
    clkbuf_3_5_0_u_chien_search.engine_clock/A           BUFx12_ASAP7_75t_L    222.4  (178.1, 41.0)

``26d056d`` has the tree builder put buffers along every branch longer than 40 um. Built from the same placement at
8 threads, it read:

=========================================== =============== =============== =========== ==========
``clk_core`` at SS                          Insertion (ps)  Skew (ps)       Mean (ps)   Parasitics
=========================================== =============== =============== =========== ==========
record run, fourth run's flow               392.9           109.5           328.8       global route
record run, routed and extracted            371.0           120.3           300.7       SPEF
``ff3eeea``                                 386.3           96.9            315.2       global route
``26d056d``                                 349.1           64.3            318.5       global route
``26d056d``                                 339.0           62.0            304.8       placement
=========================================== =============== =============== =========== ==========

If the routed layout of ``26d056d`` differs from its global route as the record run's did, it will read about 327
ps of insertion and 75 ps of skew, inside the limits with 5 ps to spare on the skew. That is an estimate, and no
layout of ``26d056d`` has been routed. On its global route stage's output, with placement parasitics, ``clk_half`` read
351.1 ps of insertion (mean 314.7 ps, 9.9 ps after ``clk_core``'s), 1.1 ps over the limit; the record run's
``clk_half`` read 27 ps less once routed than at the tree stage. The rx clocks read 7.0 to 48.3 ps of skew and at
most 221.0 ps of insertion.

The same check at TT read the clock-pin slew over the 60 ps limit on three tap buffer read clocks (121.1, 90.4 and
65.2 ps, placement parasitics) and on the write clocks of taps 2 and 3 (68.0 and 85.0 ps). With the syndrome fence
the fences cover the whole taps region, and the placer keeps every other cell out of them, so the tap buffers' clock
gates and the tap reset synchronizers, which no fence held, were placed west of it, at x 234 to 237 um (tap 3's
reset synchronizer at x 203 um), up to 60 um from their macros. ``137fb91`` puts every cell of a tap but its
macro in that tap's receiver fence. At global placement the eight gates then sit at x 246.1 to 295.0 um, beside
their macros' pin edges, and ``make ci-place`` passed. Its tree, read with placement parasitics before repair, met
the TT slew limit on every clock (57.2 ps at most) and every rx limit, but ``clk_core`` read 86.6 ps of skew and
349.7 ps of insertion at SS, against 62.0 ps and 339.0 ps for ``26d056d`` on the earlier placement::

    clock_tree: clk_core  5830 sinks  insertion  349.7 ps (mean  293.0, least  263.1)  skew  86.6 ps  slew  57.2 ps  FAIL

Why the new placement balances worse was not traced, and that build was not routed.

On the placement of ``5a2082d``, whose floorplan and placement scripts are those of the head but for that fix, ``make ci-place`` passed
the checks after global placement in both modes, the floorplan and scan check and the utilization check (54.1%), and ``make
early-place`` read ``SIGNOFF PARTIAL pcs_monitor (not signed off): 5 passed`` with 35,034 timed endpoints and
19,562 under exceptions, as in the record run.

Two routes were started and stopped. The build of ``5a2082d`` was stopped in its third detailed route iteration
when ``ff3eeea`` read better at global route. The same command also stopped the route of ``ff3eeea``, which was
started again and stopped in its second iteration once its global-route reading showed the long branch. Neither
reached a routed layout.

Not done
--------

- Release 1.4 is not signed off, and has no hand-off or release run. Release 1.3 stays the latest signed-off
  release.
- The clock tree mend (``5a2082d``, ``ff3eeea``, ``26d056d``) is judged at global route only, and the tap fence of
  ``137fb91`` at global placement only. No layout of the head has been routed, or been through the ECO stage, the
  sign-off or the own checks. The record run's clock tree miss stays in the pending list until a clean run passes.
- At TT the tap buffers' clock pins read over the 60 ps slew limit on the global route of ``26d056d``. ``137fb91``
  mends that at the tree stage, but its ``clk_core`` skew there read 86.6 ps with placement parasitics, so the head
  does not yet meet the clock tree limits at the tree stage.
- The tree stage's ``clk_half`` read 1.1 ps over the insertion limit with placement parasitics on ``26d056d``.
- The stage that feeds the clock gates judges its trials with placement parasitics, which read long clock wires
  fast. It takes about 20 minutes of the tree stage at 8 threads.
- The record run's layout was not given the extra DRC draws, the hand-off, the stand-alone SDC check or the power
  split.
- The shift pass's RSZ-0074 on ``net863`` of the second run was not traced. The net it named is gone with the chain.
- An ECO route still rechecks the whole block (402 to 487 markers at its first iteration), which was not traced.
- No mutants are drawn on the unit benches.
