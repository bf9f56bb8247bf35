PCS monitor interface
=====================

This document gives what you see at the ports and registers of ``pcs_monitor``. The line format, the decoding rules and
the reset behaviour are in the PCS monitor specification. Release 1.2 adds clock gates inside the block and changes
nothing that you see at the ports or in the registers, in any cycle.

Ports
-----

================== ===== ========== ============ =========================================================================
Port               Dir   Width      Clock        Use
================== ===== ========== ============ =========================================================================
clk_core           in    1                       core clock, 1.125 GHz
clk_half           in    1                       half-rate clock, 562.5 MHz, edge-aligned with clk_core at the pins
core_rst_n         in    1          async        core domain reset, active low
half_rst_n         in    1          async        half domain reset, active low
rx_clkN            in    1                       tap N recovered clock, 162.5 MHz (N = 0 to 3)
tapN_rst_n         in    1          async        tap N reset, active low
tapN_valid         in    1          rx_clkN      the two symbols of this cycle are present
tapN_sym0          in    8          rx_clkN      first symbol of the pair, two's complement
tapN_sym1          in    8          rx_clkN      second symbol of the pair
out_valid          out   1          clk_half     a decoded block is offered
out_block          out   65         clk_half     bit 64 is the 64B/65B header bit, bits 63 to 0 the descrambled payload
out_tap            out   2          clk_half     tap number of the block
out_flags          out   4          clk_half     flags, as in the specification (section "Output")
out_ready          in    1          clk_half     the consumer takes the block
reg_req            in    1          clk_half     register request, held until reg_ack
reg_write          in    1          clk_half     1 for a write, 0 for a read
reg_addr           in    12         clk_half     word address
reg_wdata          in    32         clk_half     write data
reg_ack            out   1          clk_half     one-cycle acknowledge
reg_rdata          out   32         clk_half     read data, valid with reg_ack
trig_out           out   2          clk_core     one-cycle pulse per matching block of an armed trigger
scan_en            in    1          test         scan shift enable, 0 in mission mode
test_mode          in    1          test         1 in scan test, 0 in mission mode
scan_in            in    8          test         scan chain inputs
scan_out           out   8          test         scan chain outputs
================== ===== ========== ============ =========================================================================

Port timing
~~~~~~~~~~~

The budgets below are at the pins and count from the mean clock arrival at the block's registers, except for the tap
inputs, which count from the ``rx_clkN`` pin.

==================================================== ======== ============================ ========================
Ports                                                Clock    Input delay (min to max)     Output delay (max, hold)
==================================================== ======== ============================ ========================
tapN_valid, tapN_sym0, tapN_sym1                     rx_clkN  0.4 to 2.8 ns
reg_req, reg_write, reg_addr, reg_wdata, out_ready   clk_half 0 to 0.890 ns
out_valid, out_block, out_tap, out_flags             clk_half                              0.710 ns, 40 ps
reg_ack, reg_rdata                                   clk_half                              0.890 ns, 40 ps
trig_out                                             clk_core                              0.355 ns, 0 ps
==================================================== ======== ============================ ========================

Every output is driven from a register. Every input is taken into a register of its clock, except ``out_ready``, which
selects whether the output register loads.

Block output
------------

A block moves on a rising edge of ``clk_half`` at which ``out_valid`` and ``out_ready`` are both high. Once
``out_valid`` is high, it stays high and ``out_block``, ``out_tap`` and ``out_flags`` stay unchanged until the block
moves. ``out_ready`` may be high or low at any time and may depend on nothing.

Blocks of one tap leave in line order. Blocks of different taps leave frame by frame, in the order in which the frames
were complete at the decoder. A frame is never interleaved with another.

The port moves at most one block per ``clk_half`` cycle. The decoder produces one block per 2.03 core cycles during a
level-2 pass, so the port keeps up with four taps at line rate only while ``out_ready`` stays high. A consumer that
holds ``out_ready`` low stalls the decoder, and once the store ring and the tap buffer are full, the receivers drop
frames (counted, followed by the gap flag).

Register port
-------------

A request starts when ``reg_req`` is high. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
until it sees ``reg_ack``. The block raises ``reg_ack`` for exactly one ``clk_half`` cycle. For a read, ``reg_rdata``
holds the data in that cycle. For a write, ``reg_rdata`` is zero. An access takes at least two ``clk_half`` cycles.

The round trip of 0.890 ns out and 0.890 ns in fills a whole ``clk_half`` period, so the requester can lower
``reg_req`` only in the cycle after it has seen ``reg_ack``. The block ignores ``reg_req`` in the cycle in which
``reg_ack`` is high. In the next cycle ``reg_req`` must be low, or high with the next request, which the block then
takes.

