// PCS monitor testbench

`timescale 1ns / 1ps

module pcs_monitor_tb;
  import pcs_line_pkg::*;

  // Register addresses
  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h001;
  localparam logic [11:0] ADDRESS_LOCK_COUNTS     = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h003;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR   = 12'h004;
  localparam logic [11:0] ADDRESS_TRIGGER0        = 12'h010;
  localparam logic [11:0] ADDRESS_TRIGGER1        = 12'h018;
  localparam logic [11:0] ADDRESS_CAPTURE_CONTROL = 12'h020;
  localparam logic [11:0] ADDRESS_CAPTURE_STATUS  = 12'h021;
  localparam logic [11:0] ADDRESS_COUNTERS        = 12'h100;
  localparam logic [11:0] ADDRESS_CAPTURE         = 12'h800;
  localparam logic [31:0] ID_VALUE                = 32'h50435301;

  localparam int COUNTER_FRAMES      = 0;
  localparam int COUNTER_BLOCKS      = 1;
  localparam int COUNTER_LOST        = 2;
  localparam int COUNTER_LEVEL1      = 3;
  localparam int COUNTER_LEVEL2      = 4;
  localparam int COUNTER_FAILED      = 5;
  localparam int COUNTER_BLOCK_ERROR = 6;
  localparam int COUNTER_PILOT       = 7;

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
  int         control_permille = 250;
  int         bad_type_permille = 40;
  int         valid_gap_permille[4] = '{0, 0, 0, 0};
  bit         order_check = 0;
  real        watchdog_ns = 200000.0;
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

  // Recovered clocks, each on its own period and phase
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

  // Line transmitters
  line_frame tx_queue[4][$];
  line_frame tx_current[4];
  int        tx_index[4] = '{0, 0, 0, 0};
  int        tx_started[4] = '{0, 0, 0, 0};
  bit        tx_in_frame[4] = '{0, 0, 0, 0};
  realtime   lose_until = 0;
  longint    rx_cycle[4] = '{0, 0, 0, 0};

  // Scoreboard state
  localparam logic [1:0] EVENT_CORE = 2'b01;
  localparam logic [1:0] EVENT_HALF = 2'b10;
  line_frame     sb_queue[4][$];
  int            sb_next[4] = '{0, 0, 0, 0};
  logic [1:0]    sb_event[4] = '{2'b00, 2'b00, 2'b00, 2'b00};
  realtime       core_grace_until = 0;
  int            half_lost_allowed = 0;
  longint        expected_counter[4][8];
  int            lost_frames[4] = '{0, 0, 0, 0};
  int            lost_streak[4] = '{0, 0, 0, 0};
  int            longest_loss[4] = '{0, 0, 0, 0};
  int            delivered_frames[4] = '{0, 0, 0, 0};
  realtime       last_delivery = 0;

  function automatic void start_item(int t);
    line_frame item = tx_current[t];
    if (item.idle_symbols > 0) return;
    item.tap = t;
    item.number = tx_started[t];
    item.start_time = $realtime;
    item.start_cycle = rx_cycle[t];
    if (lose_until > $realtime && item.outcome == EXPECT_MUST) item.outcome = EXPECT_LOSE;
    tx_started[t]++;
    tx_in_frame[t] = 1;
    if (item.outcome != EXPECT_NONE) sb_queue[t].push_back(item);
  endfunction

  function automatic logic [7:0] next_symbol(int t);
    logic [7:0] value;
    if (tx_current[t] == null) begin
      if (tx_queue[t].size() == 0) return IDLE_SYMBOL;
      tx_current[t] = tx_queue[t].pop_front();
      tx_index[t] = 0;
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

  for (genvar t = 0; t < 4; t++) begin : g_line
    initial begin : driver
      wait (clocks_go);
      forever begin
        @(posedge rx_clk[t]);
        rx_cycle[t]++;
        #1.0;
        if (valid_gap_permille[t] > 0 && tap_rng[t].chance(valid_gap_permille[t])) begin
          tap_valid[t] = 1'b0;
          tap_sym0[t] = 8'(tap_rng[t].range(0, 255));
          tap_sym1[t] = 8'(tap_rng[t].range(0, 255));
        end else begin
          tap_valid[t] = 1'b1;
          tap_sym0[t] = next_symbol(t);
          tap_sym1[t] = next_symbol(t);
        end
      end
    end
  end

  // Frame factory
  function automatic line_frame new_frame(int t);
    line_frame frame = new();
    frame.tap = t;
    frame.random_blocks(tap_rng[t], control_permille, bad_type_permille);
    return frame;
  endfunction

  function automatic void finish_frame(line_frame frame, int level1 = 0, int level2 = 0, int shared = 0);
    frame.expect_transmitted();
    frame.encode();
    frame.modulate(tap_rng[frame.tap], noise_bound);
    if (level1 > 0 || level2 > 0) frame.inject(tap_rng[frame.tap], level1, level2, shared);
  endfunction

  function automatic line_frame make_frame(int t, int level1 = 0, int level2 = 0, int shared = 0);
    line_frame frame = new_frame(t);
    finish_frame(frame, level1, level2, shared);
    return frame;
  endfunction

  // Draw a representative frame: a few corrected errors, pilot and header sign errors
  function automatic line_frame busy_frame(int t, bit pilot = 1);
    int level1 = tap_rng[t].chance(600) ? tap_rng[t].range(1, 4) : 0;
    int level2 = tap_rng[t].chance(500) ? tap_rng[t].range(1, 3) : 0;
    int shared = (level1 > 0 && level2 > 0 && tap_rng[t].chance(300)) ? 1 : 0;
    line_frame frame = make_frame(t, level1, level2, shared);
    if (pilot && tap_rng[t].chance(300)) frame.pilot_flips(tap_rng[t], tap_rng[t].range(1, 3));
    if (tap_rng[t].chance(200)) frame.header_flips(tap_rng[t], tap_rng[t].range(1, 2));
    return frame;
  endfunction

  function automatic line_frame idle_item(int symbols);
    line_frame item = new();
    item.idle_symbols = symbols;
    item.outcome = EXPECT_NONE;
    return item;
  endfunction

  function automatic void send(int t, line_frame frame);
    frame.tap = t;
    tx_queue[t].push_back(frame);
  endfunction

  // Reference model case files
  logic [8:0]  case_symbols[FRAME_SYMBOLS];
  logic [67:0] case_words[2 * FRAME_BLOCKS];
  logic [8:0]  case_stats[5];

  function automatic line_frame load_case(string name);
    line_frame frame = new();
    bit        complete = 1;
    foreach (case_symbols[i]) case_symbols[i] = '1;
    foreach (case_words[i]) case_words[i] = '1;
    foreach (case_stats[i]) case_stats[i] = '1;
    $readmemh({"tests/cases/", name, "_symbols.hex"}, case_symbols);
    $readmemh({"tests/cases/", name, "_blocks.hex"}, case_words);
    $readmemh({"tests/cases/", name, "_stats.hex"}, case_stats);
    foreach (case_symbols[i]) if (case_symbols[i][8]) complete = 0;
    foreach (case_words[i]) if (case_words[i][67]) complete = 0;
    foreach (case_stats[i]) if (case_stats[i][8]) complete = 0;
    if (!complete) fail($sformatf("case %s: a case file is missing or short", name));
    frame.name = name;
    foreach (frame.symbols[i]) frame.symbols[i] = case_symbols[i][7:0];
    for (int k = 0; k < FRAME_BLOCKS; k++) begin
      frame.flags[k] = case_words[2 * k][2:0];
      frame.blocks[k] = case_words[2 * k + 1][64:0];
    end
    frame.level1_roots = case_stats[0];
    frame.level2_roots = case_stats[1];
    frame.uncorrectable = case_stats[2];
    frame.pilot_errors = case_stats[3];
    frame.block_errors = case_stats[4];
    return frame;
  endfunction

  // Compare the bench transmitter with the reference model's frames
  function automatic void check_transmitter();
    line_frame reference = load_case("clean");
    line_frame own = new();
    line_frame noisy = load_case("both_8_errors");
    line_frame recoded = new();
    int        differ = 0;
    int        moved = 0;
    own.blocks = reference.blocks;
    own.expect_transmitted();
    own.encode();
    own.modulate(test_rng, 0);
    foreach (own.symbols[i]) if (own.symbols[i] !== reference.symbols[i]) differ++;
    foreach (own.flags[k]) if (own.flags[k] !== reference.flags[k]) differ++;
    if (differ > 0) fail($sformatf("bench transmitter differs from the reference model's clean case in %0d places", differ));

    // Count moved labels in the 8+8 case: 8 + 8 errors with 2 positions shared
    recoded.blocks = noisy.blocks;
    recoded.encode();
    for (int j = 0; j < POSITIONS; j++) begin
      logic [7:0] value = noisy.symbols[symbol_index(j)];
      logic [3:0] label = {~value[7], value[6:4]};
      if (label != recoded.labels[j]) moved++;
    end
    if (moved != 14) fail($sformatf("bench encoder finds %0d moved labels in the 8+8 case, expected 14", moved));
    note($sformatf("transmitter agrees with the reference model (clean case, %0d moved labels in the 8+8 case)", moved));
  endfunction

  // Block matching
  function automatic bit block_matches(line_frame frame, int k, logic [64:0] value, logic [3:0] flags);
    return frame.blocks[k] == value && frame.flags[k] == flags[2:0];
  endfunction

  // Block log for trigger and capture checks
  typedef struct {
    longint      cycle;
    int          tap;
    logic [64:0] block;
    logic [3:0]  flags;
  } block_record;
  bit          record_blocks = 0;
  block_record block_log[$];
  bit          dump_symbols = 0;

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

  // Check one delivered block against the frames that tap t has sent
  function automatic void deliver(int t, logic [64:0] value, logic [3:0] flags, longint cycle);
    line_frame head;
    int        k = sb_next[t];
    bit        gap = flags[3];
    int        target = -1;
    int        target_block = 0;
    bit        lost_block = 0;
    bit        grace = sb_event[t][0] && $realtime < core_grace_until;
    bit        gap_required;
    bit        gap_allowed = 0;
    bit        continuation;

    last_delivery = $realtime;
    if (record_blocks) block_log.push_back('{cycle, t, value, flags});

    if (sb_queue[t].size() == 0) begin
      fail($sformatf("tap %0d delivered block %017h flags %h, but no frame of this tap is pending", t, value, flags));
      return;
    end
    head = sb_queue[t][0];

    // Find the block among the expected ones
    if (block_matches(head, k, value, flags)) begin
      target = 0;
      target_block = k;
    end else if (sb_event[t][1] && half_lost_allowed > 0) begin
      if (k < FRAME_BLOCKS - 1 && block_matches(head, k + 1, value, flags)) begin
        target = 0;
        target_block = k + 1;
        lost_block = 1;
      end else if (k == FRAME_BLOCKS - 1 && sb_queue[t].size() > 1 && block_matches(sb_queue[t][1], 0, value, flags)) begin
        target = 1;
        lost_block = 1;
      end
    end
    if (target < 0 && (k == 0 || (sb_event[t][0] && !grace))) begin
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
      if (dump_symbols) begin
        string text = "";
        foreach (head.symbols[i]) text = {text, $sformatf("%02h ", head.symbols[i])};
        $display("SYMBOLS %s", text);
        for (int j = 0; j < POSITIONS; j++) begin
          logic [7:0] symbol = head.symbols[symbol_index(j)];
          if ({~symbol[7], symbol[6:4]} != head.labels[j])
            $display("MOVED position %0d label %0d received %0d", j, head.labels[j], $signed(symbol));
        end
        dump_symbols = 0;
      end
      return;
    end

    // Account for the block lost at the output and for skipped frames
    gap_required = sb_event[t] != 2'b00;
    if (lost_block) begin
      count_block(t, head, k);
      half_lost_allowed--;
      note($sformatf("tap %0d lost frame %0d block %0d at the output in the half reset", t, head.number, k));
      if (target == 1) begin
        complete_frame(t);
        target = 0;
      end
    end
    for (int i = 0; i < target; i++) begin
      line_frame skipped = sb_queue[t].pop_front();
      case (skipped.outcome)
        EXPECT_MUST: fail($sformatf("tap %0d frame %0d was never delivered", t, skipped.number));
        EXPECT_LOSE: begin
          lost_frames[t]++;
          lost_streak[t]++;
          if (lost_streak[t] > longest_loss[t]) longest_loss[t] = lost_streak[t];
          expected_counter[t][COUNTER_LOST]++;
          gap_required = 1;
        end
        default: gap_allowed = 1;
      endcase
      sb_next[t] = 0;
    end
    if (target > 0) note($sformatf("tap %0d skipped %0d frame(s) up to frame %0d", t, target, sb_queue[t][0].number));
    head = sb_queue[t][0];
    if (target_block == 0 && head.gap) gap_required = 1;
    if (target_block == 0) lost_streak[t] = 0;

    // Blocks still in the output path at a core reset carry no gap flag
    continuation = grace && target == 0 && target_block == k;
    if (continuation && !gap) gap_required = 0;
    if (gap && !gap_required && !gap_allowed)
      fail($sformatf("tap %0d frame %0d block %0d carries an unexpected gap flag", t, head.number, target_block));
    if (!gap && gap_required)
      fail($sformatf("tap %0d frame %0d block %0d lacks the gap flag", t, head.number, target_block));

    // Frames leave whole and in completion order
    for (int u = 0; u < 4; u++) begin
      if (u == t || sb_queue[u].size() == 0) continue;
      if (sb_next[u] > 0 && sb_event[u] == 2'b00 && sb_event[t] == 2'b00)
        fail($sformatf("tap %0d block arrived inside frame %0d of tap %0d", t, sb_queue[u][0].number, u));
      if (order_check && target_block == 0 && sb_next[u] == 0 && sb_queue[u][0].outcome == EXPECT_MUST &&
          sb_queue[u][0].end_time > 0 && sb_queue[u][0].end_time + 300.0 < head.end_time)
        fail($sformatf("tap %0d frame %0d left before tap %0d frame %0d, which was complete %0.0f ns earlier",
                       t, head.number, u, sb_queue[u][0].number, head.end_time - sb_queue[u][0].end_time));
    end

    if (!continuation) sb_event[t] = 2'b00;
    if (!grace) count_block(t, head, target_block);
    sb_next[t] = target_block + 1;
    if (sb_next[t] == FRAME_BLOCKS) complete_frame(t);
  endfunction

  // Reset windows, in which the ports must stay quiet
  realtime core_assert_time = 0;
  realtime core_release_time = 0;
  realtime half_assert_time = 0;
  realtime half_release_time = 0;
  bit      monitor_on = 0;

  function automatic bit core_quiet();
    if (!core_rst_n) return $realtime > core_assert_time + 12 * core_period;
    return $realtime < core_release_time + 2 * core_period;
  endfunction

  function automatic bit half_quiet();
    if (!half_rst_n) return $realtime > half_assert_time + 12 * core_period;
    return $realtime < half_release_time + 1.5 * core_period;
  endfunction

  // Output monitor, sampling between the clk_half edges
  bit          hold_valid = 0;
  logic [64:0] hold_block = '0;
  logic [1:0]  hold_tap = '0;
  logic [3:0]  hold_flags = '0;
  longint      hold_cycle = 0;
  bit          half_active = 0;

  initial forever begin
    @(negedge clk_half);
    if (monitor_on) begin
      half_active = !half_rst_n || $realtime < half_release_time + 8 * core_period;
      if (half_quiet() && out_valid) fail("out_valid is high while the half domain is in reset");
      if (hold_valid && !half_active) begin
        if (!out_valid || out_block !== hold_block || out_tap !== hold_tap || out_flags !== hold_flags)
          fail($sformatf("output changed before it moved (tap %0d block %017h)", hold_tap, hold_block));
      end
      if (out_valid && out_ready)
        deliver(int'(out_tap), out_block, out_flags, hold_valid ? hold_cycle : core_cycle);
      if (out_valid && !out_ready) begin
        if (!hold_valid) hold_cycle = core_cycle;
        hold_valid = 1;
        hold_block = out_block;
        hold_tap = out_tap;
        hold_flags = out_flags;
      end else begin
        hold_valid = 0;
      end
    end
  end

  // Consumer
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_kind;
  ready_kind ready_mode = READY_HIGH;
  int        ready_permille = 800;

  initial begin : consumer
    wait (clocks_go);
    forever begin
      @(posedge clk_half);
      #0.1;
      case (ready_mode)
        READY_HIGH: out_ready = 1'b1;
        READY_LOW: out_ready = 1'b0;
        default: begin
          if (test_rng.chance(out_ready ? 1000 - ready_permille : ready_permille)) out_ready = ~out_ready;
        end
      endcase
    end
  end

  // Trigger model, rebuilt from the register writes
  typedef struct {
    longint      cycle;
    bit          arm;
    logic [3:0]  taps;
    logic [68:0] pattern;
    logic [68:0] mask;
  } trigger_setting;
  trigger_setting trigger_now[2];
  trigger_setting trigger_history[2][$];
  typedef struct {
    int     trigger;
    longint cycle;
  } trigger_pulse;
  trigger_pulse   trigger_pulses[$];
  bit             trigger_checked = 0;

  function automatic void trigger_reset();
    for (int n = 0; n < 2; n++) begin
      trigger_now[n] = '{core_cycle, 1'b0, 4'hF, 69'd0, 69'd0};
      trigger_history[n].push_back(trigger_now[n]);
    end
  endfunction

  function automatic void trigger_write(logic [11:0] address, logic [31:0] data);
    int n = address >= ADDRESS_TRIGGER1 ? 1 : 0;
    int offset = int'(address) - (n == 1 ? int'(ADDRESS_TRIGGER1) : int'(ADDRESS_TRIGGER0));
    case (offset)
      0: begin
        trigger_now[n].arm = data[0];
        trigger_now[n].taps = data[7:4];
      end
      1: trigger_now[n].pattern[31:0] = data;
      2: trigger_now[n].pattern[63:32] = data;
      3: trigger_now[n].pattern[68:64] = data[4:0];
      4: trigger_now[n].mask[31:0] = data;
      5: trigger_now[n].mask[63:32] = data;
      6: trigger_now[n].mask[68:64] = data[4:0];
      default: return;
    endcase
    if (offset != 0) trigger_now[n].arm = 0;
    trigger_now[n].cycle = core_cycle;
    trigger_history[n].push_back(trigger_now[n]);
  endfunction

  function automatic bit trigger_match(trigger_setting setting, block_record record);
    logic [68:0] word = {record.flags, record.block};
    return setting.arm && setting.taps[record.tap] && (((word ^ setting.pattern) & setting.mask) == 69'd0);
  endfunction

  initial forever begin
    @(negedge clk_core);
    if (monitor_on) begin
      for (int n = 0; n < 2; n++) begin
        if (trig_out[n]) begin
          trigger_pulses.push_back('{n, core_cycle});
          if (!trigger_checked) fail($sformatf("trig_out[%0d] pulsed while no trigger was armed", n));
        end
      end
    end
  end

  // Register port
  bit      reg_pending = 0;
  longint  reg_request_cycle = 0;
  longint  reg_answer_cycle = 0;
  logic [3:0] control_value = 4'hF;
  logic [7:0] lock_value = 8'h44;

  initial forever begin
    @(negedge clk_half);
    if (monitor_on) begin
      if (reg_ack && !reg_pending) fail("reg_ack without a pending request");
      if (reg_ack && (core_quiet() || half_quiet())) fail("reg_ack while the core or the half domain is in reset");
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int timeout = 300);
    int waited = 0;
    @(posedge clk_half);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_pending = 1;
    reg_request_cycle = core_cycle;
    forever begin
      @(negedge clk_half);
      if (reg_ack) break;
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no reg_ack for the access to address %03h (write %0d)", address, write));
        break;
      end
    end
    read_data = reg_rdata;
    reg_answer_cycle = core_cycle;
    if (reg_ack && waited == 0) fail($sformatf("reg_ack in the first cycle of the access to %03h", address));
    if (reg_ack && write && reg_rdata !== 32'd0) fail($sformatf("write to %03h returned %08h, not zero", address, reg_rdata));
    if (reg_ack && write) begin
      if (address >= ADDRESS_TRIGGER0 && address <= ADDRESS_TRIGGER1 + 6) trigger_write(address, data);
      if (address == ADDRESS_CONTROL) control_value = data[3:0];
      if (address == ADDRESS_LOCK_COUNTS) lock_value = data[7:0];
    end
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

  // Wait until every tap's configuration copy is loaded
  task automatic wait_loaded(input string what, input int limit = 400);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDRESS_STATUS, status);
      if (status[11:8] == 4'hF) return;
    end
    fail($sformatf("%s: STATUS %08h, configuration copies not loaded", what, status));
  endtask

  task automatic write_lock_counts(input logic [7:0] value);
    reg_write_word(ADDRESS_LOCK_COUNTS, {24'd0, value});
    wait_loaded("lock counts");
  endtask

  // Compare every counter with the bench's own count
  task automatic check_counters(input string what);
    logic [31:0] value;
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 8; k++) begin
        reg_read(ADDRESS_COUNTERS + 12'(8 * t + k), value);
        if (value !== 32'(expected_counter[t][k]))
          fail($sformatf("%s: counter %0d of tap %0d reads %0d, expected %0d", what, k, t, value, expected_counter[t][k]));
      end
    end
    note($sformatf("%s: counters checked (tap 0: %0d frames, %0d blocks, %0d lost, %0d/%0d corrections)", what,
                   expected_counter[0][0], expected_counter[0][1], expected_counter[0][2],
                   expected_counter[0][3], expected_counter[0][4]));
  endtask

  // Time helpers
  task automatic half_cycles(input int count);
    repeat (count) @(posedge clk_half);
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // Wait until tap t has sent the given symbol of its frame with the given number
  task automatic wait_at(input int t, input int number, input int symbol);
    while (!(tx_started[t] - 1 > number || (tx_started[t] - 1 == number && tx_in_frame[t] && tx_index[t] >= symbol)))
      @(posedge clk_half);
  endtask

  task automatic wait_frame_end(input int t, input int number);
    while (tx_started[t] - 1 < number || (tx_started[t] - 1 == number && tx_in_frame[t])) @(posedge clk_half);
  endtask

  // Wait until every frame that must arrive has arrived
  task automatic drain(input real limit_ns = 10000.0);
    realtime deadline;
    bit      pending = 1;
    for (int t = 0; t < 4; t++) while (tx_queue[t].size() > 0 || tx_current[t] != null) half_cycles(32);
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      pending = 0;
      for (int t = 0; t < 4; t++) begin
        if (tx_queue[t].size() > 0 || tx_current[t] != null) pending = 1;
        foreach (sb_queue[t][i]) if (sb_queue[t][i].outcome == EXPECT_MUST) pending = 1;
      end
      if (!pending && $realtime > last_delivery + 1500.0) break;
      half_cycles(32);
    end
    for (int t = 0; t < 4; t++) begin
      while (sb_queue[t].size() > 0) begin
        line_frame left = sb_queue[t].pop_front();
        if (left.outcome == EXPECT_MUST)
          fail($sformatf("tap %0d frame %0d (%s) was not delivered (%0d of 68 blocks seen)", t, left.number,
                         left.name, sb_next[t]));
        else if (left.outcome == EXPECT_LOSE) lost_frames[t]++;
        sb_next[t] = 0;
      end
    end
    note($sformatf("drained: frames delivered %0d %0d %0d %0d, lost %0d %0d %0d %0d", delivered_frames[0],
                   delivered_frames[1], delivered_frames[2], delivered_frames[3], lost_frames[0], lost_frames[1],
                   lost_frames[2], lost_frames[3]));
  endtask

  // Final state: decoder idle, no tap in reset, every copy loaded
  task automatic check_idle_status(input logic [3:0] locked);
    logic [31:0] status;
    reg_read(ADDRESS_STATUS, status);
    if (status !== {20'd0, 4'hF, 4'h0, locked})
      fail($sformatf("idle STATUS reads %08h, expected %08h", status, {20'd0, 4'hF, 4'h0, locked}));
    reg_expect(ADDRESS_CONTROL, {28'd0, control_value}, "CONTROL at the end");
    reg_expect(ADDRESS_LOCK_COUNTS, {24'd0, lock_value}, "LOCK_COUNTS at the end");
  endtask

  // Start-up: resets released in a run's own order, then the lock counts
  task automatic start_up(input bit lock_one, input int order);
    int release_order[6] = '{0, 1, 2, 3, 4, 5};
    for (int i = 5; i > 0; i--) begin
      int j = (order + 7 * i) % (i + 1);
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
          core_release_time = $realtime;
        end
        1: begin
          half_rst_n = 1'b1;
          half_release_time = $realtime;
        end
        default: tap_rst_n[release_order[i] - 2] = 1'b1;
      endcase
    end
    note($sformatf("resets released in the order %0d %0d %0d %0d %0d %0d (0 core, 1 half, 2 to 5 taps)",
                   release_order[0], release_order[1], release_order[2], release_order[3], release_order[4], release_order[5]));
    half_cycles(8);
    monitor_on = 1;
    trigger_reset();
    wait_loaded("start-up");
    if (lock_one) write_lock_counts(8'h11);
  endtask

  // Reset pulses
  task automatic pulse_tap_reset(input int t, input int cycles);
    @(posedge rx_clk[t]);
    #1.0;
    tap_rst_n[t] = 1'b0;
    repeat (cycles) @(posedge rx_clk[t]);
    #1.0;
    tap_rst_n[t] = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(posedge clk_half);
    #0.1;
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_grace_until = $realtime + 60.0;
    for (int t = 0; t < 4; t++) sb_event[t] |= EVENT_CORE;
    foreach (expected_counter[t, k]) expected_counter[t][k] = 0;
    control_value = 4'hF;
    lock_value = 8'h44;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    trigger_reset();
  endtask

  // Mark every frame that a core reset may have cut as optional
  task automatic core_reset_losses();
    wait_ns(150.0);
    for (int t = 0; t < 4; t++) begin
      foreach (sb_queue[t][i]) if (sb_queue[t][i].start_time < core_release_time + 100.0) sb_queue[t][i].outcome = EXPECT_OPTIONAL;
    end
  endtask

  task automatic assert_half_reset();
    @(posedge clk_half);
    #0.1;
    half_rst_n = 1'b0;
    half_assert_time = $realtime;
  endtask

  task automatic release_half_reset();
    half_rst_n = 1'b1;
    half_release_time = $realtime;
    for (int t = 0; t < 4; t++) sb_event[t] |= EVENT_HALF;
    half_lost_allowed = 1;
  endtask

  // Sample STATUS while traffic runs and require the decoder to be seen busy
  task automatic sample_busy(input int samples);
    logic [31:0] status;
    bit          busy = 0;
    for (int i = 0; i < samples; i++) begin
      reg_read(ADDRESS_STATUS, status);
      busy |= status[16];
      half_cycles(37 + test_rng.range(0, 60));
    end
    if (!busy) fail($sformatf("STATUS never showed the decoder busy in %0d reads during traffic", samples));
  endtask

  // Tests
  task automatic go(input real limit_ns);
    watchdog_ns = limit_ns;
    clocks_go = 1;
  endtask

  // Send a tap's start offset, then prebuilt frames
  task automatic send_all(input int t, input int offset, input line_frame frames[$]);
    if (offset > 0) send(t, idle_item(offset));
    foreach (frames[i]) send(t, frames[i]);
  endtask

  // Workload: four taps at line rate, measured over whole frame periods
  task automatic run_workload();
    int        window = 4;
    int        offsets[4] = '{0, 305, 611, 913};
    line_frame frames[4][$];
    real       rate = 0.0;
    real       span;
    rx_phase = '{0.4, 2.1, 3.3, 5.2};

    // Run every tap at +100 ppm, the fastest line rate that the constraints time
    rx_period = '{6.153231, 6.153231, 6.153231, 6.153231};
    order_check = 1;
    go(60000.0);
    start_up(1, seed);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < window + 2; i++) frames[t].push_back(busy_frame(t));
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end
    wait_at(0, 1, 0);
    sample_busy(16);
    drain();

    // Count the frames of the window, frames 1 to window on every tap
    for (int t = 0; t < 4; t++) begin
      int good = 0;
      for (int i = 1; i <= window; i++) begin
        if (frames[t][i].delivered) good++;
        else fail($sformatf("workload: tap %0d frame %0d of the window was not delivered", t, i));
      end
      span = (frames[t][window + 1].start_cycle - frames[t][1].start_cycle) * rx_period[t];
      note($sformatf("workload: tap %0d window of %0d frame periods lasts %0d rx cycles, %0.3f ns", t, window,
                     frames[t][window + 1].start_cycle - frames[t][1].start_cycle, span));
      rate += good * 2.0 * FRAME_SYMBOLS / span;
    end
    check_counters("workload");
    check_idle_status(4'h0);
    $display("FIGURE line_gbps %0.5f", rate);
  endtask

  // Aligned: equal clocks and phases, so every tap closes its frames in the same cycle
  task automatic run_aligned();
    line_frame frames[4][$];
    rx_phase = '{1.0, 1.0, 1.0, 1.0};
    order_check = 1;
    go(60000.0);
    start_up(1, seed + 1);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 5; i++) frames[t].push_back(i == 2 ? make_frame(t, 8, 8, 2) : busy_frame(t));
      frames[t][0].gap = 1;
      send_all(t, 0, frames[t]);
    end
    drain();
    for (int t = 0; t < 4; t++) begin
      if (frames[t][4].end_time != frames[0][4].end_time)
        fail($sformatf("aligned: tap %0d frame 4 ended at %0.3f ns, tap 0 at %0.3f ns", t, frames[t][4].end_time,
                       frames[0][4].end_time));
    end
    check_counters("aligned");
    check_idle_status(4'h0);
  endtask

  // Stall: out_ready low past the buffering, then a tap reset after the losses
  task automatic run_stall();
    int        offsets[4] = '{0, 410, 815, 1190};
    line_frame frames[4][$];
    realtime   stall_start;
    rx_period = '{6.154000, 6.153969, 6.153846, 6.154461};
    rx_phase = '{0.9, 4.0, 2.2, 5.5};
    go(80000.0);
    start_up(1, seed + 2);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 12; i++) frames[t].push_back(busy_frame(t, 0));
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end

    // Hold out_ready low for 18 us
    wait_at(0, 2, 0);
    ready_mode = READY_LOW;
    stall_start = $realtime;
    lose_until = $realtime + 18000.0 + 4000.0;
    for (int t = 0; t < 4; t++) foreach (sb_queue[t][i]) if (sb_queue[t][i].outcome == EXPECT_MUST) sb_queue[t][i].outcome = EXPECT_LOSE;
    note("stall: out_ready low");
    wait_ns(18000.0);
    ready_mode = READY_HIGH;
    note("stall: out_ready high again");

    // Reset tap 0 in the middle of frame 9, so its open frame is discarded and counted
    wait_at(0, 9, 600);
    frames[0][9].outcome = EXPECT_LOSE;
    frames[0][10].gap = 1;
    pulse_tap_reset(0, 8);
    drain();
    for (int t = 0; t < 4; t++) begin
      note($sformatf("stall: tap %0d lost %0d frames, at most %0d in a row", t, lost_frames[t], longest_loss[t]));
      if (longest_loss[t] < 2) fail($sformatf("stall: tap %0d lost %0d frames in a row, expected at least 2", t, longest_loss[t]));
    end
    check_counters("stall");
    check_idle_status(4'h0);
  endtask

  // Uncorrectable codewords from the reference model, between clean frames
  task automatic run_uncorrectable();
    line_frame frames[4][$];
    int        offsets[4] = '{0, 300, 600, 900};
    int        bad_blocks[8] = '{20, 30, 44, 48, 52, 56, 60, 64};
    line_frame marked;
    longint    release_cycle;
    int        first;
    bit        filter_on[$] = '{1'b1};
    int        no_window[$];
    go(60000.0);
    start_up(1, seed + 3);
    release_cycle = longint'(core_release_time / core_period);
    frames[0] = '{busy_frame(0), load_case("level1_9_errors"), busy_frame(0), load_case("level1_10_errors"), busy_frame(0)};
    frames[1] = '{busy_frame(1), load_case("level2_9_errors"), busy_frame(1), load_case("level2_10_errors"), busy_frame(1)};
    frames[2] = '{busy_frame(2), load_case("both_8_errors"), make_frame(2), make_frame(2, 8, 8, 3), busy_frame(2)};
    frames[3].push_back(busy_frame(3));
    frames[3].push_back(make_frame(3, 8, 0));
    bad_type_permille = 600;
    frames[3].push_back(make_frame(3));
    bad_type_permille = 40;
    frames[3].push_back(make_frame(3, 0, 8));
    frames[3].push_back(make_frame(3));
    frames[3][4].pilot_flips(tap_rng[3], 32);

    // Tap 2 ends with a frame for the error filter: tagged markers at blocks 10 and 40, blocks of an invalid
    // type among clean ones around them
    marked = new_frame(2);
    set_tagged_marker(marked, 10);
    set_tagged_marker(marked, 40);
    foreach (bad_blocks[i]) set_bad_type(marked, bad_blocks[i]);
    finish_frame(marked, tap_rng[2].range(0, 3), tap_rng[2].range(0, 3));
    frames[2].push_back(marked);
    record_blocks = 1;
    trigger_checked = 1;
    for (int t = 0; t < 4; t++) begin
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end

    // Trigger 0 on the gap flag of taps 1 to 3, trigger 1 on the clean tagged markers of tap 2
    trigger_program(0, {4'b1000, 65'd0}, {4'b1000, 65'd0}, 4'b1110);
    trigger_program(1, {4'b0000, 1'b1, FILTER_TAG, 24'd0, MARKER_TYPE}, {4'b1111, 1'b1, 32'hFFFFFFFF, 24'd0, 8'hFF},
                    4'b0100);

    // Filtered capture that a flagged block fires (tap 1's first block, with the gap flag), depth 2: only
    // flagged blocks are written and the firing block once. Tap 2's gap block matches as well, after the
    // trigger, and counts like any written block.
    note("uncorrectable: filtered capture on trigger 0, a flagged block");
    capture_start(32'h00000205, first);
    check_capture("filtered capture on a flagged block", first, 0, 2, filter_on, no_window, no_window, release_cycle);

    // Filtered capture over the uncorrectable frames, so that more than 256 flagged blocks wrap the ring, on a
    // clean marker with depth 6: the marker is written, the second clean marker is not and does not count
    note("uncorrectable: filtered capture on trigger 1, a clean block");
    capture_start(32'h00000607, first);
    check_capture("filtered capture on a clean block", first, 1, 6, filter_on, no_window, no_window, release_cycle);
    drain();
    for (int t = 0; t < 4; t++) foreach (frames[t][i]) if (!frames[t][i].delivered)
      fail($sformatf("uncorrectable: tap %0d frame %0d (%s) missing", t, i, frames[t][i].name));
    check_triggers();
    check_counters("uncorrectable");
    check_idle_status(4'h0);
  endtask

  // Check the trigger pulses against the logged blocks
  function automatic void check_triggers();
    int window = 60;
    for (int n = 0; n < 2; n++) begin
      int     kind[$];
      int     offsets[$];
      int     offset = 0;
      int     best = 0;
      int     required = 0;
      bit     used[$];
      longint pulses[$];
      foreach (trigger_pulses[p]) if (trigger_pulses[p].trigger == n) pulses.push_back(trigger_pulses[p].cycle);
      foreach (block_log[i]) begin
        longint cycle = block_log[i].cycle;
        bit     any = 0;
        bit     all = 1;
        foreach (trigger_history[n][h]) begin
          bit active = trigger_history[n][h].cycle <= cycle + window &&
                       (h == trigger_history[n].size() - 1 || trigger_history[n][h + 1].cycle > cycle - window);
          if (!active) continue;
          if (trigger_match(trigger_history[n][h], block_log[i])) any = 1;
          else all = 0;
        end
        kind.push_back(all && any ? 2 : any ? 1 : 0);
        used.push_back(0);
        if (all && any) required++;
      end

      // Take the most common pulse delay after the block appeared
      foreach (pulses[p]) begin
        foreach (block_log[i]) begin
          longint delay = pulses[p] - block_log[i].cycle;
          if (kind[i] == 2 && delay >= -window && delay <= window) offsets.push_back(int'(delay));
        end
      end
      foreach (offsets[i]) begin
        int count = 0;
        foreach (offsets[j]) if (offsets[j] >= offsets[i] - 1 && offsets[j] <= offsets[i] + 1) count++;
        if (count > best) begin
          best = count;
          offset = offsets[i];
        end
      end

      foreach (pulses[p]) begin
        bit found = 0;
        foreach (block_log[i]) begin
          longint delay = pulses[p] - block_log[i].cycle;
          if (kind[i] > 0 && !used[i] && delay >= offset - 1 && delay <= offset + 1) begin
            used[i] = 1;
            found = 1;
            break;
          end
        end
        if (!found) fail($sformatf("trig_out[%0d] pulse at core cycle %0d matches no delivered block", n, pulses[p]));
      end
      foreach (block_log[i]) if (kind[i] == 2 && !used[i])
        fail($sformatf("trig_out[%0d] gave no pulse for tap %0d block %017h at core cycle %0d", n, block_log[i].tap,
                       block_log[i].block, block_log[i].cycle));
      if (offset < -16 || offset > 16) fail($sformatf("trig_out[%0d] pulses %0d core cycles from out_valid", n, offset));
      note($sformatf("trigger %0d: %0d pulses, %0d required matches, pulse %0d core cycles after out_valid", n,
                     pulses.size(), required, offset));
    end
  endfunction

  // Read one capture entry and compare it with a logged block
  task automatic check_capture_entry(input int entry, input int index, input longint release_cycle,
                                     output longint stamp);
    logic [31:0] word[4];
    for (int w = 0; w < 4; w++) reg_read(ADDRESS_CAPTURE + 12'(4 * entry + w), word[w]);
    stamp = word[3];
    if (index < 0 || index >= block_log.size()) begin
      fail($sformatf("capture entry %0d has no logged block (%0d)", entry, index));
      return;
    end
    if ({word[2][0], word[1], word[0]} !== block_log[index].block || word[2][2:1] !== 2'(block_log[index].tap) ||
        word[2][6:3] !== block_log[index].flags || word[2][31:7] !== '0)
      fail($sformatf("capture entry %0d holds %h %08h %08h, expected tap %0d flags %h block %017h", entry, word[2],
                     word[1], word[0], block_log[index].tap, block_log[index].flags, block_log[index].block));
    if (block_log[index].cycle - release_cycle - longint'(word[3]) < 0 ||
        block_log[index].cycle - release_cycle - longint'(word[3]) > 40)
      fail($sformatf("capture entry %0d time %0d does not fit the block seen %0d core cycles after the core reset",
                     entry, word[3], block_log[index].cycle - release_cycle));
  endtask

  // Start a capture run while the output is idle and check the ring around the trigger block
  task automatic capture_run(input int source, input int depth, input longint release_cycle);
    logic [31:0] value;
    int          start_index;
    int          trigger_index = -1;
    int          written;
    int          entry;
    longint      stamp;
    longint      stamps[$];
    int          early_reads = 0;
    while ($realtime < last_delivery + 150.0 || out_valid) half_cycles(4);
    reg_write_word(ADDRESS_CAPTURE_CONTROL, {16'd0, 8'(depth), 6'd0, 1'(source), 1'b1});
    start_index = block_log.size();
    for (int i = 0; i < 500; i++) begin
      reg_read(ADDRESS_CAPTURE_STATUS, value);
      if (!value[0]) break;

      // Read back an entry of this run while blocks are being written. It was written 12 blocks ago and is not
      // written again for another 244, so it must hold its block whatever the ring writes around the read.
      if (out_valid && block_log.size() - start_index >= 16) begin
        int index = block_log.size() - 12;
        check_capture_entry((index - start_index) % 256, index, release_cycle, stamp);
        early_reads++;
      end
      half_cycles(20);
    end
    note($sformatf("capture on trigger %0d: %0d entries read back while the run was writing", source, early_reads));
    for (int i = start_index; i < block_log.size(); i++) begin
      if (trigger_match(trigger_now[source], block_log[i])) begin
        trigger_index = i;
        break;
      end
    end
    if (trigger_index < 0 || value[0] || !value[1]) begin
      fail($sformatf("capture on trigger %0d: CAPTURE_STATUS %08h, trigger block %0d", source, value, trigger_index));
      return;
    end
    written = trigger_index - start_index + 1 + depth;
    entry = value[15:8];
    note($sformatf("capture on trigger %0d: status %08h, %0d blocks written by the bench's count", source, value, written));
    if (entry != (trigger_index - start_index) % 256)
      fail($sformatf("capture: trigger entry %0d, expected %0d", entry, (trigger_index - start_index) % 256));
    if (value[23:16] != (entry + 1 + depth) % 256)
      fail($sformatf("capture: write pointer %0d after trigger entry %0d and depth %0d", value[23:16], entry, depth));
    if ((written < 254 || written > 258) && value[2] != (written >= 256))
      fail($sformatf("capture: wrapped bit %0d after %0d blocks", value[2], written));
    for (int d = -6; d <= depth; d++) begin
      if (trigger_index + d < start_index || (d > 4 && d < depth - 2)) continue;
      check_capture_entry((entry + d + 256) % 256, trigger_index + d, release_cycle, stamp);
      stamps.push_back(stamp);
    end
    if (written > 256) check_capture_entry(int'(value[23:16]), trigger_index + 1 + depth - 256, release_cycle, stamp);
    for (int i = 1; i < stamps.size(); i++) if (stamps[i] <= stamps[i - 1])
      fail($sformatf("capture: times %0d and %0d of neighbouring entries do not increase", stamps[i - 1], stamps[i]));
  endtask

  // Error filter (CAPTURE_CONTROL bit 2). The capture model follows capture_ring in tests/model/pcs_model.py:
  // given, for every block delivered since a run started, whether it carries a flag and whether it matches the
  // selected trigger, it gives the blocks that the run writes, the trigger entry, the write pointer and the
  // wrapped and running bits. filter[0] is the bit's value at the start, and filter[k] its value from block
  // switches[k - 1] on, after the k-th write with bit 0 clear.
  localparam logic [31:0] FILTER_TAG = 32'hF117E2ED;
  localparam int          SWITCH_MARGIN = 20;

  class capture_result;
    int written[$];
    int trigger_position;
    int trigger_entry;
    int pointer;
    bit wrapped;
    bit triggered;
    bit running;
  endclass

  function automatic capture_result capture_model(bit flagged[$], bit fires[$], int depth, bit filter[$],
                                                  int switches[$]);
    capture_result result = new();
    int            remaining = 0;
    int            phase = 0;
    result.trigger_position = -1;
    result.trigger_entry = -1;
    result.pointer = 0;
    result.wrapped = 0;
    result.triggered = 0;
    result.running = 1;
    for (int i = 0; i < flagged.size() && result.running; i++) begin
      bit fired;
      while (phase < switches.size() && i >= switches[phase]) phase++;

      // The block that fires the selected trigger before the run has triggered is written even if clean
      fired = !result.triggered && fires[i];
      if (!fired && !flagged[i] && filter[phase]) continue;
      if (fired) begin
        result.triggered = 1;
        result.trigger_position = result.written.size();
        result.trigger_entry = result.pointer;
        remaining = depth;
      end else if (result.triggered) begin
        remaining--;
      end
      result.written.push_back(i);
      result.pointer = (result.pointer + 1) % 256;
      if (result.pointer == 0) result.wrapped = 1;
      if (result.triggered && remaining == 0) result.running = 0;
    end
    return result;
  endfunction

  // The reference model's capture case (capture_bench_case), so that the two models cannot drift apart
  function automatic void check_capture_model();
    bit            flagged[$];
    bit            fires[$];
    bit            filter[$] = '{1'b1, 1'b0, 1'b1};
    int            switches[$] = '{9, 12};
    int            expected[$] = '{1, 7, 9, 10, 11, 13, 19, 20, 25, 31};
    bit            same;
    capture_result result;
    for (int i = 0; i < 48; i++) begin
      flagged.push_back(i % 6 == 1 || i == 20);
      fires.push_back(i == 13 || i == 30);
    end
    result = capture_model(flagged, fires, 4, filter, switches);
    same = result.written.size() == expected.size() && result.trigger_entry == 5 && result.pointer == 10 &&
           result.triggered && !result.running && !result.wrapped;
    foreach (expected[i]) if (i < result.written.size() && result.written[i] != expected[i]) same = 0;
    if (!same) fail($sformatf("bench capture model differs from the reference model's case: %0d blocks written, trigger entry %0d, pointer %0d",
                              result.written.size(), result.trigger_entry, result.pointer));
  endfunction

  // Blocks for the filter tests: a marker tagged in bits 63 to 32, and a block of an invalid type, which
  // carries the 64B/65B error flag
  function automatic void set_tagged_marker(line_frame frame, int k);
    frame.set_marker(k);
    frame.blocks[k][63:32] = FILTER_TAG;
  endfunction

  function automatic void set_bad_type(line_frame frame, int k);
    frame.blocks[k][64] = 1'b1;
    frame.blocks[k][7:0] = 8'h00;
  endfunction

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
  endtask

  // Wait until the output has been idle for 150 ns, so that no block is on its way
  task automatic capture_idle();
    while ($realtime < last_delivery + 150.0 || out_valid) half_cycles(4);
  endtask

  // Start or restart a capture run while no block is on its way; first is the log index of its first block
  task automatic capture_start(input logic [31:0] control, output int first);
    capture_idle();
    first = block_log.size();
    reg_write_word(ADDRESS_CAPTURE_CONTROL, control);
    half_cycles(8);
    if (block_log.size() != first)
      fail($sformatf("capture start %08h met a delivered block, so the run's first block is not known", control));
  endtask

  // Write CAPTURE_CONTROL with bit 0 clear during a run. A block delivered between reg_req and reg_ack may be
  // filtered by either value. A block leaves the decoder before the bench logs it at the output: trig_out pulses
  // three core cycles after it leaves, and check_triggers accepts pulses up to 16 cycles from the log. So the
  // window holds the blocks logged from the request to SWITCH_MARGIN core cycles after the answer (log indices
  // window_first to window_last); blocks logged before take the old value and blocks logged after the new one.
  task automatic capture_switch(input logic [31:0] control, output int window_first, output int window_last);
    int index;
    reg_write_word(ADDRESS_CAPTURE_CONTROL, control);
    while (core_cycle <= reg_answer_cycle + SWITCH_MARGIN + 2) @(negedge clk_half);
    @(negedge clk_half);
    index = block_log.size();
    while (index > 0 && block_log[index - 1].cycle >= reg_request_cycle) index--;
    window_first = index;
    window_last = index - 1;
    while (window_last + 1 < block_log.size() && block_log[window_last + 1].cycle <= reg_answer_cycle + SWITCH_MARGIN)
      window_last++;
    note($sformatf("capture: CAPTURE_CONTROL %08h written during the run, %0d blocks in its window", control,
                   window_last - window_first + 1));
  endtask

  // Wait until a run stops, then check CAPTURE_STATUS and every entry that the run wrote against the model,
  // trying every place of each mid-run change that its window allows (window_first[k] to window_last[k])
  task automatic check_capture(input string what, input int first, input int source, input int depth,
                               input bit filter[$], input int window_first[$], input int window_last[$],
                               input longint release_cycle);
    logic [31:0]   status;
    logic [31:0]   word0[256];
    bit            flagged[$];
    bit            fires[$];
    int            choice[$];
    capture_result matching[$];
    capture_result chosen;
    capture_result earliest;
    int            count;
    int            candidates = 0;
    int            mismatch = -1;
    int            positions[$];
    longint        stamp;
    longint        stamps[$];
    bit            done = 0;
    for (int i = 0; i < 1000; i++) begin
      reg_read(ADDRESS_CAPTURE_STATUS, status);
      if (!status[0]) break;
      half_cycles(20);
    end
    for (int i = first; i < block_log.size(); i++) begin
      flagged.push_back(block_log[i].flags != 4'd0);
      fires.push_back(trigger_match(trigger_now[source], block_log[i]));
    end

    // Every place of the changes that the windows allow, kept when the status agrees
    foreach (window_first[k]) choice.push_back(window_first[k]);
    while (!done) begin
      int            switches[$];
      capture_result result;
      foreach (choice[k]) switches.push_back(choice[k] - first);
      result = capture_model(flagged, fires, depth, filter, switches);
      candidates++;
      if (earliest == null) earliest = result;
      if (result.triggered && !result.running && status[2:0] == {result.wrapped, 2'b10} &&
          int'(status[15:8]) == result.trigger_entry && int'(status[23:16]) == result.pointer &&
          status[31:24] == 8'd0 && status[7:3] == 5'd0)
        matching.push_back(result);
      done = 1;
      foreach (choice[k]) begin
        if (choice[k] <= window_last[k]) begin
          choice[k]++;
          done = 0;
          break;
        end
        choice[k] = window_first[k];
      end
    end
    if (matching.size() == 0) begin
      fail($sformatf("%s: CAPTURE_STATUS %08h; the model expects trigger entry %0d, write pointer %0d, wrapped %0d, running %0d after %0d written blocks (%0d places of the filter changes tried)",
                     what, status, earliest.trigger_entry, earliest.pointer, earliest.wrapped, earliest.running,
                     earliest.written.size(), candidates));
      return;
    end

    // Word 0 of every entry that the run wrote, oldest first, must hold the model's blocks (it holds 32 random
    // payload bits, so it tells the blocks apart)
    count = status[2] ? 256 : int'(status[23:16]);
    for (int j = 0; j < count; j++) begin
      int entry = (int'(status[23:16]) - count + j + 256) % 256;
      reg_read(ADDRESS_CAPTURE + 12'(4 * entry), word0[j]);
    end
    foreach (matching[m]) begin
      int offset = matching[m].written.size() - count;
      mismatch = -1;
      for (int j = 0; j < count; j++) begin
        block_record record = block_log[first + matching[m].written[offset + j]];
        if (word0[j] !== record.block[31:0]) begin
          mismatch = j;
          break;
        end
      end
      if (mismatch < 0) begin
        chosen = matching[m];
        break;
      end
    end
    if (chosen == null) begin
      int          offset = matching[matching.size() - 1].written.size() - count;
      block_record record = block_log[first + matching[matching.size() - 1].written[offset + mismatch]];
      fail($sformatf("%s: entry %0d holds %08h in word 0, the model expects tap %0d flags %h block %017h (entry %0d of %0d, oldest first)",
                     what, (int'(status[23:16]) - count + mismatch + 256) % 256, word0[mismatch], record.tap,
                     record.flags, record.block, mismatch, count));
      return;
    end

    // All four words, with the time, around the trigger entry and at both ends
    for (int w = chosen.trigger_position - 2; w <= chosen.trigger_position + 2; w++) positions.push_back(w);
    positions.push_back(chosen.written.size() - count);
    positions.push_back(chosen.written.size() - 1);
    positions.sort();
    foreach (positions[p]) begin
      int w = positions[p];
      if (w < chosen.written.size() - count || w >= chosen.written.size() || (p > 0 && w == positions[p - 1])) continue;
      check_capture_entry(w % 256, first + chosen.written[w], release_cycle, stamp);
      stamps.push_back(stamp);
    end
    for (int i = 1; i < stamps.size(); i++) if (stamps[i] <= stamps[i - 1])
      fail($sformatf("%s: times %0d and %0d of entries in write order do not increase", what, stamps[i - 1], stamps[i]));
    note($sformatf("%s: status %08h, %0d of %0d delivered blocks written, %0d entries read back (%0d of %0d places of the filter changes agree with the status)",
                   what, status, chosen.written.size(), flagged.size(), count, matching.size(), candidates));
  endtask

  // Registers: reset values, access types, triggers, lock counts, counters and capture
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unlisted[10] = '{12'h005, 12'h00F, 12'h017, 12'h01F, 12'h022, 12'h0FF, 12'h120, 12'h7FF, 12'hC00, 12'hFFF};
    int          offsets[4] = '{0, 290, 580, 870};
    line_frame   frames[4][$];
    longint      release_cycle;
    int          first;
    int          window_first[$];
    int          window_last[$];
    int          window_start;
    int          window_end;
    bit          filter_steps[$] = '{1'b1, 1'b0, 1'b1};
    int          bad_tap0[3] = '{10, 30, 55};
    int          bad_tap1[2] = '{5, 60};
    int          bad_tap2[3] = '{25, 35, 45};
    go(90000.0);
    start_up(0, seed + 4);
    release_cycle = longint'(core_release_time / core_period);

    // Reset values
    note("registers: reset values");
    reg_expect(ADDRESS_ID, ID_VALUE, "ID");
    reg_expect(ADDRESS_CONTROL, 32'h0000000F, "CONTROL reset");
    reg_expect(ADDRESS_LOCK_COUNTS, 32'h00000044, "LOCK_COUNTS reset");
    reg_expect(ADDRESS_STATUS, 32'h00000F00, "STATUS reset");
    reg_expect(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reset");
    for (int n = 0; n < 2; n++) begin
      logic [11:0] base = n == 0 ? ADDRESS_TRIGGER0 : ADDRESS_TRIGGER1;
      reg_expect(base, 32'h000000F0, "TRIGGER_CONTROL reset");
      for (int r = 1; r <= 6; r++) reg_expect(base + 12'(r), 32'h0, "TRIGGER pattern and mask reset");
    end
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00008000, "CAPTURE_CONTROL reset");
    reg_expect(ADDRESS_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS reset");
    for (int a = 0; a < 32; a++) reg_expect(ADDRESS_COUNTERS + 12'(a), 32'h0, "counter reset");

    // Unlisted addresses read zero and ignore writes
    note("registers: unlisted addresses");
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, "unlisted address");
      reg_write_word(unlisted[i], 32'hFFFFFFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address after a write");
    end

    // Read-write fields
    note("registers: access types");
    reg_write_word(ADDRESS_CONTROL, 32'hFFFFFFFF);
    reg_expect(ADDRESS_CONTROL, 32'h0000000F, "CONTROL fields");
    reg_write_word(ADDRESS_CONTROL, 32'h00000005);
    reg_expect(ADDRESS_CONTROL, 32'h00000005, "CONTROL read back");
    reg_write_word(ADDRESS_CONTROL, 32'h0000000F);
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_LOCK_COUNTS, 32'h000000FF, "LOCK_COUNTS fields");
    for (int n = 0; n < 2; n++) begin
      logic [11:0] base = n == 0 ? ADDRESS_TRIGGER0 : ADDRESS_TRIGGER1;
      reg_write_word(base, 32'hFFFFFEFE);
      reg_expect(base, 32'h000000F0, "TRIGGER_CONTROL fields");
      reg_write_word(base, 32'h000000A0);
      reg_expect(base, 32'h000000A0, "TRIGGER_CONTROL read back");
      for (int r = 1; r <= 6; r++) begin
        logic [31:0] field = (r == 3 || r == 6) ? 32'h1F : 32'hFFFFFFFF;
        reg_write_word(base + 12'(r), 32'hA5A5A5A5 ^ 32'(r));
        reg_expect(base + 12'(r), (32'hA5A5A5A5 ^ 32'(r)) & field, "TRIGGER pattern and mask read back");
        reg_write_word(base + 12'(r), 32'hFFFFFFFF);
        reg_expect(base + 12'(r), field, "TRIGGER pattern and mask fields");
        reg_write_word(base + 12'(r), 32'h0);
      end
      reg_write_word(base, 32'h000000F0);
    end
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'hFFFFFFFE);
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h0000FF06, "CAPTURE_CONTROL fields");
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00008000);

    // Read-only and write-only registers
    reg_write_word(ADDRESS_ID, 32'h0);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    reg_write_word(ADDRESS_CAPTURE_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a write");
    reg_write_word(ADDRESS_COUNTERS + 12'd13, 32'hFFFFFFFF);
    reg_expect(ADDRESS_COUNTERS + 12'd13, 32'h0, "counter after a write");
    reg_write_word(ADDRESS_COUNTER_CLEAR, 32'h0000000F);
    reg_expect(ADDRESS_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads zero");

    // A new lock count clears the loaded bits until every copy holds it
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000011);
    reg_read(ADDRESS_STATUS, value);
    if (value[11:8] != 4'h0) fail($sformatf("STATUS %08h right after a LOCK_COUNTS write shows copies loaded", value));
    wait_loaded("LOCK_COUNTS write");
    reg_write_word(ADDRESS_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDRESS_STATUS, 32'h00000F00, "STATUS after a write");

    // Traffic with marker blocks: tap 0 block 40, tap 1 blocks 20 and 50, tap 2 block 30. Frame 9 adds blocks
    // of an invalid type for the error filter: tap 0 blocks 10, 30 and 55, tap 1 blocks 5 and 60, tap 2 blocks
    // 25, 35 and 45
    trigger_checked = 1;
    record_blocks = 1;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 10; i++) begin
        line_frame frame = new_frame(t);
        if (t == 0) frame.set_marker(40);
        if (t == 1) begin
          frame.set_marker(20);
          frame.set_marker(50);
        end
        if (t == 2) frame.set_marker(30);
        if (i == 9) begin
          if (t == 0) foreach (bad_tap0[k]) set_bad_type(frame, bad_tap0[k]);
          if (t == 1) foreach (bad_tap1[k]) set_bad_type(frame, bad_tap1[k]);
          if (t == 2) foreach (bad_tap2[k]) set_bad_type(frame, bad_tap2[k]);
        end
        finish_frame(frame, tap_rng[t].range(0, 3), tap_rng[t].range(0, 3));
        frames[t].push_back(frame);
      end
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end

    // Trigger 0 on tap 1 markers, trigger 1 on tap 2 markers
    note("registers: triggers armed");
    for (int n = 0; n < 2; n++) begin
      logic [11:0] base = n == 0 ? ADDRESS_TRIGGER0 : ADDRESS_TRIGGER1;
      reg_write_word(base + 12'd1, {24'd0, MARKER_TYPE});
      reg_write_word(base + 12'd3, 32'h00000001);
      reg_write_word(base + 12'd4, 32'h000000FF);
      reg_write_word(base + 12'd6, 32'h00000009);
      reg_expect(base, 32'h000000F0, "TRIGGER_CONTROL after pattern writes");
      reg_write_word(base, n == 0 ? 32'h00000021 : 32'h00000041);
    end
    wait_at(0, 1, 0);
    sample_busy(10);

    // Fired bit, then the arm write that clears it
    wait_at(1, 2, 600);
    reg_expect(ADDRESS_TRIGGER0, 32'h00000121, "TRIGGER0_CONTROL fired");
    reg_write_word(ADDRESS_TRIGGER0, 32'h00000021);
    reg_expect(ADDRESS_TRIGGER0, 32'h00000021, "TRIGGER0_CONTROL after the arm write");

    // A pattern write in traffic disarms trigger 0 until it is armed again for taps 0 and 1
    wait_at(1, 3, 600);
    reg_write_word(ADDRESS_TRIGGER0 + 12'd1, {24'd0, MARKER_TYPE});
    reg_expect(ADDRESS_TRIGGER0, 32'h00000120, "TRIGGER0_CONTROL after a pattern write");
    wait_at(1, 4, 700);
    reg_write_word(ADDRESS_TRIGGER0, 32'h00000031);

    // Lock counts changed in traffic leave the locked taps alone
    wait_at(0, 4, 500);
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000023);
    reg_read(ADDRESS_STATUS, value);
    if (value[11:8] != 4'h0) fail($sformatf("STATUS %08h right after a LOCK_COUNTS write shows copies loaded", value));
    wait_loaded("LOCK_COUNTS in traffic");
    reg_expect(ADDRESS_LOCK_COUNTS, 32'h00000023, "LOCK_COUNTS in traffic");

    // Clear tap 3 counters between its frames
    wait_at(3, 4, 600);
    while (!(sb_queue[3].size() > 0 && sb_queue[3][0].number == 4 && sb_next[3] == 0)) half_cycles(8);
    reg_write_word(ADDRESS_COUNTER_CLEAR, 32'h00000008);
    for (int k = 0; k < 8; k++) expected_counter[3][k] = 0;
    for (int k = 0; k < 8; k++) reg_expect(ADDRESS_COUNTERS + 12'(24 + k), 32'h0, "tap 3 counter after the clear");

    // Capture ring on trigger 1 with a post-trigger depth of 40, over more than 256 blocks
    note("registers: capture ring");
    while (!(tx_in_frame[2] && tx_index[2] < 400 && sb_next[2] == 0 && sb_queue[2].size() > 0 &&
             sb_queue[2][0].number == tx_started[2] - 1)) half_cycles(4);
    capture_run(1, 40, release_cycle);

    // Capture ring on trigger 0 with no post-trigger blocks
    capture_run(0, 0, release_cycle);

    // Back to lock counts of 1 before the end of traffic
    wait_at(0, 8, 300);
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000011);
    wait_loaded("LOCK_COUNTS before the end");

    // Error filter: a run on trigger 1 without the filter over tap 3 frame 8, restarted with it in the idle
    // output before frame 9, so the new value applies from its first block and the pointer returns to 0
    note("registers: capture restarted with the error filter");
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000004);
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00000004, "CAPTURE_CONTROL error filter read back");
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00008000);
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00008000, "CAPTURE_CONTROL error filter cleared");
    while (!frames[2][8].delivered) half_cycles(8);
    capture_start(32'h00000003, first);
    while (!frames[3][8].delivered) half_cycles(8);
    capture_idle();
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[2:0] !== 3'b001 || int'(value[23:16]) != block_log.size() - first)
      fail($sformatf("capture without the filter: CAPTURE_STATUS %08h after %0d blocks", value, block_log.size() - first));
    capture_start(32'h00000007, first);
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[2:0] !== 3'b001 || value[23:16] !== 8'd0)
      fail($sformatf("capture restarted with the filter: CAPTURE_STATUS %08h, expected running at pointer 0", value));
    reg_read(ADDRESS_CAPTURE_CONTROL, value);
    if (value[31:1] !== 31'h00000003) fail($sformatf("CAPTURE_CONTROL %08h in a filtered run", value));

    // Writes with bit 0 clear turn the filter off inside tap 1 frame 9 and on again early in tap 2 frame 9, so
    // the run goes on and its marker at block 30 fires it with depth 0. Tap 0's marker in frame 9 matches only
    // trigger 0, so the filter drops it.
    note("registers: error filter changed during the run");
    while (!(sb_queue[1].size() > 0 && sb_queue[1][0].number == 9 && sb_next[1] >= 16)) @(negedge clk_half);
    capture_switch(32'h00000002, window_start, window_end);
    window_first.push_back(window_start);
    window_last.push_back(window_end);
    reg_read(ADDRESS_CAPTURE_CONTROL, value);
    if (value[31:1] !== 31'h00000001) fail($sformatf("CAPTURE_CONTROL %08h after the filter was cleared in the run", value));
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("CAPTURE_STATUS %08h after the filter was cleared in the run", value));
    while (!(sb_queue[2].size() > 0 && sb_queue[2][0].number == 9 && sb_next[2] >= 4)) @(negedge clk_half);
    capture_switch(32'h00000006, window_start, window_end);
    window_first.push_back(window_start);
    window_last.push_back(window_end);
    check_capture("capture with the filter changed during the run", first, 1, 0, filter_steps, window_first,
                  window_last, release_cycle);
    drain();
    check_triggers();
    check_counters("registers");
    check_idle_status(4'h0);
  endtask

  // Tap resets, each alone, in traffic
  task automatic run_tap_reset();
    int          offsets[4] = '{0, 350, 700, 1050};
    line_frame   frames[4][$];
    logic [31:0] value;
    go(70000.0);
    start_up(1, seed + 5);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 9; i++) frames[t].push_back(busy_frame(t, 0));
      frames[t][0].gap = 1;
    end
    frames[0][1].outcome = EXPECT_LOSE;
    frames[0][2].gap = 1;
    frames[1][3].outcome = EXPECT_OPTIONAL;
    frames[1][4].gap = 1;
    for (int i = 4; i <= 6; i++) frames[3][i].outcome = EXPECT_NONE;
    frames[3][7].gap = 1;
    frames[2][6].outcome = EXPECT_OPTIONAL;
    frames[2][7].gap = 1;
    for (int t = 0; t < 4; t++) send_all(t, offsets[t], frames[t]);

    // Tap 0 in the middle of frame 1: the open frame is discarded
    wait_at(0, 1, 600);
    note("tap reset: tap 0 in the middle of a frame");
    fork
      pulse_tap_reset(0, 40);
      begin
        half_cycles(60);
        reg_read(ADDRESS_STATUS, value);
        if (value[4] !== 1'b1 || value[8] !== 1'b0)
          fail($sformatf("STATUS %08h during the tap 0 reset: expected tap 0 in reset and its copy not loaded", value));
      end
    join
    wait_loaded("tap 0 reset");
    reg_read(ADDRESS_STATUS, value);
    if (value[4] !== 1'b0) fail($sformatf("STATUS %08h after the tap 0 reset", value));

    // Tap 1 with its frame 2 queued behind a stalled output
    wait_at(1, 2, 1150);
    ready_mode = READY_LOW;
    wait_frame_end(1, 2);
    wait_ns(120.0);
    note("tap reset: tap 1 with a frame queued");
    pulse_tap_reset(1, 10);
    wait_ns(300.0);
    ready_mode = READY_HIGH;

    // Tap 3 disabled, reset, and enabled again
    wait_at(3, 3, 600);
    reg_write_word(ADDRESS_CONTROL, 32'h00000007);
    wait_loaded("tap 3 disable");
    wait_at(3, 4, 600);
    note("tap reset: tap 3 while disabled");
    fork
      pulse_tap_reset(3, 40);
      begin
        half_cycles(60);
        reg_read(ADDRESS_STATUS, value);
        if (value[7] !== 1'b1 || value[11] !== 1'b0)
          fail($sformatf("STATUS %08h during the tap 3 reset: expected tap 3 in reset and its copy not loaded", value));
      end
    join
    wait_loaded("tap 3 reset");

    // Tap 2 in the pilot of frame 6, so that frame is never written
    wait_at(2, 6, 40);
    note("tap reset: tap 2 in a pilot");
    pulse_tap_reset(2, 12);

    wait_at(3, 6, 600);
    reg_write_word(ADDRESS_CONTROL, 32'h0000000F);
    wait_loaded("tap 3 enable");
    drain();
    check_counters("tap reset");
    check_idle_status(4'h0);
  endtask

  // Core resets in traffic, with register accesses around them
  task automatic run_core_reset();
    int          offsets[4] = '{0, 330, 660, 990};
    line_frame   frames[4][$];
    logic [31:0] value;
    realtime     answered;
    go(70000.0);
    start_up(1, seed + 6);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 12; i++) frames[t].push_back(busy_frame(t, 0));
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end
    reg_write_word(ADDRESS_TRIGGER0 + 12'd1, 32'h12345678);
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000402);

    // A filtered run on trigger 1, which stays unarmed, for the first core reset to interrupt
    reg_write_word(ADDRESS_CAPTURE_CONTROL, 32'h00000407);
    reg_read(ADDRESS_CAPTURE_CONTROL, value);
    if (value[31:1] !== 31'h00000203) fail($sformatf("CAPTURE_CONTROL %08h in a filtered run", value));
    reg_read(ADDRESS_CAPTURE_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("CAPTURE_STATUS %08h in a filtered run before the core reset", value));

    // First reset: a read raised while the core is in reset is answered after it
    wait_at(0, 2, 300);
    note("core reset: read held across the reset");
    assert_core_reset();
    fork
      begin
        half_cycles(3);
        reg_read(ADDRESS_LOCK_COUNTS, value);
        answered = $realtime;
      end
      begin
        half_cycles(30);
        #0.1;
        release_core_reset();
      end
    join
    if (value !== 32'h00000044 || answered < core_release_time)
      fail($sformatf("core reset: held read of LOCK_COUNTS returned %08h at %0.1f ns, release at %0.1f ns", value,
                     answered, core_release_time));
    fork
      core_reset_losses();
    join_none

    // Reset values after the core reset
    reg_expect(ADDRESS_CONTROL, 32'h0000000F, "CONTROL after the core reset");
    reg_expect(ADDRESS_TRIGGER0 + 12'd1, 32'h0, "TRIGGER0_PATTERN0 after the core reset");
    reg_expect(ADDRESS_CAPTURE_CONTROL, 32'h00008000, "CAPTURE_CONTROL after the core reset");
    reg_expect(ADDRESS_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after the core reset");
    check_counters("right after the core reset");
    wait_loaded("core reset");
    reg_read(ADDRESS_STATUS, value);
    if (value[11:4] !== 8'hF0) fail($sformatf("STATUS %08h after the core reset", value));
    write_lock_counts(8'h11);

    // Second reset: a read of ID raised in the cycle of the reset
    wait_at(2, 4, 900);
    note("core reset: read raised with the reset");
    fork
      begin
        reg_read(ADDRESS_ID, value);
        if (value !== ID_VALUE) fail($sformatf("core reset: ID read across the reset returned %08h", value));
      end
      begin
        assert_core_reset();
        half_cycles(24);
        #0.1;
        release_core_reset();
      end
    join
    fork
      core_reset_losses();
    join_none
    write_lock_counts(8'h11);

    // Third reset: a write in the first cycle after the reset ends
    wait_at(1, 6, 500);
    note("core reset: write right after the reset");
    assert_core_reset();
    half_cycles(20);
    #0.1;
    release_core_reset();
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000011);
    reg_expect(ADDRESS_LOCK_COUNTS, 32'h00000011, "LOCK_COUNTS written right after the core reset");
    wait_loaded("write after the core reset");
    fork
      core_reset_losses();
    join_none

    // Fourth reset: early in tap 0 frame 8, so that the rest of that frame reaches the core outside any frame
    wait_at(0, 8, 140);
    note("core reset: early in a frame, then a job held while the next frame arrives");
    assert_core_reset();
    half_cycles(8);
    #0.1;
    release_core_reset();
    fork
      core_reset_losses();
    join_none
    write_lock_counts(8'h11);

    // Hold tap 0 frame 9 in the decoder until frame 10 is in its data block 12. The ring's 32 spare words and the
    // buffer hold 14 blocks, and the words of the cut frame must not count against them, so frame 10 must be
    // delivered. The other taps may lose frames in the meantime.
    while (!(sb_queue[0].size() > 0 && sb_queue[0][0].number == 9 && sb_next[0] > 0)) @(negedge clk_half);
    for (int t = 1; t < 4; t++) for (int i = 9; i < 12; i++) frames[t][i].outcome = EXPECT_LOSE;
    ready_mode = READY_LOW;
    note("core reset: out_ready low while tap 0 frame 9 leaves");
    wait_at(0, 10, 820);
    ready_mode = READY_HIGH;
    note("core reset: out_ready high at symbol 820 of tap 0 frame 10");
    drain();
    if (!frames[0][10].delivered) fail("core reset: tap 0 frame 10 was lost after 11.8 data blocks, within the 14 that fit");
    check_counters("core reset");
    check_idle_status(4'h0);
  endtask

  // Half resets in traffic, with a held block and register accesses around them
  task automatic run_half_reset();
    int          offsets[4] = '{0, 320, 640, 960};
    line_frame   frames[4][$];
    logic [31:0] value;
    int          held_tap;
    int          held_lost_before;
    go(70000.0);
    start_up(1, seed + 7);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) frames[t].push_back(busy_frame(t));
      frames[t][0].gap = 1;
      send_all(t, offsets[t], frames[t]);
    end

    // First reset: a block held at the output and a write held across the reset
    wait_at(1, 2, 300);
    ready_mode = READY_LOW;
    while (!hold_valid) @(negedge clk_half);
    held_tap = hold_tap;
    note($sformatf("half reset: tap %0d block %017h held at the output", held_tap, hold_block));
    fork
      reg_write_word(ADDRESS_TRIGGER0 + 12'd2, 32'hCAFEF00D);
      begin
        assert_half_reset();
        half_cycles(16);
        #0.1;
        release_half_reset();
      end
    join
    half_cycles(10);
    ready_mode = READY_HIGH;
    reg_expect(ADDRESS_TRIGGER0 + 12'd2, 32'hCAFEF00D, "TRIGGER0_PATTERN1 written across the half reset");
    while (half_lost_allowed > 0 && sb_event[held_tap] != 2'b00) half_cycles(4);
    if (half_lost_allowed != 0) fail($sformatf("half reset: the block held for tap %0d was delivered, not lost", held_tap));

    // Second reset with out_ready high, and a read in the first cycle after it
    wait_at(2, 4, 200);
    note("half reset: read right after the reset");
    assert_half_reset();
    half_cycles(12);
    #0.1;
    release_half_reset();
    reg_expect(ADDRESS_ID, ID_VALUE, "ID read right after the half reset");

    // Third reset: a read raised while the half domain is in reset
    wait_at(3, 6, 200);
    note("half reset: read held in the reset");
    fork
      begin
        assert_half_reset();
        half_cycles(20);
        #0.1;
        release_half_reset();
      end
      begin
        half_cycles(8);
        reg_read(ADDRESS_CONTROL, value);
        if (value !== 32'h0000000F) fail($sformatf("half reset: held read of CONTROL returned %08h", value));
      end
    join
    // Fourth reset: a read in flight when the reset comes, then a read of another register
    wait_at(0, 7, 300);
    note("half reset: read in flight, then another read");
    fork
      begin
        reg_read(ADDRESS_LOCK_COUNTS, value);
        if (value !== 32'h00000011) fail($sformatf("half reset: read in flight returned %08h", value));
      end
      begin
        half_cycles(2);
        assert_half_reset();
        half_cycles(14);
        #0.1;
        release_half_reset();
      end
    join
    reg_expect(ADDRESS_ID, ID_VALUE, "ID read after a read in flight at the half reset");
    reg_expect(ADDRESS_CONTROL, 32'h0000000F, "CONTROL read after a read in flight at the half reset");
    drain();
    half_lost_allowed = 0;
    check_counters("half reset");
    check_idle_status(4'h0);
  endtask

  // Lock: reset lock counts, slip, loss of lock, relock and a disabled tap
  task automatic run_lock();
    line_frame   frames[4][$];
    logic [31:0] value;
    valid_gap_permille = '{0, 30, 0, 30};
    go(80000.0);
    start_up(0, seed + 8);
    reg_write_word(ADDRESS_CONTROL, 32'h0000000B);
    wait_loaded("tap 2 disable");
    for (int t = 0; t < 4; t++) for (int i = 0; i < 10; i++) frames[t].push_back(busy_frame(t));

    // Tap 0: lock at frame 3, headers 6 (3 signs wrong) and 7 missing, relock at frame 8
    for (int i = 0; i < 3; i++) frames[0][i].outcome = EXPECT_NONE;
    frames[0][3].gap = 1;
    frames[0][6] = make_frame(0);
    frames[0][6].header_flips(tap_rng[0], 3);
    frames[0][7].header_flips(tap_rng[0], 8);
    frames[0][7].outcome = EXPECT_NONE;
    frames[0][8].gap = 1;

    // Tap 1: headers on odd symbols
    for (int i = 0; i < 3; i++) frames[1][i].outcome = EXPECT_NONE;
    frames[1][3].gap = 1;

    // Tap 2: disabled until frame 6
    for (int i = 0; i < 6; i++) frames[2][i].outcome = EXPECT_NONE;
    frames[2][6].gap = 1;

    // Tap 3: header 1 missing while it verifies, so it locks at frame 5
    frames[3][1].header_flips(tap_rng[3], 6);
    for (int i = 0; i < 5; i++) frames[3][i].outcome = EXPECT_NONE;
    frames[3][5].gap = 1;

    send_all(0, 0, frames[0]);
    send_all(1, 1, frames[1]);
    send_all(2, 200, frames[2]);
    send_all(3, 400, frames[3]);

    // Tap 3 has not locked at frame 4, the others have
    wait_at(3, 4, 600);
    wait_at(0, 4, 600);
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b1 || value[3] !== 1'b0)
      fail($sformatf("lock: STATUS %08h in frame 4, expected taps 0 and 1 locked and tap 3 not", value));

    // Lock count 0 (acts as 1) and unlock count 2, and tap 2 enabled, in frame 5 of every tap
    for (int t = 0; t < 4; t++) wait_at(t, 5, 200);
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000020);
    reg_write_word(ADDRESS_CONTROL, 32'h0000000F);
    wait_loaded("lock counts 0 and 2");
    for (int t = 0; t < 4; t++) if (tx_started[t] - 1 != 5)
      fail($sformatf("lock: the configuration reached tap %0d outside its frame 5", t));
    reg_read(ADDRESS_STATUS, value);
    if ((value[3:0] & 4'b1011) !== 4'b1011) fail($sformatf("lock: STATUS %08h in frame 5, expected taps 0, 1 and 3 locked", value));

    // Tap 0 unlocked after its second missing header, locked again at frame 8
    wait_at(0, 7, 300);
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0) fail($sformatf("lock: STATUS %08h after two missing headers, expected tap 0 unlocked", value));
    wait_at(0, 8, 300);
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("lock: STATUS %08h in frame 8, expected tap 0 locked again", value));

    // Counts of 0, which act as 1, before the line goes idle
    for (int t = 0; t < 4; t++) wait_at(t, 9, 200);
    write_lock_counts(8'h00);
    drain();
    check_counters("lock");
    check_idle_status(4'h0);
  endtask

  // Several resets together: three taps at once, then core and half resets that overlap
  task automatic run_multi_reset();
    int          offsets[4] = '{0, 300, 600, 900};
    line_frame   frames[4][$];
    logic [31:0] value;
    rx_period = '{6.154200, 6.153846, 6.154461, 6.154000};
    go(70000.0);
    start_up(1, seed + 10);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 9; i++) frames[t].push_back(busy_frame(t, 0));
      frames[t][0].gap = 1;
    end
    for (int t = 0; t < 3; t++) begin
      frames[t][2].outcome = EXPECT_LOSE;
      frames[t][3].gap = 1;
    end
    for (int t = 0; t < 4; t++) send_all(t, offsets[t], frames[t]);

    // Taps 0, 1 and 2 in the middle of their frame 2, released in the order 2, 0, 1
    wait_at(0, 2, 900);
    note("multiple resets: taps 0, 1 and 2 together, during a configuration load");
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000021);
    tap_rst_n[2:0] = 3'b000;
    wait_ns(20.0);
    reg_read(ADDRESS_STATUS, value);
    if (value[6:4] !== 3'b111 || value[10:8] !== 3'b000 || value[7] !== 1'b0)
      fail($sformatf("STATUS %08h with taps 0 to 2 in reset", value));
    wait_ns(30.0);
    tap_rst_n[2] = 1'b1;
    wait_ns(45.0);
    tap_rst_n[0] = 1'b1;
    wait_ns(60.0);
    tap_rst_n[1] = 1'b1;
    wait_loaded("three tap resets");
    reg_expect(ADDRESS_LOCK_COUNTS, 32'h00000021, "LOCK_COUNTS written before the tap resets");
    write_lock_counts(8'h11);

    // Core reset, then a half reset inside it and a tap 3 reset, released half, tap, core
    wait_at(3, 4, 500);
    note("multiple resets: core, half and tap 3 overlapping, during a configuration load");
    reg_write_word(ADDRESS_LOCK_COUNTS, 32'h00000031);
    assert_core_reset();
    fork
      begin
        half_cycles(4);
        reg_read(ADDRESS_LOCK_COUNTS, value);
        if (value !== 32'h00000044 || $realtime < core_release_time)
          fail($sformatf("read held across the core and half resets returned %08h", value));
      end
      begin
        half_cycles(6);
        #0.1;
        half_rst_n = 1'b0;
        half_assert_time = $realtime;
        tap_rst_n[3] = 1'b0;
        half_cycles(20);
        #0.1;
        release_half_reset();
        half_cycles(5);
        tap_rst_n[3] = 1'b1;
        half_cycles(10);
        #0.1;
        release_core_reset();
      end
    join
    write_lock_counts(8'h11);
    core_reset_losses();
    drain();
    check_counters("multiple resets");
    check_idle_status(4'h0);
  endtask

  // Random: drifting clocks, valid gaps, noise, up to 8 errors a codeword and a random consumer
  task automatic run_random();
    line_frame frames[4][$];
    for (int t = 0; t < 4; t++) begin
      rx_period[t] = 6.153846 + test_rng.range(0, 615) * 1.0e-6;
      rx_phase[t] = test_rng.range(0, 6000) * 1.0e-3;
      valid_gap_permille[t] = 10;
    end
    noise_bound = 7;
    order_check = 1;
    ready_mode = READY_RANDOM;
    go(60000.0);
    start_up(1, seed + 9);
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 6; i++) begin
        int        level1 = tap_rng[t].range(0, 8);
        int        level2 = tap_rng[t].range(0, 8);
        int        most = level1 < level2 ? level1 : level2;
        line_frame frame = make_frame(t, level1, level2, tap_rng[t].range(0, most < 3 ? most : 3));
        frame.pilot_flips(tap_rng[t], tap_rng[t].range(0, 4));
        frame.header_flips(tap_rng[t], tap_rng[t].range(0, 2));
        frames[t].push_back(frame);
      end
      frames[t][0].gap = 1;
      send_all(t, test_rng.range(0, 1215), frames[t]);
    end
    drain();
    ready_mode = READY_HIGH;
    check_counters("random");
    check_idle_status(4'h0);
  endtask

  // Run selection
  initial begin : main
    real period_plusarg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) ;
    if ($test$plusargs("dump")) dump_symbols = 1;
    if ($value$plusargs("period_ns=%f", period_plusarg)) core_period = period_plusarg;
    test_rng = new(64'(seed) * 64'd7919 + 64'(test_name.len()) * 64'd104729);
    for (int t = 0; t < 4; t++) tap_rng[t] = new(64'(seed) * 64'd15485863 + 64'(t + 1) * 64'd2654435761);
    foreach (expected_counter[t, k]) expected_counter[t][k] = 0;
    for (int t = 0; t < 4; t++) tx_current[t] = null;
    init_tables();
    note($sformatf("run %s, seed %0d, clk_core %0.6f ns", test_name, seed, core_period));
    check_transmitter();
    check_capture_model();

    case (test_name)
      "workload":      run_workload();
      "aligned":       run_aligned();
      "stall":         run_stall();
      "uncorrectable": run_uncorrectable();
      "registers":     run_registers();
      "tap_reset":     run_tap_reset();
      "core_reset":    run_core_reset();
      "half_reset":    run_half_reset();
      "lock":          run_lock();
      "random":        run_random();
      "multi_reset":   run_multi_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
