// Pass engine testbench

module chien_search_tb;
  import pcs_pkg::*;

  parameter int LANES  = 8;
  parameter int FRAMES = 24;

  localparam int ITEMS      = 3 + 2 * (CORRECTION + 1);
  localparam int COUNT_BITS = $clog2(4 * LANES + 1);

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic pass_start = 1'b0;
  logic [1:0] pass_kind = '0;
  logic [1:0] pass_tap = '0;
  logic [6:0] pass_ring_start = '0;
  logic [CORRECTION:0][FIELD_BITS-1:0] pass_locator = '0;
  logic pass_suppress = 1'b0;
  logic pass_done;
  logic [3:0] pass_roots;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level2_syndromes;
  logic store_read_valid;
  logic [1:0] store_read_tap;
  logic [6:0] store_read_address;
  logic [63:0] store_read_data = '0;
  logic payload_valid;
  logic payload_ready = 1'b1;
  logic [4*LANES-1:0] payload_bits;
  logic [COUNT_BITS-1:0] payload_count;
  logic payload_frame_start;

  logic [63:0] store [TAPS * RING_WORDS];
  logic [63:0] frame_words [FRAMES * WORDS_PER_FRAME];
  logic [15:0] control [FRAMES * ITEMS];

  int file;
  int reads;
  int stall_percent = 0;

  chien_search #(
    .LANES (LANES)
  ) u_dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_enable         (1'b0),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .pass_tap            (pass_tap),
    .pass_ring_start     (pass_ring_start),
    .pass_locator        (pass_locator),
    .pass_suppress       (pass_suppress),
    .pass_done           (pass_done),
    .pass_roots          (pass_roots),
    .level2_syndromes    (level2_syndromes),
    .store_read_valid    (store_read_valid),
    .store_read_tap      (store_read_tap),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .payload_valid       (payload_valid),
    .payload_ready       (payload_ready),
    .payload_bits        (payload_bits),
    .payload_count       (payload_count),
    .payload_frame_start (payload_frame_start)
  );

  always #5 clock = ~clock;

  // Store with one cycle of read latency
  always @(posedge clock) begin
    if (store_read_valid) begin
      store_read_data <= store[{store_read_tap, store_read_address}];
      reads++;
    end else begin
      store_read_data <= {64{1'b1}};
    end
  end

  // Log the payload beats
  always @(posedge clock) begin
    if (payload_valid && payload_ready) begin
      $fwrite(file, "beat %0d %0d %x\n", payload_frame_start, payload_count, payload_bits);
    end
  end

  // Drop ready at random in the level-2 pass
  always @(negedge clock) begin
    payload_ready <= ($urandom_range(99) >= stall_percent);
  end

  task automatic run_pass(input int frame, input int kind, output int cycles);
    @(negedge clock);
    pass_kind       = 2'(kind);
    pass_tap        = control[frame * ITEMS][1:0];
    pass_ring_start = control[frame * ITEMS + 1][6:0];
    pass_suppress   = control[frame * ITEMS + 2][0];
    for (int term = 0; term <= CORRECTION; term++) begin
      pass_locator[term] = control[frame * ITEMS + 3 + (kind == 0 ? 0 : CORRECTION + 1) + term][10:0];
    end
    pass_start = 1'b1;
    reads = 0;
    @(negedge clock);
    pass_start = 1'b0;
    pass_locator = '1;
    cycles = 1;
    while (!pass_done) begin
      @(negedge clock);
      cycles++;
    end
  endtask

  initial begin
    int cycles [3];
    int read_count [3];
    $readmemh("chien_words.hex", frame_words);
    $readmemh("chien_control.hex", control);
    file = $fopen("chien_results.txt", "w");
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      // Load the frame into its tap's ring
      for (int word = 0; word < WORDS_PER_FRAME; word++) begin
        store[control[frame * ITEMS] * RING_WORDS + ((control[frame * ITEMS + 1] + word) % RING_WORDS)]
          = frame_words[frame * WORDS_PER_FRAME + word];
      end
      stall_percent = 0;
      run_pass(frame, 0, cycles[0]);
      read_count[0] = reads;
      $fwrite(file, "level1 %0d", pass_roots);
      for (int index = 0; index < CORRECTION; index++) begin
        $fwrite(file, " %03x", level2_syndromes[index]);
      end
      $fwrite(file, "\n");
      run_pass(frame, 1, cycles[1]);
      read_count[1] = reads;
      $fwrite(file, "count %0d\n", pass_roots);
      stall_percent = (frame % 3 == 2) ? 40 : 0;
      run_pass(frame, 2, cycles[2]);
      read_count[2] = reads;
      stall_percent = 0;
      $fwrite(file, "done %0d %0d %0d %0d %0d %0d\n", cycles[0], cycles[1], cycles[2],
              read_count[0], read_count[1], read_count[2]);
      $display("chien_search_tb: frame %0d passes took %0d %0d %0d cycles", frame,
               cycles[0], cycles[1], cycles[2]);
    end
    $fclose(file);
    $finish;
  end

endmodule
