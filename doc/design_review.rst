Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading the plan alone.
Each row is a failing case that was worked through the plan, the fix that the specification now carries, and the
testbench run or flow run that covers it. Runs are named as in the testbench's plusargs (``test=NAME``) and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four taps close frames in the same cycle. The next frame of a tap reaches its single syndrome bank before its queued job has started, so the key equation runs on mixed syndromes.
     - serious
     - Two level-1 syndrome banks per tap. A closed bank belongs to its job until the job starts.
     - test=aligned
   * - 2
     - ``out_ready`` low for 2 us with four taps running. A tap overflows and the core, which counted 18 blocks to find frames, joins two partial frames. Drops and pilot errors never reach the counters.
     - serious
     - Stage-1 slicing in the receiver, a block tag in row 0 of each buffer block (frame start, block number, pilot errors, break). The core discards a partial frame on the next frame-start tag.
     - test=stall
   * - 3
     - A level-2 codeword with 9 or 10 errors has a degree-8 locator with fewer roots. The output pass streams before the count is final, so the frame leaves miscorrected and unflagged.
     - serious
     - A level-2 count pass before the output pass. A level-2 failure leaves b1 uncorrected and flags every block. A level-1 failure keeps its roots in both passes.
     - test=uncorrectable
   * - 4
     - At P = 16 the single-port store gives 12 records a read and the output port limits the level-2 pass, so P of 12 and 16 gain nothing at the output.
     - minor
     - The specification states that above 12 the store and the output port bind.
     - specification, section "Throughput and buffering"
   * - 5
     - Back-to-back reads A then B: the requester sees ``reg_ack`` only at the next edge, so ``reg_req`` is still high and A is read twice.
     - minor
     - The block ignores ``reg_req`` in the cycle in which ``reg_ack`` is high.
     - test=registers
   * - 6
     - A tap is reset while its frame is queued. Clearing its bank and ring makes the job decode zero syndromes and release ring words twice.
     - serious
     - A tap reset discards only the open frame. Queued frames finish and release their ring words once.
     - test=tap_reset
   * - 7
     - A trigger mask rewritten in three writes matches every block after the first write. Lock counts read across clocks can change by several bits at once.
     - serious
     - An arm bit per trigger, cleared by any pattern or mask write. A configuration copy in each rx domain, loaded by a four-phase handshake.
     - test=registers
   * - 8
     - A flagged frame leaves wrong bits in the scrambler state, so the next clean frame descrambles wrongly with a self-synchronizing descrambler.
     - serious
     - Additive scrambler restarted at every frame.
     - test=uncorrectable
   * - 9
     - Region widths of 20/25/25/30% leave the decoder region 109% full and unable to hold the key-equation cluster.
     - serious
     - Regions sized at even density, derived again from the first synthesis.
     - scripts/check_floorplan.py in CI, runs/place_first.rst
   * - 10
     - A clock from the middle of the north edge to the far corner with RVT buffers has about 380 ps of insertion against 350.
     - serious
     - LVT flops and clock buffers, clock wires estimated on M5, a trunk through rows that no macro covers, clk_half padded to match.
     - scripts/clock_tree.tcl, at every routed run
   * - 11
     - 864 macro inputs with 50 ps hold at every corner need about five buffers each, near the 8% hold-buffer limit.
     - minor
     - Macro clock pins 20 to 40 ps ahead of their driving flops, HB delay cells freed for hold repair.
     - scripts/hold_share.tcl, at every routed run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A core reset clears a register request that the boundary already passed, so the held ``reg_req`` is never answered. After a half reset the core answers an old request and acknowledges the next access with the wrong data.
     - serious
     - The half side holds the request and passes it again once the core is out of reset. On a half reset the core drops any request or answer in flight.
     - test=core_reset, test=half_reset
   * - 13
     - A tap or core reset leaves the receiver's configuration copy different from the registers, and a reset during a load leaves the handshake unmatched.
     - serious
     - The core reloads a tap's whole configuration when a tap reset or a core reset ends. The four-phase handshake restarts from idle on both sides.
     - test=tap_reset, test=core_reset
   * - 14
     - An asynchronously asserted reset reaches the D inputs of a domain in the middle of a transfer to the neighbouring domain, which then takes a half-changed request or block.
     - serious
     - Each reset synchronizer retimes the assertion through two more flops, so the domain enters and leaves reset on one clock edge.
     - static timing of the retimed reset flops, test=half_reset
   * - 15
     - A one-bit "previous frame truncated" tag counts one lost frame where ten were lost in a long stall.
     - serious
     - The receiver passes a running count of lost frames to the core in Gray code, and the core adds each step as it arrives (row 54).
     - test=stall
   * - 16
     - A half or core reset loses blocks in mid-frame without a gap flag.
     - serious
     - After a core or half reset the next block of every tap carries the gap flag. These resets are the exceptions to the 68-block rule.
     - test=core_reset, test=half_reset
   * - 17
     - The throughput figure counts accepted symbols, so it reaches its goal even when the decoder drops every second frame.
     - serious
     - line_gbps counts 2 x 1216 bits per frame delivered whole, over whole frame periods, and the run fails on any drop.
     - test=workload

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - With more than eight errors the Berlekamp-Massey register can grow longer than eight (all odd syndromes zero but S15, for example, give length 15). The nine-coefficient reformulated form then returns a different locator from the model's, and a level-1 root list of at most eight positions could overflow.
     - minor
     - A codeword whose Berlekamp-Massey length exceeds eight is uncorrectable, and none of its roots is counted or applied. The key equation reads the length from its own step counter.
     - reference model self-test, key_equation unit testbench (tests/unit)


