--- a/tb/pcs_monitor_tb.sv
+++ b/tb/pcs_monitor_tb.sv
@@ -638,6 +638,8 @@
 
   // Register port
   bit      reg_pending = 0;
+  longint  reg_request_cycle = 0;
+  longint  reg_answer_cycle = 0;
   logic [3:0] control_value = 4'hF;
   logic [7:0] lock_value = 8'h44;
 
@@ -659,6 +661,7 @@
     reg_addr = address;
     reg_wdata = data;
     reg_pending = 1;
+    reg_request_cycle = core_cycle;
     forever begin
       @(negedge clk_half);
       if (reg_ack) break;
@@ -669,6 +672,7 @@
       end
     end
     read_data = reg_rdata;
+    reg_answer_cycle = core_cycle;
     if (reg_ack && waited == 0) fail($sformatf("reg_ack in the first cycle of the access to %03h", address));
     if (reg_ack && write && reg_rdata !== 32'd0) fail($sformatf("write to %03h returned %08h, not zero", address, reg_rdata));
     if (reg_ack && write) begin
@@ -999,8 +1003,15 @@
   task automatic run_uncorrectable();
     line_frame frames[4][$];
     int        offsets[4] = '{0, 300, 600, 900};
+    int        bad_blocks[8] = '{20, 30, 44, 48, 52, 56, 60, 64};
+    line_frame marked;
+    longint    release_cycle;
+    int        first;
+    bit        filter_on[$] = '{1'b1};
+    int        no_window[$];
     go(60000.0);
     start_up(1, seed + 3);
+    release_cycle = longint'(core_release_time / core_period);
     frames[0] = '{busy_frame(0), load_case("level1_9_errors"), busy_frame(0), load_case("level1_10_errors"), busy_frame(0)};
     frames[1] = '{busy_frame(1), load_case("level2_9_errors"), busy_frame(1), load_case("level2_10_errors"), busy_frame(1)};
     frames[2] = '{busy_frame(2), load_case("both_8_errors"), make_frame(2), make_frame(2, 8, 8, 3), busy_frame(2)};
@@ -1012,13 +1023,43 @@
     frames[3].push_back(make_frame(3, 0, 8));
     frames[3].push_back(make_frame(3));
     frames[3][4].pilot_flips(tap_rng[3], 32);
+
+    // Tap 2 ends with a frame for the error filter: tagged markers at blocks 10 and 40, blocks of an invalid
+    // type among clean ones around them
+    marked = new_frame(2);
+    set_tagged_marker(marked, 10);
+    set_tagged_marker(marked, 40);
+    foreach (bad_blocks[i]) set_bad_type(marked, bad_blocks[i]);
+    finish_frame(marked, tap_rng[2].range(0, 3), tap_rng[2].range(0, 3));
+    frames[2].push_back(marked);
+    record_blocks = 1;
+    trigger_checked = 1;
     for (int t = 0; t < 4; t++) begin
       frames[t][0].gap = 1;
       send_all(t, offsets[t], frames[t]);
     end
