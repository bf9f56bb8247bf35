// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS   = 8;
  localparam int PREAMBLE = 16;
  localparam int GAP      = 31;
  localparam int EXTRA    = 16;
  localparam int LONGEST  = 4000;
  localparam int CAPACITY = PREAMBLE + 1 + GAP + LONGEST + EXTRA;
  localparam real PERIOD  = 5.0;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               out_valid;
  wire  [64:0]       out_block;
  wire  [3:0]        out_flags;
  wire  [1:0]        out_tap;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire  [1:0]        trig_out;

  logic [CAPACITY-1:0] pattern [0:CHAINS-1];
  integer pattern_length;
  logic [CHAINS-1:0] random_chains;
  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer walking_one [0:CHAINS-1];
  logic   walking_value [0:CHAINS-1];
  logic   previous_bit [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_error [0:CHAINS-1];

  // Hold the block in shift: every clock is the tester clock, resets released, functional inputs at 0
  pcs_monitor dut (
    .clk_core   (shift_clock),
    .clk_half   (shift_clock),
    .rx_clk0    (shift_clock),
    .rx_clk1    (shift_clock),
    .rx_clk2    (shift_clock),
    .rx_clk3    (shift_clock),
    .core_rst_n (1'b1),
    .half_rst_n (1'b1),
    .tap0_rst_n (1'b1),
    .tap1_rst_n (1'b1),
    .tap2_rst_n (1'b1),
    .tap3_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tap0_valid (1'b0),
    .tap1_valid (1'b0),
    .tap2_valid (1'b0),
    .tap3_valid (1'b0),
    .tap0_sym0  (8'h00),
    .tap0_sym1  (8'h00),
    .tap1_sym0  (8'h00),
    .tap1_sym1  (8'h00),
    .tap2_sym0  (8'h00),
    .tap2_sym1  (8'h00),
    .tap3_sym0  (8'h00),
    .tap3_sym1  (8'h00),
    .out_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'h000),
    .reg_wdata  (32'h0),
    .out_valid  (out_valid),
    .out_block  (out_block),
    .out_flags  (out_flags),
    .out_tap    (out_tap),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trig_out   (trig_out)
  );

  // Read the traced length and inversion parity of every chain
  task automatic read_chains(input string path);
    integer file;
    integer chain;
    integer flops;
    integer odd;
    integer count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: cannot open %s", path);
      $display("scan_shift: simulation FAIL");
      $finish;
    end
    count = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %d", chain, flops, odd) != 3 || chain < 0 || chain >= CHAINS
          || flops < 1 || flops > LONGEST || odd < 0 || odd > 1) begin
        $display("scan_shift: unparsed chain line: %s", line);
        $display("scan_shift: simulation FAIL");
        $finish;
      end
      length[chain] = flops;
      parity[chain] = odd;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("scan_shift: %0d chains in %s, expected %0d", count, path, CHAINS);
      $display("scan_shift: simulation FAIL");
      $finish;
    end
  endtask

  // Build a walking one and, on the selected chains, a 32-bit Galois LFSR word longer than the
  // longest chain. Every chain has its own seed so that crossed chains differ.
  task automatic build_patterns();
    integer chain;
    integer index;
    integer longest;
    logic [31:0] state;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_length = PREAMBLE + 1 + GAP + longest + EXTRA;
    $display("scan_shift: %0d-bit pattern, %0d random bits", pattern_length, longest + EXTRA);
    for (chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][PREAMBLE] = 1'b1;
      state = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (chain + 1));
      for (index = PREAMBLE + 1 + GAP; index < pattern_length; index++) begin
        pattern[chain][index] = state[0] & random_chains[chain];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  function automatic logic expected_bit(input integer chain, input integer index);
    return (index < pattern_length ? pattern[chain][index] : 1'b0) ^ parity[chain][0];
  endfunction

  initial begin
    string  path;
    integer chain;
    integer cycle;
    integer cycles;
    integer index;
    integer measured;
    integer measured_parity;
    integer failed;
    bit     good;
    logic   observed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: no +chains=<file> given");
      $display("scan_shift: simulation FAIL");
      $finish;
    end
    if (!$value$plusargs("random=%h", random_chains)) random_chains = '1;
    $display("scan_shift: random word on chains %b", random_chains);
    read_chains(path);
    build_patterns();
    cycles = pattern_length;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (pattern_length + length[chain] > cycles) cycles = pattern_length + length[chain];
      walking_one[chain] = -1;
      previous_bit[chain] = 1'bx;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Drive scan_in in the low phase and sample scan_out just before the falling edge
    for (cycle = 0; cycle < cycles; cycle++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2) shift_clock = 1'b1;
      #(PERIOD / 2 - 0.1);
      for (chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];

        // Take the walking one as the first change between two known bits, whatever the parity
        if (walking_one[chain] < 0 && (observed ^ previous_bit[chain]) === 1'b1) begin
          walking_one[chain] = cycle;
          walking_value[chain] = observed;
        end
        previous_bit[chain] = observed;

        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          if (observed !== 1'b0 && observed !== 1'b1) begin
            unknown[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end else if (observed !== expected_bit(chain, index)) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
      #0.1 shift_clock = 1'b0;
      if ((cycle + 1) % 500 == 0) $display("scan_shift: %0d cycles shifted", cycle + 1);
    end

    // Report every chain, measured against traced
    failed = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      measured = walking_one[chain] < 0 ? -1 : walking_one[chain] - PREAMBLE + 1;
      measured_parity = walking_one[chain] < 0 ? -1 : !walking_value[chain];
      good = measured == length[chain] && measured_parity == parity[chain] && mismatches[chain] == 0
             && unknown[chain] == 0;
      if (!good) failed++;
      $display("scan_shift: chain %0d  traced %0d flops parity %0d  measured %0d parity %0d  mismatches %0d  unknown %0d  %s",
               chain, length[chain], parity[chain], measured, measured_parity, mismatches[chain],
               unknown[chain], good ? "PASS" : "FAIL");
      if (first_error[chain] >= 0) begin
        $display("scan_shift: chain %0d  first error at cycle %0d", chain, first_error[chain]);
      end
    end
    $display("scan_shift: simulation %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
