// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic        clk_core = 1'b0;
  logic        clk_half = 1'b0;
  logic [3:0]  rx_clock = 4'b0000;
  logic        core_rst_n = 1'b0;
  logic        half_rst_n = 1'b0;
  logic [3:0]  tap_rst_n = 4'b0000;
  logic        out_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'h0;
  logic        out_valid;
  logic [64:0] out_block;
  logic [1:0]  out_tap;
  logic [3:0]  out_flags;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  trig_out;
  logic [7:0]  scan_out;
  integer      unknown = 0;
  integer      cycle;

  // Run the clocks at their mission periods
  always #0.444444 clk_core = ~clk_core;
  always #0.888889 clk_half = ~clk_half;
  always #3.076923 rx_clock[0] = ~rx_clock[0];
  always #3.0769   rx_clock[1] = ~rx_clock[1];
  always #3.07695  rx_clock[2] = ~rx_clock[2];
  always #3.07690  rx_clock[3] = ~rx_clock[3];

  pcs_monitor dut (
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .core_rst_n (core_rst_n),
    .half_rst_n (half_rst_n),
    .rx_clk0    (rx_clock[0]),
    .tap0_rst_n (tap_rst_n[0]),
    .tap0_valid (1'b0),
    .tap0_sym0  (8'h00),
    .tap0_sym1  (8'h00),
    .rx_clk1    (rx_clock[1]),
    .tap1_rst_n (tap_rst_n[1]),
    .tap1_valid (1'b0),
    .tap1_sym0  (8'h00),
    .tap1_sym1  (8'h00),
    .rx_clk2    (rx_clock[2]),
    .tap2_rst_n (tap_rst_n[2]),
    .tap2_valid (1'b0),
    .tap2_sym0  (8'h00),
    .tap2_sym1  (8'h00),
    .rx_clk3    (rx_clock[3]),
    .tap3_rst_n (tap_rst_n[3]),
    .tap3_valid (1'b0),
    .tap3_sym0  (8'h00),
    .tap3_sym1  (8'h00),
    .out_valid  (out_valid),
    .out_block  (out_block),
    .out_tap    (out_tap),
    .out_flags  (out_flags),
    .out_ready  (out_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .trig_out   (trig_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Check the control outputs on every core edge once the resets have acted
  always @(posedge clk_core) begin
    if (cycle >= 0) begin
      if ((^{out_valid, reg_ack, trig_out, scan_out}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("reset_x: unknown control output at %0t: {%b} out_valid %b reg_ack %b trig_out %b scan_out %b",
                   $time, {out_valid, reg_ack, trig_out, scan_out}, out_valid, reg_ack, trig_out, scan_out);
        end
      end
    end
  end

  // Hold every reset for 40 rx cycles, release them, then read the ID register
  initial begin
    cycle = -1;

    // Check from time zero as well, to show that the check sees an unknown output
    if ($test$plusargs("check_from_start")) begin
      cycle = 0;
    end

    $display("reset_x: resets asserted");
    #250;
    tap_rst_n = 4'b1111;
    #3.1;
    half_rst_n = 1'b1;
    #1.3;
    core_rst_n = 1'b1;
    $display("reset_x: resets released at %0t", $time);
    #10;
    if (cycle < 0) begin
      cycle = 0;
    end
    @(posedge clk_half);
    reg_req <= 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_half);
    end
    reg_req <= 1'b0;
    $display("reset_x: ID read %h at %0t", reg_rdata, $time);
    if (reg_rdata !== 32'h50435301) begin
      $display("reset_x: FAIL ID register reads %h", reg_rdata);
      unknown = unknown + 1;
    end
    repeat (400) @(posedge clk_core);
    if (unknown != 0) begin
      $display("reset_x: FAIL %0d cycles with an unknown control output", unknown);
    end else begin
      $display("reset_x: PASS no control output unknown after reset");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("reset_x: FAIL time-out");
    $finish;
  end

endmodule
