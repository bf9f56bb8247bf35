// Tap de-interleaver buffer

module tap_buffer (
  input  logic        test_enable,
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_gated_clock;
  logic read_gated_clock;

  // Clock each port only for its accesses
  clock_gate u_write_clock_gate (
    .clock       (write_clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_gated_clock)
  );

  clock_gate u_read_clock_gate (
    .clock       (read_clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_gated_clock)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_gated_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_gated_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
