// Payload packer

module payload_packer
  import pcs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                         clock,
  input  logic                         reset_n,

  // Payload stream
  input  logic                         payload_valid,
  output logic                         payload_ready,
  input  logic [4*LANES-1:0]           payload_bits,
  input  logic [$clog2(4*LANES+1)-1:0] payload_count,
  input  logic                         payload_frame_start,
  input  logic [1:0]                   payload_tap,
  input  logic [FLAG_BITS-1:0]         payload_flags,

  // Blocks
  output logic                         block_valid,
  input  logic                         block_ready,
  output logic [BLOCK_BITS-1:0]        block_data,
  output logic [1:0]                   block_tap,
  output logic [FLAG_BITS-1:0]         block_flags,
  output logic                         block_first,
  output logic                         block_last
);

  if (LANES != 6 && LANES != 8 && LANES != 12 && LANES != 16) begin : g_lanes_check
    $error("payload_packer: LANES must be 6, 8, 12 or 16");
  end

  localparam int BEAT_BITS   = 4 * LANES;
  localparam int COUNT_BITS  = $clog2(BEAT_BITS + 1);

  // The buffer holds one block and two beats beyond it, so that a beat can be taken in every
  // cycle while blocks leave at one per two cycles.
  localparam int WIDTH       = BLOCK_BITS + BEAT_BITS + 32;
  localparam int FILL_BITS   = $clog2(WIDTH + 1);
  localparam int BLOCK_COUNT = $clog2(BLOCKS_PER_FRAME);

  logic [WIDTH-1:0]       buffer;
  logic [FILL_BITS-1:0]   fill;
  logic [BLOCK_COUNT-1:0] block_number;
  logic                   frame_open;
  logic [1:0]             frame_tap;
  logic [FLAG_BITS-1:0]   frame_flags;

  // Move a block out only while the block register is empty, so that no input waits on block_ready
  logic                 emit;
  logic                 emit_last;
  logic [FILL_BITS-1:0] fill_base;
  logic [WIDTH-1:0]     buffer_base;

  assign emit        = fill >= FILL_BITS'(BLOCK_BITS) && !block_valid;
  assign emit_last   = emit && block_number == BLOCK_COUNT'(BLOCKS_PER_FRAME - 1);
  assign fill_base   = !emit ? fill : emit_last ? '0 : fill - FILL_BITS'(BLOCK_BITS);
  assign buffer_base = !emit ? buffer : emit_last ? '0 : buffer >> BLOCK_BITS;

  // Hold a new frame until the last block of the previous one has left the buffer
  logic                 accept;
  logic                 append;
  logic [BEAT_BITS-1:0] masked;
  logic [WIDTH-1:0]     shifted;

  assign payload_ready = (fill <= FILL_BITS'(WIDTH - BEAT_BITS)) && !(frame_open && payload_frame_start);
  assign accept        = payload_valid && payload_ready;

  // Drop the fill bits after the last block
  assign append  = accept && (payload_frame_start || (frame_open && !emit_last));
  assign masked  = payload_bits & ~({BEAT_BITS{1'b1}} << payload_count);
  assign shifted = WIDTH'(masked) << fill_base;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer       <= '0;
      fill         <= '0;
      block_number <= '0;
      frame_open   <= 1'b0;
      block_valid  <= 1'b0;
    end else begin
      buffer <= buffer_base | (shifted & {WIDTH{append}});
      fill   <= fill_base + (append ? FILL_BITS'(payload_count) : '0);

      if (accept && payload_frame_start) begin
        frame_open <= 1'b1;
      end else if (emit_last) begin
        frame_open <= 1'b0;
      end

      if (emit) begin
        block_number <= emit_last ? '0 : block_number + 1'b1;
      end

      if (emit) begin
        block_valid <= 1'b1;
      end else if (block_ready) begin
        block_valid <= 1'b0;
      end
    end
  end

  // Keep the frame's tap and flags, because the decoder moves on before the last blocks leave
  always_ff @(posedge clock) begin
    if (accept && payload_frame_start) begin
      frame_tap   <= payload_tap;
      frame_flags <= payload_flags;
    end
  end

  // Block register, header bit first in the stream and in bit 64 of the block
  always_ff @(posedge clock) begin
    if (emit) begin
      block_data  <= {buffer[0], buffer[BLOCK_BITS-1:1]};
      block_tap   <= frame_tap;
      block_first <= block_number == '0;
      block_last  <= emit_last;
      block_flags <= frame_flags & ~(FLAG_BITS'(block_number != '0) << FLAG_GAP);
    end
  end

endmodule