No acknowledge is given while the core or the half domain is in reset. A request that is held across a core reset is
performed once the core is out of reset and answered once. An access whose ``reg_ack`` comes before the core's flops are
cleared was performed before the core reset, which then clears what it wrote. A request held across a half reset is
taken again when the half domain is out of reset, so it may be performed twice. No register has a side effect that a
repeated access would change.

Addresses that are not listed read as zero and ignore writes. They are still acknowledged.

Registers
---------

Addresses are word addresses. RW registers read back what was written, in the fields shown. Bits outside the fields
read as zero.

======== ================= ==== =================================================================== ==============
Address  Name              Type Fields                                                              Reset
======== ================= ==== =================================================================== ==============
0x000    ID                RO   identifier                                                          0x50435301
0x001    CONTROL           RW   [3:0] tap enable                                                    0x0000000F
0x002    LOCK_COUNTS       RW   [3:0] lock count, [7:4] unlock count                                0x00000044
0x003    STATUS            RO   [3:0] locked, [7:4] tap in reset, [11:8] configuration loaded,      see below
                                [16] decoder busy
0x004    COUNTER_CLEAR     WO   [3:0] write 1 to clear all counters of tap N; reads zero            0x00000000
0x010    TRIGGER0_CONTROL  RW   [0] arm, [7:4] tap select, [8] fired (read only)                    0x000000F0
0x011    TRIGGER0_PATTERN0 RW   block bits 31 to 0                                                  0
0x012    TRIGGER0_PATTERN1 RW   block bits 63 to 32                                                 0
0x013    TRIGGER0_PATTERN2 RW   [0] block bit 64, [4:1] flags                                       0
0x014    TRIGGER0_MASK0    RW   block bits 31 to 0                                                  0
0x015    TRIGGER0_MASK1    RW   block bits 63 to 32                                                 0
0x016    TRIGGER0_MASK2    RW   [0] block bit 64, [4:1] flags                                       0
0x018    TRIGGER1\_...     RW   as trigger 0, at 0x018 to 0x01E                                     as trigger 0
0x020    CAPTURE_CONTROL   RW   [0] run, [1] source, [2] error filter, [15:8] post-trigger depth    0x00008000
0x021    CAPTURE_STATUS    RO   [0] running, [1] triggered, [2] wrapped, [15:8] trigger entry       0
                                (valid only while bit 1 is set), [23:16] write pointer
0x100    COUNTERS          RO   counter K of tap N at 0x100 + 8N + K (N = 0 to 3, K = 0 to 7)       0
0x800    CAPTURE           RO   word W of capture entry E at 0x800 + 4E + W (E = 0 to 255)          not reset
======== ================= ==== =================================================================== ==============

STATUS bit 16 (decoder busy) is set while a job is queued or running in the engine. The last blocks of a job can still be
on their way to the output when it falls.

Tap configuration
~~~~~~~~~~~~~~~~~

A tap N with its enable bit clear writes no frames. A disabled receiver still hunts and locks, and STATUS shows its
lock. Only its writes stop. The lock and unlock counts apply to all four taps. A count of 0 acts as 1. A write to
CONTROL or LOCK_COUNTS starts a reload of every tap's configuration copy. STATUS bit 8 + N is low from the start of a
tap reset, and after a write, until tap N's copy has been loaded with the current value. The end of a tap reset or a
core reset also reloads that tap's copy. The copy takes effect at the tap's next frame header. When several writes come
during one reload, the last value reaches the copy. STATUS reads 0x00000F00 after a core reset once every copy has been
loaded.

Counters
~~~~~~~~

Each tap has eight 32-bit counters, which wrap.

=== ======================== ===============================================================================
K   Counter                  Counts
=== ======================== ===============================================================================
0   frames decoded           frames whose 68th block was delivered
1   blocks delivered         blocks that left the block decoder
2   frames lost              frames dropped or truncated by the receiver, and other open frames discarded by a tap reset
3   level-1 corrections      level-1 roots applied, in codewords that were not uncorrectable
4   level-2 corrections      level-2 roots applied, in codewords that were not uncorrectable
5   uncorrectable codewords  level-1 and level-2 codewords found uncorrectable (up to two per frame)
6   block errors             delivered blocks with the 64B/65B error flag
7   pilot errors             pilot symbols with the wrong sign, in frames whose data block 1 the core read,
                             including frames later truncated or discarded
=== ======================== ===============================================================================

No frame counts twice in counter 2. A frame that the receiver truncated counts when it is truncated, and not again
when a tap reset then discards its open part in the core. A frame is open from the core cycle in which the core reads
its data block 1. A frame that a tap reset cuts before then, and that the receiver had not truncated, does not count.

Counter 7 counts a frame when the core reads its data block 1, and counters 3 to 5 count it when its level-2 pass ends.

A block counts as delivered when it leaves the block decoder towards the output boundary. A read gives the counter's
value either just before or just after an increment in the same cycle (the order is free), never a mix. A clear and an
increment in the same cycle leave zero.

