// Capture ring unit test

module capture_ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pcs_pkg::*;

  logic                  clock = 1'b0;
  logic                  reset_n = 1'b0;
  logic                  test_enable = 1'b0;
  logic                  block_valid = 1'b0;
  logic [BLOCK_BITS-1:0] block_data = '0;
  logic [1:0]            block_tap = '0;
  logic [FLAG_BITS-1:0]  block_flags = '0;
  logic [1:0]            trigger_fired = '0;
  logic                  start = 1'b0;
  logic [7:0]            post_depth = '0;
  logic                  source = 1'b0;
  logic                  running;
  logic                  triggered;
  logic                  wrapped;
  logic [7:0]            trigger_index;
  logic [7:0]            write_pointer;
  logic                  read_valid = 1'b0;
  logic [9:0]            read_address = '0;
  logic                  read_done;
  logic [31:0]           read_data;

  capture_ring dut (.*);

  always #5 clock = ~clock;

  // Cycle count as the ring keeps it
  logic [31:0] stamp;
  int          cycle = 0;

  always @(posedge clock) begin
    stamp <= reset_n ? stamp + 1 : 32'd0;
    cycle++;
  end

  // Reference ring, with the value each entry held before its last write
  logic [127:0] ring[256];
  logic [127:0] previous[256];
  int           changed[256];
  logic         model_running = 1'b0;
  logic         model_triggered = 1'b0;
  logic         model_wrapped = 1'b0;
  logic [7:0]   model_pointer = '0;
  logic [7:0]   model_index = '0;
  int           model_remaining = 0;
  int           errors = 0;
  int           reads = 0;

  // Raise trigger_fired two cycles after the block that fired
  logic [1:0] fire_delay[2];

  always @(posedge clock) begin
    trigger_fired <= fire_delay[1];
    fire_delay[1] <= fire_delay[0];
    fire_delay[0] <= '0;
  end

  // Deliver one block, marked to fire trigger 0 or 1 or neither
  task automatic deliver(input logic [1:0] fire);
    logic [127:0] entry;
    #1;
    block_valid = 1'b1;
    block_data  = {$urandom, $urandom, $urandom};
    block_tap   = 2'($urandom);
    block_flags = 4'($urandom);
    fire_delay[0] = fire;
    entry = {stamp, 25'd0, block_flags, block_tap, block_data};
    if (model_running) begin
      previous[model_pointer] = ring[model_pointer];
      changed[model_pointer]  = cycle;
      ring[model_pointer]     = entry;
      if (fire[source] && !model_triggered) begin
        model_triggered = 1'b1;
        model_index     = model_pointer;
        model_remaining = int'(post_depth);
        model_running   = (post_depth != 0);
      end else if (model_triggered) begin
        model_remaining--;
        model_running = (model_remaining != 0);
      end
      if (model_pointer == 8'hFF) begin
        model_wrapped = 1'b1;
      end
      model_pointer++;
    end
    @(posedge clock);
    #1;
    block_valid = 1'b0;
    fire_delay[0] = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  // Start a run with no block in flight
  task automatic start_run(input logic [7:0] depth, input logic select);
    idle(3);
    #1;
    start      = 1'b1;
    post_depth = depth;
    source     = select;
    model_running   = 1'b1;
    model_triggered = 1'b0;
    model_wrapped   = 1'b0;
    model_pointer   = '0;
    @(posedge clock);
    #1 start = 1'b0;
  endtask

  // Read one word and compare it with the reference
  task automatic read_word(input logic [7:0] entry, input logic [1:0] word);
    logic [31:0] want;
    logic [31:0] older;
    #1;
    read_valid   = 1'b1;
    read_address = {entry, word};
    @(posedge clock);
    #1 read_valid = 1'b0;
    do @(posedge clock); while (!read_done);
    want  = ring[entry][32 * word +: 32];
    older = previous[entry][32 * word +: 32];
    if (read_data !== want && !(read_data === older && cycle - changed[entry] < 8)) begin
      if (errors < 10) begin
        $display("ERROR: entry %0d word %0d reads %h want %h", entry, word, read_data, want);
      end
      errors++;
    end
    reads++;
  endtask

  task automatic read_ring();
    for (int entry = 0; entry < 256; entry++) begin
      for (int word = 0; word < 4; word++) begin
        read_word(8'(entry), 2'(word));
      end
    end
  endtask

  task automatic check_status(input string name);
    idle(4);
    if (running !== model_running || triggered !== model_triggered || wrapped !== model_wrapped ||
        write_pointer !== model_pointer || (model_triggered && trigger_index !== model_index)) begin
      $display("ERROR: %s: status running %b triggered %b wrapped %b pointer %0d index %0d, want %b %b %b %0d %0d",
               name, running, triggered, wrapped, write_pointer, trigger_index, model_running,
               model_triggered, model_wrapped, model_pointer, model_index);
      errors++;
    end
  endtask

  // Deliver blocks with random gaps, one of them firing
  task automatic traffic(input int blocks, input int fire_at, input logic [1:0] fire, input int gap);
    for (int block = 0; block < blocks; block++) begin
      deliver(block == fire_at ? fire : 2'b00);
      if (gap > 0 && $urandom % 2 == 0) begin
        idle($urandom % (gap + 1));
      end
    end
  endtask

  initial begin
    for (int entry = 0; entry < 256; entry++) begin
      changed[entry] = 0;
    end
    fire_delay[0] = '0;
    fire_delay[1] = '0;
    repeat (6) @(posedge clock);
    #1 reset_n = 1'b1;
    idle(2);

    $display("capture_ring_tb: fill the ring without a trigger");
    start_run(8'd16, 1'b0);
    traffic(300, -1, 2'b00, 2);
    check_status("no trigger");
    read_ring();

    $display("capture_ring_tb: trigger after the wrap, depth 10");
    start_run(8'd10, 1'b0);
    traffic(400, 300, 2'b01, 2);
    check_status("depth 10");
    read_ring();

    $display("capture_ring_tb: back-to-back blocks, depth 0, 1 and 2");
    for (int depth = 0; depth < 3; depth++) begin
      start_run(8'(depth), 1'b1);
      traffic(20, 5, 2'b10, 0);
      check_status($sformatf("depth %0d", depth));
      for (int entry = 0; entry < 12; entry++) begin
        for (int word = 0; word < 4; word++) begin
          read_word(8'(entry), 2'(word));
        end
      end
    end

    $display("capture_ring_tb: fire on the unselected trigger");
    start_run(8'd4, 1'b1);
    traffic(30, 10, 2'b01, 1);
    check_status("unselected");

    $display("capture_ring_tb: reads during a run, scan enable toggling");
    start_run(8'd200, 1'b0);
    fork
      traffic(600, 500, 2'b11, 3);
      begin
        for (int read = 0; read < 300; read++) begin
          if (read == 100) test_enable = 1'b1;
          if (read == 150) test_enable = 1'b0;
          read_word(8'($urandom), 2'($urandom));
        end
      end
    join
    check_status("reads during run");
    read_ring();

    $display("capture_ring_tb: %0d reads, %0d errors", reads, errors);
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