Findings on the signed-off P = 8 layout
---------------------------------------

These were found by reading the P = 8 layout and its records after it had signed off. Their fixes reopened the RTL
freeze once (rows 19 and 27), and the run records named below cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The P = 8 layout has 46,928 placed cells, 6% under the planned 50,000. By the synthesis counts, P = 16 comes nearest the plan.
     - minor
     - P = 16. The sizing table is redone with the current synthesis script at P = 8, 12 and 16 (integration notes, section "Sizing").
     - bench, coverage and mutants at P = 16 in CI; the size figure of the first P = 16 run (runs/route_sixth.rst)
   * - 20
     - At P = 16 the job length, the four-tap wait and the margin against an ``out_ready`` stall were not derived, and the store (12 records a read) and the output port (one block per two core cycles) bind some passes.
     - minor
     - The specification (section "Throughput and buffering") derives a 348-cycle job, a 1.24 us worst-case wait against 2.91 us of buffering, and a 1.67 us stall margin.
     - decoder core unit testbench (372 to 392 cycles between jobs at P = 16 with output gaps); test=aligned, test=stall, test=workload
   * - 21
     - The die is 316.22 x 64.80 um, 4.88:1, because the core, not the die, was sized at 5:1. The neighbours see the die.
     - serious
     - The die is sized at 5:1 with the core at 54% on the 2.16 um row grid that the macros need, and the width left over goes to equal east and west margins (334.80 x 66.96 um).
     - floorplan check in CI, which fails on a 4.88:1 die (``make check-floorplan-fails``); utilization check on the floorplan in CI
   * - 22
     - The region widths counted every macro twice, once in its unit's synthesized area and once by instance, so the regions with macros came out too wide for even density.
     - minor
     - Each macro is counted once, and each region's width gives its cells the same density (39.7% at the floorplan).
     - reports/floorplan_regions.txt, and reports/place_regions.txt after placement
   * - 23
     - Global placement ran at a target density of 0.62 while the cells fill 44% of the free rows, so it packed them into the middle of the strip, left the west end and the corners empty, and the router started from about 14,000 violations in the decoder's centre.
     - serious
     - The target density is the cells' share of the free rows plus 0.06. The region densities came out at 0.41 to 0.46.
     - runs/place_density.rst; the router's convergence in runs/route_sixth.rst
   * - 24
     - At P = 16 the Chien search and payload packer paths lose about 35 ps between the tree and global routing and kept only +9.3 ps, and repair did nothing because the slack was still positive.
     - serious
     - Setup repair after the tree and at global route works to a 35 ps margin, which gave +43.1 ps after global routing for 4 resized cells and 7 buffers.
     - runs/place_density.rst; setup in runs/route_sixth.rst
   * - 25
     - The VSS drop was 2.93% against 3%, at the tap buffers on the south edge. No M8 strap crosses them, so each draws its current down two or three M9 straps.
     - serious
     - The M8 strap lines are carried across the tap buffers wherever they clear the buffers' supply via stacks. On the P = 8 layout this lowered the drops to 2.10% (VSS) and 2.08% (VDD).
     - sign-off ir in runs/route_sixth.rst
   * - 26
     - ``make signoff`` always exited 0, because both of its steps ignored errors, so a release run could read as a success.
     - serious
     - Both steps run and both verdicts are kept, and the target exits non-zero if either failed.
     - runs/route_sixth.rst
   * - 27
     - The four-cycle trigger bound was checked only in the unit testbenches, which CI does not run, and the top-level testbench allows 16 cycles.
     - minor
     - An assertion in ``trigger_unit`` requires the pulse in one of the three cycles after a matching block leaves the decoder, and no pulse without one.
     - every bench run (test=registers arms the triggers); ``make trigger-bound-fails`` in CI sees it fire on a copy with one more stage
   * - 28
     - The hold-buffer share was not recorded for each routed run.
     - minor
     - runs/runs.csv has a column for it, filled from the records where it was measured and marked "not measured" where it was not.
     - runs/runs.csv

