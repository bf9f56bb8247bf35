// Trigger unit test

module trigger_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcs_pkg::*;

  localparam int MATCH_BITS = BLOCK_BITS + FLAG_BITS;
  localparam int SEGMENTS   = 200;
  localparam int SEGMENT    = 100;

  logic                         clock = 1'b0;
  logic                         reset_n = 1'b0;
  logic                         block_valid = 1'b0;
  logic [BLOCK_BITS-1:0]        block_data = '0;
  logic [1:0]                   block_tap = '0;
  logic [FLAG_BITS-1:0]         block_flags = '0;
  logic [1:0]                   arm = '0;
  logic [1:0][TAPS-1:0]         taps = '0;
  logic [1:0][MATCH_BITS-1:0]   pattern = '0;
  logic [1:0][MATCH_BITS-1:0]   mask = '0;
  logic [1:0]                   fired;
  logic [1:0]                   trigger_out;

  trigger_unit dut (.*);

  always #5 clock = ~clock;

  // Expected pulses by cycle
  localparam int LAST_CYCLE = SEGMENTS * (SEGMENT + 5) + 10;

  logic [1:0] expected[LAST_CYCLE];
  int         cycle = 0;
  int         errors = 0;
  int         pulses = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      logic [1:0] want_fired;
      logic [1:0] want_out;
      want_fired = expected[cycle - 2];
      want_out   = expected[cycle - 3];
      if (fired !== want_fired || trigger_out !== want_out) begin
        if (errors < 10) begin
          $display("ERROR: cycle %0d fired %b want %b, trigger_out %b want %b", cycle, fired, want_fired,
                   trigger_out, want_out);
        end
        errors++;
      end
      pulses += int'(trigger_out[0]) + int'(trigger_out[1]);
    end
    cycle++;
  end

  // Return a random value with few bits set
  function automatic logic [MATCH_BITS-1:0] sparse();
    logic [MATCH_BITS-1:0] value = '0;
    int count = $urandom % 6;
    for (int index = 0; index < count; index++) begin
      value[$urandom % MATCH_BITS] = 1'b1;
    end
    return value;
  endfunction

  logic [MATCH_BITS-1:0] observed;
  logic [MATCH_BITS-1:0] reference;

  initial begin
    for (int index = 0; index < LAST_CYCLE; index++) begin
      expected[index] = 2'b00;
    end
    repeat (4) @(posedge clock);
    #1 reset_n = 1'b1;

    $display("trigger_unit_tb: %0d segments of %0d cycles", SEGMENTS, SEGMENT);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      // Change the set-up between segments, with no block in flight
      reference = {$urandom, $urandom, $urandom};
      for (int trigger = 0; trigger < 2; trigger++) begin
        arm[trigger]  = ($urandom % 4 != 0);
        taps[trigger] = 4'($urandom);
        mask[trigger] = (segment % 5 == 0) ? '1 : sparse();
        pattern[trigger] = reference ^ (($urandom % 2 == 0) ? '0 : sparse());
      end
      if (segment == 0) begin
        mask[0] = '0;
      end

      for (int step = 0; step < SEGMENT; step++) begin
        #1;
        block_valid = ($urandom % 3 != 0);
        block_tap   = 2'($urandom);
        observed    = reference ^ (($urandom % 2 == 0) ? '0 : sparse());
        {block_flags, block_data} = observed;
        expected[cycle][0] = block_valid && arm[0] && taps[0][block_tap] && ((observed ^ pattern[0]) & mask[0]) == '0;
        expected[cycle][1] = block_valid && arm[1] && taps[1][block_tap] && ((observed ^ pattern[1]) & mask[1]) == '0;
        @(posedge clock);
      end
      #1 block_valid = 1'b0;
      repeat (4) @(posedge clock);
    end

    $display("trigger_unit_tb: %0d pulses, %0d errors", pulses, errors);
    if (errors == 0 && pulses > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
