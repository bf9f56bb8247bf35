PCS monitor verification
========================

The top-level testbench ``pcs_monitor_tb`` drives the four taps of ``pcs_monitor`` from its own line transmitter and
checks every block that leaves the output port against the frames that it sent. It reads and writes the registers over
the register port, follows the trigger outputs and the capture ring, and compares the statistics counters with its own
count at the end of each run. The expected results come from the PCS monitor specification and the PCS monitor
interface. The testbench never looks inside the design and overrides no parameter.

Testbench
---------

========================= ==========================================================================================
File                      Contents
========================= ==========================================================================================
tb/pcs_line_pkg.sv        line transmitter: GF(2^11) tables, generator polynomial, scrambler, BCH encoder,
                          interleaver, PAM16 levels with bounded noise, error injection, header and pilot sign errors
tb/pcs_monitor_tb.sv      clocks, resets, tap drivers, consumer, register driver, scoreboard, trigger and capture
                          checks, and the runs
tests/cases/\*.hex        reference model cases: the clean and 8+8 frames that check the transmitter, and the frames
                          with 9 and 10 errors whose decoded blocks and flags the decoder must reproduce
========================= ==========================================================================================

The transmitter computes g(x) itself from the minimal polynomials of alpha, alpha^3, ..., alpha^15. At the start of
every run it encodes the blocks of the model's clean case and must produce the model's symbols exactly, and it must
find the 14 moved labels of the model's 8+8 case. A difference fails the run, so the bench and the reference model
cannot drift apart unnoticed.

An error in b0 moves a symbol by one level with its residual pointing back to the sent level. An error in b1 alone
moves it by two levels. An error in both bits moves it by one level with the residual pointing away. Up to 8 errors
per codeword, the expected output is the transmitted blocks. For 9 and 10 errors the expected blocks, flags, roots
and uncorrectable count are read from the reference model's case files.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` and ``clk_half`` come from one process, so their edges coincide. The period of ``clk_core`` is taken from
``+period_ns`` (0.888889 ns by default) and ``clk_half`` runs at half its rate. Each ``rx_clkN`` has its own period and
start phase. Edge times are computed from the start of the clock, so the 1 ps time step adds no drift. The rx clocks
run at 6.153846 ns in most runs, at 6.153231 ns (100 ppm fast, the period that the constraints time) in the workload
run, and in the stall, random and multiple-reset runs between 6.153846 ns and 6.154461 ns (up to 100 ppm slow).

Inputs are driven 0.1 ns after the ``clk_half`` edge and 1 ns after the ``rx_clkN`` edge, and outputs are sampled at
the falling edge, so the bench works unchanged on a netlist with zero-delay cells. Every run starts with all resets
low and releases them in an order of its own. The lock and unlock counts are then written to 1 over the register port
before any traffic, except in the lock run, which locks with the reset value of 4. The register run checks the reset
values first.

Scoreboard
~~~~~~~~~~

The scoreboard keeps, per tap, the frames in the order in which they were sent, with an outcome for each frame.

=========== ===========================================================================================
Outcome     Meaning
=========== ===========================================================================================
must        delivered whole, all 68 blocks
may lose    may be missing, and a loss adds one to counter 2 (a stall or a tap reset)
optional    may be missing without a count (a frame cut by a core reset, a frame whose header came
            during a tap reset)
none        never written (before lock, a disabled tap, a frame whose header ends the lock)
=========== ===========================================================================================

Each delivered block must equal the next block of the current frame, with the same flags 0 to 2. A block with the gap
flag may instead be the first block of a later frame, and every frame that it skips must allow a loss. After a half
reset one block of one tap may be missing (the block held at the output). After a core reset the current frame may be
abandoned, and blocks that were already in the output path during the first 60 ns continue without the gap flag.

The gap flag is required on the first block after a loss, on the first frame after a lock, an enable or a tap reset,
and on the next block of every tap after a core or half reset. Anywhere else it is an error. A block for a tap with no
pending frame, a block of another tap inside a frame, and a change of ``out_block``, ``out_tap`` or ``out_flags``
while ``out_valid`` waits for ``out_ready`` are errors. In the workload, aligned and random runs a frame must also
not leave after a frame of another tap that was complete 300 ns later.