Findings on the sixth routed layout
-----------------------------------

These were found on the first P = 16 layout after it had read SIGNOFF PASS. The run record "Release 1.0" covers both.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A second draw of the DRC deck (``--seed 2``) found five V8.AUX.1 markers at store RAM 1's west edge, where an M8 strap ends under an M9 strap and the grid generator put vias on the sliver of overlap. The sign-off's default draw had not reached that window.
     - serious
     - The power grid stage removes every M8-to-M9 via narrower than the V8 cut (one on the release grid).
     - release 1.0: the default draw and the draws ``--seed 2`` and ``--seed 3`` pass
   * - 30
     - The skew of clk_core read 79.8 ps against 80 ps at SS, because the counter banks' gated registers arrived 28 to 32 ps ahead of the clock's mean.
     - serious
     - After the tree, a clock gate whose registers arrive more than 20 ps ahead of the clock's mean gets a buffer on its clock input.
     - release 1.0: clk_core skew 41.4 ps at SS; on that placement no gate needed the buffer, and the cause of the lower skew was not traced

Review of the capture error filter
----------------------------------

Release 1.1 adds the error filter of CAPTURE_CONTROL bit 2 as an ECO on the release 1.0 layout. Before the patch was
written, the change was reviewed against the requirements and the specification alone, by working cases through the
filter's edges, register writes meeting deliveries, resets, scan and hold at the new flop. Each row below was shown with
a failing case. The specification (PCS monitor interface, section "Capture ring") carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A start is written while a clean block that matches the selected trigger is delivered. The block may fire in the old run, whose start then clears it, or in the new run as its entry 0, and the same-cycle rule of release 1.0 names one core cycle, which the ports cannot show. A testbench cannot decide which outcome is right.
     - serious
     - A start has the same window as a filter write. A block delivered before ``reg_req`` rises belongs to the old run, one delivered after ``reg_ack`` to the new run, and one in between to either or to neither. A trigger counts in the run that writes its block.
     - specification text; no run restarts a run while blocks flow (verification plan, "What is not covered")
   * - 32
     - With the filter on and a depth of 128, a trigger on the first error, and then one flagged block every 10 ms, the run stops only 1.28 s later, and never on a clean line. The text asked to read entries once the run had stopped and gave no way to stop it.
     - serious
     - The trigger entry and the 255 - depth entries before it are not written again once the run has triggered, so they can be read during the run. A write with bit 0 and bit 2 clear lets every block count again, so a triggered run ends within depth further blocks. No stop was added, because no register write in release 1.0 ends a run.
     - test=registers reads entries while a run writes; the early end is not tested
   * - 33
     - Two flagged blocks 4.0 s apart carry timestamps 0.18 s apart, because word 3 wraps every 2^32 core cycles (3.82 s). The cycle that word 3 counts was not stated.
     - minor
     - Word 3 is the count in the delivery cycle, and differences are modulo 2^32.
     - specification text; no run reaches 2^32 cycles
   * - 34
     - With a depth of 255 and a trigger on the first written block, 256 blocks are written and the pointer returns to 0. Whether the wrapped bit is set was not stated.
     - minor
     - The wrapped bit sets when the write pointer advances from 255 to 0.
     - test=uncorrectable wraps a filtered run; the reference model's self-test
   * - 35
     - Two matching flagged blocks within the depth: read as "every fire", the second moves the trigger entry.
     - minor
     - Only the first fire of a run counts. A later match is handled as any other block.
     - test=uncorrectable
   * - 36
     - A write with bit 0 clear changes the depth or the source during a run, and its outcome was not stated.
     - minor
     - A write with bit 0 clear never stops or restarts a run. The source takes effect as the filter bit does, and the depth only before the trigger, because it is taken when the trigger fires.
     - specification text; no run changes the source or the depth with bit 0 clear
   * - 37
     - A block that leaves on the output port after ``reg_ack`` may have been delivered before it, so a testbench cannot tell which filter value applies. The text also let each block in the window take either value, which passes a design that drops one clean block and keeps a later one.
     - minor
     - The other trigger, armed with a zero mask on every tap, marks each delivery exactly three core cycles before its ``trig_out`` pulse. The filter value changes once inside the window.
     - test=registers
   * - 38
     - A start is performed, ``half_rst_n`` falls before ``reg_ack``, and the held request is performed again, which restarts the run and loses its trigger. Which reset clears CAPTURE_CONTROL was not stated.
     - minor
     - A start repeated after a half reset restarts the run. CAPTURE_CONTROL, bit 2 included, is cleared by a core reset alone.
     - test=core_reset; a start repeated after a half reset is not tested
   * - 39
     - Hung on a gated leaf of the capture or counter banks, the new flop would be clocked only while that bank runs, and a write with the ring stopped would be lost. A new sink on a leaf also moves the clock of every flop on it, where release 1.0 had +6.0 ps of hold at FF.
     - serious
     - The flop hangs on the ungated clk_core leaf of the other CAPTURE_CONTROL flops (``clknet_leaf_60_clk_core_regs``). Setup, slew and hold are repaired in both modes at SS, TT and FF on the extracted layout, and the sign-off times every path through the new cells.
     - run record "Release 1.1: capture error filter ECO"; sign-off slack in both modes
   * - 40
     - The new flop changes the scan flop count and the length of one chain, which the specification gave.
     - minor
     - The specification gives the new count and the chain that holds the flop.
     - scripts/scan_shift.sh on the ECO layout

