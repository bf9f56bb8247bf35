PCS monitor specification
=========================

The PCS monitor is a receive-only physical coding sublayer for gigabit Ethernet over plastic optical fiber. It taps two
full-duplex links, so it decodes four line-side symbol streams. For each stream it finds the frame header, de-interleaves
and decodes the two-level BCH coding, descrambles the payload and classifies the 64B/65B blocks. Decoded blocks leave on a
valid/ready port towards the capture and host block. The monitor also drives two trigger outputs, keeps eight
statistics counters per tap and records decoded blocks in a capture ring that you read over the register port.

The block is one flat level, ``pcs_monitor``, in ASAP7. It holds about 50,000 placed cells and eight SRAM macros. The
ports and registers are specified in the interface document (PCS monitor interface). This document gives the line
format, the data flow, the sizing and the clocking that the RTL, the reference model and the testbench follow.

The RTL is frozen with P = 16. It was first frozen with P = 8 at the first routed layout, and the freeze was reopened
once, after the P = 8 layout had signed off, to set P to the accepted value that comes nearest the planned 50,000 placed
cells (PCS monitor integration notes, section "Sizing") and to add the trigger latency assertion. A later RTL change
needs a reason from a report, a review or a failing test. The outline that the 54% starting utilization gives in a 5:1
die is 334.80 x 66.96 um (22,418 um2), as derived in section "Floorplan".

Release 1.1 added the capture ring's error filter (PCS monitor interface, section "Error filter") as an ECO on the
routed layout of release 1.0. Release 1.2 takes the filter into the RTL and is a new implementation from RTL with the
same function, ports, clocks and die. It adds clock gates to lower the power on the workload to at most 40 mW (section
"Clock gating and power").

Line format
-----------

Symbols and labels
~~~~~~~~~~~~~~~~~~

Each tap delivers two symbols per ``rx_clk`` cycle at 162.5 MHz, 325 MBd in all. A symbol is an 8-bit two's complement
value. The line uses PAM16 with the levels 16m - 120 for the label m = 0 to 15. The label bits are split between the code
levels as follows.

========== =========================================
Label bit  Use
========== =========================================
m[0]       level 1 (coded, bit b0)
m[1]       level 2 (coded, bit b1)
m[3:2]     uncoded bits u0 = m[2] and u1 = m[3]
========== =========================================

Frame
~~~~~

A frame has 1216 symbols, which are 19 blocks of 64 symbols, and lasts 3.742 us at 325 MBd.

========== ===========================================================================
Block      Contents
========== ===========================================================================
0          32-symbol physical header, then a 32-symbol pilot, both PAM2 (+120 or -120)
1 to 18    1152 data symbols, interleaved within each block
========== ===========================================================================

The header is the 32-bit word ``0xECC78A4A`` and the pilot is ``0x2BD1C66A``. Both are sent most significant bit first,
a one as +120 and a zero as -120. A received symbol counts as a one when its sign bit is clear.

Interleaving
~~~~~~~~~~~~

The interleaver works on symbol pairs, one ``rx_clk`` cycle each. Within a data block, transmitted pair p (0 to 31) belongs
to row ``p mod 8`` and to pair slot ``p div 8`` of that row. A row therefore holds eight symbols. Record i (0 to 7) of row
r is lane ``i mod 2`` of pair slot ``i div 2``, which is transmitted symbol ``16 * (i div 2) + 2 * r + (i mod 2)`` of the
block.

The codeword position of record i of row r in data block b (1 to 18) is

    j = 64 * (b - 1) + 8 * r + i

so positions run from 0 to 1151 in row order.

Code
~~~~

Both levels use one binary BCH code over GF(2^11) with the field polynomial p(x) = x^11 + x^2 + 1 and a primitive
element alpha that is a root of p(x). The code corrects t = 8 errors. Its generator polynomial g(x) is the least common
multiple of the minimal polynomials of alpha, alpha^3, ..., alpha^15 and has degree 88. The code is shortened to n = 1152
and k = 1064.

The codeword bit at position j is the coefficient of x^(1151 - j), so position 0 is sent first. The code is systematic.
Positions 0 to 1063 carry the message bits and positions 1064 to 1151 carry the parity, where the parity bit at position
1064 + i is the coefficient of x^(87 - i) in the remainder of m(x) x^88 divided by g(x). An error at position j has the
locator alpha^(1151 - j).

The level-1 codeword is b0 of the 1152 data symbols, and the level-2 codeword is b1 of the same symbols.