The port checks are always on: no ``reg_ack`` without a pending request or in the first cycle of an access, a write
answers with zero read data, no ``reg_ack`` while the core or the half domain is in reset, ``out_valid`` low while the
half domain is in reset, and no ``trig_out`` pulse unless the run arms a trigger. The register driver lowers
``reg_req`` in the cycle after it sees ``reg_ack`` and starts the next access one cycle later, so every back-to-back
access also checks that the block ignores ``reg_req`` in the cycle in which ``reg_ack`` is high.

Running the testbench
---------------------

Build the bench with Verilator from the project root. The clock gate cell needs a simulation model, which the
sign-off supplies from the kit.

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --top-module pcs_monitor_tb -Irtl \
       rtl/pcs_pkg.sv rtl/*.sv models/*.v tb/pcs_line_pkg.sv tb/pcs_monitor_tb.sv
   ./obj_dir/Vpcs_monitor_tb +test=workload +period_ns=0.888889

Run it from the project root, because the case files are read from ``tests/cases``. A run passes when the bench's
last line is ``BENCH PASS``, which Verilator follows with its own summary. Each failure prints ``BENCH FAIL`` with the
simulation time, and a run stops after 12 failures. Every run has a watchdog on simulated time. With ``+dump``, the
first mismatching frame is printed with its symbols and its moved labels, so that you can decode it with the
reference model.

Assertions
~~~~~~~~~~

The RTL carries two assertions, which every run checks: the decoder's job queue never overflows, and the trigger path
keeps its bound. A block that leaves the 64B/65B decoder and matches an armed trigger must pulse ``trig_out`` in one of
the three core cycles after it leaves, and ``trig_out`` must not pulse without such a block. A trigger write in the
cycle of the block leaves its firing free. ``make trigger-bound-fails``, which CI runs, builds the bench on a copy of
the RTL with one more trigger stage (``tests/cases/trigger_delay.patch``) and passes only when test=registers fails
there on the assertion and passes on the unchanged copy. test=registers is the run that arms the triggers.

Runs
----

The twelve runs take about 7 s together. Each run reads all 32 counters after the traffic has drained and compares
them with the bench's count, and checks that STATUS shows an idle decoder, no tap in reset and every configuration
copy loaded. The findings are those of the design review.

==================== ================================================================================================
Run                  What it does and checks
==================== ================================================================================================
test=workload        Four taps at 6.153846 ns with start phases and frame offsets spread over the frame period,
                     ``out_ready`` high, random payloads with noise, up to 4 corrected errors per codeword, pilot
                     and header sign errors. Frames 1 to 4 of each tap are the measurement window. Every frame
                     must be delivered correctly. The run prints the throughput figure and is the power activity run.
                     It also samples STATUS during traffic and requires the decoder to be seen busy (finding 17).
test=aligned         Four taps on the same clock and phase, so frames close in the same cycle, with 8 errors in both
                     codewords of frame 2 on every tap. Every frame is checked (finding 1).
test=stall           ``out_ready`` low for 18 us. Each tap must lose at least two frames in a row, counter 2 must
                     equal the bench's count of lost frames, the next good frame carries the gap flag and no frame
                     is mixed (findings 2 and 15). Tap 0 is then reset in the middle of a frame, after its receiver
                     has counted losses, and its open frame must be counted once.
test=uncorrectable   Level-1 and level-2 codewords with 9 and 10 errors from the reference model, each followed by
                     a clean frame on the same tap, the model's 8+8 frame, 8+8 errors with 3 shared positions,
                     8 errors in one level, a frame with 60% invalid control types and a frame with all 32 pilot
                     signs wrong (findings 3 and 8).
test=registers       Reset value, field mask and access type of every register, unlisted addresses, STATUS loaded
                     bits right after a LOCK_COUNTS write, triggers on marker blocks (tap select, fired bit,
                     arm bit cleared by a pattern write in traffic), lock counts changed in traffic, a counter
                     clear between frames, a capture run on trigger 1 with a post-trigger depth of 40 that wraps
                     the ring, and one on trigger 0 with no post-trigger blocks. While each run is writing, the
                     entry of the block delivered 12 blocks earlier is read back whenever ``out_valid`` is high,
                     so reads meet ring writes in the next cycles, and it must hold that block. Trigger pulses must
                     come at one fixed delay from the matching block on ``out_valid`` (findings 5 and 7).
test=tap_reset       Each tap reset alone in traffic: tap 0 in mid-frame (discarded and counted), tap 1 while its
                     frame waits as a job behind a stalled output (delivered whole), tap 3 while disabled (the
                     reloaded copy keeps it disabled, then it is enabled again), tap 2 during a pilot. STATUS shows
                     the tap in reset and its copy not loaded (findings 6 and 13).
test=core_reset      Four core resets in traffic: a read raised during the reset (answered once after it, with
                     the reset value), a read raised in the cycle of the assertion (answered once with its own
                     data), a write in the first cycle after the release, and a reset in data block 2 of tap 0
                     frame 8. Registers and counters read their reset values, and the gap flag is on every tap's
                     next block (findings 12, 13 and 16). After the last reset, blocks 2 to 18 of the cut frame
                     reach the core outside any frame. ``out_ready`` then goes low while frame 9 leaves and
                     rises at symbol 820 of frame 10, in its data block 12. The ring's 32 spare words and the
                     buffer hold 14 blocks, so frame 10 must be delivered. If the dropped blocks took ring words,
                     fewer blocks would fit and frame 10 would be lost. The other taps may lose frames here.
test=half_reset      Four half resets in traffic: a block held at the output with ``out_ready`` low (it must be
                     lost) and a write held across the reset, a read in the first cycle after the release, a read
                     raised during the reset, and a read in flight followed by reads of other registers
                     (findings 12, 14 and 16).
test=lock            Reset lock counts of 4: tap 0 locks at its fourth header, tap 1 receives headers on the odd
                     symbol alignment, tap 2 is disabled until frame 6, tap 3 misses a header while it verifies.
                     Lock counts 0 and 2 are then written in traffic: tap 0 loses lock at its second missing header
                     (the first has exactly 3 wrong signs) and locks again on the next one. Both counts are 0 at the
                     end, so no frame may follow the last one. Taps 1 and 3 see 3% of cycles with ``tapN_valid``
                     low. STATUS shows the locked taps.
test=random          Rx clocks up to 100 ppm slow, random phases and offsets, 1% of cycles with valid low, noise of
                     +-7, 0 to 8 errors per codeword with shared positions, pilot and header sign errors, and
                     ``out_ready`` toggling at random, high 80% of the time. Every frame must be delivered.
test=multi_reset     Taps 0 to 2 reset together in mid-frame during a configuration load and released in the order
                     2, 0, 1, then a core reset with a half reset and a tap 3 reset inside it, during another load,
                     released half, tap, core, with a read held across all of them.
test=random +seed=2  The random run with other clocks, errors and consumer pattern.
==================== ================================================================================================

Error filter tests of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 patches the bench and the reference model together with the RTL (``eco/capture_filter_bench.patch``), and
``make eco-source`` applies the patches to a copy in the ECO's build folder. The filter tests share the twelve runs
above. The bench checks them with a capture model that follows ``capture_ring`` in the reference model, and every run
first repeats the reference model's case ``capture_bench_case``, so the two models cannot drift apart. After a run
stops, the bench checks the whole of CAPTURE_STATUS against the model, reads word 0 of every entry that the run wrote
and compares it with the logged blocks, and reads all four words around the trigger entry and at both ends.

==================== ================================================================================================
Run                  Filter tests
==================== ================================================================================================
test=uncorrectable   Two filtered runs over the reference model's 9- and 10-error frames. Trigger 0 fires on tap 1's
                     first block, which carries the gap flag, with a depth of 2: only flagged blocks are written,
                     the firing block once, and a later matching gap block counts as an ordinary written block.
                     Trigger 1 fires on a clean tagged marker with a depth of 6, in a frame that also holds blocks of
                     an invalid type. The run writes 296 of 1,224 delivered blocks and wraps. The marker is the
                     trigger entry, and a second clean marker after the trigger is neither written nor counted. The
                     write pointer, the wrapped bit and the 249 entries before the trigger count written blocks
                     (findings 34 and 35).
test=registers       CAPTURE_CONTROL reads 0x0000FF06 after a write of 0xFFFFFFFE, and bit 2 reads back alone. A run
                     without the filter writes exactly the delivered blocks. A restart with the filter on, with the
                     output idle, returns the pointer to 0 and filters from its first block. Two writes with bit 0
                     clear then turn the filter off and on again during the run without a restart, and the run
                     stops on a clean marker with a depth of 0, while a clean marker that matches only the other
                     trigger is dropped (findings 36 and 37).
test=core_reset      A filtered run is running when the first core reset hits. CAPTURE_CONTROL then reads 0x00008000
                     and CAPTURE_STATUS 0 (finding 38).
==================== ================================================================================================

The bench sees a block at the output, after it left the decoder. A block logged before ``reg_req`` rose for a filter
write must take the old value, and one logged more than 20 core cycles after ``reg_ack`` the new one. The trigger
check accepts pulses up to 16 core cycles from the logged block, which bounds that margin. The value changes once in
between, so the bench tries every place for the change and passes when one place agrees with the status and with every
entry. In the run above, each of the two windows holds 16 blocks.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run prints ``FIGURE line_gbps X``. For each tap it counts 2 x 1216 bits for every frame of its window
whose 68 blocks were all delivered correctly, and divides by the length of the window, which is the number of rx clock
cycles from the start of frame 1 to the start of frame 5 times the clock period. The window therefore holds exactly
four whole frame periods on every tap and has no edge bias. The four taps are summed. With every frame delivered at
6.153231 ns the figure is 2.60026 Gb/s, which is the line rate at that period. A dropped or wrong frame fails the run
as well as lowering the figure.

Clock gates of release 1.2
--------------------------

The clock gates change no port in any cycle, so the locked testbench is their test. Its twelve runs pass unchanged on
the gated RTL (bench 20 of 20), and the coverage and mutant bars hold (99.3% of lines, 97.9% of branches, 30 of 30 and
20 of 20 mutants). No mutant of the default draw landed on a gate enable, and one that held a write gate's output high
was caught. Two branches can no longer be reached: the "no change" arms of the key equation's cells and of the
configuration registers, whose conditions are exactly their gates' enables, so the clock never runs in those cycles.

Once, during the work, every signal of all twelve runs was compared cycle by cycle between the release 1.1 RTL and the
gated RTL, in Verilator traces with unknown initial values: none of 3,738 common signals differed. That comparison
was a one-off script outside the repository and is not repeated by any target.

The gates' enables are checked in three places: the bench against the model, the scan shift simulation through every
chain on the final netlist, in which ``scan_en`` opens every gate, and the sign-off's timing of each gate's enable
against its clock.

Extra bench
-----------

The extra bench ``pcs_monitor_extra_tb`` (``tests/extra/pcs_monitor_extra_tb.sv``) drives the same top with the line
transmitter of ``tb/pcs_line_pkg.sv``. It covers the capture ring around restarts, mid-run writes and half resets, the
receiver's first header after reset, the block type check, the tap reader's round robin and the count of lost frames
after long stalls and tap resets. The sign-off configuration lists it as an extra bench, so its runs count for coverage
and mutants but not for the bench check.

Every expected value comes from the PCS monitor interface and the PCS monitor specification. To know when a block
left the block decoder, the bench arms the trigger that the run does not select with a zero mask and every tap. That
trigger pulses ``trig_out`` three core cycles after each delivery, and the bench pairs the pulses with the blocks that
it logs at the output. It then sorts the blocks against the register access window, which runs from the first core
cycle with ``reg_req`` high to the last one with ``reg_ack`` high. A capture run that must meet no block starts right
after the last block of a frame leaves, because the next job needs its key equations and two passes before its first
block.

After a run stops, the bench reads word 0 of all 256 entries and all four words of the entries around the trigger
entry and at both ends. The block, tap and flags must equal the logged block. Word 3 must differ from the delivery
cycle by one constant in the whole run, within 8 core cycles of the core reset release.

Runs
~~~~

=================== ===================================================================================================
Run                 What it does and checks
=================== ===================================================================================================
test=receiver       Every ``tapN_valid`` stays low from reset until the lines start 2 symbols into a frame, so the
                    first header has only 30 received signs and must not be found. The next frame must lock, with
                    the gap flag. Tap 0 then sends a control block of every type 0x00 to 0xFF, and each must carry
                    the 64B/65B error flag exactly when its type is not valid. Taps 1 to 3 share one clock. Taps 2
                    and 3 finish every block in the same cycle and tap 1 one pair later, while the first of the two
                    is read. Round robin then reads the second of taps 2 and 3 before tap 1 whenever tap 2 went
                    first, and the bench checks the order in which their frames leave. All 32 counters are
                    compared at the end.
test=restart        A run with depth 255 wraps without triggering and is restarted with depth 4 among marker
                    blocks while blocks flow. Later a run that has triggered is restarted while it writes its
                    post-trigger blocks. In each case the new run must hold, from entry 0, some of the window
                    blocks in order and then every block delivered after ``reg_ack``. CAPTURE_STATUS must agree
                    with that list (pointer, trigger entry, wrapped clear). Every entry beyond the new run's
                    pointer must hold what the old run left there, or a window block that the old run wrote at its
                    pointer. No window block may be in both runs.
test=switch         Three writes with bit 0 clear during a run. A depth of 40 becomes 10 while the run waits for
                    its trigger, and a depth of 60 becomes 5 after the run has triggered, so 60 must hold. Then
                    the source goes from trigger 0 to trigger 1 and the depth from 8 to 3, while the blocks
                    alternate between markers of both triggers. The bench tries every place of each change among
                    the window blocks that match a trigger. Blocks before ``reg_req`` take the old value and blocks
                    after ``reg_ack`` the new one. One place must agree with CAPTURE_STATUS and every written entry.
test=half_reset     A capture read is in flight when a half reset comes, and another one is raised during a
                    half reset. Both must return the entry. CAPTURE_CONTROL and CAPTURE_STATUS must be unchanged
                    afterwards. After a 1 us half reset, a run is started while the blocks held in the core leave.
                    Then a start is held across a half reset in the middle of a frame, so it may be performed
                    twice. Both runs are checked as restarts, and every counter is compared at the end.
test=lost_stall     Tap 0 alone with the reset lock count of 4 and clean frames back to back. Once two frames have
                    left, ``out_ready`` stays low for 1,330,000 core cycles, about 316 frame periods. The frame that
                    became a job before the stall and every frame sent after it must leave whole, and the first
                    frame after the losses alone carries the gap flag. Counter 2 must equal the number of frames that
                    were sent and not delivered, 316 here, which is past the 8-bit count of the block tag.
test=lost_reset     The same start, then ``out_ready`` low for 51,600 core cycles, about 12 frame periods. In the
                    ``clk_half`` cycle in which ``out_ready`` rises, tap 0 is reset for 10 ``rx_clk0`` cycles. The
                    tap must lock again on the next four headers and deliver three frames whole, the first with the
                    gap flag. The frame open in the core at the reset is the one that the receiver truncated.
                    Counter 2 must read 12, the frames lost in the stall. A frame that the reset cuts before its data
                    block 1 does not count, and one cut within 16 symbols of it may.
test=open_reset     The same start, with ``out_ready`` high throughout. Tap 0 is reset for 10 ``rx_clk0`` cycles at
                    symbols 160, 600 and 1,100 of three frames, when the core holds data blocks 1, 1 to 8 and 1 to 16
                    of the frame open and the receiver has truncated none of them. After each reset the tap must lock
                    again on the next four headers and deliver two frames whole, the first with the gap flag, and
                    counter 2 must have risen by one. It reads 3 at the end, and no other frame is lost.
test=truncate_reset The same start, then ``out_ready`` low and one tap 0 reset of 10 ``rx_clk0`` cycles inside the
                    stall, at 18 positions, each after a core reset and a new start-up. The frame that closes first
                    in the stall holds 96 of the ring's 128 words, so the next frame, open in the core, keeps data
                    blocks 1 to 6 in the ring and 7 to 14 in the buffer, and the receiver truncates it at the room
                    check of data block 15. The bench places the reset at the ``rx_clk0`` cycle in which it drives
                    symbol 960 of that frame, and 200, 12, 8, 6, 4, 3, 2 and 1 cycles before, 1, 2, 3, 4, 6, 8 and
                    12 cycles after, and 200 and 820 cycles after, in data block 2 of each of the next two frames.
                    ``out_ready`` rises as the reset ends. The open frame counts once on either side of the check,
                    as discarded before it and as truncated after it, and each later frame that was dropped at its
                    block 1 adds one. Counter 2 must read 1 at the first 16 positions, 2 and 3 at the last two. A
                    reset within 16 symbols of a later frame's block 1 may or may not count that frame, but no
                    position falls there. After each reset the tap must lock again on the next four headers and
                    deliver two frames whole, the first with the gap flag, and the frame that held the ring must
                    leave whole. ``+position=N`` runs position N alone.
test=enable_toggle  Four taps with the reset lock counts and clean frames back to back, ``out_ready`` high. Once the
                    receiver has decided on the header of tap 0's frame N, CONTROL is written to 0x0000000E and back to
                    0x0000000F, either back to back in one reload or in two reloads, each waited for on STATUS bit 8.
                    The writes start 0, 60, 1,000 and 3,000 core cycles after the header in one reload, 0 and 3,000 in
                    two, and once more on tap 2 with 0x0000000B. At 0 core cycles the copy loads before data block 1,
                    and at the others during the data blocks. Every load must be seen on STATUS before frame N + 1
                    starts. The tap is locked and enabled at both headers, so frames N and N + 1 must leave whole
                    without the gap flag. Tap 0 is then disabled across one header and tap 3 across two. The skipped
                    frames must not be delivered or counted, and the next frame must carry the gap flag. STATUS must
                    show the disabled tap locked. The unlock count is set to 1 before the lines go idle, and all 32
                    counters and STATUS are checked at the end.
=================== ===================================================================================================

The first four runs take about 2 s together, test=lost_stall takes about 8 s, test=truncate_reset about 5 s,
test=enable_toggle about 1 s, and test=lost_reset and test=open_reset under 1 s each.

A frame that starts while ``out_ready`` is low may be lost, as in the locked testbench, and the scoreboard counts every
such frame that a delivered frame skips. Counter 2 must count each lost frame exactly once, also a frame that the
receiver truncated and a tap reset then discarded. The loss runs set the unlock count to 1, because with 4 the receiver
would stay locked on the idle line after the last frame and write frames of idle symbols.

Gap flag of a half reset
~~~~~~~~~~~~~~~~~~~~~~~~

The gap flag of a half reset is added at the output boundary, so the first block that each tap puts out after the
reset carries it, while the trigger unit, the capture ring and the error filter see that block without it. The
specification states this (section "Output"), and the bench counts the entries that differ only in this flag and
prints the count. In the half reset run, 3 entries differ.

What the extra bench does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The error filter with restarts or half resets. The extra runs keep bit 2 clear.
- In the second restart the new run overwrites the entries where the old run would put window blocks, so only the
  first restart shows which window blocks the old run kept. A new run that wraps is not checked, because the
  restart check needs it to stay under 256 entries.
- The trigger entry field of CAPTURE_STATUS before a new run triggers. The interface makes it valid only while the
  triggered bit is set.
- Entries beyond a new run's pointer are taken to keep what was last written to them. The interface says that the
  capture entries are not reset, but it doesn't state this outright.
- A start in the same cycle as a trigger write.
- Two survivors of the ``--seed 2`` and ``--seed 3`` mutant draws that no port can show. The capture write enable
  with ``!start`` stuck at 1 writes a start-window block into the old run, which the interface allows. The other,
  in the tap reader's ``active_baseline_valid``, was in logic that release 1.3 removed with the block tag's lost
  count. The ``--seed 2`` and ``--seed 3`` draws were not run again on release 1.3's RTL.
- Three more survivors of those draws change no output, although the sign-off could not prove it in its time.
  ``request_valid`` without its core reset differs only in the first cycle of a core reset, while the register
  file is itself in reset. ``close_ring_start`` with its load enable inverted still takes the closing frame's ring
  start in the issue and fetch cycles before the block's first row. ``degree`` updated in every idle cycle of the key
  equation is recomputed from registers that do not change there, and is read only after the next FINISH.
- One survivor of the default control draw on the RTL of releases 1.3 and 1.4 (19 of 20 caught), which no test can
  catch. With ``tap_in_reset[0]`` stuck at 0 in the logic of the tap reader's ``expected_block`` alone, that register
  would load on a commit of tap 0 while tap 0 is in reset. A commit needs the reader busy and no abort, and a busy reader aborts in
  every cycle in which its tap is in reset, so no such commit exists.
- A frame that the receiver truncates before the core has read its data block 1, which no input can bring about. The
  receiver truncates a frame only while the core has stopped reading its tap, and the core stops only on a full ring,
  which then holds a job's 96 words and data blocks 1 to 6 of the open frame. The open frame has 12 blocks to come,
  more than the buffer holds, so it is the frame that the receiver truncates, and no later frame is written until
  the core reads again. The bank check never stops the core first, because a closed bank belongs to a job that still
  holds its 96 words, and the ring has no room for a second closed frame of the tap. The arrival path unit bench
  reaches this case, because it makes the bank releases itself.
- The side of the room check on which a reset of test=truncate_reset falls. Both sides give one count, so the run
  cannot show it. On release 1.3's RTL, which counted a truncated open frame twice, counter 2 read one more from
  position 8 (offset 0) on, so the positions straddle the check.
- The core's wait of three cycles after it sees a tap reset. In simulation the reset status and the truncated frames
  count cross in synchronizers of the same depth, and the last truncation that the receiver makes comes no later than
  the reset status, so a core that waited one cycle would pass test=truncate_reset as well.

Arrival path unit bench
-----------------------

The unit bench ``arrival_path_tb`` (``tests/unit/arrival_path_tb.sv``) drives four tap receivers, their buffers, the
tap reader and the syndrome unit with line symbols, and plays the decoder itself. It checks each job's syndromes,
store words, gap flag and pilot event against the frame that it sent. Because it makes the bank and ring releases
and the pass engine's store reads, it can hold the reader in ways that the top-level bench cannot.
``BENCHES=arrival_path_tb tests/unit/run_arrival.sh`` lints the units, builds the bench in about 10 s and runs it. The
run simulates 224 us in under 1 s, prints each step and each lost-frame event, and ends with a PASS or FAIL line.

The bench adds up each tap's lost-frame events. Without a tap reset, a tap's events must equal the frames that its
delivered frames skip, and a hold of the decoder for 45,000 core cycles makes every tap lose frames this way. Each
tap reset falls in a data block after block 1, and it loses every frame from the first one not delivered to the one
on the line at the reset. Each of these frames must count exactly once, as below.

=== =================================================================================================== ======
Tap Reset case                                                                                          Counts
=== =================================================================================================== ======
1   The reset falls in data block 9 of frame 30, which is open in the reader and was not truncated.     1
2   Both banks of the tap are kept closed through two jobs, so frame 32 waits unopened and is           3
    truncated at data block 9, and frames 33 and 34 are dropped whole. After the release the reader
    opens frame 32 and reads its 8 blocks, and the reset falls in frame 34.
0   The store port of the tap's memory is kept busy from block 12 of frame 39, which stops the reader.  2
    The receiver writes the rest of frame 39 and truncates frame 40 at data block 2. The reset falls in
    frame 40, with frame 39 open in the reader.
=== =================================================================================================== ======

What is not covered
-------------------

- Scan shift and ``test_mode``. The bench holds ``scan_en`` and ``test_mode`` low.
- The value of ``out_block``, ``out_tap`` and ``out_flags`` while ``out_valid`` is low, and of ``reg_rdata`` outside
  an acknowledge. The interface does not define them.
- Counter wrap at 2^32.
- A trigger match in the same cycle as a pattern write, and a capture start in the same cycle as a trigger. Blocks
  within 60 core cycles of a trigger write may or may not pulse.
- The capture ring is read around the trigger entry, at the end of the post-trigger blocks and at the oldest entry,
  not all 256 entries.
- The error filter's windows are about 16 blocks wide, so a filter change that took effect up to about 20 core cycles
  after ``reg_ack`` would still pass. The extra bench restarts runs while blocks flow and changes the source and the
  depth with bit 0 clear, but with the filter off.
- The default mutant draw put no mutant into the filter logic, so the mutant figures do not measure the filter tests.
- Of the eight survivors of the ``--seed 2`` and ``--seed 3`` draws of release 1.1, the extra bench catches three
  (``tap_receiver``, ``block_decoder`` and the round robin of ``tap_reader``). With it, ``--seed 2`` catches 29 of 30
  and 17 of 20, and ``--seed 3`` 30 of 30 and 19 of 20. The other five are listed in section "What the extra bench
  does not cover". At a release the extra bench does not count, so the release's mutant figures come from the locked
  testbench alone.
- Rx clocks faster than 6.153846 ns. The +100 ppm end of the line tolerance is faster than the constrained period,
  so it is not simulated.
- A tap reset that lands exactly on the last block of a frame, where the open frame may or may not have closed.
- Long runs of cycles with ``tapN_valid`` low, and noise large enough to move a symbol into another slice without
  a counted error.
- The locked testbench's drain counts a frame marked "may lose" that is still pending at the end as lost, but does not
  add it to the expected counter 2. A run that ended with such a frame would fail although the block counted right. No
  run ends that way today.
- The top-level benches cannot reach the tap reader's logic for a truncation of a frame that it has not opened (see
  section "What the extra bench does not cover"). Only the arrival path unit bench covers it, and mutants are not drawn
  on the unit benches.