Findings on the ECO layout
--------------------------

These were met while the ECO was built. The run record "Capture error filter ECO" covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The ECO's detailed route rechecked the whole die, found 283 markers, most on clock roots with the tree's double-spacing rule against the rails, ripped up untouched nets far from the change and stopped on pin access (DRT-1231) at x = 308 um.
     - serious
     - The stage takes the non-default rules off the 34 clock nets that carry them while the router runs, and puts them back after. The router then converged in four iterations.
     - release 1.1: routing and drc pass; the release run repeated the route
   * - 42
     - With the rules off, the router also rerouted 39 untouched nets, among them clk_half's root, whose new wires have single spacing. clk_half's insertion rose by 3.2 ps at SS.
     - minor
     - None in release 1.1. The core and half match stays at -0.8 ps against 30 ps, and the sign-off holds the root to the LEF's spacing.
     - scripts/clock_tree.tcl on the ECO layout
   * - 43
     - A new cell and a new net of one name (``eco_filter_data``) made the written netlist unreadable, and equiv, rtl, structure and crossings stopped.
     - serious
     - The change's nets are named ``eco_bit*`` and its cells ``eco_filter_*``.
     - release 1.1: equiv, rtl and the scan shift simulation read the ECO netlist

Review of the clock gating plan
-------------------------------

