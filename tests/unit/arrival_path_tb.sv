// Arrival path testbench

`timescale 1ps / 1ps

module arrival_path_tb;
  import pcs_pkg::*;

  localparam int CORE_HALF_PERIOD = 444;
  localparam int PREAMBLE[TAPS] = '{40, 77, 130, 9};
  localparam int FRAME_SYMBOLS = 1216;
  localparam logic [CONFIG_BITS-1:0] TAP3_CONFIG = 9'b0100_0010_1;

  // Phase lengths in frames of tap 0
  localparam int STALL_START_JOB = 40;
  localparam int STALL_CYCLES = 45000;
  localparam int RESET_TAP = 1;
  localparam int TOTAL_JOBS = 150;

  // Taps of the reset cases
  localparam int HOLD_TAP = 2;
  localparam int FREEZE_TAP = 0;

  // Clocks
  logic            clk_core = 1'b0;
  logic [TAPS-1:0] rx_clock = '0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #3077 rx_clock[0] = ~rx_clock[0];
  always #3076 rx_clock[1] = ~rx_clock[1];
  always #3078 rx_clock[2] = ~rx_clock[2];
  always #3075 rx_clock[3] = ~rx_clock[3];

  // Resets
  logic            core_reset_n = 1'b0;
  logic [TAPS-1:0] tap_reset_n = '0;
  logic [TAPS-1:0] tap_reset_request = '0;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_reset
    always @(posedge rx_clock[tap]) begin
      tap_reset_n[tap] <= !tap_reset_request[tap] && $time > 50000;
    end
  end

  // Stimulus functions
  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [31:0] header_errors(input int tap, input int frame);
    if (frame == 5) return 32'h0002_0008;
    if (frame == 9 && tap == 2) return 32'h0100_4001;
    if (frame == 12) return 32'h8000_0000;
    return 32'h0;
  endfunction

  // Error counts differ within any 17 frames, so that each pilot event can be matched to its frame
  function automatic logic [31:0] pilot_errors(input int tap, input int frame);
    int count;
    count = (5 * frame + tap) % 17;
    return ((32'd1 << count) - 32'd1) << (tap * 3);
  endfunction

  function automatic logic [4:0] expected_record(input int tap, input int frame, input int position);
    return 5'(mix(tap + 16, frame, position));
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  function automatic logic [7:0] level_symbol(input logic bit_value);
    return bit_value ? 8'sd120 : -8'sd120;
  endfunction

  function automatic logic [7:0] line_symbol(input int tap, input int epoch, input int index);
    int frame;
    int offset;
    if (index < PREAMBLE[tap]) return 8'(mix(tap, index, 99));
    frame  = (index - PREAMBLE[tap]) / FRAME_SYMBOLS;
    offset = (index - PREAMBLE[tap]) % FRAME_SYMBOLS;
    if (offset < 32) begin
      return level_symbol(HEADER_WORD[31 - offset] ^ header_errors(tap, frame)[31 - offset]);
    end else if (offset < 64) begin
      return level_symbol(PILOT_WORD[63 - offset] ^ pilot_errors(tap + 4 * epoch, frame)[63 - offset]);
    end else begin
      int block;
      int symbol;
      int pair;
      int record;
      int position;
      logic [4:0] value;
      int residual;
      block    = (offset - 64) / 64 + 1;
      symbol   = (offset - 64) % 64;
      pair     = symbol / 2;
      record   = 2 * (pair / 8) + symbol % 2;
      position = 64 * (block - 1) + 8 * (pair % 8) + record;
      value    = expected_record(tap + 4 * epoch, frame, position);
      residual = value[4] ? -1 - int'(mix(tap, frame, position + 5000) % 8) : int'(mix(tap, frame, position + 5000) % 8);
      return 8'(16 * int'(value[3:0]) - 120 + residual);
    end
  endfunction

  // Tap receivers and buffers
  logic [TAPS-1:0]                  config_request = '0;
  logic [TAPS-1:0][CONFIG_BITS-1:0] config_value = '0;
  logic [TAPS-1:0]                  config_acknowledge;
  logic [TAPS-1:0][3:0]             written_blocks_gray;
  logic [TAPS-1:0][3:0]             read_blocks_gray;
  logic [TAPS-1:0][3:0]             lost_frames_gray;
  logic [TAPS-1:0][1:0]             truncated_frames_gray;
  logic [TAPS-1:0]                  tap_locked;
  logic [TAPS-1:0]                  buffer_read_enable;
  logic [5:0]                       buffer_read_address;
  logic [TAPS-1:0][63:0]            buffer_read_data;
  logic [TAPS-1:0]                  symbol_valid;
  logic [TAPS-1:0][7:0]             symbol0;
  logic [TAPS-1:0][7:0]             symbol1;
  int                               line_index[TAPS];
  int                               line_epoch[TAPS];
  int                               line_cycle[TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // Drive two symbols in most cycles, and restart the line after a tap reset
    always @(posedge rx_clock[tap]) begin
      line_cycle[tap] <= line_cycle[tap] + 1;
      if (!tap_reset_n[tap]) begin
        symbol_valid[tap] <= 1'b0;
        if (line_index[tap] != 0) line_epoch[tap] <= line_epoch[tap] + 1;
        line_index[tap]   <= 0;
      end else if (mix(tap, line_cycle[tap], 1234) % 10 == 0) begin
        symbol_valid[tap] <= 1'b0;
      end else begin
        symbol_valid[tap] <= 1'b1;
        symbol0[tap]      <= line_symbol(tap, line_epoch[tap], line_index[tap]);
        symbol1[tap]      <= line_symbol(tap, line_epoch[tap], line_index[tap] + 1);
        line_index[tap]   <= line_index[tap] + 2;
      end
    end

    tap_receiver u_receiver (
      .clock                 (rx_clock[tap]),
      .reset_n               (tap_reset_n[tap]),
      .symbol_valid          (symbol_valid[tap]),
      .symbol0               (symbol0[tap]),
      .symbol1               (symbol1[tap]),
      .config_request        (config_request[tap]),
      .config_value          (config_value[tap]),
      .config_acknowledge    (config_acknowledge[tap]),
      .buffer_write_enable   (write_enable),
      .buffer_write_address  (write_address),
      .buffer_write_data     (write_data),
      .buffer_write_mask     (write_mask),
      .written_blocks_gray   (written_blocks_gray[tap]),
      .read_blocks_gray      (read_blocks_gray[tap]),
      .lost_frames_gray      (lost_frames_gray[tap]),
      .truncated_frames_gray (truncated_frames_gray[tap]),
      .locked                (tap_locked[tap])
    );

    tap_buffer u_tap_buffer (
      .test_enable   (1'b0),
      .write_clock   (rx_clock[tap]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_clock    (clk_core),
      .read_enable   (buffer_read_enable[tap]),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[tap])
    );
  end

  // Arrival path
  logic [TAPS-1:0]                       tap_locked_core;
  logic [TAPS-1:0]                       tap_in_reset_core;
  logic                                  row_valid;
  logic [2:0]                            row_bank;
  logic                                  row_clear;
  logic [RECORDS_PER_ROW-1:0]            row_bits;
  logic                                  row_close;
  logic                                  close_gap;
  logic [6:0]                            close_ring_start;
  logic                                  job_valid;
  logic [2:0]                            job_bank;
  logic                                  job_gap;
  logic [6:0]                            job_ring_start;
  logic [2:0]                            syndrome_select = '0;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level1_syndromes;
  logic                                  bank_release_valid = 1'b0;
  logic [2:0]                            bank_release_index = '0;
  logic                                  ring_release_valid = 1'b0;
  logic [1:0]                            ring_release_tap = '0;
  logic                                  store_read_valid = 1'b0;
  logic [1:0]                            store_read_tap = '0;
  logic [6:0]                            store_read_address = '0;
  logic [63:0]                           store_read_data;
  logic                                  pilot_event_valid;
  logic [1:0]                            pilot_event_tap;
  logic [5:0]                            pilot_event_errors;
  logic [TAPS-1:0]                       lost_event_valid;
  logic [TAPS-1:0][4:0]                  lost_event_frames;
  logic [1:0][63:0]                      store_write_data;
  logic [1:0][7:0]                       store_address;
  logic [1:0]                            store_enable;
  logic [1:0]                            store_write_enable;
  logic [1:0][63:0]                      store_ram_read_data;

  tap_reader u_tap_reader (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .written_blocks_gray   (written_blocks_gray),
    .lost_frames_gray      (lost_frames_gray),
    .truncated_frames_gray (truncated_frames_gray),
    .tap_locked            (tap_locked),
    .tap_reset_n           (tap_reset_n),
    .read_blocks_gray      (read_blocks_gray),
    .tap_locked_core       (tap_locked_core),
    .tap_in_reset_core     (tap_in_reset_core),
    .buffer_read_enable    (buffer_read_enable),
    .buffer_read_address   (buffer_read_address),
    .buffer_read_data      (buffer_read_data),
    .row_valid             (row_valid),
    .row_bank              (row_bank),
    .row_clear             (row_clear),
    .row_bits              (row_bits),
    .row_close             (row_close),
    .close_gap             (close_gap),
    .close_ring_start      (close_ring_start),
    .bank_release_valid    (bank_release_valid),
    .bank_release_index    (bank_release_index),
    .ring_release_valid    (ring_release_valid),
    .ring_release_tap      (ring_release_tap),
    .store_read_valid      (store_read_valid),
    .store_read_tap        (store_read_tap),
    .store_read_address    (store_read_address),
    .store_read_data       (store_read_data),
    .store_enable          (store_enable),
    .store_write_enable    (store_write_enable),
    .store_address         (store_address),
    .store_write_data      (store_write_data),
    .store_ram_read_data   (store_ram_read_data),
    .pilot_event_valid     (pilot_event_valid),
    .pilot_event_tap       (pilot_event_tap),
    .pilot_event_errors    (pilot_event_errors),
    .lost_event_valid      (lost_event_valid),
    .lost_event_frames     (lost_event_frames)
  );

  syndrome_unit u_syndrome_unit (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .test_enable      (1'b0),
    .row_valid        (row_valid),
    .row_bank         (row_bank),
    .row_clear        (row_clear),
    .row_bits         (row_bits),
    .row_close        (row_close),
    .close_gap        (close_gap),
    .close_ring_start (close_ring_start),
    .job_valid        (job_valid),
    .job_bank         (job_bank),
    .job_gap          (job_gap),
    .job_ring_start   (job_ring_start),
    .syndrome_select  (syndrome_select),
    .syndromes        (level1_syndromes)
  );

  for (genvar store = 0; store < 2; store++) begin : g_store
    store_ram u_store (
      .clock        (clk_core),
      .test_enable  (1'b0),
      .enable       (store_enable[store]),
      .write_enable (store_write_enable[store]),
      .address      (store_address[store]),
      .write_data   (store_write_data[store]),
      .read_data    (store_ram_read_data[store])
    );
  end

  // Reference syndromes
  function automatic logic [10:0] gf_multiply(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] result;
    logic [10:0] shifted;
    result  = '0;
    shifted = a;
    for (int i = 0; i < 11; i++) begin
      if (b[i]) result = result ^ shifted;
      shifted = {shifted[9:0], 1'b0} ^ (shifted[10] ? 11'h005 : 11'h000);
    end
    return result;
  endfunction

  function automatic logic [10:0] alpha_power(input int exponent);
    logic [10:0] value;
    value = 11'd1;
    for (int i = 0; i < exponent; i++) value = gf_multiply(value, 11'd2);
    return value;
  endfunction

  function automatic logic [CORRECTION-1:0][FIELD_BITS-1:0] reference_syndromes(input int tap, input int frame);
    logic [CORRECTION-1:0][FIELD_BITS-1:0] result;
    for (int k = 0; k < CORRECTION; k++) begin
      logic [10:0] step;
      step      = alpha_power(2 * k + 1);
      result[k] = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        result[k] = gf_multiply(result[k], step) ^ 11'(expected_record(tap, frame, position)[0]);
      end
    end
    return result;
  endfunction

  // Checks
  int errors = 0;
  int jobs_done = 0;
  int jobs_per_tap[TAPS];
  int next_frame[TAPS];
  int lost_total[TAPS];
  int skipped_total[TAPS];
  int pilot_count[TAPS];
  int pilot_queue[TAPS][$];
  int frame_offset[TAPS];
  int check_epoch[TAPS];
  bit stalled = 1'b0;

  // Reset cases
  string case_name[TAPS];
  bit    case_open[TAPS];
  int    case_lost[TAPS];
  int    case_skipped[TAPS];
  int    reset_frame[TAPS];
  int    reset_lost[TAPS];
  int    discarded_first[TAPS];
  int    discarded_last[TAPS];
  int    discarded_source[TAPS];
  bit    discarded_valid[TAPS];
  string case_report[$];

  // Decoder holds
  bit         bank_hold[TAPS];
  logic [2:0] held_banks[TAPS][$];
  bit         freeze_reader = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  always @(posedge clk_core) begin
    if (pilot_event_valid) begin
      pilot_count[pilot_event_tap]++;
      pilot_queue[pilot_event_tap].push_back(int'(pilot_event_errors));
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      if (lost_event_valid[tap]) begin
        lost_total[tap] += lost_event_frames[tap];
        $display("%0t: tap %0d lost %0d frames", $time, tap, lost_event_frames[tap]);
      end
    end
  end

  // Rows of each tap's open frame at the syndrome unit
  int open_rows[TAPS];

  always @(posedge clk_core) begin
    if (row_valid) begin
      open_rows[row_bank[2:1]] = row_clear ? 1 : open_rows[row_bank[2:1]] + 1;
    end
  end

  // Line position of each tap, from the symbols sent
  function automatic int line_frame(input int tap);
    return (line_index[tap] - PREAMBLE[tap]) / FRAME_SYMBOLS;
  endfunction

  function automatic int line_offset(input int tap);
    return (line_index[tap] - PREAMBLE[tap]) % FRAME_SYMBOLS;
  endfunction

  // Job queue, as the decoder keeps it
  typedef struct packed {
    logic [2:0] bank;
    logic       gap;
    logic [6:0] ring_start;
  } job_t;

  job_t job_queue[$];

  always @(posedge clk_core) begin
    if (job_valid) begin
      job_queue.push_back('{bank: job_bank, gap: job_gap, ring_start: job_ring_start});
    end
  end

  // Find the frame whose records are in the ring
  function automatic int identify_frame(input int source, input logic [63:0] first_word, input int from_frame);
    for (int frame = from_frame; frame < from_frame + 40; frame++) begin
      logic [63:0] word;
      word = '0;
      for (int record = 0; record < RECORDS_PER_WORD; record++) begin
        word[5 * record +: 5] = expected_record(source, frame, record);
      end
      if (word == first_word) return frame;
    end
    return -1;
  endfunction

  task automatic run_job(input job_t job);
    int tap;
    int frame;
    int source;
    logic [CORRECTION-1:0][FIELD_BITS-1:0] syndromes;
    logic [63:0] words[WORDS_PER_FRAME];
    tap = int'(job.bank[2:1]);

    // Take the syndromes and free the bank
    @(negedge clk_core);
    syndrome_select = job.bank;
    repeat (2) @(negedge clk_core);
    syndromes = level1_syndromes;
    if (bank_hold[tap]) begin
      held_banks[tap].push_back(job.bank);
    end else begin
      bank_release_valid = 1'b1;
      bank_release_index = job.bank;
      @(negedge clk_core);
      bank_release_valid = 1'b0;
    end

    // Read the ring words back
    for (int word = 0; word < WORDS_PER_FRAME; word++) begin
      store_read_valid   = 1'b1;
      store_read_tap     = job.bank[2:1];
      store_read_address = 7'(job.ring_start + 7'(word));
      @(negedge clk_core);
      words[word] = store_read_data;
      if (mix(word, jobs_done, 3) % 3 == 0) begin
        store_read_valid = 1'b0;
        @(negedge clk_core);
      end
    end
    store_read_valid = 1'b0;

    // A tap reset starts a new line, so try the next epoch from its first frame
    frame = identify_frame(tap + 4 * check_epoch[tap], words[0], next_frame[tap]);
    if (frame < 0) begin
      frame = identify_frame(tap + 4 * (check_epoch[tap] + 1), words[0], 0);
      if (frame >= 0) begin
        $display("%0t: tap %0d starts epoch %0d", $time, tap, check_epoch[tap] + 1);
        check_epoch[tap]++;
        if (case_open[tap]) check_reset_count(tap);
        next_frame[tap] = -1;
      end
    end
    source = tap + 4 * check_epoch[tap];
    if (frame < 0) begin
      fail($sformatf("tap %0d job at ring %0d matches no frame, word 0 %h", tap, job.ring_start, words[0]));
    end else begin
      logic expect_gap;
      expect_gap = jobs_per_tap[tap] == 0 || frame != next_frame[tap];
      if (jobs_per_tap[tap] > 0 && next_frame[tap] >= 0) begin
        skipped_total[tap] += frame - next_frame[tap];
      end else begin
        frame_offset[tap] = frame;
      end
      $display("%0t: tap %0d frame %0d bank %0d ring %0d gap %0d", $time, tap, frame, job.bank[0], job.ring_start,
               job.gap);
      if (job.gap != expect_gap) fail($sformatf("tap %0d frame %0d gap %0d", tap, frame, job.gap));
      for (int word = 0; word < WORDS_PER_FRAME; word++) begin
        logic [63:0] expected;
        expected = '0;
        for (int record = 0; record < RECORDS_PER_WORD; record++) begin
          expected[5 * record +: 5] = expected_record(source, frame, RECORDS_PER_WORD * word + record);
        end
        if (words[word] != expected) begin
          fail($sformatf("tap %0d frame %0d word %0d %h, expected %h", tap, frame, word, words[word], expected));
          break;
        end
      end
      if (syndromes != reference_syndromes(source, frame)) begin
        fail($sformatf("tap %0d frame %0d syndromes %h, expected %h", tap, frame, syndromes,
                       reference_syndromes(source, frame)));
      end
      // Frames that were cut short also opened and gave a pilot event
      begin
        int expected_pilot;
        int passed;
        expected_pilot = $countones(pilot_errors(source, frame));
        passed = 0;
        while (pilot_queue[tap].size() > 0 && pilot_queue[tap][0] != expected_pilot) begin
          bit known;
          known = 1'b0;
          for (int skipped = next_frame[tap]; skipped < frame; skipped++) begin
            if (pilot_queue[tap][0] == $countones(pilot_errors(source, skipped))) known = 1'b1;
          end
          if (discarded_valid[tap]) begin
            for (int skipped = discarded_first[tap]; skipped <= discarded_last[tap]; skipped++) begin
              if (pilot_queue[tap][0] == $countones(pilot_errors(discarded_source[tap], skipped))) known = 1'b1;
            end
          end
          if (!known) fail($sformatf("tap %0d pilot event of %0d errors before frame %0d", tap, pilot_queue[tap][0],
                                     frame));
          void'(pilot_queue[tap].pop_front());
          passed++;
        end
        if (pilot_queue[tap].size() == 0) begin
          fail($sformatf("tap %0d frame %0d has no pilot event of %0d errors", tap, frame, expected_pilot));
        end else begin
          void'(pilot_queue[tap].pop_front());
        end
        if (passed > 0 && !expect_gap) begin
          fail($sformatf("tap %0d frame %0d follows %0d unexpected pilot events", tap, frame, passed));
        end
      end
      next_frame[tap] = frame + 1;
      discarded_valid[tap] = 1'b0;
    end
    jobs_per_tap[tap]++;
    jobs_done++;

    // Release the ring words after a pause, as the level-2 pass would
    repeat (20) @(negedge clk_core);
    ring_release_valid = 1'b1;
    ring_release_tap   = job.bank[2:1];
    @(negedge clk_core);
    ring_release_valid = 1'b0;
  endtask

  // Decoder model
  initial begin
    for (int tap = 0; tap < TAPS; tap++) begin
      next_frame[tap] = 0;
    end
    wait (core_reset_n);
    forever begin
      @(negedge clk_core);

      // Keep the store port of one tap's memory busy, so that the reader's store writes wait
      if (freeze_reader) begin
        store_read_valid   = 1'b1;
        store_read_tap     = 2'(FREEZE_TAP);
        store_read_address = '0;
        continue;
      end
      store_read_valid = 1'b0;

      // Release held banks
      for (int tap = 0; tap < TAPS; tap++) begin
        if (!bank_hold[tap] && held_banks[tap].size() > 0) begin
          bank_release_valid = 1'b1;
          bank_release_index = held_banks[tap].pop_front();
          @(negedge clk_core);
          bank_release_valid = 1'b0;
        end
      end

      if (!stalled && job_queue.size() > 0) begin
        run_job(job_queue.pop_front());
      end
    end
  end

  // Reset cases.
  // A case starts before its tap loses anything, and its tap reset falls in a data block after block 1. Every frame
  // from the first one not delivered to the one on the line at the reset is then lost, and each counts once.
  task automatic start_case(input int tap, input string name);
    case_name[tap]    = name;
    case_open[tap]    = 1'b1;
    case_lost[tap]    = lost_total[tap];
    case_skipped[tap] = skipped_total[tap];
    $display("%0t: tap %0d case: %s", $time, tap, name);
  endtask

  task automatic reset_tap(input int tap);
    reset_frame[tap] = line_frame(tap);
    tap_reset_request[tap] = 1'b1;
    repeat (40) @(negedge clk_core);
    if (!tap_in_reset_core[tap]) fail("tap reset not seen by the core");
    tap_reset_request[tap] = 1'b0;
    $display("%0t: tap %0d reset in frame %0d", $time, tap, reset_frame[tap]);
  endtask

  // Called at the tap's first frame after the reset, with next_frame still that of the old line
  task automatic check_reset_count(input int tap);
    int lost;
    int counted;
    int expected;
    lost     = reset_frame[tap] - next_frame[tap] + 1;
    counted  = lost_total[tap] - case_lost[tap];
    expected = skipped_total[tap] - case_skipped[tap] + lost;
    reset_lost[tap] += lost;
    discarded_first[tap]  = next_frame[tap];
    discarded_last[tap]   = reset_frame[tap];
    discarded_source[tap] = tap + 4 * (check_epoch[tap] - 1);
    discarded_valid[tap]  = 1'b1;
    case_open[tap]        = 1'b0;
    case_report.push_back($sformatf("tap %0d, %s: frames %0d to %0d lost, %0d counted, %0d expected", tap,
                                    case_name[tap], next_frame[tap], reset_frame[tap], counted, expected));
    $display("%0t: %s", $time, case_report[$]);
    if (counted != expected) begin
      fail($sformatf("tap %0d %s: counted %0d lost frames, expected %0d", tap, case_name[tap], counted, expected));
    end
  endtask

  // Configuration handshake for tap 3
  initial begin
    wait (tap_reset_n[3]);
    @(negedge clk_core);
    config_value[3]   = TAP3_CONFIG;
    config_request[3] = 1'b1;
    wait (config_acknowledge[3]);
    @(negedge clk_core);
    config_request[3] = 1'b0;
    wait (!config_acknowledge[3]);
    $display("%0t: tap 3 configuration loaded", $time);
  end

  // Sequence
  int reset_jobs;
  int hold_pilots;
  int hold_lost;
  int freeze_lost;
  int freeze_frame;

  initial begin
    $display("arrival path test: four taps, backpressure, tap resets");
    repeat (20) @(negedge clk_core);
    core_reset_n = 1'b1;

    // Normal operation
    wait (jobs_done >= 4 * 4);
    for (int tap = 0; tap < TAPS; tap++) begin
      int expected_first;
      expected_first = (tap == 3) ? 1 : 3;
      if (frame_offset[tap] != expected_first) begin
        fail($sformatf("tap %0d first frame %0d, expected %0d", tap, frame_offset[tap], expected_first));
      end
      if (!tap_locked_core[tap]) fail($sformatf("tap %0d not locked", tap));
    end
    $display("%0t: all taps locked and delivering", $time);

    // Hold the decoder so that the buffers fill and frames are lost
    wait (jobs_done >= STALL_START_JOB);
    stalled = 1'b1;
    $display("%0t: decoder held", $time);
    repeat (STALL_CYCLES) @(negedge clk_core);
    stalled = 1'b0;
    $display("%0t: decoder released", $time);

    // Reset one tap in the middle of a frame
    wait (jobs_done >= STALL_START_JOB + 30);
    reset_jobs = jobs_per_tap[RESET_TAP];
    wait (g_tap[RESET_TAP].u_receiver.block_writing && g_tap[RESET_TAP].u_receiver.position > 10'd300);
    start_case(RESET_TAP, "open frame not truncated");
    reset_tap(RESET_TAP);

    // Hold both banks of a tap, so that the frame after its next two jobs waits unopened in the buffer and the
    // receiver truncates it. Release the banks once two more frames are dropped, and reset the tap as soon as the
    // reader has opened the truncated frame and read its blocks.
    start_case(HOLD_TAP, "truncated frame opened after its truncation");
    bank_hold[HOLD_TAP] = 1'b1;
    wait (held_banks[HOLD_TAP].size() == 2);
    hold_pilots = pilot_count[HOLD_TAP];
    hold_lost   = lost_total[HOLD_TAP];
    $display("%0t: tap %0d holds both banks", $time, HOLD_TAP);
    wait (lost_total[HOLD_TAP] >= hold_lost + 3);
    if (pilot_count[HOLD_TAP] != hold_pilots) begin
      fail($sformatf("tap %0d opened a frame with both banks held", HOLD_TAP));
    end
    do @(negedge clk_core); while (line_offset(HOLD_TAP) < 4 * 64 || line_offset(HOLD_TAP) >= 8 * 64);
    bank_hold[HOLD_TAP] = 1'b0;
    $display("%0t: tap %0d banks released", $time, HOLD_TAP);
    do @(negedge clk_core);
    while (pilot_count[HOLD_TAP] == hold_pilots || read_blocks_gray[HOLD_TAP] != written_blocks_gray[HOLD_TAP]);
    repeat (20) @(negedge clk_core);
    begin
      int truncated_frame;
      int expected_pilot;
      int blocks_read;
      truncated_frame = next_frame[HOLD_TAP];
      expected_pilot  = $countones(pilot_errors(HOLD_TAP + 4 * check_epoch[HOLD_TAP], truncated_frame));
      blocks_read     = open_rows[HOLD_TAP] / ROWS_PER_BLOCK;
      $display("%0t: tap %0d opened frame %0d and read its blocks 1 to %0d", $time, HOLD_TAP, truncated_frame,
               blocks_read);
      if (pilot_count[HOLD_TAP] != hold_pilots + 1 || pilot_queue[HOLD_TAP][$] != expected_pilot) begin
        fail($sformatf("tap %0d opened no frame %0d after the release", HOLD_TAP, truncated_frame));
      end
      if (blocks_read < 1 || blocks_read > 8) begin
        fail($sformatf("tap %0d frame %0d has %0d blocks, not truncated at data block 2 to 9", HOLD_TAP,
                       truncated_frame, blocks_read));
      end
    end
    reset_tap(HOLD_TAP);

    // Freeze the reader in data block 12 of a frame of one tap, so that the receiver writes the rest of that frame
    // and truncates the next one. Reset the tap with the complete frame still open in the reader. The freeze makes
    // every tap lose frames, so it waits until the other reset taps deliver again.
    wait (case_open[RESET_TAP] == 1'b0 && case_open[HOLD_TAP] == 1'b0);
    wait (open_rows[FREEZE_TAP] < ROWS_PER_BLOCK);
    wait (open_rows[FREEZE_TAP] >= 11 * ROWS_PER_BLOCK);
    start_case(FREEZE_TAP, "complete open frame, later frame truncated");
    freeze_lost   = lost_total[FREEZE_TAP];
    freeze_frame  = line_frame(FREEZE_TAP);
    freeze_reader = 1'b1;
    $display("%0t: reader frozen in tap %0d frame %0d", $time, FREEZE_TAP, freeze_frame);

    // With k blocks read, the next frame is truncated at data block k - 9, so wait two blocks past that
    do @(negedge clk_core);
    while (line_frame(FREEZE_TAP) == freeze_frame ||
           line_offset(FREEZE_TAP) < 64 * (open_rows[FREEZE_TAP] / ROWS_PER_BLOCK - 7));
    begin
      int blocks_read;
      int unread;
      blocks_read = open_rows[FREEZE_TAP] / ROWS_PER_BLOCK;
      unread      = int'(4'(gray_to_binary(written_blocks_gray[FREEZE_TAP]) -
                            gray_to_binary(read_blocks_gray[FREEZE_TAP])));
      $display("%0t: tap %0d frame %0d blocks 1 to %0d read, %0d blocks unread, frame %0d truncated at block %0d",
               $time, FREEZE_TAP, freeze_frame, blocks_read, unread, freeze_frame + 1,
               unread - (DATA_BLOCKS - blocks_read) + 1);
      if (unread != 8) fail($sformatf("tap %0d buffer holds %0d blocks, not 8", FREEZE_TAP, unread));
      if (DATA_BLOCKS - blocks_read >= unread) begin
        fail($sformatf("tap %0d frame %0d is not complete in the buffer", FREEZE_TAP, freeze_frame));
      end
      if (lost_total[FREEZE_TAP] != freeze_lost + 1) begin
        fail($sformatf("tap %0d lost %0d frames in the freeze, expected the one truncation", FREEZE_TAP,
                       lost_total[FREEZE_TAP] - freeze_lost));
      end
    end
    reset_tap(FREEZE_TAP);
    freeze_reader = 1'b0;
    $display("%0t: reader released", $time);

    wait (jobs_done >= TOTAL_JOBS);
    wait (case_open[FREEZE_TAP] == 1'b0);
    wait (job_queue.size() == 0);
    repeat (200) @(negedge clk_core);

    // Totals
    for (int tap = 0; tap < TAPS; tap++) begin
      $display("tap %0d: %0d jobs, %0d skipped, %0d lost, %0d pilot events", tap, jobs_per_tap[tap],
               skipped_total[tap], lost_total[tap], pilot_count[tap]);
      if (tap != RESET_TAP && lost_total[tap] != skipped_total[tap] + reset_lost[tap]) begin
        fail($sformatf("tap %0d lost %0d, skipped %0d, lost in resets %0d", tap, lost_total[tap], skipped_total[tap],
                       reset_lost[tap]));
      end
    end
    foreach (case_report[i]) $display("%s", case_report[i]);
    if (skipped_total[0] == 0) fail("the held decoder made no tap lose a frame");

    // The reset discards the open frame of its tap and reports it lost
    if (lost_total[RESET_TAP] != skipped_total[RESET_TAP] + 1) begin
      fail($sformatf("tap %0d lost %0d with a reset, skipped %0d", RESET_TAP, lost_total[RESET_TAP],
                     skipped_total[RESET_TAP]));
    end
    if (jobs_per_tap[RESET_TAP] <= reset_jobs + 2) fail("no frames after the tap reset");

    $display("reader held for %0d cycles by store port conflicts", stall_cycles);
    if (stall_cycles == 0) fail("no store port conflict was exercised");

    if (errors == 0) begin
      $display("PASS arrival path: %0d jobs", jobs_done);
    end else begin
      $display("FAIL arrival path: %0d errors", errors);
    end
    $finish;
  end

  // Count store port conflicts that held the reader
  int stall_cycles = 0;

  always @(posedge clk_core) begin
    if (u_tap_reader.stall) stall_cycles++;
  end

  // Report progress
  initial begin
    forever begin
      #20000000;
      $display("%0t: locked %b, written %h, read %h, %0d jobs", $time, tap_locked, written_blocks_gray,
               read_blocks_gray, jobs_done);
    end
  end

  // Limit the run time
  initial begin
    #2000000000;
    $display("FAIL arrival path: time-out after %0d jobs", jobs_done);
    $finish;
  end

endmodule
