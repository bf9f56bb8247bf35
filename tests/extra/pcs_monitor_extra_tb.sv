// PCS monitor extra testbench

`timescale 1ns / 1ps

module pcs_monitor_extra_tb;
  import pcs_line_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h001;
  localparam logic [11:0] ADDRESS_LOCK_COUNTS     = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h003;
  localparam logic [11:0] ADDRESS_TRIGGER0        = 12'h010;
  localparam logic [11:0] ADDRESS_TRIGGER1        = 12'h018;
  localparam logic [11:0] ADDRESS_CAPTURE_CONTROL = 12'h020;
  localparam logic [11:0] ADDRESS_CAPTURE_STATUS  = 12'h021;
  localparam logic [11:0] ADDRESS_COUNTERS        = 12'h100;
  localparam logic [11:0] ADDRESS_CAPTURE         = 12'h800;

  localparam int COUNTER_FRAMES      = 0;
  localparam int COUNTER_BLOCKS      = 1;
  localparam int COUNTER_LOST        = 2;
  localparam int COUNTER_LEVEL1      = 3;
  localparam int COUNTER_LEVEL2      = 4;
  localparam int COUNTER_FAILED      = 5;
  localparam int COUNTER_BLOCK_ERROR = 6;
  localparam int COUNTER_PILOT       = 7;

  // Marker tags, in block bits 63 to 32 of a control block of type 0x1E
  localparam logic [31:0] TAG_A = 32'h5EED0AA0;
  localparam logic [31:0] TAG_B = 32'h5EED0BB0;

  // Ports
  logic            clk_core = 0;
  logic            clk_half = 0;
  logic            core_rst_n = 0;
  logic            half_rst_n = 0;
  logic [3:0]      rx_clk = '0;
  logic [3:0]      tap_rst_n = '0;
  logic [3:0]      tap_valid = '0;
  logic [3:0][7:0] tap_sym0 = '0;
  logic [3:0][7:0] tap_sym1 = '0;
  logic            out_valid;
  logic [64:0]     out_block;
  logic [1:0]      out_tap;
  logic [3:0]      out_flags;
  logic            out_ready = 0;
  logic            reg_req = 0;
  logic            reg_write = 0;
  logic [11:0]     reg_addr = '0;
  logic [31:0]     reg_wdata = '0;
  logic            reg_ack;
  logic [31:0]     reg_rdata;
  logic [1:0]      trig_out;
  logic [7:0]      scan_out;

  pcs_monitor dut (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .core_rst_n (core_rst_n),
    .half_rst_n (half_rst_n),
    .rx_clk0    (rx_clk[0]),
    .tap0_rst_n (tap_rst_n[0]),
    .tap0_valid (tap_valid[0]),
    .tap0_sym0  (tap_sym0[0]),
    .tap0_sym1  (tap_sym1[0]),
    .rx_clk1    (rx_clk[1]),
    .tap1_rst_n (tap_rst_n[1]),
    .tap1_valid (tap_valid[1]),
    .tap1_sym0  (tap_sym0[1]),
    .tap1_sym1  (tap_sym1[1]),
    .rx_clk2    (rx_clk[2]),
    .tap2_rst_n (tap_rst_n[2]),
    .tap2_valid (tap_valid[2]),
    .tap2_sym0  (tap_sym0[2]),
    .tap2_sym1  (tap_sym1[2]),
    .rx_clk3    (rx_clk[3]),
    .tap3_rst_n (tap_rst_n[3]),
    .tap3_valid (tap_valid[3]),
    .tap3_sym0  (tap_sym0[3]),
    .tap3_sym1  (tap_sym1[3]),
    .out_valid  (out_valid),
    .out_block  (out_block),
    .out_tap    (out_tap),
    .out_flags  (out_flags),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trig_out   (trig_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Run settings
  string      test_name = "";
  int         seed = 1;
  real        core_period = 0.888889;
  real        rx_period[4] = '{6.153846, 6.153846, 6.153846, 6.153846};
  real        rx_phase[4] = '{0.3, 1.9, 3.4, 4.8};
  bit         clocks_go = 0;
  int         noise_bound = 6;
  real        watchdog_ns = 100000.0;
  line_random test_rng;
  line_random tap_rng[4];

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Watchdog on simulated time
  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Core and half clocks from one process, so their edges coincide
  longint core_cycle = 0;

  initial begin : core_clocks
    longint edge_count = 0;
    wait (clocks_go);
    forever begin
      edge_count++;
      #(edge_count * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      if (clk_core) begin
        core_cycle++;
        clk_half = ~clk_half;
      end
    end
  end

  // Recovered clocks
  for (genvar t = 0; t < 4; t++) begin : g_rx_clock
    initial begin : rx_clock
      longint edge_count = 0;
      real origin;
      wait (clocks_go);
      origin = $realtime + rx_phase[t];
      forever begin
        #(origin + edge_count * rx_period[t] / 2.0 - $realtime);
        rx_clk[t] = ~rx_clk[t];
        edge_count++;
      end
    end
  end

  // Scoreboard state
  line_frame sb_queue[4][$];
  int        sb_next[4] = '{0, 0, 0, 0};
  bit        sb_half_gap[4] = '{0, 0, 0, 0};
  int        half_lost_allowed = 0;
  longint    expected_counter[4][8];
  int        delivered_frames[4] = '{0, 0, 0, 0};
  int        lost_frames[4] = '{0, 0, 0, 0};
  int        skipped_optional[4] = '{0, 0, 0, 0};
  realtime   lose_from = 0;
  realtime   lose_until = 0;
  realtime   last_delivery = 0;
  int        order_tap[$];
  int        order_number[$];
  bit        first_gap[4][int];

  // Line transmitters
  line_frame tx_queue[4][$];
  int        tx_first[4][$];
  line_frame tx_current[4];
  int        tx_index[4] = '{0, 0, 0, 0};
  int        tx_started[4] = '{0, 0, 0, 0};
  bit        tx_in_frame[4] = '{0, 0, 0, 0};
  bit        line_go = 0;
  int        line_delay[4] = '{0, 0, 0, 0};

  function automatic void start_item(int t);
    line_frame item = tx_current[t];
    if (item.idle_symbols > 0) return;
    item.tap = t;
    item.number = tx_started[t];
    item.start_time = $realtime;
    if ($realtime >= lose_from && $realtime < lose_until && item.outcome == EXPECT_MUST) item.outcome = EXPECT_LOSE;
    tx_started[t]++;
    tx_in_frame[t] = 1;
    if (item.outcome != EXPECT_NONE) sb_queue[t].push_back(item);
  endfunction

  function automatic logic [7:0] next_symbol(int t);
    logic [7:0] value;
    if (tx_current[t] == null) begin
      if (tx_queue[t].size() == 0) return IDLE_SYMBOL;
      tx_current[t] = tx_queue[t].pop_front();
      tx_index[t] = tx_first[t].pop_front();
      start_item(t);
    end
    value = tx_current[t].idle_symbols > 0 ? IDLE_SYMBOL : tx_current[t].symbols[tx_index[t]];
    tx_index[t]++;
    if (tx_index[t] == tx_current[t].length()) begin
      if (tx_current[t].idle_symbols == 0) begin
        tx_current[t].end_time = $realtime;
        tx_in_frame[t] = 0;
      end
      tx_current[t] = null;
    end
    return value;
  endfunction

  // Hold tapN_valid low until line_go, then for line_delay more rx cycles
  for (genvar t = 0; t < 4; t++) begin : g_line
    initial begin : driver
      wait (clocks_go);
      forever begin
        @(posedge rx_clk[t]);
        #1.0;
        if (!line_go) begin
          tap_valid[t] = 1'b0;
        end else if (line_delay[t] > 0) begin
          line_delay[t] = line_delay[t] - 1;
          tap_valid[t] = 1'b0;
        end else begin
          tap_valid[t] = 1'b1;
          tap_sym0[t] = next_symbol(t);
          tap_sym1[t] = next_symbol(t);
        end
      end
    end
  end

  function automatic void send(int t, line_frame frame, int first = 0);
    frame.tap = t;
    tx_queue[t].push_back(frame);
    tx_first[t].push_back(first);
  endfunction

  function automatic line_frame idle_item(int symbols);
    line_frame item = new();
    item.idle_symbols = symbols;
    item.outcome = EXPECT_NONE;
    return item;
  endfunction

  function automatic void send_all(int t, int offset, line_frame frames[$]);
    if (offset > 0) send(t, idle_item(offset));
    foreach (frames[i]) send(t, frames[i]);
  endfunction

  // Keep two frames queued while feed_on is set, so that a long stall needs no frames built ahead
  bit feed_on[4] = '{0, 0, 0, 0};

  for (genvar t = 0; t < 4; t++) begin : g_feeder
    initial begin : feeder
      wait (clocks_go);
      forever begin
        wait (feed_on[t]);
        @(posedge rx_clk[t]);
        while (feed_on[t] && tx_queue[t].size() < 2) send(t, clean_frame(t));
      end
    end
  end

  // Frame factory
  function automatic line_frame new_frame(int t);
    line_frame frame = new();
    frame.tap = t;
    frame.random_blocks(tap_rng[t], 250, 40);
    return frame;
  endfunction

  function automatic void finish_frame(line_frame frame, int level1 = 0, int level2 = 0, int shared = 0);
    frame.expect_transmitted();
    frame.encode();
    frame.modulate(tap_rng[frame.tap], noise_bound);
    if (level1 > 0 || level2 > 0) frame.inject(tap_rng[frame.tap], level1, level2, shared);
  endfunction

  // Finish a frame with a few corrected errors in each level
  function automatic void finish_busy(line_frame frame);
    int t = frame.tap;
    int level1 = tap_rng[t].chance(600) ? tap_rng[t].range(1, 4) : 0;
    int level2 = tap_rng[t].chance(500) ? tap_rng[t].range(1, 3) : 0;
    finish_frame(frame, level1, level2, 0);
  endfunction

  function automatic line_frame clean_frame(int t);
    line_frame frame = new_frame(t);
    finish_frame(frame);
    return frame;
  endfunction

  function automatic line_frame busy_frame(int t);
    line_frame frame = new_frame(t);
    finish_busy(frame);
    return frame;
  endfunction

  function automatic void set_marker(line_frame frame, int k, logic [31:0] tag);
    frame.blocks[k][64] = 1'b1;
    frame.blocks[k][63:32] = tag;
    frame.blocks[k][7:0] = MARKER_TYPE;
  endfunction

  // Block log: every block seen at the output, with its delivery cycle once known
  typedef struct {
    int          tap;
    logic [64:0] block;
    logic [3:0]  flags;
    int          index;
    bit          half_gap;
  } block_record;
  block_record block_log[$];
  longint      delivery_log[$];

  function automatic bit block_matches(line_frame frame, int k, logic [64:0] value, logic [3:0] flags);
    return frame.blocks[k] == value && frame.flags[k] == flags[2:0];
  endfunction

  function automatic void count_block(int t, line_frame frame, int k);
    expected_counter[t][COUNTER_BLOCKS]++;
    if (frame.flags[k][2]) expected_counter[t][COUNTER_BLOCK_ERROR]++;
    if (k == FRAME_BLOCKS - 1) begin
      expected_counter[t][COUNTER_FRAMES]++;
      if (!frame.flags[k][0]) expected_counter[t][COUNTER_LEVEL1] += frame.level1_roots;
      if (!frame.flags[k][1]) expected_counter[t][COUNTER_LEVEL2] += frame.level2_roots;
      expected_counter[t][COUNTER_FAILED] += frame.uncorrectable;
      expected_counter[t][COUNTER_PILOT] += frame.pilot_errors;
    end
  endfunction

  function automatic void complete_frame(int t);
    line_frame frame = sb_queue[t].pop_front();
    frame.delivered = 1;
    delivered_frames[t]++;
    sb_next[t] = 0;
  endfunction

  // Check one block from the output against the frames that tap t has sent
  function automatic void deliver(int t, logic [64:0] value, logic [3:0] flags);
    line_frame head;
    int        k = sb_next[t];
    int        target = -1;
    int        target_block = k;
    bit        lost_block = 0;
    bit        half_gap = sb_half_gap[t];
    bit        gap_required = sb_half_gap[t];

    last_delivery = $realtime;
    if (sb_queue[t].size() == 0) begin
      fail($sformatf("tap %0d delivered block %017h flags %h, but no frame of this tap is pending", t, value, flags));
      block_log.push_back('{t, value, flags, -1, half_gap});
      delivery_log.push_back(-1);
      return;
    end
    head = sb_queue[t][0];

    // Find the block among the expected ones
    if (block_matches(head, k, value, flags)) begin
      target = 0;
    end else if (half_gap && half_lost_allowed > 0) begin
      if (k < FRAME_BLOCKS - 1 && block_matches(head, k + 1, value, flags)) begin
        target = 0;
        target_block = k + 1;
        lost_block = 1;
      end else if (k == FRAME_BLOCKS - 1 && sb_queue[t].size() > 1 && block_matches(sb_queue[t][1], 0, value, flags)) begin
        target = 1;
        target_block = 0;
        lost_block = 1;
      end
    end
    if (target < 0 && k == 0) begin
      for (int i = 1; i < sb_queue[t].size(); i++) begin
        if (block_matches(sb_queue[t][i], 0, value, flags)) begin
          target = i;
          break;
        end
      end
    end
    if (target < 0) begin
      fail($sformatf("tap %0d delivered block %017h flags %h; expected frame %0d block %0d: %017h flags %h",
                     t, value, flags, head.number, k, head.blocks[k], {1'b0, head.flags[k]}));
      block_log.push_back('{t, value, flags, -1, half_gap});
      delivery_log.push_back(-1);
      return;
    end

    // Account for a block lost at the output
    if (lost_block) begin
      count_block(t, head, k);
      half_lost_allowed--;
      note($sformatf("tap %0d lost frame %0d block %0d at the output in the half reset", t, head.number, k));
      if (target == 1) begin
        complete_frame(t);
        target = 0;
      end
    end

    // Account for the frames that the block skips
    for (int i = 0; i < target; i++) begin
      line_frame skipped = sb_queue[t].pop_front();
      case (skipped.outcome)
        EXPECT_MUST: fail($sformatf("tap %0d frame %0d was never delivered", t, skipped.number));
        EXPECT_LOSE: begin
          lost_frames[t]++;
          expected_counter[t][COUNTER_LOST]++;
        end
        default: skipped_optional[t]++;
      endcase
      gap_required = 1;
    end
    if (target > 0) note($sformatf("tap %0d skipped %0d frames up to frame %0d", t, target, sb_queue[t][0].number));
    head = sb_queue[t][0];
    if (target_block == 0 && head.gap) gap_required = 1;
    if (flags[3] !== gap_required)
      fail($sformatf("tap %0d frame %0d block %0d: gap flag %0d, expected %0d", t, head.number, target_block,
                     flags[3], gap_required));
    sb_half_gap[t] = 0;
    if (target_block == 0) begin
      order_tap.push_back(t);
      order_number.push_back(head.number);
      first_gap[t][head.number] = flags[3];
    end
    block_log.push_back('{t, value, flags, target_block, half_gap});
    delivery_log.push_back(-1);
    count_block(t, head, target_block);
    sb_next[t] = target_block + 1;
    if (sb_next[t] == FRAME_BLOCKS) complete_frame(t);
  endfunction

  // Output monitor, sampling between the clk_half edges
  bit          monitor_on = 0;
  bit          hold_valid = 0;
  logic [64:0] hold_block = '0;
  logic [1:0]  hold_tap = '0;
  logic [3:0]  hold_flags = '0;

  initial forever begin
    @(negedge clk_half);
    if (monitor_on) begin
      if (hold_valid && half_rst_n && (!out_valid || out_block !== hold_block || out_tap !== hold_tap ||
                                       out_flags !== hold_flags))
        fail($sformatf("output changed before it moved (tap %0d block %017h)", hold_tap, hold_block));
      if (out_valid && out_ready) deliver(int'(out_tap), out_block, out_flags);
      hold_valid = out_valid && !out_ready && half_rst_n;
      hold_block = out_block;
      hold_tap = out_tap;
      hold_flags = out_flags;
    end
  end

  // Consumer, ready unless a run says otherwise
  initial begin : consumer
    wait (clocks_go);
    @(posedge clk_half);
    #0.1;
    out_ready = 1'b1;
  end

  task automatic set_ready(input bit value);
    @(posedge clk_half);
    #0.1;
    out_ready = value;
  endtask

  // Trigger pulses, by core cycle
  longint trigger_pulses[2][$];

  initial forever begin
    @(negedge clk_core);
    if (monitor_on) begin
      if (trig_out[0]) trigger_pulses[0].push_back(core_cycle);
      if (trig_out[1]) trigger_pulses[1].push_back(core_cycle);
    end
  end

  // Trigger settings as written
  typedef struct {
    bit          arm;
    logic [3:0]  taps;
    logic [68:0] pattern;
    logic [68:0] mask;
  } trigger_setting;
  trigger_setting trigger_now[2];

  function automatic bit trigger_match(int n, int index);
    logic [68:0] word = {block_log[index].flags, block_log[index].block};
    return trigger_now[n].arm && trigger_now[n].taps[block_log[index].tap] &&
           (((word ^ trigger_now[n].pattern) & trigger_now[n].mask) == 69'd0);
  endfunction

  // Register port
  bit     reg_pending = 0;
  longint request_cycle = 0;
  longint answer_cycle = 0;

  initial forever begin
    @(negedge clk_half);
    if (monitor_on && reg_ack && !reg_pending) fail("reg_ack without a pending request");
  end

  // request_cycle is the first core cycle with reg_req high, answer_cycle the last one with reg_ack high
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge clk_half);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_pending = 1;
    request_cycle = core_cycle;
    forever begin
      @(negedge clk_half);
      if (reg_ack) break;
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no reg_ack for the access to address %03h (write %0d)", address, write));
        break;
      end
    end
    read_data = reg_rdata;
    answer_cycle = core_cycle;
    if (reg_ack && write && reg_rdata !== 32'd0) fail($sformatf("write to %03h returned %08h, not zero", address, reg_rdata));
    @(posedge clk_half);
    #0.1;
    reg_req = 1'b0;
    reg_pending = 0;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(0, address, data, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: address %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_tap_loaded(input int t, input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[8 + t] && !status[4 + t]) return;
    end
    fail($sformatf("%s: STATUS %08h, tap %0d copy not loaded", what, status, t));
  endtask

  task automatic wait_loaded(input string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[11:8] == 4'hF) return;
    end
    fail($sformatf("%s: STATUS %08h, configuration copies not loaded", what, status));
  endtask

  task automatic check_counters(input string what, input int unchecked_tap = -1, input int unchecked_counter = -1);
    logic [31:0] value;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 8; k++) begin
        if (t == unchecked_tap && k == unchecked_counter) continue;
        reg_read(ADDRESS_COUNTERS + 12'(8 * t + k), value);
        if (value !== 32'(expected_counter[t][k]))
          fail($sformatf("%s: counter %0d of tap %0d reads %0d, expected %0d", what, k, t, value, expected_counter[t][k]));
      end
    end
    note($sformatf("%s: counters checked, %0d blocks delivered", what, expected_counter[0][COUNTER_BLOCKS] +
                   expected_counter[1][COUNTER_BLOCKS] + expected_counter[2][COUNTER_BLOCKS] +
                   expected_counter[3][COUNTER_BLOCKS]));
  endtask

  task automatic trigger_program(input int n, input logic [68:0] pattern, input logic [68:0] mask,
                                 input logic [3:0] taps);
    logic [11:0] base = n == 0 ? ADDRESS_TRIGGER0 : ADDRESS_TRIGGER1;
    reg_write_word(base + 12'd1, pattern[31:0]);
    reg_write_word(base + 12'd2, pattern[63:32]);
    reg_write_word(base + 12'd3, {27'd0, pattern[68:64]});
    reg_write_word(base + 12'd4, mask[31:0]);
    reg_write_word(base + 12'd5, mask[63:32]);
    reg_write_word(base + 12'd6, {27'd0, mask[68:64]});
    reg_write_word(base, {24'd0, taps, 4'd1});
    trigger_now[n] = '{1'b1, taps, pattern, mask};
  endtask

  function automatic logic [68:0] marker_pattern(logic [31:0] tag);
    return {4'd0, 1'b1, tag, 24'd0, MARKER_TYPE};
  endfunction

  localparam logic [68:0] MARKER_MASK = {4'd0, 1'b1, 32'hFFFFFFFF, 24'd0, 8'hFF};

  // Time helpers
  task automatic half_cycles(input int count);
    repeat (count) @(posedge clk_half);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  task automatic go(input real limit_ns);
    watchdog_ns = limit_ns;
    clocks_go = 1;
  endtask

  // Wait until tap t has sent the given symbol of its frame with the given number
  task automatic wait_at(input int t, input int number, input int symbol);
    while (!(tx_started[t] - 1 > number || (tx_started[t] - 1 == number && tx_in_frame[t] && tx_index[t] >= symbol)))
      @(posedge clk_half);
  endtask

  // Wait until the output has shown the given block of tap t's frame with the given number
  task automatic wait_seen(input int t, input int number, input int block);
    forever begin
      if (sb_queue[t].size() > 0 && sb_queue[t][0].number > number) return;
      if (sb_queue[t].size() > 0 && sb_queue[t][0].number == number && sb_next[t] > block) return;
      if (sb_queue[t].size() == 0 && tx_started[t] > number && !tx_in_frame[t]) return;
      @(negedge clk_half);
    end
  endtask

  // Wait until the last block of a frame leaves the output. The next job needs its key equations and two passes
  // before its first block, so no block is delivered for about 190 core cycles.
  task automatic wait_frame_gap();
    int seen = block_log.size();
    forever begin
      @(negedge clk_half);
      if (block_log.size() > seen && block_log[block_log.size() - 1].index == FRAME_BLOCKS - 1 && !out_valid) return;
    end
  endtask

  // Wait until every frame that must arrive has arrived
  task automatic drain(input real limit_ns = 12000.0);
    realtime deadline;
    bit      pending;
    for (int t = 0; t < 4; t++) while (tx_queue[t].size() > 0 || tx_current[t] != null) half_cycles(32);
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      pending = 0;
      for (int t = 0; t < 4; t++) foreach (sb_queue[t][i]) if (sb_queue[t][i].outcome == EXPECT_MUST) pending = 1;
      if (!pending && $realtime > last_delivery + 1500.0) break;
      half_cycles(32);
    end
    for (int t = 0; t < 4; t++) begin
      while (sb_queue[t].size() > 0) begin
        line_frame left = sb_queue[t].pop_front();
        if (left.outcome == EXPECT_MUST)
          fail($sformatf("tap %0d frame %0d was not delivered (%0d of 68 blocks seen)", t, left.number, sb_next[t]));
        else if (left.outcome == EXPECT_LOSE) begin
          lost_frames[t]++;
          expected_counter[t][COUNTER_LOST]++;
        end
        sb_next[t] = 0;
      end
    end
    note($sformatf("drained: frames delivered %0d %0d %0d %0d, lost %0d %0d %0d %0d", delivered_frames[0],
                   delivered_frames[1], delivered_frames[2], delivered_frames[3], lost_frames[0], lost_frames[1],
                   lost_frames[2], lost_frames[3]));
  endtask

  // Start-up with every tapN_valid low, then lock counts of 1 unless the reset counts are kept
  longint core_release_cycle = 0;

  task automatic start_up(input bit reset_counts = 0);
    int release_order[6] = '{0, 1, 2, 3, 4, 5};
    for (int i = 5; i > 0; i--) begin
      int j = test_rng.range(0, i);
      int swap = release_order[i];
      release_order[i] = release_order[j];
      release_order[j] = swap;
    end
    wait_ns(40.0);
    foreach (release_order[i]) begin
      wait_ns(3.0 + test_rng.range(0, 15));
      case (release_order[i])
        0: begin
          core_rst_n = 1'b1;
          core_release_cycle = core_cycle;
        end
        1: half_rst_n = 1'b1;
        default: tap_rst_n[release_order[i] - 2] = 1'b1;
      endcase
    end
    half_cycles(8);
    monitor_on = 1;
    for (int n = 0; n < 2; n++) trigger_now[n] = '{1'b0, 4'hF, 69'd0, 69'd0};
    wait_loaded("start-up");
    if (reset_counts) begin
      reg_expect(ADDRESS_LOCK_COUNTS, 32'h00000044, "start-up: LOCK_COUNTS");
      return;
    end
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000011);
    wait_loaded("lock counts");
  endtask

  task automatic pulse_half_reset(input int cycles);
    @(posedge clk_half);
    #0.1;
    half_rst_n = 1'b0;
    half_cycles(cycles);
    #0.1;
    half_rst_n = 1'b1;
    for (int t = 0; t < 4; t++) sb_half_gap[t] = 1;
    half_lost_allowed = 1;
  endtask

  // Capture ring checks
  //
  // A block leaves the block decoder in core cycle c, and a trigger armed with a zero mask pulses trig_out in
  // cycle c + 3, which gives every block's delivery cycle. Pulses are paired with logged blocks from an epoch
  // taken in a frame gap, when no block is on its way.
  int          epoch_log = 0;
  int          epoch_pulse[2] = '{0, 0};
  logic [31:0] ring_image[256];
  bit          ring_known[256];
  logic [31:0] ring_read[256];
  longint      stamp_base = -1;
  int          gap_differences = 0;

  class capture_result;
    int written[$];
    int trigger_position;
    int trigger_entry;
    int pointer;
    bit wrapped;
    bit triggered;
    bit running;
  endclass

  task automatic capture_epoch();
    epoch_log = block_log.size();
    epoch_pulse[0] = trigger_pulses[0].size();
    epoch_pulse[1] = trigger_pulses[1].size();
  endtask

  // Give each logged block since the epoch the delivery cycle from the pulses of every armed trigger it matches
  function automatic void pair_pulses();
    for (int n = 0; n < 2; n++) begin
      int matching[$];
      int count;
      if (!trigger_now[n].arm) continue;
      for (int i = epoch_log; i < block_log.size(); i++) if (trigger_match(n, i)) matching.push_back(i);
      count = trigger_pulses[n].size() - epoch_pulse[n];
      if (count != matching.size())
        fail($sformatf("trig_out[%0d] pulsed %0d times for %0d matching blocks since the epoch", n, count, matching.size()));
      foreach (matching[m]) begin
        longint delivery;
        if (m >= count) break;
        delivery = trigger_pulses[n][epoch_pulse[n] + m] - 3;
        if (delivery_log[matching[m]] >= 0 && delivery_log[matching[m]] != delivery)
          fail($sformatf("block %0d: the two triggers give delivery cycles %0d and %0d", matching[m],
                         delivery_log[matching[m]], delivery));
        delivery_log[matching[m]] = delivery;
      end
    end
  endfunction

  // Capture model: the run over the blocks in delivery order, with the source and depth in effect for each
  function automatic capture_result capture_model(int blocks[$], bit source[$], int depth[$]);
    capture_result result = new();
    int            remaining = 0;
    result.trigger_position = -1;
    result.trigger_entry = -1;
    result.pointer = 0;
    result.wrapped = 0;
    result.triggered = 0;
    result.running = 1;
    foreach (blocks[i]) begin
      bit fired = !result.triggered && trigger_match(int'(source[i]), blocks[i]);
      if (!result.running) break;
      if (fired) begin
        result.triggered = 1;
        result.trigger_position = result.written.size();
        result.trigger_entry = result.pointer;
        remaining = depth[i];
      end else if (result.triggered) begin
        remaining--;
      end
      result.written.push_back(blocks[i]);
      result.pointer = (result.pointer + 1) % 256;
      if (result.pointer == 0) result.wrapped = 1;
      if (result.triggered && remaining == 0) result.running = 0;
    end
    return result;
  endfunction

  function automatic bit status_agrees(capture_result result, logic [31:0] status);
    return status[0] == result.running && status[1] == result.triggered && status[2] == result.wrapped &&
           int'(status[23:16]) == result.pointer && (!result.triggered || int'(status[15:8]) == result.trigger_entry) &&
           status[31:24] == 8'd0 && status[7:3] == 5'd0;
  endfunction

  task automatic wait_stopped(input string what, output logic [31:0] status);
    for (int i = 0; i < 400; i++) begin
      reg_read(ADDRESS_CAPTURE_STATUS, status);
      if (!status[0]) break;
      half_cycles(40);
    end
    if (status[0]) fail($sformatf("%s: the run never stopped, CAPTURE_STATUS %08h", what, status));
  endtask

  task automatic read_ring();
    for (int e = 0; e < 256; e++) reg_read(ADDRESS_CAPTURE + 12'(4 * e), ring_read[e]);
  endtask

  // Read all four words of an entry and compare them with the logged block and its delivery cycle
  task automatic check_entry(input string what, input int entry, input int index);
    logic [31:0] word[4];
    block_record record = block_log[index];
    longint      base;
    for (int w = 0; w < 4; w++) reg_read(ADDRESS_CAPTURE + 12'(4 * entry + w), word[w]);
    if ({word[2][0], word[1], word[0]} !== record.block || word[2][2:1] !== 2'(record.tap) ||
        word[2][5:3] !== record.flags[2:0] || word[2][31:7] !== '0)
      fail($sformatf("%s: entry %0d holds %08h %08h %08h, expected tap %0d flags %h block %017h", what, entry, word[2],
                     word[1], word[0], record.tap, record.flags, record.block));

    // The gap flag of a half reset is added at the output boundary, so the ring may hold its block without it.
    // Count those entries rather than fail on them.
    if (word[2][6] !== record.flags[3]) begin
      if (record.half_gap) gap_differences++;
      else fail($sformatf("%s: entry %0d gap flag %0d, the block left with %0d", what, entry, word[2][6], record.flags[3]));
    end

    // Word 3 counts core cycles, so it differs from the delivery cycle by one constant in a run. Blocks that
    // match no armed trigger have no known delivery cycle.
    if (delivery_log[index] < 0) return;
    base = delivery_log[index] - longint'(word[3]);
    if (stamp_base < 0) begin
      stamp_base = base;
      if (base < core_release_cycle || base > core_release_cycle + 8)
        fail($sformatf("%s: entry %0d time %0d for a block delivered %0d core cycles after the core reset", what, entry,
                       word[3], delivery_log[index] - core_release_cycle));
    end else if (base != stamp_base) begin
      fail($sformatf("%s: entry %0d time %0d is %0d core cycles off the delivery cycle of its block", what, entry,
                     word[3], stamp_base - base));
    end
  endtask

  // Classify the logged blocks from first on against a register access window
  function automatic void classify(int first, longint window_start, longint window_end, output int earlier[$],
                                   output int window[$], output int later[$]);
    earlier.delete();
    window.delete();
    later.delete();
    for (int i = first; i < block_log.size(); i++) begin
      if (delivery_log[i] < 0) fail($sformatf("block %0d has no delivery cycle", i));
      else if (delivery_log[i] < window_start) earlier.push_back(i);
      else if (delivery_log[i] <= window_end) window.push_back(i);
      else later.push_back(i);
    end
  endfunction

  function automatic int find_block(int list[$], int from, logic [31:0] word0);
    for (int j = from; j < list.size(); j++) if (block_log[list[j]].block[31:0] == word0) return j;
    return -1;
  endfunction

  // Check a run started while no block was on its way, with one optional write with bit 0 clear during it.
  // The source and the depth each change once among the blocks that match a trigger inside the write's window;
  // every place of both changes is tried, and one must agree with the status and with every written entry.
  task automatic check_run(input string what, input int first, input longint start_request, input longint start_answer,
                           input bit source_old, input int depth_old, input bit source_new, input int depth_new,
                           input longint change_request, input longint change_answer);
    logic [31:0]   status;
    int            places[$];
    capture_result chosen;
    int            agreeing = 0;
    int            tried = 0;
    int            count;
    int            positions[$];

    wait_stopped(what, status);
    wait_frame_gap();
    pair_pulses();
    for (int i = first; i < block_log.size(); i++) begin
      if (delivery_log[i] >= start_request && delivery_log[i] <= start_answer)
        fail($sformatf("%s: block %0d was delivered during the start, which was meant to meet none", what, i));
    end

    // Places of a change: before each matching block inside the window, or after the last of them
    if (change_request < 0) begin
      places.push_back(block_log.size());
    end else begin
      int after_window = block_log.size();
      for (int i = first; i < block_log.size(); i++) begin
        if (delivery_log[i] < 0) continue;
        if (delivery_log[i] >= change_request && delivery_log[i] <= change_answer) places.push_back(i);
        if (delivery_log[i] > change_answer) begin
          after_window = i;
          break;
        end
      end
      places.push_back(after_window);
    end

    read_ring();
    foreach (places[s]) begin
      foreach (places[d]) begin
        int            blocks[$];
        bit            source[$];
        int            depth[$];
        capture_result result;
        bit            same = 1;
        for (int i = first; i < block_log.size(); i++) begin
          blocks.push_back(i);
          source.push_back(i < places[s] ? source_old : source_new);
          depth.push_back(i < places[d] ? depth_old : depth_new);
        end
        result = capture_model(blocks, source, depth);
        tried++;
        if (!status_agrees(result, status)) continue;
        count = result.wrapped ? 256 : result.pointer;
        for (int j = 0; j < count; j++) begin
          int w = result.written.size() - count + j;
          if (ring_read[w % 256] !== block_log[result.written[w]].block[31:0]) same = 0;
        end
        if (!same) continue;
        agreeing++;
        if (chosen == null) chosen = result;
      end
    end
    if (chosen == null) begin
      fail($sformatf("%s: CAPTURE_STATUS %08h and the entries agree with none of %0d places of the change (%0d in the window)",
                     what, status, tried, places.size() - 1));
      return;
    end

    // All four words around the trigger entry and at both ends
    count = chosen.wrapped ? 256 : chosen.pointer;
    for (int w = chosen.trigger_position - 2; w <= chosen.trigger_position + 2; w++) positions.push_back(w);
    positions.push_back(chosen.written.size() - count);
    positions.push_back(chosen.written.size() - 1);
    foreach (positions[p]) begin
      int w = positions[p];
      if (w < chosen.written.size() - count || w >= chosen.written.size()) continue;
      check_entry(what, w % 256, chosen.written[w]);
    end
    foreach (ring_read[e]) begin
      ring_image[e] = ring_read[e];
      ring_known[e] = 1;
    end
    note($sformatf("%s: status %08h, %0d blocks written, trigger entry %0d, %0d matching blocks in the change window, %0d of %0d places agree",
                   what, status, chosen.written.size(), chosen.trigger_entry, places.size() - 1, agreeing, tried));
  endtask

  // Check a restart. Blocks delivered before reg_req rose belong to the old run and blocks delivered after reg_ack
  // to the new one; each block in between belongs to the old run, to the new run or to neither. The new run
  // started at pointer 0 with no block in flight, and entries that it did not write keep what the old run left,
  // apart from window blocks that the old run wrote at its pointer. With held set, the start was held across a
  // half reset and may have been performed twice, so window blocks may also stand beyond the new run's entries.
  // An old_first below zero stands for an old run that had stopped.
  task automatic check_restart(input string what, input int first, input int old_first, input bit old_source,
                               input int old_depth, input longint window_start, input longint window_end,
                               input bit new_source, input int new_depth, input bit held);
    logic [31:0]   status;
    int            earlier[$];
    int            window[$];
    int            later[$];
    bit            taken[$];
    int            new_blocks[$];
    bit            source[$];
    int            depth[$];
    capture_result old_result;
    capture_result new_result;
    logic [31:0]   expected[256];
    bit            known[256];
    int            pointer;
    int            from = 0;
    int            leading = 0;
    int            old_window = 0;
    int            last_old = -1;

    wait_stopped(what, status);
    wait_frame_gap();
    pair_pulses();
    classify(first, window_start, window_end, earlier, window, later);

    // The old run up to reg_req, over the ring as it was
    if (old_first >= 0) begin
      foreach (earlier[i]) begin
        source.push_back(old_source);
        depth.push_back(old_depth);
      end
      old_result = capture_model(earlier, source, depth);
    end else begin
      old_result = new();
      old_result.running = 0;
      old_result.pointer = 0;
    end
    foreach (expected[e]) begin
      expected[e] = ring_image[e];
      known[e] = ring_known[e];
    end
    foreach (old_result.written[w]) begin
      expected[w % 256] = block_log[old_result.written[w]].block[31:0];
      known[w % 256] = 1;
    end

    read_ring();
    pointer = int'(status[23:16]);
    if (status[2]) fail($sformatf("%s: CAPTURE_STATUS %08h shows the new run wrapped", what, status));
    foreach (window[i]) taken.push_back(0);

    // The new run's entries: window blocks in order, then the blocks after the window
    for (int e = 0; e < pointer; e++) begin
      int j = find_block(window, from, ring_read[e]);
      if (j < 0) break;
      taken[j] = 1;
      new_blocks.push_back(window[j]);
      from = j + 1;
      leading++;
    end
    for (int e = leading; e < pointer; e++) begin
      int k = e - leading;
      if (k >= later.size() || ring_read[e] !== block_log[later[k]].block[31:0]) begin
        fail($sformatf("%s: entry %0d holds %08h, expected the %0d-th block after the window (%0d window blocks lead)",
                       what, e, ring_read[e], k, leading));
        return;
      end
      new_blocks.push_back(later[k]);
    end
    for (int k = pointer - leading; k < later.size(); k++) new_blocks.push_back(later[k]);
    source.delete();
    depth.delete();
    foreach (new_blocks[i]) begin
      source.push_back(new_source);
      depth.push_back(new_depth);
    end
    new_result = capture_model(new_blocks, source, depth);
    if (!status_agrees(new_result, status))
      fail($sformatf("%s: CAPTURE_STATUS %08h; for %0d window blocks in the new run the model expects trigger entry %0d, write pointer %0d, running %0d",
                     what, status, leading, new_result.trigger_entry, new_result.pointer, new_result.running));

    // The entries beyond: the old run's, or window blocks that the old run wrote at its pointer
    for (int e = pointer; e < 256; e++) begin
      int j = find_block(window, 0, ring_read[e]);
      int slot = (e - old_result.pointer + 256) % 256;
      if (known[e] && ring_read[e] === expected[e]) continue;
      if (j >= 0 && !taken[j] && (held || (old_result.running && slot < window.size() && j > last_old))) begin
        if (!held) last_old = j;
        taken[j] = 1;
        old_window++;
        continue;
      end
      if (!known[e]) continue;
      fail($sformatf("%s: entry %0d beyond the new run holds %08h, expected %08h from the old run", what, e,
                     ring_read[e], expected[e]));
    end

    // All four words of the first entries, around the trigger entry and of a few old entries
    for (int e = 0; e < pointer; e++) begin
      bit near = e < 2 || e == pointer - 1 || block_log[new_result.written[e]].half_gap ||
                 (new_result.triggered && e >= new_result.trigger_entry - 1 && e <= new_result.trigger_entry + 1);
      if (near) check_entry(what, e, new_result.written[e]);
    end
    foreach (old_result.written[w]) begin
      int e = w % 256;
      if (w + 256 < old_result.written.size() || e < pointer) continue;
      if (ring_read[e] !== block_log[old_result.written[w]].block[31:0]) continue;
      if (e == pointer || e == (old_result.pointer + 255) % 256 || e == 255) check_entry(what, e, old_result.written[w]);
    end
    foreach (ring_read[e]) begin
      ring_image[e] = ring_read[e];
      ring_known[e] = 1;
    end
    note($sformatf("%s: status %08h; window of %0d blocks (cycles %0d to %0d): %0d in the new run, %0d found in the old run; old run at pointer %0d, running %0d",
                   what, status, window.size(), window_start, window_end, leading, old_window, old_result.pointer,
                   old_result.running));
    if (window.size() == 0 && !held) fail($sformatf("%s: no block was delivered in the window, so the restart met no traffic", what));
  endtask

  // Runs

  // Receiver start, block types and round robin. Every tapN_valid stays low from reset until the line starts
  // 2 symbols into a frame, so the first header has only 30 received signs and must not be found; the next frame
  // locks. Tap 0 carries a control block of every type; taps 1 to 3 run on one clock, taps 2 and 3 in step and
  // tap 1 one pair behind, so taps 2 and 3 finish each block together and tap 1 while the first of them is read.
  task automatic run_receiver();
    logic [31:0] value;
    rx_phase = '{2.0, 2.0, 2.0, 2.0};
    go(60000.0);
    start_up();

    // Build the frames
    for (int t = 0; t < 4; t++) begin
      line_frame first = busy_frame(t);
      first.outcome = EXPECT_NONE;
      send(t, first, 2);
      for (int i = 1; i <= 4; i++) begin
        line_frame frame = new_frame(t);
        if (t == 0) begin
          for (int k = 0; k < 64; k++) begin
            frame.blocks[k][64] = 1'b1;
            frame.blocks[k][7:0] = 8'(64 * (i - 1) + k);
          end
        end
        finish_busy(frame);
        if (i == 1) frame.gap = 1;
        send(t, frame);
      end
    end
    line_delay = '{16, 1, 0, 0};
    note("receiver: lines start 2 symbols into a frame");
    line_go = 1;
    drain();

    // Check the round robin order: taps 2 and 3 are ready together and tap 1 a pair later, so tap 3 must come
    // right after tap 2, while tap 3 first may be followed by either
    for (int number = 1; number <= 4; number++) begin
      string order = "";
      int    taps[$];
      foreach (order_number[i]) if (order_number[i] == number && order_tap[i] != 0) taps.push_back(order_tap[i]);
      foreach (taps[i]) order = {order, $sformatf("%0d ", taps[i])};
      if (taps.size() != 3) fail($sformatf("receiver: frames %0d of taps 1 to 3 left as %s", number, order));
      else if (!((taps[0] == 2 && taps[1] == 3 && taps[2] == 1) || (taps[0] == 3 && taps[1] == 1 && taps[2] == 2) ||
                 (taps[0] == 3 && taps[1] == 2 && taps[2] == 1)))
        fail($sformatf("receiver: frames %0d left in tap order %s, which is not round robin", number, order));
      note($sformatf("receiver: frames %0d left in tap order %s", number, order));
    end
    check_counters("receiver");
    reg_read(ADDRESS_STATUS, value);
    if (value[16] !== 1'b0 || value[11:4] !== 8'hF0) fail($sformatf("receiver: STATUS %08h at the end", value));
  endtask

  // Restarts while blocks flow: first of a wrapped run that has not triggered, then of a run that has triggered
  // and is still writing its post-trigger blocks
  task automatic run_restart();
    int          offsets[4] = '{0, 300, 600, 900};
    logic [31:0] value;
    int          first;
    go(90000.0);
    start_up();
    for (int t = 0; t < 4; t++) begin
      line_frame frames[$];
      for (int i = 0; i < 13; i++) begin
        line_frame frame = new_frame(t);
        if ((t == 1 && i == 6) || (t == 0 && i == 11)) for (int k = 24; k < 68; k += 4) set_marker(frame, k, TAG_B);
        if (t == 3 && i == 10) set_marker(frame, 10, TAG_B);
        finish_busy(frame);
        frames.push_back(frame);
      end
      frames[0].gap = 1;
      send_all(t, offsets[t], frames);
    end
    line_go = 1;

    // Trigger 0 pulses for every block, trigger 1 on the markers
    wait_at(0, 0, 200);
    trigger_program(0, 69'd0, 69'd0, 4'hF);
    trigger_program(1, marker_pattern(TAG_B), MARKER_MASK, 4'hF);
    wait_frame_gap();
    capture_epoch();

    // Old run on trigger 1 with depth 255, which wraps before the first markers
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h0000FF03);
    wait_seen(1, 6, 4);
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[2:0] !== 3'b101) fail($sformatf("restart: CAPTURE_STATUS %08h before the restart, expected running and wrapped", value));
    wait_seen(1, 6, 19);
    note("restart: new run on trigger 1 with depth 4, started among tap 1's markers");
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000403);
    check_restart("restart of a wrapped run", first, first, 1, 255, request_cycle, answer_cycle, 1, 4, 0);

    // A run that triggers on tap 3 frame 10, restarted while it writes post-trigger blocks
    wait_frame_gap();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h0000FF03);
    wait_seen(0, 11, 10);
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[1:0] !== 2'b11) fail($sformatf("restart: CAPTURE_STATUS %08h before the second restart, expected running and triggered", value));
    wait_seen(0, 11, 19);
    note("restart: new run on trigger 1 with depth 3, started among tap 0's markers");
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000303);
    check_restart("restart of a triggered run", first, first, 1, 255, request_cycle, answer_cycle, 1, 3, 0);
    drain();
    check_counters("restart");
  endtask

  // Writes with bit 0 clear during a run: a new depth before the trigger, a new depth after it, and a new source
  // together with a new depth
  task automatic run_switch();
    int          offsets[4] = '{0, 300, 600, 900};
    logic [31:0] value;
    int          first;
    longint      start_request;
    longint      start_answer;
    go(80000.0);
    start_up();
    for (int t = 0; t < 4; t++) begin
      line_frame frames[$];
      for (int i = 0; i < 12; i++) begin
        line_frame frame = new_frame(t);
        if (t == 1 && i == 3) for (int k = 24; k < 68; k += 4) set_marker(frame, k, TAG_B);
        if (t == 3 && i == 5) set_marker(frame, 10, TAG_B);
        if (t == 0 && i == 9) begin
          for (int k = 6; k <= 18; k += 3) set_marker(frame, k, TAG_B);
          for (int k = 22; k < 66; k += 4) begin
            set_marker(frame, k, TAG_A);
            set_marker(frame, k + 2, TAG_B);
          end
        end
        finish_busy(frame);
        frames.push_back(frame);
      end
      frames[0].gap = 1;
      send_all(t, offsets[t], frames);
    end
    line_go = 1;
    wait_at(0, 0, 200);
    trigger_program(0, 69'd0, 69'd0, 4'hF);
    trigger_program(1, marker_pattern(TAG_B), MARKER_MASK, 4'hF);

    // Depth 40 changed to 10 while the run waits for tap 1's markers
    wait_at(1, 3, 0);
    wait_frame_gap();
    capture_epoch();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00002803);
    start_request = request_cycle;
    start_answer = answer_cycle;
    wait_seen(1, 3, 19);
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000A02);
    check_run("depth changed before the trigger", first, start_request, start_answer, 1, 40, 1, 10, request_cycle,
              answer_cycle);
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00000A02, "switch: CAPTURE_CONTROL after a write with bit 0 clear");

    // Depth 60 changed to 5 after the run has triggered on tap 3 frame 5 block 10: the old depth holds
    wait_frame_gap();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00003C03);
    start_request = request_cycle;
    start_answer = answer_cycle;
    wait_seen(3, 5, 19);
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[1:0] !== 2'b11) fail($sformatf("switch: CAPTURE_STATUS %08h before the depth write, expected running and triggered", value));
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000502);
    check_run("depth changed after the trigger", first, start_request, start_answer, 1, 60, 1, 5, request_cycle,
              answer_cycle);

    // Source 0 to 1 and depth 8 to 3 while tap 0 frame 9 alternates markers of both triggers
    trigger_program(0, marker_pattern(TAG_A), MARKER_MASK, 4'hF);
    wait_frame_gap();
    capture_epoch();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000801);
    start_request = request_cycle;
    start_answer = answer_cycle;
    wait_seen(0, 9, 17);
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000302);
    check_run("source and depth changed", first, start_request, start_answer, 0, 8, 1, 3, request_cycle, answer_cycle);
    drain();
    check_counters("switch");
  endtask

  // Half resets while the core runs: a capture read across one, a start right after a long one, and a start
  // held across a third
  task automatic run_half_reset();
    int          offsets[4] = '{0, 300, 600, 900};
    logic [31:0] value;
    logic [31:0] saved_status;
    int          first;
    int          entry;
    longint      start_request;
    longint      start_answer;
    go(90000.0);
    start_up();
    for (int t = 0; t < 4; t++) begin
      line_frame frames[$];
      for (int i = 0; i < 12; i++) begin
        line_frame frame = new_frame(t);
        if (t == 2 && i == 3) set_marker(frame, 30, TAG_B);
        if (t == 2 && i == 7) set_marker(frame, 40, TAG_B);
        if (t == 3 && i == 9) set_marker(frame, 20, TAG_B);
        finish_busy(frame);
        frames.push_back(frame);
      end
      frames[0].gap = 1;
      send_all(t, offsets[t], frames);
    end
    line_go = 1;
    wait_at(0, 0, 200);
    trigger_program(0, 69'd0, 69'd0, 4'hF);
    trigger_program(1, marker_pattern(TAG_B), MARKER_MASK, 4'hF);

    // A run that stops 20 blocks after tap 2 frame 3 block 30
    wait_at(1, 3, 0);
    wait_frame_gap();
    capture_epoch();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00001403);
    start_request = request_cycle;
    start_answer = answer_cycle;
    check_run("run before the half resets", first, start_request, start_answer, 1, 20, 1, 20, -1, -1);
    reg_read(ADDRESS_CAPTURE_STATUS, saved_status);
    entry = int'(saved_status[15:8]);

    // A capture read in flight when the half reset comes, then one raised during it
    wait_frame_gap();
    note("half reset: capture read in flight");
    fork
      begin
        reg_read(ADDRESS_CAPTURE + 12'(4 * entry), value);
        if (value !== ring_image[entry])
          fail($sformatf("half reset: read of entry %0d in flight returned %08h, expected %08h", entry, value, ring_image[entry]));
      end
      begin
        half_cycles(2);
        pulse_half_reset(14);
      end
    join
    wait_frame_gap();
    note("half reset: capture read raised during the reset");
    fork
      pulse_half_reset(20);
      begin
        half_cycles(8);
        reg_read(ADDRESS_CAPTURE + 12'(4 * ((entry + 1) % 256)), value);
        if (value !== ring_image[(entry + 1) % 256])
          fail($sformatf("half reset: held read of entry %0d returned %08h, expected %08h", (entry + 1) % 256, value,
                         ring_image[(entry + 1) % 256]));
      end
    join
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00001403, "half reset: CAPTURE_CONTROL kept");
    reg_expect(ADDRESS_CAPTURE_STATUS, saved_status, "half reset: CAPTURE_STATUS of the stopped run kept");

    // A 1 us half reset from a frame gap, and a start right after it while the stalled blocks leave
    wait_seen(0, 7, 60);
    wait_frame_gap();
    first = block_log.size();
    note("half reset: 1 us, then a start while the blocks held in the core leave");
    pulse_half_reset(560);
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000A03);
    check_restart("start after a half reset", first, -1, 1, 20, request_cycle, answer_cycle, 1, 10, 0);

    // A start held across a half reset in the middle of tap 1 frame 9, which may be performed twice
    wait_seen(1, 9, 20);
    first = block_log.size();
    note("half reset: start held across the reset");
    fork
      begin
        reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000503);
        start_request = request_cycle;
        start_answer = answer_cycle;
      end
      begin
        half_cycles(1);
        pulse_half_reset(16);
      end
    join
    check_restart("start held across a half reset", first, -1, 1, 10, start_request, start_answer, 1, 5, 1);
    if (gap_differences > 0)
      note($sformatf("half reset: %0d entries hold without the gap flag a block that left the output with the gap flag of the half reset",
                     gap_differences));
    drain();
    check_counters("half reset");
  endtask

  // Tap 0 alone with the reset lock count of 4, fed with clean frames back to back until frames 3 and 4, the first
  // two that the receiver writes, have left whole
  task automatic lock_tap_zero(input string what);
    line_frame frame;
    start_up(1);

    // Set the unlock count to 1. With 4, the receiver would stay locked through three missing headers on the idle
    // line after the last frame and write those frames of idle symbols.
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000014);
    wait_loaded(what);
    reg_write_word(ADDRESS_CONTROL, 32'h00000001);
    wait_tap_loaded(0, what);
    for (int i = 0; i < 5; i++) begin
      frame = clean_frame(0);
      if (i < 3) frame.outcome = EXPECT_NONE;
      if (i == 3) frame.gap = 1;
      send(0, frame);
    end
    feed_on[0] = 1;
    line_go = 1;
    note($sformatf("%s: tap 0 alone, lock count 4, clean frames back to back", what));
    wait_seen(0, 4, FRAME_BLOCKS - 1);
    note($sformatf("%s: frames 3 and 4 delivered", what));
  endtask

  // Hold out_ready low for the given number of clk_half cycles, and report as the stall goes on
  task automatic stall_output(input string what, input int cycles);
    int step = 100000;
    set_ready(0);
    lose_from = $realtime;
    lose_until = 1.0e15;
    note($sformatf("%s: out_ready low for %0d core cycles", what, 2 * cycles));
    for (int done = 0; done < cycles; done += step) begin
      half_cycles(cycles - done < step ? cycles - done : step);
      if (cycles - done > step)
        note($sformatf("%s: out_ready low, tap 0 has started %0d frames", what, tx_started[0]));
    end
  endtask

  task automatic read_lost(input string what, output int value);
    logic [31:0] data;
    reg_read(ADDRESS_COUNTERS + 12'(COUNTER_LOST), data);
    value = int'(data);
    note($sformatf("%s: counter 2 of tap 0 reads %0d", what, value));
  endtask

  // Frames lost past the 8-bit count of the block tag. The stall lasts about 316 frame periods. The frame that
  // closes first becomes the job that the stall holds, the next one is truncated and every later one dropped, so
  // counter 2 must count every frame that was sent and not delivered, beyond 255.
  task automatic run_lost_stall();
    int          value;
    logic [31:0] status;
    go(1400000.0);
    lock_tap_zero("lost stall");
    stall_output("lost stall", 665000);

    // Release the output, then send four frames that start once the buffering has drained
    set_ready(1);
    lose_until = $realtime + 400.0;
    note("lost stall: out_ready high again");
    wait_ns(400.0);
    feed_on[0] = 0;
    while (tx_queue[0].size() < 4) send(0, clean_frame(0));
    drain();

    // Check the loss count and the frames after the stall
    note($sformatf("lost stall: the bench counts %0d lost frames", lost_frames[0]));
    if (lost_frames[0] < 280)
      fail($sformatf("lost stall: only %0d frames were lost, too few to pass the 8-bit count of the tag", lost_frames[0]));
    read_lost("lost stall", value);
    if (value != lost_frames[0])
      fail($sformatf("lost stall: counter 2 of tap 0 reads %0d, expected %0d", value, lost_frames[0]));
    check_counters("lost stall", 0, COUNTER_LOST);
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h00000F00) fail($sformatf("lost stall: STATUS %08h at the end, expected 00000F00", status));
  endtask

  // Losses in a stall of about 12 frame periods, then a tap reset in the cycle in which out_ready rises. The reset
  // clears the receiver's lost count before any later block could carry it to the core, and discards the open
  // frame in the core, which the receiver had truncated.
  task automatic run_lost_reset();
    int          value;
    int          symbol;
    int          ambiguous = 0;
    int          first_relock = 0;
    string       expected;
    line_frame   cut;
    logic [31:0] status;
    go(200000.0);
    lock_tap_zero("lost reset");
    stall_output("lost reset", 25800);

    // Raise out_ready and assert the tap reset in the same clk_half cycle
    @(posedge clk_half);
    #0.1;
    out_ready = 1'b1;
    tap_rst_n[0] = 1'b0;
    lose_until = $realtime;
    feed_on[0] = 0;

    // Sort the frame that the reset cuts. Past block 1 it was dropped in the stall and must count. Before block 1
    // it never reached the receiver's room check, so it does not count. Within 16 symbols of block 1 the reset and
    // the check are too close to order, and either is accepted. A frame about to start loses its header.
    if (tx_current[0] != null) begin
      cut = tx_current[0];
      symbol = tx_index[0];
      if (symbol < 48) begin
        cut.outcome = EXPECT_OPTIONAL;
      end else if (symbol < 80) begin
        cut.outcome = EXPECT_OPTIONAL;
        ambiguous = 1;
      end
      note($sformatf("lost reset: out_ready high and tap 0 reset at symbol %0d of frame %0d", symbol, cut.number));
    end else begin
      tx_queue[0][0].outcome = EXPECT_NONE;
      first_relock = 1;
      note($sformatf("lost reset: out_ready high and tap 0 reset as frame %0d starts", tx_started[0]));
    end

    // Relock on the next four headers. The header of the fourth completes the count, so that frame is the first
    // written, with the gap flag, and two more follow it.
    while (tx_queue[0].size() < first_relock + 6) send(0, clean_frame(0));
    for (int i = 0; i < first_relock + 3; i++) tx_queue[0][i].outcome = EXPECT_NONE;
    tx_queue[0][first_relock + 3].gap = 1;
    repeat (10) @(posedge rx_clk[0]);
    #1.0;
    tap_rst_n[0] = 1'b1;
    wait_tap_loaded(0, "lost reset");
    note("lost reset: tap 0 out of reset with its copy loaded");
    drain();

    // The frame open in the core at the reset is the one that the receiver truncated, since the frame before it
    // closed and every later one was dropped whole. It counts once, as every lost frame.
    expected = $sformatf("%0d", lost_frames[0]);
    if (ambiguous) expected = $sformatf("%0d or %0d", lost_frames[0], lost_frames[0] + 1);
    note($sformatf("lost reset: the bench counts %0d lost frames and %0d cut by the reset, and expects %s",
                   lost_frames[0], skipped_optional[0], expected));
    if (lost_frames[0] < 10) fail($sformatf("lost reset: only %0d frames were lost in the stall", lost_frames[0]));
    read_lost("lost reset", value);
    if (value != lost_frames[0] && !(ambiguous && value == lost_frames[0] + 1))
      fail($sformatf("lost reset: counter 2 of tap 0 reads %0d, expected %s", value, expected));
    check_counters("lost reset", 0, COUNTER_LOST);
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h00000F00) fail($sformatf("lost reset: STATUS %08h at the end, expected 00000F00", status));
  endtask

  // Tap resets with out_ready high, each in a frame that the core holds open and the receiver has not truncated,
  // after the core has read data blocks 1, 1 to 8 and 1 to 16 of it. Each reset loses that frame alone.
  task automatic run_open_reset();
    int          cut_symbols[3] = '{160, 600, 1100};
    int          number;
    int          value;
    line_frame   cut;
    logic [31:0] status;
    go(150000.0);
    lock_tap_zero("open reset");
    number = tx_started[0];

    foreach (cut_symbols[i]) begin
      // Reset tap 0 for 10 rx_clk0 cycles inside the frame
      wait_at(0, number, cut_symbols[i]);
      @(posedge rx_clk[0]);
      #1.0;
      tap_rst_n[0] = 1'b0;
      feed_on[0] = 0;
      cut = tx_current[0];
      cut.outcome = EXPECT_LOSE;
      note($sformatf("open reset: tap 0 reset at symbol %0d of frame %0d", tx_index[0], cut.number));

      // Lock again on the next four headers, whose last frame is the first written
      while (tx_queue[0].size() < 6) send(0, clean_frame(0));
      for (int j = 0; j < 3; j++) tx_queue[0][j].outcome = EXPECT_NONE;
      tx_queue[0][3].gap = 1;
      repeat (10) @(posedge rx_clk[0]);
      #1.0;
      tap_rst_n[0] = 1'b1;
      wait_tap_loaded(0, "open reset");

      // Two whole frames after the relock, and one more loss on counter 2
      wait_seen(0, cut.number + 5, FRAME_BLOCKS - 1);
      note($sformatf("open reset: frames %0d and %0d delivered after the relock", cut.number + 4, cut.number + 5));
      read_lost("open reset", value);
      if (lost_frames[0] != i + 1)
        fail($sformatf("open reset: the bench counts %0d lost frames after %0d resets", lost_frames[0], i + 1));
      if (value != i + 1)
        fail($sformatf("open reset: counter 2 of tap 0 reads %0d after %0d resets, expected %0d", value, i + 1, i + 1));
      number = cut.number + 6;
    end
    drain();
    check_counters("open reset");
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h00000F00) fail($sformatf("open reset: STATUS %08h at the end, expected 00000F00", status));
  endtask

  // Bring the block and the bench back to the state of a run's start: every reset low, the lines idle and the
  // scoreboard empty
  task automatic restart_block();
    feed_on[0] = 0;
    line_go = 0;
    @(posedge clk_half);
    #0.1;
    monitor_on = 0;
    hold_valid = 0;
    core_rst_n = 1'b0;
    half_rst_n = 1'b0;
    tap_rst_n = '0;

    // Line and scoreboard state
    for (int t = 0; t < 4; t++) begin
      tx_queue[t].delete();
      tx_first[t].delete();
      tx_current[t] = null;
      tx_index[t] = 0;
      tx_started[t] = 0;
      tx_in_frame[t] = 0;
      sb_queue[t].delete();
      sb_next[t] = 0;
      sb_half_gap[t] = 0;
      delivered_frames[t] = 0;
      lost_frames[t] = 0;
      skipped_optional[t] = 0;
      for (int k = 0; k < 8; k++) expected_counter[t][k] = 0;
    end
    half_lost_allowed = 0;
    lose_from = 0;
    lose_until = 0;
    wait_ns(200.0);
  endtask

  // Wait until the bench drives the pair that starts with the given symbol of tap t's frame, and return in that
  // rx cycle at the time the pair is driven
  task automatic wait_pair(input int t, input int number, input int symbol);
    // Look after the line driver, which moves 1 ns after the edge
    forever begin
      @(posedge rx_clk[t]);
      #1.5;
      if (tx_started[t] - 1 == number && tx_in_frame[t] && tx_index[t] == symbol) break;
      if (tx_started[t] - 1 > number) begin
        fail($sformatf("tap %0d passed frame %0d before its symbol %0d", t, number, symbol));
        break;
      end
    end
    @(posedge rx_clk[t]);
    #1.0;
  endtask

  // Tap resets moved across the receiver's truncation of the open frame in a stall. The frame that closes first
  // in the stall becomes a job and holds 96 of the ring's 128 words. The other 32 words take data blocks 1 to 6 of
  // the next frame, the open one, and the buffer's eight slots take blocks 7 to 14, so the room check at the start
  // of block 15 truncates it and every later frame is dropped at its block 1.
  task automatic run_truncate_reset();
    int          offsets[18] = '{-200, -12, -8, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 8, 12, 200, 820};
    int          spare_blocks = 6;
    int          buffer_blocks = 8;
    int          truncated_block = spare_blocks + buffer_blocks + 1;
    int          check_symbol = 64 * truncated_block;
    int          race_symbols = 16;
    int          only = -1;
    int          expected[18];
    int          counted[18];
    int          read_back[18];
    bit          either[18];
    int          cut_frame[18];
    int          cut_symbol[18];
    longint      stall_cycles[18];
    longint      stall_start;
    int          job_frame;
    int          open_frame;
    int          line_symbol;
    int          value;
    string       what;
    string       allowed;
    line_frame   cut;
    logic [31:0] status;

    if ($value$plusargs("position=%d", only)) note($sformatf("truncate reset: position %0d alone", only));
    go(only >= 0 ? 150000.0 : 2000000.0);

    foreach (offsets[p]) begin
      expected[p] = -1;
      read_back[p] = -1;
      if (only >= 0 && p != only) continue;
      what = $sformatf("truncate reset %0d", p);
      if (p != (only >= 0 ? only : 0)) restart_block();
      lock_tap_zero(what);

      // Stall the output. The first frame not yet delivered becomes the job, and the frame after it is the open one.
      set_ready(0);
      stall_start = core_cycle;
      lose_from = $realtime;
      lose_until = 1.0e15;
      job_frame = sb_queue[0].size() > 0 ? sb_queue[0][0].number : tx_started[0];
      open_frame = job_frame + 1;

      // Place the reset in rx_clk0 cycles from the pair that starts block 15 of the open frame
      line_symbol = check_symbol + 2 * offsets[p];
      cut_frame[p] = open_frame + line_symbol / FRAME_SYMBOLS;
      cut_symbol[p] = line_symbol % FRAME_SYMBOLS;
      note($sformatf("%s: out_ready low, frame %0d holds the ring, frame %0d is truncated at symbol %0d", what,
                     job_frame, open_frame, check_symbol));
      wait_pair(0, cut_frame[p], cut_symbol[p]);
      tap_rst_n[0] = 1'b0;
      feed_on[0] = 0;
      lose_until = $realtime;
      stall_cycles[p] = core_cycle - stall_start;

      // The open frame counts once on either side of its room check: as discarded before it, as truncated after
      // it. Each later frame counts once if the reset comes after its block 1 check, where it was dropped.
      cut = tx_current[0];
      either[p] = 0;
      if (cut_frame[p] == open_frame) begin
        expected[p] = 1;
      end else begin
        expected[p] = cut_frame[p] - open_frame + (cut_symbol[p] >= 64 ? 1 : 0);
        if (cut_symbol[p] < 64) cut.outcome = EXPECT_OPTIONAL;
        either[p] = cut_symbol[p] >= 64 - race_symbols && cut_symbol[p] < 64 + race_symbols;
      end
      allowed = either[p] ? $sformatf("%0d or %0d", expected[p], expected[p] + 1) : $sformatf("%0d", expected[p]);
      note($sformatf("%s: tap 0 reset %0d rx cycles from the room check, at symbol %0d of frame %0d after %0d stalled core cycles, expects %s",
                     what, offsets[p], cut_symbol[p], cut_frame[p], stall_cycles[p], allowed));

      // Relock on the next four headers, the fourth frame first with the gap flag, and one more whole frame
      while (tx_queue[0].size() < 5) send(0, clean_frame(0));
      for (int i = 0; i < 3; i++) tx_queue[0][i].outcome = EXPECT_NONE;
      tx_queue[0][3].gap = 1;
      repeat (10) @(posedge rx_clk[0]);
      #1.0;
      tap_rst_n[0] = 1'b1;
      set_ready(1);
      wait_tap_loaded(0, what);
      drain();

      // Counter 2 against the count from the specification, and the scoreboard against both
      counted[p] = lost_frames[0];
      read_lost(what, value);
      read_back[p] = value;
      if (counted[p] != expected[p] && !(either[p] && counted[p] == expected[p] + 1))
        fail($sformatf("%s: the scoreboard counts %0d lost frames, the specification gives %s", what, counted[p],
                       allowed));
      if (value != expected[p] && !(either[p] && value == expected[p] + 1))
        fail($sformatf("%s: counter 2 of tap 0 reads %0d, expected %s", what, value, allowed));
      check_counters(what, 0, COUNTER_LOST);
      reg_read(ADDRESS_STATUS, status);
      if (status !== 32'h00000F00) fail($sformatf("%s: STATUS %08h at the end, expected 00000F00", what, status));
    end

    // Summary
    note("truncate reset: position, rx cycles from the check, frame and symbol of the reset, expected (+ one more allowed), counter 2");
    foreach (offsets[p]) begin
      if (expected[p] < 0) continue;
      note($sformatf("truncate reset: %2d %5d %3d %5d %2d%s %2d", p, offsets[p], cut_frame[p], cut_symbol[p],
                     expected[p], either[p] ? "+" : " ", read_back[p]));
    end
  endtask

  // All four taps with the reset lock counts and clean frames back to back, until frames 3 and 4 of every tap,
  // the first two that each receiver writes, have left whole
  task automatic lock_all_taps(input string what);
    int offsets[4] = '{0, 300, 600, 900};
    start_up(1);
    reg_expect(ADDRESS_CONTROL, 32'h0000000F, {what, ": CONTROL"});
    for (int t = 0; t < 4; t++) begin
      line_frame frames[$];
      for (int i = 0; i < 5; i++) begin
        line_frame frame = clean_frame(t);
        if (i < 3) frame.outcome = EXPECT_NONE;
        if (i == 3) frame.gap = 1;
        frames.push_back(frame);
      end
      send_all(t, offsets[t], frames);
      feed_on[t] = 1;
    end
    line_go = 1;
    note($sformatf("%s: four taps, lock count 4, clean frames back to back", what));
    for (int t = 0; t < 4; t++) wait_seen(t, 4, FRAME_BLOCKS - 1);
    note($sformatf("%s: frames 3 and 4 of every tap delivered", what));
  endtask

  // Return two rx cycles after the bench drove the last pair of the header (symbols 30 and 31) of tap t's frame with
  // the given number. The receiver has decided on that frame by then. A write started here reaches the copy through
  // the register port and the synchronizers tens of ns later, so the load cannot race the decision.
  task automatic wait_header_decided(input int t, input int number);
    wait_at(t, number, 36);
  endtask

  // Fail when STATUS showed a load only after the next frame started. The bench then cannot tell on which side of
  // that frame's header the load fell, which it must know to expect a result.
  function automatic void check_before_header(string what, int t, int number);
    if (tx_started[t] - 1 != number)
      fail($sformatf("%s: the copy of tap %0d was loaded only after frame %0d started, too near its header", what, t,
                     number + 1));
  endfunction

  // Clear tap t's enable bit and set it again after the header of the tap's next frame N, either by two writes back
  // to back or by two reloads, each waited for on STATUS. Tap t is locked and enabled at the headers of frames N and
  // N + 1, so both are written, and no enable or loss lies between them, so neither carries the gap flag.
  task automatic toggle_enable(input string what, input int t, input int delay_cycles, input bit two_reloads);
    logic [31:0] cleared = 32'h0000000F & ~(32'd1 << t);
    int          number;
    int          first_symbol;
    line_frame   frame;
    line_frame   next;

    // Take frames N and N + 1 before they start
    while (tx_queue[t].size() < 2) send(t, clean_frame(t));
    number = tx_started[t];
    frame = tx_queue[t][0];
    next = tx_queue[t][1];

    // Clear and set the enable bit
    wait_header_decided(t, number);
    half_cycles(delay_cycles / 2);
    first_symbol = tx_index[t];
    reg_write_word(ADDRESS_CONTROL, cleared);
    if (two_reloads) wait_tap_loaded(t, what);
    reg_write_word(ADDRESS_CONTROL, 32'h0000000F);
    wait_tap_loaded(t, what);
    check_before_header(what, t, number);
    note($sformatf("%s: tap %0d frame %0d, writes from symbol %0d, copy loaded by symbol %0d", what, t, number,
                   first_symbol, tx_index[t]));

    // Check frames N and N + 1
    wait_seen(t, number + 1, FRAME_BLOCKS - 1);
    if (!frame.delivered) fail($sformatf("%s: tap %0d frame %0d was not delivered", what, t, number));
    if (!next.delivered) fail($sformatf("%s: tap %0d frame %0d was not delivered", what, t, number + 1));
    note($sformatf("%s: frames %0d and %0d delivered, gap flags %0d and %0d", what, number, number + 1,
                   first_gap[t][number], first_gap[t][number + 1]));
  endtask

  // Clear tap t's enable bit after the header of frame N and set it again after the header of frame N + skipped.
  // The locked tap is disabled at the headers in between, so those frames are not written, and the first frame
  // written after them carries the gap flag.
  task automatic disable_across(input string what, input int t, input int skipped);
    logic [31:0] cleared = 32'h0000000F & ~(32'd1 << t);
    logic [31:0] status;
    int          number;
    line_frame   frame;
    line_frame   resumed;

    // Mark the skipped frames and the one after them
    while (tx_queue[t].size() < skipped + 2) send(t, clean_frame(t));
    number = tx_started[t];
    frame = tx_queue[t][0];
    for (int i = 1; i <= skipped; i++) tx_queue[t][i].outcome = EXPECT_NONE;
    resumed = tx_queue[t][skipped + 1];
    resumed.gap = 1;

    // Clear the enable bit after the header of frame N
    wait_header_decided(t, number);
    reg_write_word(ADDRESS_CONTROL, cleared);
    wait_tap_loaded(t, what);
    check_before_header(what, t, number);
    note($sformatf("%s: tap %0d disabled after the header of frame %0d", what, t, number));

    // Set it again after the last skipped header, while the tap is still locked
    wait_header_decided(t, number + skipped);
    reg_read(ADDRESS_STATUS, status);
    if (!status[t]) fail($sformatf("%s: STATUS %08h, disabled tap %0d not locked", what, status, t));
    reg_write_word(ADDRESS_CONTROL, 32'h0000000F);
    wait_tap_loaded(t, what);
    check_before_header(what, t, number + skipped);
    note($sformatf("%s: tap %0d enabled after the header of frame %0d", what, t, number + skipped));

    // Check frame N and the first frame written after the skipped ones
    wait_seen(t, number + skipped + 1, FRAME_BLOCKS - 1);
    if (!frame.delivered) fail($sformatf("%s: tap %0d frame %0d was not delivered", what, t, number));
    if (!resumed.delivered) fail($sformatf("%s: tap %0d frame %0d was not delivered", what, t, number + skipped + 1));
    note($sformatf("%s: frames %0d and %0d delivered, gap flags %0d and %0d", what, number, number + skipped + 1,
                   first_gap[t][number], first_gap[t][number + skipped + 1]));
  endtask

  // Enable bit cleared and set again on a locked tap, between two headers and across headers
  task automatic run_enable_toggle();
    int          delays[6] = '{0, 60, 1000, 3000, 0, 3000};
    bit          reloads[6] = '{0, 0, 0, 0, 1, 1};
    string       form;
    logic [31:0] status;
    go(250000.0);
    lock_all_taps("enable toggle");

    // Tap 0 between two headers, before data block 1 and early and late in the data blocks
    foreach (delays[i]) begin
      form = reloads[i] ? "two reloads" : "one reload";
      toggle_enable($sformatf("enable toggle, %s %0d core cycles after the header", form, delays[i]), 0, delays[i],
                    reloads[i]);
    end
    toggle_enable("enable toggle, tap 2, one reload 0 core cycles after the header", 2, 0, 0);

    // Disabled across headers
    disable_across("enable toggle, tap 0 disabled across one header", 0, 1);
    disable_across("enable toggle, tap 3 disabled across two headers", 3, 2);

    // Set the unlock count to 1, so that no receiver stays locked on the idle line and writes frames of idle symbols
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000014);
    wait_loaded("enable toggle");

    // Three more frames on every tap, then drain
    for (int t = 0; t < 4; t++) begin
      feed_on[t] = 0;
      while (tx_queue[t].size() < 3) send(t, clean_frame(t));
    end
    drain();
    check_counters("enable toggle");
    reg_read(ADDRESS_STATUS, status);
    if (status !== 32'h00000F00) fail($sformatf("enable toggle: STATUS %08h at the end, expected 00000F00", status));
  endtask

  // Run selection
  initial begin : main
    real period_plusarg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "receiver";
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", period_plusarg)) core_period = period_plusarg;
    test_rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()) * 64'd104729);
    for (int t = 0; t < 4; t++) tap_rng[t] = new(64'(seed) * 64'd15485863 + 64'(t + 1) * 64'd2654435761);
    foreach (expected_counter[t, k]) expected_counter[t][k] = 0;
    foreach (ring_known[e]) ring_known[e] = 0;
    for (int t = 0; t < 4; t++) tx_current[t] = null;
    init_tables();
    note($sformatf("run %s, seed %0d, clk_core %0.6f ns", test_name, seed, core_period));

    case (test_name)
      "receiver":   run_receiver();
      "restart":    run_restart();
      "switch":     run_switch();
      "half_reset": run_half_reset();
      "lost_stall": run_lost_stall();
      "lost_reset": run_lost_reset();
      "open_reset": run_open_reset();
      "truncate_reset": run_truncate_reset();
      "enable_toggle": run_enable_toggle();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