The plan for release 1.2 (PCS monitor specification, section "Clock gating and power") was reviewed before its RTL by
reading the requirements, the specification and the interface alone. The reviewer worked the cases by hand from the
plan and the memory models and ran no simulation, so the picosecond figures in the cases are examples.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The pass engine's enable "a pass in progress, or its start" ends before its pipeline drains. The last store word of a level-1 pass returns one edge after the last read, so a gate that closes with the reads loses positions 1140 to 1151, and an error there is not counted. A syndrome gate that follows the buffer read enable loses row 7 of a block, which accumulates one cycle after the read. The key equation runs 12 cycles for 8 iterations, so "an iteration in progress" misses its last writes.
     - serious
     - Each gate's enable is the OR of every condition under which a register behind it can change, taken from the register's own always block: the returning word and every pipeline stage's valid bit in the pass engine, the delayed read in the syndrome unit, and start or any state but IDLE in the key equation.
     - every locked run against the model; one trace comparison of all signals against release 1.1 (PCS monitor verification, section "Clock gates of release 1.2")
   * - 45
     - The store's read data is said to hold while the clock is stopped, but taps 0 and 1 share one memory. If the pass engine stalled with a word unread, a write for the other tap would reload the memory's read register with that tap's data.
     - serious in the plan, none in the RTL
     - The pass engine takes every read word into its record buffer in the cycle after the read, whatever the stall, and reads only while the buffer has room. The text now says so.
     - test=stall, test=random
   * - 46
     - A gate enabled by a register write alone misses the configuration handshake: the acknowledge from the rx domain, the reload after a core or tap reset, and trigger fired bits all change registers with no write in progress.
     - serious
     - Only registers that change on a write to their own address, or on the core reset, go behind the configuration gate. The handshake, status and fired flops stay on the free clock.
     - test=registers, test=tap_reset, test=multi_reset
   * - 47
     - The enables include only each register's own reset. A half reset sets every tap's gap flag, and a tap reset clears that tap's open syndrome bank, with no arrival row to open those gates.
     - serious
     - Every reset or reset status that a gated register reads is in its gate's enable.
     - test=half_reset, test=tap_reset, test=multi_reset
   * - 48
     - The tap buffer's write gate is a sink of the rx tree, so the write clock reaches the macro one gate delay after the receiver flops that drive its 135 inputs, and their 50 ps hold grows by that delay. The saving is only 0.4 mW for the four taps.
     - serious
     - The gate is kept, because every memory clock is gated to its accesses. Hold at the write pins is repaired at every corner, and the rx domains' slack (6.15 ns period) leaves room for the buffers. The hold-buffer share is reported for every routed run.
     - sign-off hold at SS, TT and FF; scripts/hold_share.tcl
   * - 49
     - "Bank event" in the syndrome gate's enable was not defined. A job start that releases a closed bank without an edge would leave it closed, and the tap would drop every later frame.
     - minor
     - The syndrome gate of a tap is enabled by the tap's arrival rows, its frame open, close and discard, the release of its bank at a job start, its tap reset and the core reset.
     - test=workload (counter 2 zero on every tap), test=aligned
   * - 50
     - Found at the first placement of release 1.2. The tree builder gives the clock gates a tree of their own and delays the whole register tree to match it, with two delay buffers between ``clk_core`` and the register tree's root, and ``clk_core``'s insertion rose from 324 to 376 ps against 350.
     - serious
     - The clock tree stage removes that chain. The gated registers already arrived inside the spread of the others (insertion 344 ps and skew 75 ps at placement). Copying the large gates into groups of 24 and hanging the gates above the leaves were tried and were worse (run record "Clock tree with clock gates").
     - scripts/clock_tree.tcl at SS, TT and FF on every routed run
   * - 51
     - A memory's own gate drives one clock pin of 25 fF. The step that splits slow leaf nets found such a net too slow and failed, since one sink can't be split.
     - minor
     - A gate with a single slow sink is sized up to ICGx5 instead.
     - the clock tree stage's log; the sign-off's clock-pin slew
   * - 52
     - The extra bench found that the gap flag of a half reset reaches the output but not the trigger unit, the capture ring or the filter, where the specification's text could be read either way.
     - minor
     - The specification now says that the flag is added at the output boundary.
     - test=half_reset of the extra bench
   * - 53
     - The first routed layout of release 1.2 met hold at FF by 4.8 ps, under the ECO stage's 5 ps margin, so the ECO added three hold buffers and routed with the clock rules on. The router stopped on a pin it had not touched (DRT-1231), as in release 1.1.
     - serious
     - Hold is repaired to 15 ps at the tree stage, so that the ECO stage finds nothing to route. An ECO that must route with the rules on can still stop this way, which stays open.
     - the ECO stage's log on every routed run

Findings on release 1.2
-----------------------

