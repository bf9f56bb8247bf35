// Block decoder unit test

module block_decoder_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcs_pkg::*;

  logic                  clock = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  in_valid = 1'b0;
  logic                  in_ready;
  logic [BLOCK_BITS-1:0] in_block = '0;
  logic [1:0]            in_tap = '0;
  logic [FLAG_BITS-1:0]  in_flags = '0;
  logic                  in_last = 1'b0;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic [BLOCK_BITS-1:0] out_block;
  logic [1:0]            out_tap;
  logic [FLAG_BITS-1:0]  out_flags;
  logic                  out_last;

  block_decoder dut (.*);

  always #5 clock = ~clock;

  logic [71:0] expected[$];
  int          errors = 0;
  int          received = 0;
  int          flagged = 0;

  // Return 1 for the block types of the specification
  function automatic logic valid_type(input logic [7:0] block_type);
    logic [7:0] types[15] = '{8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
                              8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    foreach (types[index]) begin
      if (types[index] == block_type) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Check every block that leaves
  always @(posedge clock) begin
    if (reset_n && out_valid && out_ready) begin
      logic [71:0] want;
      want = expected.pop_front();
      if ({out_last, out_flags, out_tap, out_block} !== want) begin
        if (errors < 10) begin
          $display("ERROR: block %0d got %h want %h", received, {out_last, out_flags, out_tap, out_block}, want);
        end
        errors++;
      end
      if (out_flags[FLAG_BLOCK_TYPE]) begin
        flagged++;
      end
      received++;
    end
  end

  // Offer one block and wait until it is taken
  task automatic send(input logic [64:0] block, input logic [3:0] flags);
    logic [3:0] want_flags;
    #1;
    in_valid = 1'b1;
    in_block = block;
    in_flags = flags;
    in_tap   = 2'($urandom);
    in_last  = 1'($urandom);
    want_flags = flags;
    if (block[64] && !valid_type(block[7:0])) begin
      want_flags[FLAG_BLOCK_TYPE] = 1'b1;
    end
    expected.push_back({in_last, want_flags, in_tap, block});
    do @(posedge clock); while (!in_ready);
    #1;
    in_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge clock);
    #1 reset_n = 1'b1;

    // Try every type as a control block and as a data block
    $display("block_decoder_tb: all 256 types, control and data");
    fork
      begin
        for (int header = 0; header < 2; header++) begin
          for (int block_type = 0; block_type < 256; block_type++) begin
            send({1'(header), $urandom, $urandom & 32'hFFFFFF00 | block_type}, 4'($urandom) & 4'b1011);
          end
        end
      end
      begin
        while (received < 512) begin
          @(posedge clock);
          #2 out_ready = ($urandom % 3 != 0);
        end
      end
    join

    repeat (3) @(posedge clock);
    if (flagged != 256 - 15) begin
      $display("ERROR: %0d blocks flagged, want %0d", flagged, 256 - 15);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d blocks missing", expected.size());
      errors++;
    end
    $display("block_decoder_tb: %0d blocks checked, %0d flagged, %0d errors", received, flagged, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