Triggers
~~~~~~~~

Trigger N matches a delivered block when its arm bit is set, the block's tap is selected in the tap select field, and
every bit of {flags, block} under a set mask bit equals the pattern bit. A match drives ``trig_out[N]`` high for one
``clk_core`` cycle, three core cycles after the block left the block decoder, and sets the fired bit. The trigger stays
armed, so every matching block gives a pulse.

A write to any pattern or mask register of a trigger clears its arm bit, so a half-written pattern never fires. Set the
arm bit last. A write to TRIGGERn_CONTROL with bit 0 set clears the fired bit. A write with bit 0 clear leaves it. A
block that matches in the same cycle as a pattern write may or may not fire (the order is free).

Capture ring
~~~~~~~~~~~~

The capture ring keeps the last 256 delivered blocks. A write of 1 to CAPTURE_CONTROL bit 0 starts a run. The write
pointer returns to 0 and the triggered and wrapped bits clear. While the run lasts, every delivered block is written at
the write pointer, which then advances. The wrapped bit sets when the write pointer advances from 255 to 0. The first
time in a run that the trigger selected by the source bit fires, the ring records the entry of the block that fired,
writes the post-trigger depth of further blocks and stops. A later match in the same run is handled as any other block.
The ring then holds up to 255 - depth blocks from before the trigger.

========= ====================================================================
Word      Contents
========= ====================================================================
0         block bits 31 to 0
1         block bits 63 to 32
2         [0] block bit 64, [2:1] tap, [6:3] flags
3         core cycle count since the core reset, low 32 bits
========= ====================================================================

Word 3 is the count in the core cycle in which the block was delivered. The count is 0 in the core cycle that begins
at the fourth rising edge of ``clk_core`` after ``core_rst_n`` rises. It wraps every 2^32 core cycles (3.82 s), so
differences between entries are modulo 2^32.

Read the entries once the run has stopped. A read during a run returns a consistent word, but whether it is from before
or after a write in the same cycle is free. Once a run has triggered, the trigger entry and the 255 - depth entries
before it are not written again in that run, so you can read them while the post-trigger blocks are still being written.

A write with bit 0 set starts a new run. A block delivered before ``reg_req`` rises for that write belongs to the old
run, and a block delivered after ``reg_ack`` to the new run. A block delivered in between belongs to the old run, to the
new run or to neither, and a trigger that such a block fires counts in the run that writes the block, if any. A write
with bit 0 clear never stops or restarts a run. Its source takes effect at the same point as the error filter below,
and its depth takes effect only if the run has not triggered yet, because the depth is taken when the trigger fires. No register
write ends a run early. To bound a long run, clear the error filter as described below.

CAPTURE_CONTROL is cleared by a core reset alone, and keeps its value through a half reset and a tap reset. A start
held across a half reset may be performed again after it (section "Register port"), and then restarts the run. Read
CAPTURE_STATUS after a half reset to see whether that happened.

Error filter
^^^^^^^^^^^^

CAPTURE_CONTROL bit 2 selects which delivered blocks a run writes. With the bit clear, every delivered block is written,
as described above. With the bit set, a run writes a delivered block only when it carries at least one flag (level-1
uncorrectable, level-2 uncorrectable, 64B/65B error or gap). The ring then keeps the last 256 flagged blocks, and word 3
shows how far apart they were.

The block that fires the selected trigger for the first time in the run is written whether or not it carries a flag, so
the trigger entry in CAPTURE_STATUS always holds the block that fired. The post-trigger depth counts written blocks, so
after the trigger the ring writes that many further flagged blocks and stops. A block without flags that matches the
selected trigger after the run has triggered is not written and does not count. The write pointer, the wrapped bit and
the limit of 255 - depth blocks before the trigger all count written blocks. A filtered run stops only after depth
flagged blocks, which on a clean line may take very long. Write CAPTURE_CONTROL with bit 0 and bit 2 clear to let every
block count again, and a run that has triggered then ends within depth further delivered blocks.

A block is written two core cycles after it is delivered, and the bit's value in that cycle decides whether it is
written. A write to CAPTURE_CONTROL changes the bit from the next core cycle. A write with bit 0 set restarts the run,
and the new value of bit 2 applies from its first block. A write with bit 0 clear changes the filter of the run in
progress without restarting it. A block delivered before ``reg_req`` rises for such a write is filtered by the old
value, and a block delivered after ``reg_ack`` by the new one. Among the blocks delivered in between, the value changes
once: the earlier ones are filtered by the old value and the later ones by the new value, and where the change falls
is free.

To check this at the ports, arm the trigger that the run does not select with a zero mask and every tap selected. Its
``trig_out`` bit then pulses for every delivered block, three core cycles after its delivery, in the order in which
the blocks leave on the block output.

The bit resets to 0 and reads back. With it clear, the ring behaves exactly as without the filter.