These were found on the signed-off release 1.2 by working cases through its RTL and flow. The run record "Release 1.3
runs" covers them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - Tap 0 alone, ``out_ready`` held low for about 300 frame periods. The receiver loses 318 frames, but its 8-bit count reaches the core only in the tag of the next written frame, and the core adds the difference of two tags, so counter 2 reads 62.
     - serious
     - The receiver passes its lost frames count continuously as a 4-bit Gray code through two-stage synchronizers, and the core adds each step as it arrives. The tag no longer carries the count.
     - test=lost_stall of the extra bench
   * - 55
     - ``out_ready`` low for 12 frame periods, then a tap reset as it rises. The ten frames dropped in the stall have reached no tag when the reset clears the count, so counter 2 reads 1, the open frame alone.
     - serious
     - The core takes the last steps of the count before the clear: the tap's reset status reaches the count's step two core cycles after the count itself, and the receiver clears the count one rx cycle after its reset status falls.
     - test=lost_reset of the extra bench
   * - 56
     - A core reset with seven blocks unread loads the written count into the read count at once, two Gray bits change together, and the receiver can read a full buffer that is not full and drop a frame. A core reset while a configuration load is waiting for its acknowledge changes the word and drops the request, and the receiver can load a mixed copy.
     - serious
     - In a core reset the read count steps one Gray count a cycle up to the written count, and on after the reset until the two meet, with the tap not served meanwhile. A core reset leaves the configuration request and word as they are until the handshake has ended, and then reloads the reset values.
     - the sign-off's crossing check; read in the RTL (a two-state simulation cannot show either case)
   * - 57
     - The shift-mode constraints hold ``scan_en``, which is also the test enable of every clock gate, and OpenSTA then passes no clock edge through the gates. The hand-off SDC and timing models of the shift mode left the 3,268 registers behind clock gates untimed, and the stand-alone SDC check compared against a report with the same blind spot.
     - serious
     - The shift-mode constraints hold the scan flops' SE pins and leave the port free, so the gates pass the clock. The stand-alone SDC check also compares the count of timed endpoints with the sign-off's.
     - make sdc-check

Findings on release 1.3
-----------------------

This was found on the signed-off release 1.3 by working a case through its RTL. The run record "Release 1.4 runs"
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - ``out_ready`` low for 12 frame periods, then a tap reset as it rises. The receiver has truncated the frame that is open in the core and counted it, and the core counts the same frame again as discarded by the reset, so counter 2 reads 13 for 12 lost frames.
     - serious
     - The receiver also passes a 2-bit Gray count of the frames that it truncated. The core places each truncation on its open frame or on a frame that it has not opened yet, and at a tap reset counts the open frame only if the receiver did not truncate it.
     - test=lost_reset and test=open_reset of the extra bench; the arrival path unit bench

Findings on release 1.4's layout
--------------------------------

These were found by the own clock tree check on the layout of release 1.4's record run, which missed the
specification's skew and insertion on ``clk_core``. The run record "Release 1.4 runs" covers both.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 36 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 59
     - With the receivers and the tap reader fenced to the four tap spans, the 25 um of the taps region east of the spans had no owner. Global placement filled it with 2,302 Chien search and 1,397 syndrome unit cells, whose clock gates also drive registers 150 um west, and their leaves stretched 50 to 65 um.
     - serious
     - The syndrome unit is fenced to that strip for global placement, which the taps region's width was derived for. The fences then cover the whole region, so every cell of a tap but its macro joins that tap's receiver fence; left out, the tap buffers' clock gates were placed up to 60 um from their macros.
     - scripts/clock_tree.tcl at SS, TT and FF on every routed run
   * - 60
     - The tree builder delays every gated branch, and the register tree, to its estimate of the deepest gated branch (408 ps of insertion on ``clk_core``). With only the chain at the register root removed, the gated branches arrived 40 to 90 ps after the ungated registers, up to 412 ps at the capture RAMs.
     - serious
     - Every delay buffer is removed, and each gate of ``clk_core`` more than 20 ps off the ungated registers' mean is fed from the clock buffer output that balances it. The tree builder buffers every branch longer than 40 um, since the Chien search gate's tree had a 73 um branch that read 102 ps with global-route parasitics. Lockup latches are placed at their launching flop, whose clock net they are on.
     - scripts/clock_tree.tcl at SS, TT and FF on every routed run
