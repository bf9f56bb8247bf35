// Descrambler unit test

module descrambler_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcs_pkg::*;

  localparam int RANDOM_BLOCKS = 20000;

  // Keystream words from the all-ones seed, printed by scrambler_keystream.py
  localparam logic [63:0] KEY_BLOCK0 = 64'h03FFFF8000000000;
  localparam logic [63:0] KEY_BLOCK1 = 64'hFFEFFFFFFFFFC000;
  localparam logic [63:0] KEY_BLOCK2 = 64'hFFFFC000080000FF;

  logic                  clock = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [BLOCK_BITS-1:0] in_block = '0;
  logic [1:0]            in_tap = '0;
  logic [FLAG_BITS-1:0]  in_flags = '0;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [BLOCK_BITS-1:0] out_block;
  logic [1:0]            out_tap;
  logic [FLAG_BITS-1:0]  out_flags;
  logic                  out_last;

  descrambler dut (.*);

  always #5 clock = ~clock;

  // Reference scrambler, bit by bit
  logic [57:0]  reference_state;
  logic [71:0]  expected[$];
  int           errors = 0;
  int           received = 0;

  function automatic logic [63:0] reference_key(input logic first);
    logic [63:0] key;
    logic        bit_value;
    if (first) begin
      reference_state = '1;
    end
    for (int index = 0; index < 64; index++) begin
      bit_value       = reference_state[57] ^ reference_state[38];
      key[index]      = bit_value;
      reference_state = {reference_state[56:0], bit_value};
    end
    return key;
  endfunction

  // Check every block that leaves
  always @(posedge clock) begin
    if (reset_n && out_valid && out_ready) begin
      logic [71:0] want;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected block %h", out_block);
        errors++;
      end else begin
        want = expected.pop_front();
        if ({out_last, out_flags, out_tap, out_block} !== want) begin
          if (errors < 10) begin
            $display("ERROR: block %0d got %h want %h", received, {out_last, out_flags, out_tap, out_block}, want);
          end
          errors++;
        end
      end
      received++;
    end
  end

  // Offer one block and wait until it is taken
  task automatic send(input logic [64:0] block, input logic first, input logic last, input int idle);
    logic [63:0] key;
    repeat (idle) @(posedge clock);
    #1;
    in_valid = 1'b1;
    in_block = block;
    in_first = first;
    in_last  = last;
    in_tap   = 2'($urandom);
    in_flags = 4'($urandom);
    key = reference_key(first);
    expected.push_back({last, in_flags, in_tap, block[64], block[63:0] ^ key});
    do @(posedge clock); while (!in_ready);
    #1;
    in_valid = 1'b0;
  endtask

  int  cycles;
  time start_time;

  initial begin
    repeat (4) @(posedge clock);
    #1 reset_n = 1'b1;

    // Check the first keystream words with zero payload
    $display("descrambler_tb: keystream from the all-ones seed");
    out_ready = 1'b1;
    send(65'h1_0000_0000_0000_0000, 1'b1, 1'b0, 0);
    send(65'h0_0000_0000_0000_0000, 1'b0, 1'b0, 0);
    send(65'h0_0000_0000_0000_0000, 1'b0, 1'b1, 0);
    repeat (4) @(posedge clock);
    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks missing", expected.size());
      errors++;
    end
    if (KEY_BLOCK0 != 64'h03FFFF8000000000 || reference_key(1'b1) != KEY_BLOCK0 ||
        reference_key(1'b0) != KEY_BLOCK1 || reference_key(1'b0) != KEY_BLOCK2) begin
      $display("ERROR: reference keystream differs from the printed words");
      errors++;
    end

    // Stream back to back with out_ready high: one block per cycle
    $display("descrambler_tb: throughput");
    cycles = received;
    start_time = $time;
    for (int block = 0; block < 68; block++) begin
      send({$urandom, $urandom, $urandom}, block == 0, block == 67, 0);
    end
    if (($time - start_time) / 10 != 68) begin
      $display("ERROR: 68 blocks took %0d cycles", ($time - start_time) / 10);
      errors++;
    end
    repeat (3) @(posedge clock);
    if (received - cycles != 68) begin
      $display("ERROR: throughput test delivered %0d blocks", received - cycles);
      errors++;
    end

    // Random frames, idle cycles and output stalls
    $display("descrambler_tb: %0d random blocks with stalls", RANDOM_BLOCKS);
    fork
      begin
        int block_in_frame = 0;
        int frame_length = 68;
        for (int block = 0; block < RANDOM_BLOCKS; block++) begin
          if (block_in_frame == frame_length) begin
            block_in_frame = 0;
            frame_length = ($urandom % 4 == 0) ? 1 + $urandom % 68 : 68;
          end
          send({$urandom, $urandom, $urandom}, block_in_frame == 0, block_in_frame == frame_length - 1,
               ($urandom % 3 == 0) ? $urandom % 3 : 0);
          block_in_frame++;
        end
      end
      begin
        while (received < RANDOM_BLOCKS + 71) begin
          @(posedge clock);
          #2 out_ready = ($urandom % 4 != 0);
        end
      end
    join

    repeat (4) @(posedge clock);
    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks missing", expected.size());
      errors++;
    end
    $display("descrambler_tb: %0d blocks checked, %0d errors", received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