Payload
~~~~~~~

A frame carries 2 x 1064 + 2 x 1152 = 4432 payload bits. They form one bit stream in position order. Each position j
below 1064 contributes four bits, in the order b0, b1, u0, u1, and each parity position contributes two bits, u0 then u1.
The stream is cut into 68 blocks of 65 bits. Bit 65k of the stream is the header bit of block k and bits 65k + 1 to
65k + 64 are its payload bits 0 to 63. The last 12 bits of the stream are fill. They are sent as zeros and the receiver
discards them.

Scrambler
~~~~~~~~~

The 64 payload bits of every block are scrambled by an additive scrambler with the polynomial x^58 + x^39 + 1. The header
bit is sent in clear. The scrambler state s[57:0] is loaded with all ones at the first payload bit of every frame, so no
state crosses frames or taps. For each payload bit, in stream order, the scrambler computes o = s[57] ^ s[38], shifts
s = {s[56:0], o} and sends the data bit XOR o. The descrambler is the same circuit.

64B/65B blocks
~~~~~~~~~~~~~~

A block with the header bit 0 is a data block of eight octets. A block with the header bit 1 is a control block whose
payload bits 7 to 0 are the block type. Octet n of a block is payload bits 8n + 7 to 8n. The valid block types are
``0x1E``, ``0x2D``, ``0x33``, ``0x4B``, ``0x55``, ``0x66``, ``0x78``, ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``,
``0xD2``, ``0xE1`` and ``0xFF``. A control block of any other type is flagged as a 64B/65B error. It is still delivered.

Receive processing
------------------

Symbol records
~~~~~~~~~~~~~~

Each receiver slices every symbol to a 5-bit record (stage 1 of the demapper). With x the received value, the label is
m = (x + 128) >> 4, which is ``{~x[7], x[6:4]}``. The residual x - (16m - 120) lies between -8 and +7, and the record
keeps its sign, which is negative exactly when x[3] is 0. A record is {neg, m[3:0]} with neg in bit 4. A residual of
zero counts as non-negative.

Header search and lock
~~~~~~~~~~~~~~~~~~~~~~

A receiver compares the signs of the last 32 symbols with the header after every symbol, so both pair alignments are
searched. A header is found when at most two of the 32 signs differ. While it hunts, the receiver takes the first header
that it finds. When that header ends on the first symbol of a pair, the receiver slips by one symbol, so that from then on
every pair starts on an even symbol of the frame. After a reset the search starts once the receiver has taken 32
symbols.

After a header is found, the receiver checks for the next header exactly 1216 symbols later, on the pair alignment only.
It declares lock when the number of headers found in a row, the first one included, reaches the lock count. A missing
header before lock sends the receiver back to hunting. Once locked, it counts missing headers in a row and drops lock
when that count reaches the unlock count. A found header clears the count. Both counts are registers, with 4 as their
reset value. A count of 0 acts as 1.

A receiver writes the data blocks of a frame to its buffer only if it is locked and enabled at that frame's header.
A receiver that is locked and enabled at a frame's header writes that frame, whether the header was found or missed.
The first frame written after lock is the frame of the header that completed the lock count. The pilot error count is
the number of pilot symbols whose sign differs from the pilot (0 to 32).

Symbols are taken only in cycles where ``tapN_valid`` is high. A cycle with valid low is skipped, and the frame timing
waits for it.

Tap buffer
~~~~~~~~~~

Each receiver writes its records into its own 64 x 64 two-clock buffer, which holds eight blocks of eight rows. Block
slot k uses rows 8k to 8k + 7 and the slots are used in turn. Each pair of records is written straight into its row
with a write mask, so a row is complete only when its block is. Records occupy bits 39 to 0 of a row (record i in bits
5i + 4 to 5i).

Bits 63 to 40 of row 0 of every block hold the block tag. Rows 1 to 7 leave those bits unwritten, and the core ignores
them.

========= =================== ===========================================================================
Bits      Field               Meaning
========= =================== ===========================================================================
40        frame start         the block is data block 1 of a frame
48:41     (zero)
54:49     pilot errors        pilot error count of this frame (0 to 32)
59:55     block number        data block number, 1 to 18
60        break               set on every block of the first frame written after a reset, a lock, an enable or a lost frame
63:61     (zero)
========= =================== ===========================================================================

