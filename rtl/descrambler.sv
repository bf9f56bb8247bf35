// Block descrambler

module descrambler
  import pcs_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BLOCK_BITS-1:0] in_block,
  input  logic [1:0]            in_tap,
  input  logic [FLAG_BITS-1:0]  in_flags,
  input  logic                  in_first,
  input  logic                  in_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BLOCK_BITS-1:0] out_block,
  output logic [1:0]            out_tap,
  output logic [FLAG_BITS-1:0]  out_flags,
  output logic                  out_last
);

  localparam int STATE_BITS   = 58;
  localparam int FEEDBACK_TAP = 38;
  localparam int PAYLOAD_BITS = BLOCK_BITS - 1;

  typedef struct packed {
    logic                  last;
    logic [FLAG_BITS-1:0]  flags;
    logic [1:0]            tap;
    logic [BLOCK_BITS-1:0] block;
  } entry_t;

  logic                    accept;
  logic [STATE_BITS-1:0]   scrambler_state;
  logic [STATE_BITS-1:0]   next_state;
  logic [PAYLOAD_BITS-1:0] keystream;
  entry_t                  incoming;
  entry_t                  skid;
  logic                    skid_valid;

  assign in_ready = !skid_valid;
  assign accept   = in_valid & in_ready;

  // Unroll the recurrence over one block
  always_comb begin
    logic [STATE_BITS-1:0] state;
    logic                  key_bit;

    state = in_first ? '1 : scrambler_state;
    for (int index = 0; index < PAYLOAD_BITS; index++) begin
      key_bit          = state[STATE_BITS-1] ^ state[FEEDBACK_TAP];
      keystream[index] = key_bit;
      state            = {state[STATE_BITS-2:0], key_bit};
    end
    next_state = state;
  end

  // Descramble the payload, header bit in clear
  assign incoming.last  = in_last;
  assign incoming.flags = in_flags;
  assign incoming.tap   = in_tap;
  assign incoming.block = {in_block[PAYLOAD_BITS], in_block[PAYLOAD_BITS-1:0] ^ keystream};

  // Advance the state once per accepted block
  always_ff @(posedge clock) begin
    if (accept) begin
      scrambler_state <= next_state;
    end
  end

  // Output register with a skid register, so that in_ready comes from a flop
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid  <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (in_ready) begin
      skid <= incoming;
    end
  end

  always_ff @(posedge clock) begin
    if (!out_valid || out_ready) begin
      if (skid_valid) begin
        {out_last, out_flags, out_tap, out_block} <= skid;
      end else if (accept) begin
        {out_last, out_flags, out_tap, out_block} <= incoming;
      end
    end
  end

endmodule
