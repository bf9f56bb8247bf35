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

  // Latency bound
  // A matching block must pulse trig_out in one of the three cycles after its delivery cycle, so within four
  // core cycles counting that one. A trigger register write in the delivery cycle leaves the order free, so the
  // block must fire when it matches the settings of both its delivery cycle and the next one, and may fire when
  // it matches either.
  localparam int BOUND = 3;

  logic                            bound_valid;
  logic [1:0]                      bound_tap;
  logic [BLOCK_BITS+FLAG_BITS-1:0] bound_block;

  always_ff @(posedge clock) begin
    bound_valid <= reset_n & block_valid;
    bound_tap   <= block_tap;
    bound_block <= observed;
  end

  for (genvar trigger = 0; trigger < TRIGGERS; trigger++) begin : g_bound
    logic             delivery_match;
    logic             next_match;
    logic [BOUND-2:0] required;
    logic [BOUND-2:0] allowed;
    logic [BOUND-2:0] pulses;

    // Match against the settings of the delivery cycle and of the next one
    always_ff @(posedge clock) begin
      delivery_match <= reset_n & block_valid & arm[trigger] & taps[trigger][block_tap]
                        & ~|((observed ^ pattern[trigger]) & mask[trigger]);
    end

    assign next_match = bound_valid & arm[trigger] & taps[trigger][bound_tap]
                        & ~|((bound_block ^ pattern[trigger]) & mask[trigger]);

    // Age the matches and the pulses
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        required <= '0;
        allowed  <= '0;
      end else begin
        required <= (required << 1) | (BOUND-1)'(delivery_match & next_match);
        allowed  <= (allowed << 1) | (BOUND-1)'(delivery_match | next_match);
      end
      pulses <= (pulses << 1) | (BOUND-1)'(trigger_out[trigger]);
    end

    // Check both ends of the window
    always @(posedge clock) begin
      if (reset_n) begin
        assert (!required[BOUND-2] || trigger_out[trigger] || |pulses)
          else $error("trigger latency: trig_out[%0d] gave no pulse within %0d cycles of a matching block",
                      trigger, BOUND);
        assert (!trigger_out[trigger] || delivery_match || next_match || |allowed)
          else $error("trigger latency: trig_out[%0d] pulsed with no matching block in the %0d cycles before",
                      trigger, BOUND);
      end
    end
  end

endmodule