The receiver decides at the start of every data block whether the buffer has room for the whole block. If it has not,
the frame is truncated. The receiver writes no more blocks of that frame, and every later frame that finds no room for
its block 1 is dropped whole. Each truncated or dropped frame adds one to the receiver's lost frames count, and each
truncated frame also adds one to its truncated frames count. The buffer therefore holds whole blocks only. The receiver
passes its count of written blocks and its lost frames count to the core as 4-bit Gray codes and its truncated frames
count as a 2-bit Gray code, and the core returns its count of read blocks as a 4-bit Gray code. The core adds every step
of the lost frames count to counter 2 of the tap as it arrives, so no number of losses between two written frames is
missed.

Decoder
-------

Arrival
~~~~~~~

The tap reader takes one complete block at a time, round robin over the taps, and reads one row per core cycle. It
feeds b0 of the eight records to the level-1 syndrome bank of that tap and writes the records to the store. A frame
opens on a block with the frame start tag and closes on its block 18. A block with the frame start tag that arrives
while a frame is open discards the open frame. Its syndrome bank is cleared and its store words are released.

A tap reset also discards the tap's open frame, and the core adds it to counter 2 unless the receiver truncated it,
because the receiver has then counted it already. A truncation is always of the receiver's newest frame. The core takes
a step of the truncated frames count as a truncation of its open frame while the receiver has written at most 17 blocks
of that frame, and otherwise as a truncation of a frame that it has not opened yet. Of the frames that the receiver has
started and the core has not opened, all but the newest are truncated, because no whole frame fits in the buffer. The
next frame that the core opens after such a step is therefore a truncated one. The core decides three core cycles after
it sees the reset, so that a truncation just before the reset is taken into account.

Each tap has two level-1 syndrome banks. When a frame closes, its bank closes and the frame becomes a job in the job
queue. The tap's other bank opens for the next frame. A closed bank belongs to its job until the job starts. The tap
reader does not start a frame of a tap whose other bank is still closed, and does not write a store word into a full
ring. In both cases that tap waits, and its buffer fills.

Store
~~~~~

Two single-port 256 x 64 memories hold the symbol records. Memory 0 serves taps 0 and 1 and memory 1 serves taps 2 and 3,
each tap with a ring of 128 words. Twelve records fill bits 59 to 0 of a word (record i in bits 5i + 4 to 5i), so three
rows make two words and a codeword takes 96 words. The ring's other 32 words let the next frame arrive while a job
waits. A job releases its 96 words once, after its last pass.

Passes
~~~~~~

Jobs are decoded in the order in which their frames closed. One shared engine runs each job in five steps.

1. Level-1 key equation on the closed bank.
2. Level-1 pass. The records are read back, the level-1 roots are found and counted, each symbol is re-sliced to its
   corrected coset (stage 2) and the level-2 syndromes are accumulated. The level-1 error list (at most eight
   positions) is kept.
3. Level-2 key equation.
4. Level-2 count pass. The Chien search runs over all 1152 positions without reading the store and only counts roots.
5. Level-2 pass. The records are read again, the level-1 list is re-applied, b1 is corrected, the uncoded bits are
   sliced (stage 3) and the payload streams to the packer.

The key equation is solved by the reformulated inversionless Berlekamp-Massey algorithm, one iteration per cycle. Its
locator equals that of the Berlekamp-Massey algorithm up to a non-zero factor, so roots and degree do not depend on the
form used. The degree of a locator is the index of its highest non-zero coefficient.

A codeword is uncorrectable when its number of roots among positions 0 to 1151 differs from the degree of its locator.
It is also uncorrectable when the length of its Berlekamp-Massey register exceeds 8, which can only happen with more
than eight errors. The reformulated algorithm keeps only nine coefficients, so its locator is then not the
Berlekamp-Massey locator. Such a locator is not used, and none of its roots is counted or applied. The length is known
from the algorithm's own step counter (a negative final value of k in the reformulated form), so no further logic is
needed to detect it.

- A level-1 failure still applies the roots that step 2 found, in both passes, so that the level-2 syndromes and the
  symbols agree. Every block of the frame carries the level-1 flag.
- A level-2 failure is known before step 5. That pass then leaves b1 uncorrected, and every block of the frame carries
  the level-2 flag.

The core never emits part of a frame, so every frame that is decoded leaves as 68 blocks. The exceptions are a core reset,
which ends the job in progress, and a half reset, which loses the block held at the output.

Demapper stages 2 and 3
~~~~~~~~~~~~~~~~~~~~~~~

