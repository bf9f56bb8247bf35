// Sequential cell model check

`timescale 1ns/1ps

module cell_check_tb;

  logic clock = 1'b0;
  logic data = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_data = 1'b0;
  logic enable = 1'b0;
  logic reset_n = 1'b1;
  logic set_n = 1'b1;
  wire  flop_qn;
  wire  latch_q;
  wire  gated_clock;
  wire  reset_flop_qn;
  integer errors = 0;
  integer checks = 0;

  SDFHx1_ASAP7_75t_L scan_flop (.QN(flop_qn), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clock));
  DLLx1_ASAP7_75t_L lockup (.Q(latch_q), .D(data), .CLK(clock));
  ICGx2_ASAP7_75t_L clock_gate (.GCLK(gated_clock), .ENA(enable), .SE(scan_enable), .CLK(clock));
  DFFASRHQNx1_ASAP7_75t_L reset_flop (.QN(reset_flop_qn), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));

  task automatic expect_value(input string name, input logic observed, input logic expected);
    checks++;
    if (observed !== expected) begin
      errors++;
      $display("cell_check: %s is %b, expected %b", name, observed, expected);
    end
  endtask

  initial begin
    integer vector;

    // Check SDFHx1 captures SI when SE is high and D otherwise, on the rising edge
    $display("cell_check: SDFHx1");
    for (vector = 0; vector < 8; vector++) begin
      {data, scan_enable, scan_data} = vector[2:0];
      #1 clock = 1'b1;
      #1 expect_value($sformatf("SDFHx1 QN after D=%b SE=%b SI=%b", data, scan_enable, scan_data),
                      flop_qn, ~(scan_enable ? scan_data : data));
      {data, scan_data} = ~{data, scan_data};
      #1 clock = 1'b0;
      #1 expect_value("SDFHx1 QN held through the falling edge", flop_qn, ~(scan_enable ? ~scan_data : ~data));
    end

    // Check an unknown D does not reach QN in shift
    scan_enable = 1'b1;
    for (vector = 0; vector < 2; vector++) begin
      data = 1'bx;
      scan_data = vector[0];
      #1 clock = 1'b1;
      #1 expect_value($sformatf("SDFHx1 QN with D=x SE=1 SI=%b", scan_data), flop_qn, ~scan_data);
      #1 clock = 1'b0;
    end

    // Check DLLx1 is transparent while CLK is low and holds while it is high
    $display("cell_check: DLLx1");
    for (vector = 0; vector < 2; vector++) begin
      data = vector[0];
      #1 expect_value("DLLx1 Q with CLK low", latch_q, data);
      clock = 1'b1;
      #0.5 data = ~data;
      #1 expect_value("DLLx1 Q with CLK high", latch_q, ~data);
      clock = 1'b0;
      #1 expect_value("DLLx1 Q after the falling edge", latch_q, data);
    end

    // Check ICGx2 latches ENA or SE while CLK is low and gates the high phase with it
    $display("cell_check: ICGx2");
    for (vector = 0; vector < 4; vector++) begin
      {enable, scan_enable} = vector[1:0];
      #1 expect_value("ICGx2 GCLK with CLK low", gated_clock, 1'b0);
      clock = 1'b1;
      #1 expect_value($sformatf("ICGx2 GCLK with ENA=%b SE=%b", enable, scan_enable), gated_clock,
                      enable | scan_enable);
      {enable, scan_enable} = ~vector[1:0];
      #1 expect_value("ICGx2 GCLK held against an enable change in the high phase", gated_clock,
                      ~(enable & scan_enable));
      clock = 1'b0;
      #1;
    end

    // Check DFFASRHQNx1: RESETN low forces QN high, SETN low forces it low and wins over RESETN
    $display("cell_check: DFFASRHQNx1");
    data = 1'b1;
    reset_n = 1'b0;
    #1 expect_value("DFFASRHQNx1 QN with RESETN low", reset_flop_qn, 1'b1);
    clock = 1'b1;
    #1 expect_value("DFFASRHQNx1 QN with RESETN low and a clock edge", reset_flop_qn, 1'b1);
    clock = 1'b0;
    set_n = 1'b0;
    #1 expect_value("DFFASRHQNx1 QN with RESETN and SETN low", reset_flop_qn, 1'b0);
    reset_n = 1'b1;
    #1 expect_value("DFFASRHQNx1 QN with SETN low", reset_flop_qn, 1'b0);
    set_n = 1'b1;
    for (vector = 0; vector < 2; vector++) begin
      data = vector[0];
      #1 clock = 1'b1;
      #1 expect_value($sformatf("DFFASRHQNx1 QN after D=%b", data), reset_flop_qn, ~data);
      #1 clock = 1'b0;
    end

    $display("cell_check: %0d checks, %0d errors", checks, errors);
    $display("cell_check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
