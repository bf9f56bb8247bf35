// Tap counters unit test

module tap_counters_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcs_pkg::*;

  localparam int CYCLES = 20000;

  logic                 clock = 1'b0;
  logic                 reset_n = 1'b0;
  logic                 test_enable = 1'b0;
  logic                 block_valid = 1'b0;
  logic [1:0]           block_tap = '0;
  logic [FLAG_BITS-1:0] block_flags = '0;
  logic                 block_last = 1'b0;
  logic                 job_done_valid = 1'b0;
  logic [1:0]           job_done_tap = '0;
  logic [3:0]           job_done_level1_roots = '0;
  logic [3:0]           job_done_level2_roots = '0;
  logic                 job_done_level1_failed = 1'b0;
  logic                 job_done_level2_failed = 1'b0;
  logic                 pilot_event_valid = 1'b0;
  logic [1:0]           pilot_event_tap = '0;
  logic [5:0]           pilot_event_errors = '0;
  logic [TAPS-1:0]      lost_event_valid = '0;
  logic [TAPS-1:0][4:0] lost_event_frames = '0;
  logic [TAPS-1:0]      clear = '0;
  logic [4:0]           read_address = '0;
  logic [31:0]          read_data;

  tap_counters dut (.*);

  always #5 clock = ~clock;

  // Reference counters, with the two previous cycles kept for reads
  logic [31:0] model[32];
  logic [31:0] history1[32];
  logic [31:0] history2[32];
  int          errors = 0;
  int          reads = 0;

  // Add this cycle's events to the reference, a clear winning
  task automatic update_model();
    for (int address = 0; address < 32; address++) begin
      history2[address] = history1[address];
      history1[address] = model[address];
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      if (clear[tap]) begin
        for (int index = 0; index < 8; index++) begin
          model[8 * tap + index] = '0;
        end
      end else begin
        if (block_valid && block_tap == 2'(tap)) begin
          model[8 * tap + 0] += 32'(block_last);
          model[8 * tap + 1] += 1;
          model[8 * tap + 6] += 32'(block_flags[FLAG_BLOCK_TYPE]);
        end
        if (lost_event_valid[tap]) begin
          model[8 * tap + 2] += 32'(lost_event_frames[tap]);
        end
        if (job_done_valid && job_done_tap == 2'(tap)) begin
          model[8 * tap + 3] += job_done_level1_failed ? 0 : 32'(job_done_level1_roots);
          model[8 * tap + 4] += job_done_level2_failed ? 0 : 32'(job_done_level2_roots);
          model[8 * tap + 5] += 32'(job_done_level1_failed) + 32'(job_done_level2_failed);
        end
        if (pilot_event_valid && pilot_event_tap == 2'(tap)) begin
          model[8 * tap + 7] += 32'(pilot_event_errors);
        end
      end
    end
  endtask

  // Read one counter and compare it with the reference
  task automatic check_read(input logic [4:0] address, input logic [31:0] want);
    if (read_data !== want) begin
      if (errors < 10) begin
        $display("ERROR: counter %0d of tap %0d reads %0d want %0d", address[2:0], address[4:3], read_data, want);
      end
      errors++;
    end
    reads++;
  endtask

  task automatic read_all();
    for (int address = 0; address < 32; address++) begin
      #1 read_address = 5'(address);
      @(posedge clock);
      @(posedge clock);
      #1 check_read(5'(address), model[address]);
    end
  endtask

  logic [4:0]  pending_address;
  logic [31:0] pending_want;
  logic        pending = 1'b0;

  initial begin
    for (int address = 0; address < 32; address++) begin
      model[address]    = '0;
      history1[address] = '0;
    end
    repeat (6) @(posedge clock);
    #1 reset_n = 1'b1;

    $display("tap_counters_tb: counters after reset");
    @(posedge clock);
    read_all();

    $display("tap_counters_tb: %0d cycles of random events and reads", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      // Check the read of the cycle before, which sees events up to three cycles back
      if (pending) begin
        check_read(pending_address, pending_want);
      end
      block_valid            = ($urandom % 2 == 0);
      block_tap              = 2'($urandom);
      block_flags            = 4'($urandom);
      block_last             = ($urandom % 8 == 0);
      job_done_valid         = ($urandom % 6 == 0);
      job_done_tap           = 2'($urandom);
      job_done_level1_roots  = 4'($urandom % 9);
      job_done_level2_roots  = 4'($urandom % 9);
      job_done_level1_failed = ($urandom % 4 == 0);
      job_done_level2_failed = ($urandom % 4 == 0);
      pilot_event_valid      = ($urandom % 5 == 0);
      pilot_event_tap        = 2'($urandom);
      pilot_event_errors     = 6'($urandom % 33);
      for (int tap = 0; tap < TAPS; tap++) begin
        lost_event_valid[tap]  = ($urandom % 7 == 0);
        lost_event_frames[tap] = 5'($urandom);
      end
      clear                  = ($urandom % 200 == 0) ? 4'($urandom) : 4'b0000;
      if (cycle % 1000 == 500) begin
        test_enable = ~test_enable;
      end
      read_address    = 5'($urandom);
      pending_address = read_address;
      pending_want    = history1[read_address];
      pending         = 1'b1;
      update_model();
      @(posedge clock);
    end
    #1;
    check_read(pending_address, pending_want);
    pending           = 1'b0;
    block_valid       = 1'b0;
    job_done_valid    = 1'b0;
    pilot_event_valid = 1'b0;
    lost_event_valid  = '0;
    clear             = '0;
    test_enable       = 1'b0;
    repeat (3) @(posedge clock);

    $display("tap_counters_tb: final values");
    read_all();

    $display("tap_counters_tb: clear of taps 1 and 3");
    #1 clear = 4'b1010;
    update_model();
    @(posedge clock);
    #1 clear = 4'b0000;
    repeat (3) @(posedge clock);
    read_all();

    $display("tap_counters_tb: %0d reads, %0d errors", reads, errors);
    if (errors == 0) begin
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