Stage 2 runs in the level-1 pass on the record {neg, m}. When b0 is flipped, the symbol moves to the neighbouring level on
the side of its residual, m2 = m + 1 when neg is 0 and m2 = m - 1 when neg is 1. At the ends of the range it moves
inwards instead (m = 15 gives 14, m = 0 gives 1). Otherwise m2 = m. The level-2 codeword bit is m2[1].

Stage 3 runs in the level-2 pass. When b1 is flipped, the symbol moves by two levels, m3 = m2 - 2 when m2 > m,
m3 = m2 + 2 when m2 < m, and when m2 = m, m3 = m + 2 if neg is 0 and m - 2 if neg is 1. A move that leaves the range 0 to
15 goes the other way instead. Otherwise m3 = m2. The payload bits of a position are b0 = m3[0], b1 = m3[1], u0 = m3[2]
and u1 = m3[3].

These rules pick the nearest level of the corrected coset to the received value, given only the record.

Output
~~~~~~

The payload packer cuts the stream into 65-bit blocks. The descrambler restores the payload bits, and the block decoder
checks the 64B/65B block type. Each block leaves with its tap number and four flags.

===== ===================================================================================================
Flag  Meaning
===== ===================================================================================================
0     level-1 uncorrectable, on every block of the frame
1     level-2 uncorrectable, on every block of the frame
2     64B/65B error, on this block only
3     gap: the first block of this tap after a discontinuity (a lost or discarded frame, a lock or enable,
      a reset of the tap, or a core or half reset), on one block only. After a tap reset, frames that were
      already jobs leave without it, and it is on the first block of the first frame written after the reset.
===== ===================================================================================================

After a core or a half reset, the next block delivered for every tap carries the gap flag, even in the middle of a frame.
The gap flag of a half reset is added at the output boundary, because only the half domain was reset. The trigger
unit, the capture ring and the error filter see that block without it, so a trigger on the gap flag does not fire on
a half reset, and a capture entry of that block has flag 3 clear.

Units
-----

Data flows from the taps at the east end of the block to the host port at the west end.

==================== ========== ==================================================================================
Unit                 Clock      Function
==================== ========== ==================================================================================
tap_receiver x4      rx_clkN    header search, symbol slip, lock, pilot check, stage-1 slicer on two lanes,
                                de-interleaver writes, block tags, configuration copy
tap_reader           clk_core   block counts and status through synchronizers, round robin over complete blocks,
                                tag handling, frame open, close and discard, store writes and store port
syndrome_unit        clk_core   level-1 odd syndromes S1 to S15, two banks per tap
decoder_control      clk_core   job queue of four, the five steps of a job, counter events per job
key_equation         clk_core   reformulated inversionless Berlekamp-Massey, eight one-cycle iterations
chien_search         clk_core   P lanes of Chien evaluation, root count and list, stages 2 and 3, level-2 syndromes
payload_packer       clk_core   65-bit blocks from the payload stream
descrambler          clk_core   additive descrambler, 64 bits a cycle, loaded at each frame
block_decoder        clk_core   64B/65B block type check
trigger_unit         clk_core   two pattern and mask comparators, trig_out
tap_counters         clk_core   eight 32-bit counters per tap, each tap's bank on its own gated clock
capture_ring         clk_core   256-entry ring in two RAMs on a gated clock, trigger entry, timestamps
register_file        clk_core   registers, counter and capture windows, configuration handshakes
host_interface       clk_half   register port and output boundary, core-to-half handshake
==================== ========== ==================================================================================

The wrappers ``tap_buffer``, ``store_ram`` and ``capture_ram`` hold the SRAM macros, ``clock_gate`` holds the
integrated clock gate cell, ``sync_cell`` is the two-stage synchronizer and ``reset_sync`` the reset synchronizer.

The header search with symbol slip, the BCH decoding with a Chien search and the de-interleaving through a two-clock RAM
follow the FPGA design described in "FPGA based High Speed Data Acquisition System for High Energy Physics
Application" (sections "Frame Aligner and Pattern Search", "BCH Encoder/Decoder", "Interleaver/De-interleaver" and
"MUX/DEMUX and Clock Domain Crossing"). The code, the frame and the rates here are this block's own.

Memories
--------

