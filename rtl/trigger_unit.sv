// Block triggers

module trigger_unit
  import pcs_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic                                   block_valid,
  input  logic [BLOCK_BITS-1:0]                  block_data,
  input  logic [1:0]                             block_tap,
  input  logic [FLAG_BITS-1:0]                   block_flags,
  input  logic [1:0]                             arm,
  input  logic [1:0][TAPS-1:0]                   taps,
  input  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0]   pattern,
  input  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0]   mask,
  output logic [1:0]                             fired,
  output logic [1:0]                             trigger_out
);

  localparam int TRIGGERS = 2;

  logic [BLOCK_BITS+FLAG_BITS-1:0] observed;
  logic                            compare_valid;
  logic [1:0]                      compare_tap;
  logic [TRIGGERS-1:0]             compare_match;

  assign observed = {block_flags, block_data};

  // Compare register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= block_valid;
    end
  end

  always_ff @(posedge clock) begin
    compare_tap <= block_tap;
  end

  for (genvar trigger = 0; trigger < TRIGGERS; trigger++) begin : g_trigger
    always_ff @(posedge clock) begin
      compare_match[trigger] <= ~|((observed ^ pattern[trigger]) & mask[trigger]);
    end

    // Qualify register
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        fired[trigger] <= 1'b0;
      end else begin
        fired[trigger] <= compare_valid & compare_match[trigger] & arm[trigger] & taps[trigger][compare_tap];
      end
    end
  end

  // Output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      trigger_out <= '0;
    end else begin
      trigger_out <= fired;
    end
  end

endmodule
