// 64B/65B block decoder

module block_decoder
  import pcs_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BLOCK_BITS-1:0] in_block,
  input  logic [1:0]            in_tap,
  input  logic [FLAG_BITS-1:0]  in_flags,
  input  logic                  in_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BLOCK_BITS-1:0] out_block,
  output logic [1:0]            out_tap,
  output logic [FLAG_BITS-1:0]  out_flags,
  output logic                  out_last
);

  logic                 control;
  logic                 known_type;
  logic                 type_error;
  logic [FLAG_BITS-1:0] flags;

  assign in_ready = !out_valid || out_ready;

  // Check the control block type
  assign control = in_block[BLOCK_BITS-1];

  always_comb begin
    case (in_block[7:0])
      8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
      8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: known_type = 1'b1;
      default:                                         known_type = 1'b0;
    endcase
  end

  assign type_error = control & !known_type;

  always_comb begin
    flags                  = in_flags;
    flags[FLAG_BLOCK_TYPE] = in_flags[FLAG_BLOCK_TYPE] | type_error;
  end

  // Output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (in_valid && in_ready) begin
      out_block <= in_block;
      out_tap   <= in_tap;
      out_flags <= flags;
      out_last  <= in_last;
    end
  end

endmodule