===================== ==================== ============== ============================ ==============================================
Instance              Macro                Size (um)      Clocks                       Contents
===================== ==================== ============== ============================ ==============================================
g_tap[N].u_tap_buffer fakeregfile_64x64    8.36 x 28      write rx_clkN, read clk_core eight blocks of eight rows, records and tags
g_store[0..1]         fakeram_256x64       16.72 x 42     clk_core                     records, a 128-word ring per tap
u_capture_ring        fakeram_256x64 x 2   16.72 x 42     clk_core, gated              256 entries of 128 bits, low and high halves
===================== ==================== ============== ============================ ==============================================

A record is 5 bits, the least that lets stages 2 and 3 find the nearest point of a corrected coset. The macros have one
Liberty view (typical), so their timing takes a 10% derate and every figure that rests on them is an estimate. The
platform's behavioural models of both macros are wrong for this use (the register file model has other ports, and the
RAM model ORs a write into the old word), so models/ holds the project's own.

Throughput and buffering
------------------------

The sizing parameter P is the number of positions that the pass engine handles per cycle. It must divide 1152, and the
buffering below holds only for P of 6 or more, so the RTL accepts 6, 8, 12 and 16. The chosen value and the cell counts
that set it are given in the implementation notes (PCS monitor integration notes, section "Sizing").

Each tap delivers 1152 data symbols per 3.742 us, which is 307.9 Msym/s. The four taps fill 154 M rows/s against the
reader's 1,125 M rows/s.

The block is built with P = 16. Each pass of a job is bound by the slowest of three ports: the pass engine, which takes
P positions a cycle, the store, which returns 12 records a read, and the output port, which takes one 65-bit block per
``clk_half`` cycle, two core cycles.

=========================== ============== ============= =================== ========
Step                        Engine (P=16)  Store         Output port         Cycles
=========================== ============== ============= =================== ========
Level-1 key equation                                                         12
Level-1 pass                72             96                                96
Level-2 key equation                                                         12
Level-2 count pass          72             no reads                          72
Level-2 pass                72             96            68 blocks x 2       136
Hand-overs                                                                   about 20
Job                                                                          348
=========================== ============== ============= =================== ========

A job takes 348 core cycles (309 ns). At P = 8 the engine binds every pass, 3 x 1152 / 8 + 2 x 12 + 20 = 476 cycles, so
P = 16 shortens a job by 27% but delivers blocks no faster, because the output port binds the level-2 pass at both
sizes. Four jobs per frame period (4,209 core cycles) keep the engine 33% busy.

The worst case is four taps closing frames at the same time, which lasts for hundreds of frames because the rx clocks
drift by at most 200 ppm against each other. The last job then ends 4 x 348 = 1,392 cycles (1.24 us) after the close.
During that wait the tap keeps delivering. It has the ring's 32 spare words (384 symbols) and its own buffer (512
symbols), 896 symbols or 2.91 us, before it must drop a frame. The wait leaves 1.67 us of that buffering, so in the worst
alignment ``out_ready`` may stay low for up to 1.67 us (1,880 core cycles) without a lost frame. A longer stall makes the
engine wait, and frames are dropped once the buffering is used. At P = 8 the same wait is 1.69 us and the margin 1.22 us.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

============== ==================== ============================================= ==================================
Clock          Frequency            Source                                        Logic
============== ==================== ============================================= ==================================
clk_core       1.125 GHz            chip PLL                                      everything not listed below
clk_half       562.5 MHz            chip clock generator, clk_core / 2            register port and output boundary
rx_clk0 to 3   162.5 MHz +-100 ppm  tap N's clock and data recovery               tap receiver N, buffer N write port
============== ==================== ============================================= ==================================

``clk_core`` and ``clk_half`` are edge-aligned at the pins and timed as one synchronous pair in both directions. The core
learns the phase of ``clk_half`` from a toggle register in the half domain. The rx clocks are asynchronous to each other
and to the core. Each one crosses into the core only through its buffer, whose block counts cross in Gray code through
two-stage synchronizers, through its lost and truncated frames counts, also in Gray code, and through the synchronized
lock and reset status. Every count changes by one step at a time, in a core reset too.

The tap configuration (enable, lock count and unlock count) is kept as a copy in each rx domain, loaded by a four-phase
request and acknowledge handshake, so a write never reaches a receiver half-changed. The core holds the value steady
from its request to the end of the acknowledge, also when a core reset falls in between.

Resets
~~~~~~

Every domain has its own active-low reset input. A reset is asserted asynchronously into a reset synchronizer, and both
its assertion and its release reach the domain's flops synchronously. The domain's reset net falls at the second rising
edge after the input falls, so its flops are first cleared at the third edge. It rises at the fourth edge after the
input rises, so the flops first leave their reset values at the fifth. The logic uses synchronous resets because ASAP7
scan flops have no asynchronous reset.

