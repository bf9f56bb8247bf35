// Payload packer testbench

module payload_packer_tb;
  import pcs_pkg::*;

  parameter int LANES = 8;
  parameter int BEATS = 1000;

  localparam int COUNT_BITS = $clog2(4 * LANES + 1);
  localparam int LINE_BITS  = 4 * LANES + COUNT_BITS + 1 + 2 + FLAG_BITS;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic payload_valid = 1'b0;
  logic payload_ready;
  logic [4*LANES-1:0] payload_bits = '0;
  logic [COUNT_BITS-1:0] payload_count = '0;
  logic payload_frame_start = 1'b0;
  logic [1:0] payload_tap = '0;
  logic [FLAG_BITS-1:0] payload_flags = '0;
  logic block_valid;
  logic block_ready = 1'b0;
  logic [BLOCK_BITS-1:0] block_data;
  logic [1:0] block_tap;
  logic [FLAG_BITS-1:0] block_flags;
  logic block_first;
  logic block_last;

  logic [LINE_BITS-1:0] beats [BEATS];
  int beat_total;
  int mode = 0;
  int cycle = 0;
  int next_beat = 0;
  int file;

  payload_packer #(
    .LANES (LANES)
  ) u_dut (
    .clock               (clock),
    .reset_n             (reset_n),
    .payload_valid       (payload_valid),
    .payload_ready       (payload_ready),
    .payload_bits        (payload_bits),
    .payload_count       (payload_count),
    .payload_frame_start (payload_frame_start),
    .payload_tap         (payload_tap),
    .payload_flags       (payload_flags),
    .block_valid         (block_valid),
    .block_ready         (block_ready),
    .block_data          (block_data),
    .block_tap           (block_tap),
    .block_flags         (block_flags),
    .block_first         (block_first),
    .block_last          (block_last)
  );

  always #5 clock = ~clock;

  // Offer beats back to back, taking the next one after each handshake
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n) begin
      if (payload_valid && payload_ready) begin
        next_beat <= next_beat + 1;
      end
      if (block_valid && block_ready) begin
        $fwrite(file, "block %0d %0d %0d %0d %0d %x\n", cycle, block_first, block_last, block_tap,
                block_flags, block_data);
      end
    end
  end

  always @(negedge clock) begin
    if (reset_n && next_beat < beat_total && !(mode == 2 && $urandom_range(9) < 3)) begin
      payload_valid = 1'b1;
      {payload_flags, payload_tap, payload_frame_start, payload_count, payload_bits} = beats[next_beat];
    end else begin
      payload_valid = 1'b0;
    end
    case (mode)
      0: block_ready = 1'b1;
      1: block_ready = cycle[0];
      default: block_ready = ($urandom_range(9) < 4);
    endcase
  end

  initial begin
    if (!$value$plusargs("beats=%d", beat_total)) beat_total = 0;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    $readmemh("packer_beats.hex", beats);
    file = $fopen("packer_results.txt", "w");
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    while (next_beat < beat_total || block_valid || u_dut.fill >= 65) begin
      @(negedge clock);
      if (cycle > 100000) break;
    end
    repeat (4) @(negedge clock);
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
    $finish;
  end

endmodule
