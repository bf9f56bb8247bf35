Design review
=============

The plan was reviewed against the requirements before design work started, and again later by reading the plan alone.
Each row is a failing case that was worked through the plan, the fix that the specification now carries, and the
testbench run or flow run that covers it. Runs are named as in the testbench's plusargs (``test=NAME``) and in runs/.

First review
------------

== ==================================================================== ======== ========================================================= ==========================
#  Failing case                                                         Severity Fix                                                       Covered by
== ==================================================================== ======== ========================================================= ==========================
1  Four taps close frames in the same cycle. The next frame of a tap    serious  Two level-1 syndrome banks per tap. A closed bank belongs test=aligned
   reaches its single syndrome bank before its queued job has started,           to its job until the job starts.
   so the key equation runs on mixed syndromes.
2  ``out_ready`` low for 2 us with four taps running. A tap overflows   serious  Stage-1 slicing in the receiver, a block tag in row 0    test=stall
   and the core, which counted 18 blocks to find frames, joins two               of each buffer block (frame start, lost frames, pilot
   partial frames. Drops and pilot errors never reach the counters.              errors). The core discards a partial frame on the next
                                                                                 frame-start tag.
3  A level-2 codeword with 9 or 10 errors has a degree-8 locator with   serious  A level-2 count pass before the output pass. A level-2     test=uncorrectable
   fewer roots. The output pass streams before the count is final, so            failure leaves b1 uncorrected and flags every block. A
   the frame leaves miscorrected and unflagged.                                  level-1 failure keeps its roots in both passes.
4  At P = 16 the single-port store gives 12 records a read and the      minor    The specification states that above 12 the store and the  specification, section
   output port limits the level-2 pass, so P of 12 and 16 gain nothing           output port bind.                                         "Throughput and buffering"
   at the output.
5  Back-to-back reads A then B: the requester sees ``reg_ack`` only at  minor    The block ignores ``reg_req`` in the cycle after          test=registers
   the next edge, so ``reg_req`` is still high and A is read twice.              ``reg_ack``.
6  A tap is reset while its frame is queued. Clearing its bank and ring serious  A tap reset discards only the open frame. Queued frames  test=tap_reset
   makes the job decode zero syndromes and release ring words twice.             finish and release their ring words once.
7  A trigger mask rewritten in three writes matches every block after   serious  An arm bit per trigger, cleared by any pattern or mask    test=registers
   the first write. Lock counts read across clocks can change by                 write. A configuration copy in each rx domain, loaded by
   several bits at once.                                                         a four-phase handshake.
8  A flagged frame leaves wrong bits in the scrambler state, so the     serious  Additive scrambler restarted at every frame.              test=uncorrectable
   next clean frame descrambles wrongly with a self-synchronizing
   descrambler.
9  Region widths of 20/25/25/30% leave the decoder region 109% full     serious  Regions sized at even density, derived again from the     floorplan check, runs/
   and unable to hold the key-equation cluster.                                  first synthesis.
10 A clock from the middle of the north edge to the far corner with     serious  LVT flops and clock buffers, clock wires estimated on M5, clock tree script, runs/
   RVT buffers has about 380 ps of insertion against 350.                        a trunk through rows that no macro covers, clk_half
                                                                                 padded to match.
11 864 macro inputs with 50 ps hold at every corner need about five     minor    Macro clock pins 20 to 40 ps ahead of their driving flops, hold-buffer share script,
   buffers each, near the 8% hold-buffer limit.                                  HB delay cells freed for hold repair.                     runs/
== ==================================================================== ======== ========================================================= ==========================

Second review
-------------

== ==================================================================== ======== ========================================================= ==========================
#  Failing case                                                         Severity Fix                                                       Covered by
== ==================================================================== ======== ========================================================= ==========================
12 A core reset clears a register request that the boundary already     serious  The half side holds the request and passes it again once test=core_reset,
   passed, so the held ``reg_req`` is never answered. After a half               the core is out of reset. On a half reset the core drops  test=half_reset
   reset the core answers an old request and acknowledges the next               any request or answer in flight.
   access with the wrong data.
13 A tap or core reset leaves the receiver's configuration copy         serious  The core reloads a tap's whole configuration when a tap  test=tap_reset,
   different from the registers, and a reset during a load leaves the            reset or a core reset ends. The four-phase handshake      test=core_reset
   handshake unmatched.                                                          restarts from idle on both sides.
14 An asynchronously asserted reset reaches the D inputs of a domain in serious  Each reset synchronizer retimes the assertion through two timing (reset_sync), test=half_reset
   the middle of a transfer to the neighbouring domain, which then takes         more flops, so the domain enters and leaves reset on one
   a half-changed request or block.                                              clock edge.
15 A one-bit "previous frame truncated" tag counts one lost frame where  serious  The frame-start tag carries a running count of lost       test=stall
   ten were lost in a long stall.                                                frames, and the core adds the difference.
16 A half or core reset loses blocks in mid-frame without a gap flag.   serious  After a core or half reset the next block of every tap    test=core_reset,
                                                                                 carries the gap flag. These resets are the exceptions to  test=half_reset
                                                                                 the 68-block rule.
17 The throughput figure counts accepted symbols, so it reaches its     serious  line_gbps counts 2 x 1216 bits per frame delivered whole, test=workload
   goal even when the decoder drops every second frame.                          over whole frame periods, and the run fails on any drop.
== ==================================================================== ======== ========================================================= ==========================
