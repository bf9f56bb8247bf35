// Decoder core testbench: job control, key equation, pass engine and packer together

module decoder_core_tb;
  import pcs_pkg::*;

  parameter int LANES  = 8;
  parameter int ROUNDS = 4;

  localparam int FRAMES     = ROUNDS * TAPS;
  localparam int COUNT_BITS = $clog2(4 * LANES + 1);
  localparam int ITEMS      = 4 + CORRECTION;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  logic                                  job_valid = 1'b0;
  logic [2:0]                            job_bank = '0;
  logic                                  job_gap = 1'b0;
  logic [6:0]                            job_ring_start = '0;
  logic [2:0]                            syndrome_select;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level1_syndromes;
  logic                                  bank_release_valid;
  logic [2:0]                            bank_release_index;
  logic                                  ring_release_valid;
  logic [1:0]                            ring_release_tap;
  logic                                  key_start;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] key_syndromes;
  logic                                  key_done;
  logic [CORRECTION:0][FIELD_BITS-1:0]   key_locator;
  logic [3:0]                            key_degree;
  logic                                  pass_start;
  logic [1:0]                            pass_kind;
  logic [1:0]                            pass_tap;
  logic [6:0]                            pass_ring_start;
  logic [CORRECTION:0][FIELD_BITS-1:0]   pass_locator;
  logic                                  pass_suppress;
  logic                                  pass_done;
  logic [3:0]                            pass_roots;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level2_syndromes;
  logic                                  store_read_valid;
  logic [1:0]                            store_read_tap;
  logic [6:0]                            store_read_address;
  logic [63:0]                           store_read_data;
  logic                                  payload_valid;
  logic                                  payload_ready;
  logic [4*LANES-1:0]                    payload_bits;
  logic [COUNT_BITS-1:0]                 payload_count;
  logic                                  payload_frame_start;
  logic [1:0]                            payload_tap;
  logic [FLAG_BITS-1:0]                  payload_flags;
  logic                                  job_done_valid;
  logic [1:0]                            job_done_tap;
  logic [3:0]                            job_done_level1_roots;
  logic [3:0]                            job_done_level2_roots;
  logic                                  job_done_level1_failed;
  logic                                  job_done_level2_failed;
  logic                                  busy;
  logic                                  block_valid;
  logic                                  block_ready = 1'b0;
  logic [BLOCK_BITS-1:0]                 block_data;
  logic [1:0]                            block_tap;
  logic [FLAG_BITS-1:0]                  block_flags;
  logic                                  block_first;
  logic                                  block_last;

  logic [63:0] store [TAPS * RING_WORDS];
  logic [63:0] frame_words [FRAMES * WORDS_PER_FRAME];
  logic [15:0] control [FRAMES * ITEMS];
  logic [CORRECTION-1:0][FIELD_BITS-1:0] bank_syndromes [8];

  int file;
  int cycle = 0;
  int jobs_done = 0;

  decoder_control u_control (.clock(clock), .reset_n(reset_n), .*);

  key_equation u_key (
    .clock (clock), .reset_n (reset_n), .test_enable (1'b0), .start (key_start), .syndromes (key_syndromes),
    .done (key_done), .locator (key_locator), .degree (key_degree)
  );

  chien_search #(.LANES (LANES)) u_search (.clock(clock), .reset_n(reset_n), .test_enable(1'b0), .*);

  payload_packer #(.LANES (LANES)) u_packer (.clock(clock), .reset_n(reset_n), .*);

  always #5 clock = ~clock;

  // Syndrome banks behind a registered select, and the store with one cycle of read latency
  always @(posedge clock) begin
    level1_syndromes <= bank_syndromes[syndrome_select];
    store_read_data  <= store_read_valid ? store[{store_read_tap, store_read_address}] : {64{1'b1}};
  end

  // Log the results
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (job_done_valid) begin
      $fwrite(file, "job %0d %0d %0d %0d %0d %0d\n", cycle, job_done_tap, job_done_level1_roots,
              job_done_level2_roots, job_done_level1_failed, job_done_level2_failed);
      jobs_done <= jobs_done + 1;
    end
    if (bank_release_valid) $fwrite(file, "bank %0d\n", bank_release_index);
    if (ring_release_valid) $fwrite(file, "ring %0d\n", ring_release_tap);
    if (block_valid && block_ready) begin
      $fwrite(file, "block %0d %0d %0d %0d %x\n", block_first, block_last, block_tap, block_flags, block_data);
    end
  end

  // Take one block per two cycles, with random gaps
  always @(negedge clock) begin
    block_ready <= cycle[0] && ($urandom_range(9) < 8);
  end

  initial begin
    $readmemh("core_words.hex", frame_words);
    $readmemh("core_control.hex", control);
    file = $fopen("core_results.txt", "w");
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      // Close one frame on every tap in consecutive cycles
      for (int tap = 0; tap < TAPS; tap++) begin
        int frame;
        int base;
        frame = round * TAPS + tap;
        base = frame * ITEMS;
        for (int word = 0; word < WORDS_PER_FRAME; word++) begin
          store[tap * RING_WORDS + ((control[base + 1] + word) % RING_WORDS)]
            = frame_words[frame * WORDS_PER_FRAME + word];
        end
        for (int index = 0; index < CORRECTION; index++) begin
          bank_syndromes[{2'(tap), 1'(round)}][index] = control[base + 4 + index][10:0];
        end
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        int base;
        base = (round * TAPS + tap) * ITEMS;
        @(negedge clock);
        job_valid      = 1'b1;
        job_bank       = {2'(tap), 1'(round)};
        job_gap        = control[base + 2][0];
        job_ring_start = control[base + 1][6:0];
      end
      @(negedge clock);
      job_valid = 1'b0;
      while (jobs_done < (round + 1) * TAPS) @(negedge clock);
      $display("decoder_core_tb: round %0d done at cycle %0d", round, cycle);
    end
    repeat (400) @(negedge clock);
    $fwrite(file, "end %0d %0d\n", cycle, busy);
    $fclose(file);
    $finish;
  end

endmodule
