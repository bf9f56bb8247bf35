// Host boundary and register file testbench

`timescale 1ps / 1ps

module host_interface_tb;
  import pcs_pkg::*;

  // Clocks, edge-aligned
  localparam int CORE_PERIOD = 888;

  logic clk_core = 1'b0;
  logic clk_half = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk_half = ~clk_half;
      #(CORE_PERIOD);
    end
  end

  logic core_reset_n = 1'b0;
  logic half_reset_n = 1'b0;

  // Device under test
  logic                                 half_in_reset_core;
  logic                                 block_valid;
  logic                                 block_ready;
  logic [BLOCK_BITS-1:0]                block_data;
  logic [1:0]                           block_tap;
  logic [FLAG_BITS-1:0]                 block_flags;
  logic                                 request_valid;
  logic                                 request_write;
  logic [11:0]                          request_address;
  logic [31:0]                          request_write_data;
  logic                                 response_valid;
  logic [31:0]                          response_read_data;
  logic                                 out_valid;
  logic [BLOCK_BITS-1:0]                out_block;
  logic [1:0]                           out_tap;
  logic [FLAG_BITS-1:0]                 out_flags;
  logic                                 out_ready = 1'b0;
  logic                                 reg_req = 1'b0;
  logic                                 reg_write = 1'b0;
  logic [11:0]                          reg_addr = '0;
  logic [31:0]                          reg_wdata = '0;
  logic                                 reg_ack;
  logic [31:0]                          reg_rdata;
  logic [TAPS-1:0]                      tap_locked = '0;
  logic [TAPS-1:0]                      tap_in_reset = '0;
  logic [TAPS-1:0]                      config_request;
  logic [TAPS-1:0][CONFIG_BITS-1:0]     config_value;
  logic [TAPS-1:0]                      config_acknowledge;
  logic [TAPS-1:0]                      counter_clear;
  logic [4:0]                           counter_read_address;
  logic [31:0]                          counter_read_data;
  logic [1:0]                           trigger_arm;
  logic [1:0][TAPS-1:0]                 trigger_taps;
  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_pattern;
  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_mask;
  logic [1:0]                           trigger_fired = '0;
  logic                                 capture_start;
  logic [7:0]                           capture_post_depth;
  logic                                 capture_source;
  logic                                 capture_read_valid;
  logic [9:0]                           capture_read_address;
  logic                                 capture_read_done;
  logic [31:0]                          capture_read_data;

  host_interface u_host_interface (
    .clock_core         (clk_core),
    .clock_half         (clk_half),
    .core_reset_n       (core_reset_n),
    .half_reset_n       (half_reset_n),
    .half_in_reset_core (half_in_reset_core),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .block_data         (block_data),
    .block_tap          (block_tap),
    .block_flags        (block_flags),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_read_data (response_read_data),
    .out_valid          (out_valid),
    .out_block          (out_block),
    .out_tap            (out_tap),
    .out_flags          (out_flags),
    .out_ready          (out_ready),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata)
  );

  register_file u_register_file (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .test_enable           (1'b0),
    .half_in_reset         (half_in_reset_core),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .response_valid        (response_valid),
    .response_read_data    (response_read_data),
    .tap_locked            (tap_locked),
    .tap_in_reset          (tap_in_reset),
    .decoder_busy          (1'b0),
    .config_request        (config_request),
    .config_value          (config_value),
    .config_acknowledge    (config_acknowledge),
    .counter_clear         (counter_clear),
    .counter_read_address  (counter_read_address),
    .counter_read_data     (counter_read_data),
    .trigger_arm           (trigger_arm),
    .trigger_taps          (trigger_taps),
    .trigger_pattern       (trigger_pattern),
    .trigger_mask          (trigger_mask),
    .trigger_fired         (trigger_fired),
    .capture_start         (capture_start),
    .capture_post_depth    (capture_post_depth),
    .capture_source        (capture_source),
    .capture_running       (1'b1),
    .capture_triggered     (1'b0),
    .capture_wrapped       (1'b1),
    .capture_trigger_index (8'h5A),
    .capture_write_pointer (8'hC3),
    .capture_read_valid    (capture_read_valid),
    .capture_read_address  (capture_read_address),
    .capture_read_done     (capture_read_done),
    .capture_read_data     (capture_read_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Tap configuration handshake, one copy per tap
  logic [CONFIG_BITS-1:0]           config_copy [TAPS];
  logic [1:0]                       request_sync [TAPS];
  logic [CONFIG_BITS-1:0]           value_previous [TAPS];
  logic [TAPS-1:0]                  request_previous;

  always @(posedge clk_core) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      request_sync[tap] <= {request_sync[tap][0], config_request[tap]};
      if (tap_in_reset[tap]) begin
        config_acknowledge[tap] <= 1'b0;
        config_copy[tap]        <= {4'd4, 4'd4, 1'b1};
        request_sync[tap]       <= '0;
      end else if (request_sync[tap][1] && !config_acknowledge[tap]) begin
        config_acknowledge[tap] <= 1'b1;
        config_copy[tap]        <= config_value[tap];
      end else if (!request_sync[tap][1]) begin
        config_acknowledge[tap] <= 1'b0;
      end
    end
  end

  // Check that the value holds while a load is in progress
  always @(posedge clk_core) begin
    request_previous <= config_request;
    for (int tap = 0; tap < TAPS; tap++) begin
      value_previous[tap] <= config_value[tap];
      if (core_reset_n && request_previous[tap] && config_value[tap] != value_previous[tap]) begin
        fail($sformatf("tap %0d configuration value changed during a load", tap));
      end
    end
  end

  // Counter bank model
  always @(posedge clk_core) begin
    counter_read_data <= {16'hC0DE, 11'd0, counter_read_address};
  end

  // Capture ring model with a variable read latency
  int         capture_delay;
  logic       capture_busy;
  logic [9:0] capture_address;

  always @(posedge clk_core) begin
    capture_read_done <= 1'b0;
    if (!core_reset_n) begin
      capture_busy <= 1'b0;
    end else if (capture_read_valid) begin
      if (capture_busy) begin
        fail("capture read issued while one is in flight");
      end
      capture_busy    <= 1'b1;
      capture_address <= capture_read_address;
      capture_delay   <= 1 + ($urandom % 6);
    end else if (capture_busy) begin
      if (capture_delay == 0) begin
        capture_busy      <= 1'b0;
        capture_read_done <= 1'b1;
        capture_read_data <= {16'hCA00, 6'd0, capture_address};
      end else begin
        capture_delay <= capture_delay - 1;
      end
    end
  end

  // Count side-effect pulses
  int clear_pulses = 0;
  int start_pulses = 0;
  int capture_reads = 0;

  always @(posedge clk_core) begin
    if (counter_clear != '0) begin
      clear_pulses <= clear_pulses + 1;
    end
    if (capture_start) begin
      start_pulses <= start_pulses + 1;
    end
    if (capture_read_valid) begin
      capture_reads <= capture_reads + 1;
    end
  end

  // Block source, the block decoder's output register
  logic        source_on = 1'b0;
  logic [31:0] source_sequence = '0;
  logic [7:0]  core_epoch = '0;

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      block_valid <= 1'b0;
    end else if (!block_valid || block_ready) begin
      block_valid <= source_on;
      if (source_on) begin
        block_data      <= {1'b1, core_epoch, 24'hB10C00, source_sequence};
        block_tap       <= source_sequence[1:0] ^ source_sequence[3:2];
        block_flags     <= '0;
        source_sequence <= source_sequence + 1;
      end
    end
  end

  // Block consumer and output checks, sampled in the middle of each clk_half cycle
  int          received = 0;
  logic [31:0] last_sequence;
  logic        have_last = 1'b0;
  logic        stream_lossless = 1'b1;
  logic [TAPS-1:0] expect_gap = '0;
  logic [TAPS-1:0][7:0] last_epoch = '0;
  logic        hold_previous = 1'b0;
  logic [BLOCK_BITS+FLAG_BITS+1:0] held_previous;
  logic        half_reset_previous = 1'b0;
  logic        ack_previous = 1'b0;
  logic        access_open = 1'b0;
  logic        core_reset_at_edge = 1'b0;

  // Sample the core reset as the half domain sees it
  always @(posedge clk_half) begin
    core_reset_at_edge = core_reset_n;
  end

  always @(negedge clk_half) begin
    if (!half_reset_previous && out_valid) begin
      fail("out_valid high after a half reset edge");
    end
    if (hold_previous && (!out_valid || {out_flags, out_tap, out_block} != held_previous)) begin
      fail($sformatf("offered block changed before it moved: valid %0d now %h was %h", out_valid,
                     {out_flags, out_tap, out_block}, held_previous));
    end
    hold_previous <= out_valid && !out_ready;
    held_previous <= {out_flags, out_tap, out_block};

    if (half_reset_previous && $isunknown(out_valid)) begin
      fail("out_valid unknown");
    end
    if (out_valid && ($isunknown(out_flags) || $isunknown(out_tap) || $isunknown(out_block))) begin
      fail($sformatf("offered block unknown: %b %b %h", out_flags, out_tap, out_block));
    end
    if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
      fail("register answer unknown");
    end

    if (out_valid && out_ready) begin
      logic [31:0] sequence_number;
      logic [7:0]  epoch;
      logic        gap_wanted;
      sequence_number = out_block[31:0];
      epoch           = out_block[63:56];
      gap_wanted      = expect_gap[out_tap] || epoch != last_epoch[out_tap];
      if (have_last && sequence_number <= last_sequence) begin
        fail($sformatf("block %0d after block %0d", sequence_number, last_sequence));
      end
      if (have_last && stream_lossless && sequence_number != last_sequence + 1) begin
        fail($sformatf("block %0d lost", last_sequence + 1));
      end
      if (out_tap != (sequence_number[1:0] ^ sequence_number[3:2])) begin
        fail("block tap wrong");
      end
      if (out_flags[3] != gap_wanted) begin
        fail($sformatf("block %0d of tap %0d gap flag %0d, expected %0d", sequence_number, out_tap, out_flags[3],
                       gap_wanted));
      end
      expect_gap[out_tap] <= 1'b0;
      last_epoch[out_tap] <= epoch;
      last_sequence       <= sequence_number;
      have_last           <= 1'b1;
      received            <= received + 1;
    end

    // Register port: one-cycle acknowledge, only for an open access, never in reset
    if (reg_ack && ack_previous) begin
      fail("reg_ack longer than one cycle");
    end
    if (reg_ack && !access_open) begin
      fail("reg_ack without an open access");
    end
    if (reg_ack && (!core_reset_at_edge || !half_reset_previous)) begin
      fail("reg_ack during a reset");
    end
    ack_previous        <= reg_ack;
    half_reset_previous <= half_reset_n;
  end

  // Drive stimulus shortly after the clock edge to keep it apart from the sampling edge
  localparam int DRIVE_DELAY = 100;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_half(input int cycles);
    repeat (cycles) @(posedge clk_half);
    #(DRIVE_DELAY);
  endtask

  // Register port requester.
  // reg_req falls in the cycle after the acknowledge was seen, the latest that the protocol allows.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    wait_half(1);
    reg_req     = 1'b1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = data;
    access_open = 1'b1;
    forever begin
      @(negedge clk_half);
      if (reg_ack) begin
        break;
      end
    end
    read_data = reg_rdata;
    if (write && reg_rdata != '0) begin
      fail("reg_rdata not zero for a write");
    end
    wait_half(1);
    access_open = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'($urandom);
    reg_addr    = 12'($urandom);
    reg_wdata   = $urandom;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    if (data !== expected) begin
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // Shadow of the read-write registers for the random test
  logic [31:0] shadow [32];

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      12'h001: return 32'h0000000F;
      12'h002: return 32'h000000FF;
      12'h011, 12'h012, 12'h014, 12'h015, 12'h019, 12'h01A, 12'h01C, 12'h01D: return 32'hFFFFFFFF;
      12'h013, 12'h016, 12'h01B, 12'h01E: return 32'h0000001F;
      default: return 32'h0;
    endcase
  endfunction

  int count_before;
  int start_time;
  int received_before;
  logic [31:0] data;

  initial begin
    // Reset both domains
    $display("reset");
    wait_core(8);
    core_reset_n = 1'b1;
    half_reset_n = 1'b1;
    wait_core(40);

    // Check the register map
    $display("register map");
    check_register(12'h000, 32'h50435301);
    check_register(12'h001, 32'h0000000F);
    check_register(12'h002, 32'h00000044);
    check_register(12'h003, 32'h00000F00);
    check_register(12'h004, 32'h00000000);
    check_register(12'h010, 32'h000000F0);
    check_register(12'h018, 32'h000000F0);
    check_register(12'h020, 32'h00008000);
    check_register(12'h021, 32'h00C35A05);
    check_register(12'h005, 32'h0);
    check_register(12'h017, 32'h0);
    check_register(12'h120, 32'h0);
    check_register(12'h0FF, 32'h0);
    check_register(12'hC00, 32'h0);
    check_register(12'h100, 32'hC0DE0000);
    check_register(12'h11F, 32'hC0DE001F);
    check_register(12'h10B, 32'hC0DE000B);
    check_register(12'h800, 32'hCA000000);
    check_register(12'hBFF, 32'hCA0003FF);
    check_register(12'h8A7, 32'hCA0000A7);
    if (config_copy[0] != 9'b0100_0100_1 || config_copy[3] != 9'b0100_0100_1) begin
      fail("configuration copies not at the reset value");
    end

    // Load the configuration copies
    $display("configuration");
    write_register(12'h001, 32'hFFFF_FFF5);
    write_register(12'h002, 32'h0000_0073);
    check_register(12'h001, 32'h00000005);
    check_register(12'h002, 32'h00000073);
    wait_core(20);
    check_register(12'h003, 32'h00000F00);
    for (int tap = 0; tap < TAPS; tap++) begin
      if (config_copy[tap] != {4'd7, 4'd3, tap[0] == 1'b0}) begin
        fail($sformatf("tap %0d configuration copy 0x%03h", tap, config_copy[tap]));
      end
    end
    tap_in_reset = 4'b0100;
    tap_locked = 4'b0011;
    wait_core(4);
    check_register(12'h003, 32'h00000B43);
    write_register(12'h001, 32'h0000_000E);
    tap_in_reset = 4'b0000;
    wait_core(20);
    check_register(12'h003, 32'h00000F03);
    for (int tap = 0; tap < TAPS; tap++) begin
      if (config_copy[tap] != {4'd7, 4'd3, tap != 0}) begin
        fail($sformatf("tap %0d configuration copy 0x%03h after tap reset", tap, config_copy[tap]));
      end
    end
    tap_locked = '0;

    // Exercise the triggers
    $display("triggers");
    write_register(12'h010, 32'h0000_00A1);
    check_register(12'h010, 32'h000000A1);
    if (trigger_arm != 2'b01 || trigger_taps[0] != 4'hA) begin
      fail("trigger 0 not armed");
    end
    wait_core(1);
    trigger_fired = 2'b01;
    wait_core(1);
    trigger_fired = 2'b00;
    check_register(12'h010, 32'h000001A1);
    write_register(12'h011, 32'h1234_5678);
    check_register(12'h010, 32'h000001A0);
    write_register(12'h010, 32'h0000_00A1);
    check_register(12'h010, 32'h000000A1);
    write_register(12'h01B, 32'hFFFF_FFFF);
    write_register(12'h01D, 32'h8765_4321);
    check_register(12'h01B, 32'h0000001F);
    check_register(12'h01D, 32'h87654321);
    if (trigger_pattern[1][68:64] != 5'h1F || trigger_mask[1][63:32] != 32'h87654321 ||
        trigger_pattern[0][31:0] != 32'h12345678) begin
      fail("trigger pattern or mask outputs wrong");
    end

    // Exercise the capture and clear pulses
    $display("capture control and counter clear");
    count_before = start_pulses;
    write_register(12'h020, 32'h0000_4303);
    check_register(12'h020, 32'h00004303);
    if (start_pulses != count_before + 1 || capture_post_depth != 8'h43 || capture_source != 1'b1) begin
      fail("capture start not pulsed once");
    end
    count_before = clear_pulses;
    write_register(12'h004, 32'h0000_0009);
    check_register(12'h004, 32'h0);
    if (clear_pulses != count_before + 1) begin
      fail("counter clear not pulsed once");
    end

    // Run back-to-back random accesses against a shadow
    $display("back-to-back accesses");
    for (int address = 0; address < 32; address++) begin
      if (field_mask(12'(address)) != 0) begin
        access(1'b0, 12'(address), 32'h0, data);
        shadow[address] = data;
      end
    end
    for (int step = 0; step < 300; step++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = 12'($urandom % 32);
      value   = $urandom;
      if (field_mask(address) == 0) begin
        continue;
      end
      if ($urandom % 2 == 1) begin
        write_register(address, value);
        shadow[address[4:0]] = value & field_mask(address);
      end else begin
        check_register(address, shadow[address[4:0]]);
      end
    end
    check_register(12'h8FF, 32'hCA0000FF);

    // Measure the output rate
    $display("output rate");
    source_on = 1'b1;
    out_ready = 1'b1;
    expect_gap = '1;
    wait_half(50);
    received_before = received;
    wait_half(400);
    if (received - received_before != 400) begin
      fail($sformatf("%0d blocks in 400 clk_half cycles", received - received_before));
    end else begin
      $display("  400 blocks in 400 clk_half cycles");
    end

    // Stall the consumer at random
    $display("random out_ready");
    for (int cycle = 0; cycle < 2000; cycle++) begin
      wait_half(1);
      out_ready = ($urandom % 3) != 0;
    end
    out_ready = 1'b1;
    wait_half(20);

    // Assert the core reset during traffic and a capture read
    $display("core reset");
    fork
      begin
        check_register(12'h9C4, 32'hCA0001C4);
      end
      begin
        wait_core(6);
        stream_lossless = 1'b0;
        core_reset_n = 1'b0;
        wait_core(4);
        core_epoch = core_epoch + 1;
        core_reset_n = 1'b1;
      end
    join
    count_before = clear_pulses;
    fork
      begin
        write_register(12'h004, 32'h0000_0001);
      end
      begin
        wait_core(5);
        core_reset_n = 1'b0;
        wait_core(4);
        core_epoch = core_epoch + 1;
        core_reset_n = 1'b1;
      end
    join
    if (clear_pulses > count_before + 2 || clear_pulses == count_before) begin
      fail("write held across a core reset not performed");
    end
    wait_core(40);
    check_register(12'h003, 32'h00000F00);
    check_register(12'h001, 32'h0000000F);
    wait_half(100);
    stream_lossless = 1'b1;
    wait_half(200);

    // Assert the half reset during traffic and a capture read
    $display("half reset");
    fork
      begin
        check_register(12'hA10, 32'hCA000210);
      end
      begin
        wait_half(3);
        stream_lossless = 1'b0;
        half_reset_n = 1'b0;
        wait_half(4);
        half_reset_n = 1'b1;
        expect_gap = '1;
      end
    join
    wait_half(100);
    stream_lossless = 1'b1;
    wait_half(200);

    // Check the rate again after both resets
    received_before = received;
    wait_half(200);
    if (received - received_before != 200) begin
      fail($sformatf("%0d blocks in 200 clk_half cycles after resets", received - received_before));
    end
    check_register(12'h000, 32'h50435301);

    $display("%0d blocks received, %0d capture reads", received, capture_reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * 200000);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