============== ===========================================================================================================
Reset          Effect
============== ===========================================================================================================
tapN_rst_n     Clears tap N's receiver, its write count, its lost and truncated frames counts and its configuration copy.
               The core counts every frame that the receiver lost before the reset, takes no step from the clear, and
               discards only the tap's open frame, which it counts as lost unless the receiver truncated it. It reloads
               the tap's configuration once the reset has ended. Frames of that tap that are already jobs are decoded and
               delivered, and release their ring words once.
core_rst_n     Clears the decoder, store pointers, counters, capture ring and configuration, and empties every buffer.
               To empty a buffer, the core steps its read count by one a cycle up to the write count, in the reset and
               after it until the two meet (at most nine cycles), and discards those blocks. A configuration load in
               progress ends first, and the core then reloads every tap's configuration with the reset values. A
               register access held in the half domain is passed to the core again once it is out of reset, and is
               answered once.
half_rst_n     Clears the register port and output boundary registers. The core drops any register request or answer
               in flight and holds its output until the half domain is out of reset. The host's held request is then
               taken again, so a write may be performed twice (no register has a side effect on read or on a repeated
               write). The block held at the output is lost, and every tap's next block carries the gap flag.
============== ===========================================================================================================

No port accepts a transfer while the logic behind it is in reset. The receivers ignore their inputs in reset, the
register port gives no acknowledge while either the core or the half domain is in reset, and ``out_valid`` stays low
while the half domain is in reset.

Modes
~~~~~