+
+    // Trigger 0 on the gap flag of taps 1 to 3, trigger 1 on the clean tagged markers of tap 2
+    trigger_program(0, {4'b1000, 65'd0}, {4'b1000, 65'd0}, 4'b1110);
+    trigger_program(1, {4'b0000, 1'b1, FILTER_TAG, 24'd0, MARKER_TYPE}, {4'b1111, 1'b1, 32'hFFFFFFFF, 24'd0, 8'hFF},
+                    4'b0100);
+
+    // Filtered capture that a flagged block fires (tap 1's first block, with the gap flag), depth 2: only
+    // flagged blocks are written and the firing block once. Tap 2's gap block matches as well, after the
+    // trigger, and counts like any written block.
+    note("uncorrectable: filtered capture on trigger 0, a flagged block");
+    capture_start(32'h00000205, first);
+    check_capture("filtered capture on a flagged block", first, 0, 2, filter_on, no_window, no_window, release_cycle);
+
+    // Filtered capture over the uncorrectable frames, so that more than 256 flagged blocks wrap the ring, on a
+    // clean marker with depth 6: the marker is written, the second clean marker is not and does not count
+    note("uncorrectable: filtered capture on trigger 1, a clean block");
+    capture_start(32'h00000607, first);
+    check_capture("filtered capture on a clean block", first, 1, 6, filter_on, no_window, no_window, release_cycle);
     drain();
     for (int t = 0; t < 4; t++) foreach (frames[t][i]) if (!frames[t][i].delivered)
       fail($sformatf("uncorrectable: tap %0d frame %0d (%s) missing", t, i, frames[t][i].name));
+    check_triggers();
     check_counters("uncorrectable");
     check_idle_status(4'h0);
   endtask
@@ -1164,6 +1205,246 @@
       fail($sformatf("capture: times %0d and %0d of neighbouring entries do not increase", stamps[i - 1], stamps[i]));
   endtask
 
+  // Error filter (CAPTURE_CONTROL bit 2). The capture model follows capture_ring in tests/model/pcs_model.py:
+  // given, for every block delivered since a run started, whether it carries a flag and whether it matches the
+  // selected trigger, it gives the blocks that the run writes, the trigger entry, the write pointer and the
+  // wrapped and running bits. filter[0] is the bit's value at the start, and filter[k] its value from block
+  // switches[k - 1] on, after the k-th write with bit 0 clear.
+  localparam logic [31:0] FILTER_TAG = 32'hF117E2ED;
+  localparam int          SWITCH_MARGIN = 20;
+
+  class capture_result;
+    int written[$];
+    int trigger_position;
+    int trigger_entry;
+    int pointer;
+    bit wrapped;
+    bit triggered;
+    bit running;
+  endclass
+
+  function automatic capture_result capture_model(bit flagged[$], bit fires[$], int depth, bit filter[$],
+                                                  int switches[$]);
+    capture_result result = new();
+    int            remaining = 0;
+    int            phase = 0;
+    result.trigger_position = -1;
+    result.trigger_entry = -1;
+    result.pointer = 0;
+    result.wrapped = 0;
+    result.triggered = 0;
+    result.running = 1;
+    for (int i = 0; i < flagged.size() && result.running; i++) begin
+      bit fired;
+      while (phase < switches.size() && i >= switches[phase]) phase++;
+
+      // The block that fires the selected trigger before the run has triggered is written even if clean
+      fired = !result.triggered && fires[i];
+      if (!fired && !flagged[i] && filter[phase]) continue;
+      if (fired) begin
+        result.triggered = 1;
+        result.trigger_position = result.written.size();
+        result.trigger_entry = result.pointer;
+        remaining = depth;
+      end else if (result.triggered) begin
+        remaining--;
+      end
+      result.written.push_back(i);
+      result.pointer = (result.pointer + 1) % 256;
+      if (result.pointer == 0) result.wrapped = 1;
+      if (result.triggered && remaining == 0) result.running = 0;
+    end
+    return result;
+  endfunction
+
+  // The reference model's capture case (capture_bench_case), so that the two models cannot drift apart
+  function automatic void check_capture_model();
+    bit            flagged[$];
+    bit            fires[$];
+    bit            filter[$] = '{1'b1, 1'b0, 1'b1};
+    int            switches[$] = '{9, 12};
+    int            expected[$] = '{1, 7, 9, 10, 11, 13, 19, 20, 25, 31};
+    bit            same;
+    capture_result result;
+    for (int i = 0; i < 48; i++) begin
+      flagged.push_back(i % 6 == 1 || i == 20);
+      fires.push_back(i == 13 || i == 30);
+    end
+    result = capture_model(flagged, fires, 4, filter, switches);
+    same = result.written.size() == expected.size() && result.trigger_entry == 5 && result.pointer == 10 &&
+           result.triggered && !result.running && !result.wrapped;
+    foreach (expected[i]) if (i < result.written.size() && result.written[i] != expected[i]) same = 0;
+    if (!same) fail($sformatf("bench capture model differs from the reference model's case: %0d blocks written, trigger entry %0d, pointer %0d",
+                              result.written.size(), result.trigger_entry, result.pointer));
+  endfunction
+
+  // Blocks for the filter tests: a marker tagged in bits 63 to 32, and a block of an invalid type, which
+  // carries the 64B/65B error flag
+  function automatic void set_tagged_marker(line_frame frame, int k);
+    frame.set_marker(k);
+    frame.blocks[k][63:32] = FILTER_TAG;
+  endfunction
+
+  function automatic void set_bad_type(line_frame frame, int k);
+    frame.blocks[k][64] = 1'b1;
+    frame.blocks[k][7:0] = 8'h00;
+  endfunction
+
+  task automatic trigger_program(input int n, input logic [68:0] pattern, input logic [68:0] mask,
+                                 input logic [3:0] taps);
+    logic [11:0] base = n == 0 ? ADDRESS_TRIGGER0 : ADDRESS_TRIGGER1;
+    reg_write_word(base + 12'd1, pattern[31:0]);
+    reg_write_word(base + 12'd2, pattern[63:32]);
+    reg_write_word(base + 12'd3, {27'd0, pattern[68:64]});
+    reg_write_word(base + 12'd4, mask[31:0]);
+    reg_write_word(base + 12'd5, mask[63:32]);
+    reg_write_word(base + 12'd6, {27'd0, mask[68:64]});
+    reg_write_word(base, {24'd0, taps, 4'd1});
+  endtask
+
+  // Wait until the output has been idle for 150 ns, so that no block is on its way
+  task automatic capture_idle();
+    while ($realtime < last_delivery + 150.0 || out_valid) half_cycles(4);
+  endtask
+
+  // Start or restart a capture run while no block is on its way; first is the log index of its first block
+  task automatic capture_start(input logic [31:0] control, output int first);
+    capture_idle();
+    first = block_log.size();
+    reg_write_word(ADDRESS_CAPTURE_CONTROL, control);
+    half_cycles(8);
+    if (block_log.size() != first)
+      fail($sformatf("capture start %08h met a delivered block, so the run's first block is not known", control));
+  endtask
+
+  // Write CAPTURE_CONTROL with bit 0 clear during a run. A block delivered between reg_req and reg_ack may be
+  // filtered by either value. A block leaves the decoder before the bench logs it at the output: trig_out pulses
+  // three core cycles after it leaves, and check_triggers accepts pulses up to 16 cycles from the log. So the
+  // window holds the blocks logged from the request to SWITCH_MARGIN core cycles after the answer (log indices
+  // window_first to window_last); blocks logged before take the old value and blocks logged after the new one.
+  task automatic capture_switch(input logic [31:0] control, output int window_first, output int window_last);
+    int index;
+    reg_write_word(ADDRESS_CAPTURE_CONTROL, control);
+    while (core_cycle <= reg_answer_cycle + SWITCH_MARGIN + 2) @(negedge clk_half);
+    @(negedge clk_half);
+    index = block_log.size();
+    while (index > 0 && block_log[index - 1].cycle >= reg_request_cycle) index--;
+    window_first = index;
+    window_last = index - 1;
+    while (window_last + 1 < block_log.size() && block_log[window_last + 1].cycle <= reg_answer_cycle + SWITCH_MARGIN)
+      window_last++;
+    note($sformatf("capture: CAPTURE_CONTROL %08h written during the run, %0d blocks in its window", control,
+                   window_last - window_first + 1));
+  endtask
+
+  // Wait until a run stops, then check CAPTURE_STATUS and every entry that the run wrote against the model,
+  // trying every place of each mid-run change that its window allows (window_first[k] to window_last[k])
+  task automatic check_capture(input string what, input int first, input int source, input int depth,
+                               input bit filter[$], input int window_first[$], input int window_last[$],
+                               input longint release_cycle);
+    logic [31:0]   status;
+    logic [31:0]   word0[256];
+    bit            flagged[$];
+    bit            fires[$];
+    int            choice[$];
+    capture_result matching[$];
+    capture_result chosen;
+    capture_result earliest;
+    int            count;
+    int            candidates = 0;
+    int            mismatch = -1;
+    int            positions[$];
+    longint        stamp;
+    longint        stamps[$];
+    bit            done = 0;
+    for (int i = 0; i < 1000; i++) begin
+      reg_read(ADDRESS_CAPTURE_STATUS, status);
+      if (!status[0]) break;
+      half_cycles(20);
+    end
+    for (int i = first; i < block_log.size(); i++) begin
+      flagged.push_back(block_log[i].flags != 4'd0);
+      fires.push_back(trigger_match(trigger_now[source], block_log[i]));
+    end
+
+    // Every place of the changes that the windows allow, kept when the status agrees
+    foreach (window_first[k]) choice.push_back(window_first[k]);
+    while (!done) begin
+      int            switches[$];
+      capture_result result;
+      foreach (choice[k]) switches.push_back(choice[k] - first);
+      result = capture_model(flagged, fires, depth, filter, switches);
+      candidates++;
+      if (earliest == null) earliest = result;
+      if (result.triggered && !result.running && status[2:0] == {result.wrapped, 2'b10} &&
+          int'(status[15:8]) == result.trigger_entry && int'(status[23:16]) == result.pointer &&
+          status[31:24] == 8'd0 && status[7:3] == 5'd0)
+        matching.push_back(result);
+      done = 1;
+      foreach (choice[k]) begin
+        if (choice[k] <= window_last[k]) begin
+          choice[k]++;
+          done = 0;
+          break;
+        end
+        choice[k] = window_first[k];
+      end
+    end
+    if (matching.size() == 0) begin
+      fail($sformatf("%s: CAPTURE_STATUS %08h; the model expects trigger entry %0d, write pointer %0d, wrapped %0d, running %0d after %0d written blocks (%0d places of the filter changes tried)",
+                     what, status, earliest.trigger_entry, earliest.pointer, earliest.wrapped, earliest.running,
+                     earliest.written.size(), candidates));
+      return;
+    end
+
+    // Word 0 of every entry that the run wrote, oldest first, must hold the model's blocks (it holds 32 random
+    // payload bits, so it tells the blocks apart)
+    count = status[2] ? 256 : int'(status[23:16]);
+    for (int j = 0; j < count; j++) begin
+      int entry = (int'(status[23:16]) - count + j + 256) % 256;
+      reg_read(ADDRESS_CAPTURE + 12'(4 * entry), word0[j]);
+    end
+    foreach (matching[m]) begin
+      int offset = matching[m].written.size() - count;
+      mismatch = -1;
+      for (int j = 0; j < count; j++) begin
+        block_record record = block_log[first + matching[m].written[offset + j]];
+        if (word0[j] !== record.block[31:0]) begin
+          mismatch = j;
+          break;
+        end
+      end
+      if (mismatch < 0) begin
+        chosen = matching[m];
+        break;
+      end
+    end
+    if (chosen == null) begin
+      int          offset = matching[matching.size() - 1].written.size() - count;
+      block_record record = block_log[first + matching[matching.size() - 1].written[offset + mismatch]];
+      fail($sformatf("%s: entry %0d holds %08h in word 0, the model expects tap %0d flags %h block %017h (entry %0d of %0d, oldest first)",
+                     what, (int'(status[23:16]) - count + mismatch + 256) % 256, word0[mismatch], record.tap,
+                     record.flags, record.block, mismatch, count));
+      return;
+    end
+
+    // All four words, with the time, around the trigger entry and at both ends
+    for (int w = chosen.trigger_position - 2; w <= chosen.trigger_position + 2; w++) positions.push_back(w);
+    positions.push_back(chosen.written.size() - count);
+    positions.push_back(chosen.written.size() - 1);
+    positions.sort();
+    foreach (positions[p]) begin
+      int w = positions[p];
+      if (w < chosen.written.size() - count || w >= chosen.written.size() || (p > 0 && w == positions[p - 1])) continue;
+      check_capture_entry(w % 256, first + chosen.written[w], release_cycle, stamp);
+      stamps.push_back(stamp);
+    end
+    for (int i = 1; i < stamps.size(); i++) if (stamps[i] <= stamps[i - 1])
+      fail($sformatf("%s: times %0d and %0d of entries in write order do not increase", what, stamps[i - 1], stamps[i]));
+    note($sformatf("%s: status %08h, %0d of %0d delivered blocks written, %0d entries read back (%0d of %0d places of the filter changes agree with the status)",
+                   what, status, chosen.written.size(), flagged.size(), count, matching.size(), candidates));
+  endtask
+
   // Registers: reset values, access types, triggers, lock counts, counters and capture
   task automatic run_registers();
     logic [31:0] value;
@@ -1171,6 +1452,15 @@
     int          offsets[4] = '{0, 290, 580, 870};
     line_frame   frames[4][$];
     longint      release_cycle;
+    int          first;
+    int          window_first[$];
+    int          window_last[$];
+    int          window_start;
+    int          window_end;
+    bit          filter_steps[$] = '{1'b1, 1'b0, 1'b1};
+    int          bad_tap0[3] = '{10, 30, 55};
+    int          bad_tap1[2] = '{5, 60};
+    int          bad_tap2[3] = '{25, 35, 45};
     go(90000.0);
     start_up(0, seed + 4);
     release_cycle = longint'(core_release_time / core_period);
@@ -1225,7 +1515,7 @@
       reg_write_word(base, 32'h000000F0);
     end
     reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'hFFFFFFFE);
-    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h0000FF02, "CAPTURE_CONTROL fields");
+    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h0000FF06, "CAPTURE_CONTROL fields");
     reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00008000);
 
     // Read-only and write-only registers
@@ -1246,11 +1536,13 @@
     reg_write_word(ADDRESS_STATUS, 32'hFFFFFFFF);
     reg_expect(ADDRESS_STATUS, 32'h00000F00, "STATUS after a write");
 
-    // Traffic with marker blocks: tap 0 block 40, tap 1 blocks 20 and 50, tap 2 block 30
+    // Traffic with marker blocks: tap 0 block 40, tap 1 blocks 20 and 50, tap 2 block 30. Frame 9 adds blocks
+    // of an invalid type for the error filter: tap 0 blocks 10, 30 and 55, tap 1 blocks 5 and 60, tap 2 blocks
+    // 25, 35 and 45
     trigger_checked = 1;
     record_blocks = 1;
     for (int t = 0; t < 4; t++) begin
-      for (int i = 0; i < 9; i++) begin
+      for (int i = 0; i < 10; i++) begin
         line_frame frame = new_frame(t);
         if (t == 0) frame.set_marker(40);
         if (t == 1) begin
@@ -1258,6 +1550,11 @@
           frame.set_marker(50);
         end
         if (t == 2) frame.set_marker(30);
+        if (i == 9) begin
+          if (t == 0) foreach (bad_tap0[k]) set_bad_type(frame, bad_tap0[k]);
+          if (t == 1) foreach (bad_tap1[k]) set_bad_type(frame, bad_tap1[k]);
+          if (t == 2) foreach (bad_tap2[k]) set_bad_type(frame, bad_tap2[k]);
+        end
         finish_frame(frame, tap_rng[t].range(0, 3), tap_rng[t].range(0, 3));
         frames[t].push_back(frame);
       end
@@ -1320,6 +1617,46 @@
     wait_at(0, 8, 300);
     reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000011);
     wait_loaded("LOCK_COUNTS before the end");
+
+    // Error filter: a run on trigger 1 without the filter over tap 3 frame 8, restarted with it in the idle
+    // output before frame 9, so the new value applies from its first block and the pointer returns to 0
+    note("registers: capture restarted with the error filter");
+    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000004);
+    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00000004, "CAPTURE_CONTROL error filter read back");
+    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00008000);
+    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00008000, "CAPTURE_CONTROL error filter cleared");
+    while (!frames[2][8].delivered) half_cycles(8);
+    capture_start(32'h00000003, first);
+    while (!frames[3][8].delivered) half_cycles(8);
+    capture_idle();
+    reg_read(ADDRESS_CAPTURE_STATUS, value);
+    if (value[2:0] !== 3'b001 || int'(value[23:16]) != block_log.size() - first)
+      fail($sformatf("capture without the filter: CAPTURE_STATUS %08h after %0d blocks", value, block_log.size() - first));
+    capture_start(32'h00000007, first);
+    reg_read(ADDRESS_CAPTURE_STATUS, value);
+    if (value[2:0] !== 3'b001 || value[23:16] !== 8'd0)
+      fail($sformatf("capture restarted with the filter: CAPTURE_STATUS %08h, expected running at pointer 0", value));
+    reg_read(ADDRESS_CAPTURE_CONTROL, value);
+    if (value[31:1] !== 31'h00000003) fail($sformatf("CAPTURE_CONTROL %08h in a filtered run", value));
+
+    // Writes with bit 0 clear turn the filter off inside tap 1 frame 9 and on again early in tap 2 frame 9, so
+    // the run goes on and its marker at block 30 fires it with depth 0. Tap 0's marker in frame 9 matches only
+    // trigger 0, so the filter drops it.
+    note("registers: error filter changed during the run");
+    while (!(sb_queue[1].size() > 0 && sb_queue[1][0].number == 9 && sb_next[1] >= 16)) @(negedge clk_half);
+    capture_switch(32'h00000002, window_start, window_end);
+    window_first.push_back(window_start);
+    window_last.push_back(window_end);
+    reg_read(ADDRESS_CAPTURE_CONTROL, value);
+    if (value[31:1] !== 31'h00000001) fail($sformatf("CAPTURE_CONTROL %08h after the filter was cleared in the run", value));
+    reg_read(ADDRESS_CAPTURE_STATUS, value);
+    if (value[1:0] !== 2'b01) fail($sformatf("CAPTURE_STATUS %08h after the filter was cleared in the run", value));
+    while (!(sb_queue[2].size() > 0 && sb_queue[2][0].number == 9 && sb_next[2] >= 4)) @(negedge clk_half);
+    capture_switch(32'h00000006, window_start, window_end);
+    window_first.push_back(window_start);
+    window_last.push_back(window_end);
+    check_capture("capture with the filter changed during the run", first, 1, 0, filter_steps, window_first,
+                  window_last, release_cycle);
     drain();
     check_triggers();
     check_counters("registers");
@@ -1419,6 +1756,13 @@
     reg_write_word(ADDRESS_TRIGGER0 + 12'd1, 32'h12345678);
     reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000402);
 
+    // A filtered run on trigger 1, which stays unarmed, for the first core reset to interrupt
+    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000407);
+    reg_read(ADDRESS_CAPTURE_CONTROL, value);
+    if (value[31:1] !== 31'h00000203) fail($sformatf("CAPTURE_CONTROL %08h in a filtered run", value));
+    reg_read(ADDRESS_CAPTURE_STATUS, value);
+    if (value[1:0] !== 2'b01) fail($sformatf("CAPTURE_STATUS %08h in a filtered run before the core reset", value));
+
     // First reset: a read raised while the core is in reset is answered after it
     wait_at(0, 2, 300);
     note("core reset: read held across the reset");
@@ -1789,6 +2133,7 @@
     init_tables();
     note($sformatf("run %s, seed %0d, clk_core %0.6f ns", test_name, seed, core_period));
     check_transmitter();
+    check_capture_model();
 
     case (test_name)
       "workload":      run_workload();
--- a/tests/model/pcs_model.py
+++ b/tests/model/pcs_model.py
@@ -676,6 +676,80 @@
     return decode_frame([stage1(v) for v in deinterleave(symbols)], pilot_errors)
 
 
+# Capture ring
+
+CAPTURE_ENTRIES = 256
+
+
+@dataclass
+class CaptureResult:
+    written: list
+    entries: dict
+    trigger_entry: object
+    write_pointer: int
+    wrapped: bool
+    triggered: bool
+    running: bool
+
+
+def capture_ring(flags, matches, source, depth, filter_bit):
+    # Run the capture ring over the blocks delivered since a run started. flags[i] holds the four flags of block
+    # i and matches[i] the triggers that match it (bit n for trigger n). filter_bit is CAPTURE_CONTROL bit 2, or
+    # a list with its value for each block when a write with bit 0 clear changes it during the run. written
+    # lists the blocks in write order and entries maps each ring entry to the block that it holds last.
+    filters = filter_bit if isinstance(filter_bit, list) else [filter_bit] * len(flags)
+    written = []
+    entries = {}
+    trigger_entry = None
+    pointer = 0
+    wrapped = False
+    remaining = 0
+    for index, (block_flags, block_matches) in enumerate(zip(flags, matches)):
+        # The block that fires the selected trigger before the run has triggered is written even if clean
+        fires = trigger_entry is None and (block_matches >> source) & 1
+        if not (fires or block_flags or not filters[index]):
+            continue
+        if fires:
+            trigger_entry = pointer
+            remaining = depth
+        elif trigger_entry is not None:
+            remaining -= 1
+        written.append(index)
+        entries[pointer] = index
+        pointer = (pointer + 1) % CAPTURE_ENTRIES
+        wrapped = wrapped or pointer == 0
+        if trigger_entry is not None and remaining == 0:
+            return CaptureResult(written, entries, trigger_entry, pointer, wrapped, True, False)
+    return CaptureResult(written, entries, trigger_entry, pointer, wrapped, trigger_entry is not None, True)
+
+
+def capture_switch_outcomes(flags, matches, source, depth, old, new, first, last):
+    # A write with bit 0 clear changes the filter from old to new during a run. Blocks before index first were
+    # delivered before reg_req rose and take the old value, blocks after index last were delivered after
+    # reg_ack and take the new one. The bit changes in one core cycle, so the change falls before one of the
+    # blocks in between or after the last of them: one outcome for each place.
+    outcomes = []
+    for switch in range(first, last + 2):
+        filters = [old if index < switch else new for index in range(len(flags))]
+        outcomes.append(capture_ring(flags, matches, source, depth, filters))
+    return outcomes
+
+
+def capture_bench_case():
+    # The case that the testbench's capture model must also reproduce at the start of every run: 48 blocks,
+    # 64B/65B errors on every sixth block from block 1 and a level-1 flag on block 20, trigger 1 matching the
+    # clean blocks 13 and 30, trigger 0 the clean block 5, and the filter off for blocks 9 to 11
+    flags = [(FLAG_BLOCK_TYPE if index % 6 == 1 else 0) | (FLAG_LEVEL1 if index == 20 else 0) for index in range(48)]
+    matches = [(2 if index in (13, 30) else 0) | (1 if index == 5 else 0) for index in range(48)]
+    filters = [0 if 9 <= index < 12 else 1 for index in range(48)]
+    return capture_ring(flags, matches, 1, 4, filters)
+
+
+CAPTURE_BENCH_WRITTEN = [1, 7, 9, 10, 11, 13, 19, 20, 25, 31]
+CAPTURE_BENCH_TRIGGER_ENTRY = 5
+CAPTURE_BENCH_POINTER = 10
+
+
 # Self-test
 
 class SelfTest:
@@ -983,6 +1057,96 @@
     test.check("lock count 0 acts as 1", receiver.locked_events == [31] and len(results) == 3)
 
 
+def plain_ring(count, trigger, depth):
+    # Without the filter every block is written, so the ring stops depth blocks after the trigger
+    last = min(count, trigger + depth + 1)
+    return list(range(last)), trigger % CAPTURE_ENTRIES, last % CAPTURE_ENTRIES
+
+
+def test_capture_ring(test):
+    print("-- capture ring and error filter")
+    rng = random.Random(256)
+    flags = [rng.choice([0, 0, 0, FLAG_BLOCK_TYPE, FLAG_LEVEL2, FLAG_GAP]) for _ in range(120)]
+    matches = [0] * 120
+    matches[50] = 1
+    matches[70] = 1
+    result = capture_ring(flags, matches, 0, 12, 0)
+    written, trigger_entry, pointer = plain_ring(120, 50, 12)
+    test.check("filter off writes every delivered block",
+               result.written == written and result.trigger_entry == trigger_entry and
+               result.write_pointer == pointer and not result.running and not result.wrapped)
+
+    # A clean block fires the trigger: it is written, and the depth counts flagged blocks only
+    flags = [0, FLAG_BLOCK_TYPE, 0, 0, 0, 0, FLAG_LEVEL1, 0, 0, FLAG_GAP, 0, FLAG_LEVEL2, FLAG_BLOCK_TYPE, 0]
+    matches = [0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0]
+    result = capture_ring(flags, matches, 0, 3, 1)
+    test.check("clean firing block is written with the filter on",
+               result.written == [1, 3, 6, 9, 11] and result.trigger_entry == 1 and
+               result.write_pointer == 5 and result.triggered and not result.running,
+               "written %s, trigger entry %s" % (result.written, result.trigger_entry))
+    test.check("clean match after the trigger is neither written nor counted", 8 not in result.written)
+
+    # A flagged block fires: written once, and the flagged matches after it count as post-trigger blocks
+    matches = [0, 0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 1, 1, 0]
+    result = capture_ring(flags, matches, 0, 2, 1)
+    test.check("flagged firing block is written once",
+               result.written == [1, 6, 9, 11] and result.trigger_entry == 1 and result.write_pointer == 4 and
+               not result.running, "written %s" % result.written)
+
+    # Depth 0 stops at the firing block, clean or flagged
+    result = capture_ring(flags, [0, 0, 0, 1] + [0] * 10, 0, 0, 1)
+    clean_ok = result.written == [1, 3] and result.trigger_entry == 1 and result.write_pointer == 2
+    result = capture_ring(flags, [0, 0, 0, 0, 0, 0, 1] + [0] * 7, 0, 0, 1)
+    flagged_ok = result.written == [1, 6] and result.trigger_entry == 1 and result.write_pointer == 2
+    test.check("depth 0 stops at the firing block", clean_ok and flagged_ok and not result.running)
+
+    # Only the selected trigger fires, and a clean match of the other one is filtered like any clean block
+    result = capture_ring(flags, [0, 0, 0, 1, 0, 0, 0, 0, 2, 0, 0, 0, 0, 0], 1, 1, 1)
+    test.check("the other trigger's match does not fire",
+               result.written == [1, 6, 8, 9] and result.trigger_entry == 2 and not result.running,
+               "written %s" % result.written)
+
+    # Wrap: the pointer, the wrapped bit and the 255 - depth limit count written blocks
+    count = 700
+    flags = [FLAG_LEVEL1 if index % 2 else 0 for index in range(count)]
+    matches = [1 if index == 600 else 0 for index in range(count)]
+    result = capture_ring(flags, matches, 0, 5, 1)
+    before = [index for index in range(600) if flags[index]]
+    after = [index for index in range(601, count) if flags[index]][:5]
+    kept = set(result.entries.values())
+    test.check("wrap counts written blocks",
+               result.written == before + [600] + after and result.wrapped and
+               result.trigger_entry == len(before) % CAPTURE_ENTRIES and
+               result.write_pointer == (len(before) + 6) % CAPTURE_ENTRIES and
+               len(kept) == CAPTURE_ENTRIES and len([i for i in kept if i < 600]) == 255 - 5)
+    flags = [FLAG_GAP] * 256
+    result = capture_ring(flags[:255], [0] * 255, 0, 0, 1)
+    wrapped_255 = result.wrapped
+    result = capture_ring(flags, [0] * 256, 0, 0, 1)
+    test.check("wrapped sets at the 256th written block", not wrapped_255 and result.wrapped and
+               result.write_pointer == 0 and result.running and not result.triggered)
+
+    # A write with bit 0 clear during the run: every place of the change, no block written twice
+    flags = [FLAG_BLOCK_TYPE if index % 4 == 0 else 0 for index in range(40)]
+    matches = [1 if index == 33 else 0 for index in range(40)]
+    outcomes = capture_switch_outcomes(flags, matches, 0, 2, 1, 0, 10, 14)
+    all_old = capture_ring(flags, matches, 0, 2, [1] * 10 + [1] * 5 + [0] * 25)
+    all_new = capture_ring(flags, matches, 0, 2, [1] * 10 + [0] * 30)
+    test.check("filter change window: the outcomes run from the old value to the new one",
+               len(outcomes) == 6 and outcomes[0].written == all_new.written and
+               outcomes[-1].written == all_old.written and
+               all(len(set(o.written)) == len(o.written) for o in outcomes) and
+               all(o.written == sorted(o.written) for o in outcomes) and
+               [o.write_pointer for o in outcomes] == [29, 28, 27, 27, 26, 25])
+
+    result = capture_bench_case()
+    test.check("the testbench's capture case", result.written == CAPTURE_BENCH_WRITTEN and
+               result.trigger_entry == CAPTURE_BENCH_TRIGGER_ENTRY and
+               result.write_pointer == CAPTURE_BENCH_POINTER and not result.running,
+               "written %s, trigger entry %s, pointer %d" % (result.written, result.trigger_entry,
+                                                            result.write_pointer))
+
+
 def run_self_test():
     test = SelfTest()
     test_field_and_code(test)
@@ -994,6 +1158,7 @@
     test_beyond_capability(test)
     test_frame_round_trip(test)
     test_header_search(test)
+    test_capture_ring(test)
     print("%d passed, %d failed" % (test.passed, test.failed))
     return 0 if test.failed == 0 else 1
 