``func`` is the mission mode. ``shift`` is scan shift at 200 MHz, in which every clock input carries the tester's shift
clock and ``scan_en`` and ``test_mode`` are 1. Scan is full, with eight chains stitched by placement. A chain that changes
clock domain has a lockup latch (DLLx1) at the change, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` on their test enable, and ``test_mode`` holds the reset synchronizers released.

Clock gating and power
----------------------

Release 1.1 draws 52.7 mW on the workload at TT. The macros take 38.9 mW of it. Of that, 18 mW is the fixed memory
figure for IR analysis (3 mW for each 256 x 64 and 1.5 mW for each 64 x 64), which no change in the design can lower.
Most of the rest is clock energy: the memory views charge 1.345 pJ on every edge of every clock pin, whatever the
enables, so a memory clocked on every ``clk_core`` cycle draws 3.03 mW. The split, the access duties and the savings
below come from the release 1.1 power analysis (run record "Power analysis of release 1.1").

Release 1.2 gates every memory clock to the cycles with an access, and the clocks of the decoder stages and other
register banks to the cycles in which they can change. Each gate is a ``clock_gate`` wrapper (ICGx2) with ``scan_en`` on
its test enable, so every gated flop shifts in ``shift`` mode. A gate's enable is the exact condition under which its
registers or its memory port can change, so the gated design behaves cycle for cycle like the free-running one.

=====================  ==================  ========================================  =============  ===========
Gate                   Clock               Enable                                    Duty (1.1)     Saving (mW)
=====================  ==================  ========================================  =============  ===========
tap buffer N read      ``clk_core``        the buffer's read enable                  2.8%           11.8 (four)
tap buffer N write     ``rx_clkN``         the buffer's write enable                 76%            0.4 (four)
store RAM M            ``clk_core``        the store's chip enable                   11%            5.4 (two)
capture RAMs           ``clk_core``        capture write or register read (1.0)      0%             none new
key equation cells     ``clk_core``        start, or an iteration in progress        4%             0.5
pass engine            ``clk_core``        a pass in progress, or its start          24%            1.0
syndrome banks, tap N  ``clk_core``        an arrival row or a bank event of tap N   under 10%      0.9
configuration          ``clk_core``        a register write                          under 1%       0.6
=====================  ==================  ========================================  =============  ===========

The leaf buffers behind the gates stop with their flops, which should save about 0.8 mW more of the 5.8 mW clock
tree. The estimate for release 1.2 is 52.7 - 21 = 32 mW, against the target of 40 mW. The saving is as the memory
views model it. A memory that gated its own clock internally would show less.

A memory gate's enable is the same signal as the memory's enable pin, so the memory sees the same accesses as before
and its read data holds while the clock is stopped, as the memory's read register does with the enable low. No reader
relies on that hold across another access: the pass engine takes each store word into its record buffer in the cycle
after the read, stalled or not, and reads only while the buffer has room, because a write for the other tap of the
same memory reloads the read register. The gate
opens for the edge that ends the cycle in which the enable is high. The enable must settle before that edge reaches
the gate's latch, which is earlier than the edge at the flops when the tree places the gate above the leaves, so the
enables are driven by short paths from flops.

A memory clock behind a gate arrives one gate delay after the gate's input. The macro input pins need 50 ps of hold,
so the tree places each memory gate so that the memory clock pin still arrives no later than the flops that drive the
memory. The write gate of a tap buffer is a sink of the ``rx_clkN`` tree when the tree is built, so the write clock is
balanced with the receiver's flops.

A gate's enable is the OR of every condition under which a register behind it can change, taken from that register's
own logic: every pipeline stage's valid bit and the returning store word in the pass engine, the read of the cycle
before in the syndrome unit, and every reset or reset status that a gated register reads. Registers that change on
their own, such as the configuration handshake, the status and the trigger fired bits, stay on the free clock. After
each reset the enables are low until the unit has work, which leaves the gated registers as the reset left them. In
``shift`` mode ``scan_en`` opens every gate.

Floorplan
---------

The outline is a strip whose die is five times as wide as high, with the long axis east-west, because neighbours sit on
both long sides. It is sized from the synthesized netlist for a starting utilization of 54% of standard cells and macros
over the core. The netlist holds 6,477 um2 of standard cells, 6,958 um2 after the scan flops are swapped in, and the
macros take 3,745 um2, so the core needs 19,822 um2.

The core height must be a multiple of 2.16 um (eight rows, 45 M4 tracks), which puts every macro on the M4 tracks and
flush with a core edge, and the north and south margins are 2.16 um, which the power rings fill. The lowest such core
height whose 5:1 die leaves at least 2.16 um east and west of the core is 62.64 um. The die is then 66.96 um high and
334.80 um wide, the core at 19,822 um2 is 316.44 um wide, and the 9.18 um left on each side form the east and west
margins. One row group lower, a 60.48 um core would be 327.7 um wide, more than its 324.0 um die holds. The die stays
under the 22,500 um2 that the outline allows.

Release 1.4's netlist holds 7,060 um2 of standard cells after the scan swap. The die, the west, north and south core
edges, every macro and every pin keep release 1.0's places, and the core reaches 3.024 um further east, to a width of
319.46 um, so that the starting utilization stays at 54.0%.

=============== ===================
Item            Size
=============== ===================
Core            319.46 x 62.64 um
Core area       20,011 um2
Die             334.80 x 66.96 um
Die area        22,418 um2
Die aspect      5.000:1
Margins         9.18 um west, 6.16 um east, 2.16 um north and south
Utilization     54.0% at the floorplan
=============== ===================

The regions are sized so that the standard cells of each region fill the rows that its macros leave to the same
density, 39.7%. A unit's synthesized area contains its macros, which are counted once, by instance. From west to east:

========== ========= ==================================================================================
Region     Width     Contents
========== ========= ==================================================================================
west       88.0 um   register port pins, register_file, tap_counters, capture_ring with both capture RAMs
                     on the north edge
output     9.4 um    descrambler, block_decoder, trigger_unit, under the output and trigger pins
decoder    131.6 um  key_equation as one cluster, chien_search, decoder_control, payload_packer, both store
                     RAMs on the north edge
taps       90.4 um   tap_reader, syndrome_unit, the four tap_receivers over their buffers on the south edge
========== ========= ==================================================================================

Macros sit flush with the core edge, because rows under 14 um beside a macro get no taps, and keep 8 um channels in
front of their pin edges. Every macro's pins face the logic that drives them. Signals use M1 to M7.

During global placement each tap receiver, with its tap's reset synchronizer and buffer clock gates, is fenced to its
buffer's 16.36 um span, from the south core edge up to the height that holds them at the design's density (about
40 um), and the tap reader is fenced to the rows above
the receivers across the four spans. The syndrome unit is fenced to the rest of the taps region, the 25 um east of the
spans. Without the fences the placer pulls the tap reader east of the buffers, and the logic of the middle buffers
follows it, away from the buffer's pins. Without the syndrome unit's fence, Chien search and syndrome cells fill the
strip east of the spans, and the branches of their clock gates reach 150 um back to the rest of their units. The
fences cover the whole taps region and the placer keeps every other cell out of them, so every cell of a tap is in
its fence. The fences are released after global placement, so legalization and the later stages add and move cells freely.

The power grid uses the M1 and M2 followpin rails, M8 straps east-west and M9 straps north-south, joined to the rails by
single-cut via stacks, and two rings on M8 and M9 in the die margin. The block's supply pins are the M9 straps, which
run from the south to the north die edge. The sizes follow from the workload's 52 mW, of which the macros take 39 mW in
the sign-off's IR analysis, and from the 3% drop limit.

=============== ===================== ===============================================================================
Layer           Size                  Reason
=============== ===================== ===============================================================================
M9 straps       0.96 um, 3 um a net   the widest strap below 1 um, where the M9 spacing doubles; a macro's M4 supply
                                      stripe reaches a stack within 1.5 um
M8 straps       0.288 um, every third centered on a rail of their own net and clear of the other net's stacks; they
                rail of each net      carry current east and west, and stop at every macro
Rings           0.8 um on M8 and M9   feed the M9 straps over the macros on the core edge from their outer ends
=============== ===================== ===============================================================================

Scan chains
~~~~~~~~~~~

Placement stitches the 6,624 scan flops into eight chains of 828 flops, from scan_in[N] on the west edge to
scan_out[N] on the east edge. Chain 0 changes domain once, between clk_half and clk_core, and chain 7 crosses from
clk_core into the four rx domains, with a DLLx1 lockup latch at each of these five changes. The other chains stay in clk_core.
A chain never hands over to another domain right after a synchronizer's first stage: where a domain's run would end on
one, that flop trades places with the nearest earlier flop of the run. The twelve asynchronous flops of the reset
synchronizers are not scanned.

Release 1.1 added the error filter's flop to chain 1 by its ECO, which gave 6,549 scan flops. Release 1.2 synthesizes
the filter from the RTL, and its placement stitches 6,548 scan flops into eight chains of 818 and 819 flops with five
lockup latches.

``scan_en`` reaches its 6,646 loads, the scan flops' and clock gates' enables, through a buffer tree that is built by location after global placement. Each of
277 leaf buffers (BUFx4) drives at most 24 enables, and 35 branch buffers and 5 top buffers drive at most 8 buffers
each. The placer's own repair buffers are taken out first, because they follow the net's Steiner tree in one chain
across the strip. Such a chain of 37 buffers took 2.8 ns at SS, more than the 2.85 ns that the shift mode leaves from
``scan_en`` to the tap buffers' write gates after the port budget and the rx clock uncertainty.

Timing plan
-----------

The key-equation loop is one GF(2^11) multiply, an XOR and a select per cycle, and the trigger path is a compare stage,
a qualify stage and the output register. Neither may be pipelined further. The trigger path is bound to at most four
core cycles from a block leaving the 64B/65B decoder to ``trig_out``, the cycle of delivery included. The design
pulses ``trig_out`` exactly three cycles after the block leaves (PCS monitor interface, section "Triggers"), the last
cycle that the bound allows. An assertion in ``trigger_unit`` checks the
bound in every testbench run. The key equation must be placed as one
compact cluster, because its discrepancy and scale factor fan out to every processing element.

The clocks enter at the middle of the north edge. Flops and clock buffers are LVT, and clock wires are estimated on M5,
because a tree of the platform's default RVT buffers reaches about 380 ps of insertion at the far corner against a
limit of 350 ps. ``clk_half`` is padded to match ``clk_core`` within 30 ps.

The tree builder puts buffers along every branch longer than 40 um, and balances every gated branch, and the whole
register tree, to the delay that it estimates for the deepest gated branch, which put ``clk_core``'s insertion near
410 ps on this strip. Its delay buffers are therefore
removed once the tree is built. Each clock gate of ``clk_core`` whose registers then arrive more than 20 ps off the mean
of the ungated registers is fed from the clock buffer output, within 100 um, whose arrival balances them, and a gate
still more than 20 ps early gets pad buffers on its clock input.

Hold is the main risk. The 50 ps hold time of the macro inputs at every corner, the core-to-half crossings, the tap
inputs and the domain changes on the scan chains all need hold repair, while hold buffers must stay under 8% of the
standard-cell area. In releases 1.0 and 1.1 each macro clock pin hung on a leaf of its clock's tree. From release 1.2
each is driven by its own clock gate, a sink of the tree, so it arrives about one gate delay after the leaf flops, and
hold repair at the macro inputs takes up that delay. The HB delay cells, which the platform bars by default, are left
free for hold repair.
