// Tap statistics counters

module tap_counters
  import pcs_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 block_valid,
  input  logic [1:0]           block_tap,
  input  logic [FLAG_BITS-1:0] block_flags,
  input  logic                 block_last,
  input  logic                 job_done_valid,
  input  logic [1:0]           job_done_tap,
  input  logic [3:0]           job_done_level1_roots,
  input  logic [3:0]           job_done_level2_roots,
  input  logic                 job_done_level1_failed,
  input  logic                 job_done_level2_failed,
  input  logic                 pilot_event_valid,
  input  logic [1:0]           pilot_event_tap,
  input  logic [5:0]           pilot_event_errors,
  input  logic [TAPS-1:0]      lost_event_valid,
  input  logic [TAPS-1:0][4:0] lost_event_frames,
  input  logic [TAPS-1:0]      clear,
  input  logic [4:0]           read_address,
  output logic [31:0]          read_data
);

  localparam int COUNTERS     = 8;
  localparam int COUNTER_BITS = 32;
  localparam int STEP_BITS    = 8;

  // Counter index
  localparam int FRAMES_DECODED      = 0;
  localparam int BLOCKS_DELIVERED    = 1;
  localparam int FRAMES_LOST         = 2;
  localparam int LEVEL1_CORRECTIONS  = 3;
  localparam int LEVEL2_CORRECTIONS  = 4;
  localparam int UNCORRECTABLE       = 5;
  localparam int BLOCK_ERRORS        = 6;
  localparam int PILOT_ERRORS        = 7;

  logic [TAPS-1:0][COUNTERS-1:0][STEP_BITS-1:0]    event_step;
  logic [TAPS-1:0]                                 event_active;
  logic [TAPS-1:0][COUNTERS-1:0][STEP_BITS-1:0]    step;
  logic [TAPS-1:0]                                 bank_active;
  logic [TAPS-1:0]                                 bank_clear;
  logic [TAPS*COUNTERS-1:0][COUNTER_BITS-1:0]      count;

  // Sort the events by tap and counter
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_event
    always_comb begin
      event_step[tap]   = '0;
      event_active[tap] = clear[tap];

      if (block_valid && block_tap == 2'(tap)) begin
        event_step[tap][FRAMES_DECODED]   = STEP_BITS'(block_last);
        event_step[tap][BLOCKS_DELIVERED] = STEP_BITS'(1);
        event_step[tap][BLOCK_ERRORS]     = STEP_BITS'(block_flags[FLAG_BLOCK_TYPE]);
        event_active[tap]                 = 1'b1;
      end

      if (lost_event_valid[tap]) begin
        event_step[tap][FRAMES_LOST] = STEP_BITS'(lost_event_frames[tap]);
        event_active[tap]            = 1'b1;
      end

      if (job_done_valid && job_done_tap == 2'(tap)) begin
        event_step[tap][LEVEL1_CORRECTIONS] = job_done_level1_failed ? '0 : STEP_BITS'(job_done_level1_roots);
        event_step[tap][LEVEL2_CORRECTIONS] = job_done_level2_failed ? '0 : STEP_BITS'(job_done_level2_roots);
        event_step[tap][UNCORRECTABLE]      = STEP_BITS'(job_done_level1_failed) + STEP_BITS'(job_done_level2_failed);
        event_active[tap]                   = 1'b1;
      end

      if (pilot_event_valid && pilot_event_tap == 2'(tap)) begin
        event_step[tap][PILOT_ERRORS] = STEP_BITS'(pilot_event_errors);
        event_active[tap]             = 1'b1;
      end
    end
  end

  // Register the steps, so that the adders and the clock gate enables start from flops.
  // A step therefore reaches its counter one cycle after the event.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      step        <= '0;
      bank_active <= '0;
      bank_clear  <= '0;
    end else begin
      step        <= event_step;
      bank_active <= event_active;
      bank_clear  <= clear;
    end
  end

  // Count on a gated clock per tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_bank
    logic                                   gated_clock;
    logic [COUNTERS-1:0][COUNTER_BITS-1:0] bank_count;

    // Keep the clock running in reset, because the counters reset synchronously
    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (bank_active[tap] | !reset_n),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!reset_n) begin
        bank_count <= '0;
      end else if (bank_clear[tap]) begin
        bank_count <= '0;
      end else begin
        for (int index = 0; index < COUNTERS; index++) begin
          bank_count[index] <= bank_count[index] + COUNTER_BITS'(step[tap][index]);
        end
      end
    end

    assign count[COUNTERS*tap +: COUNTERS] = bank_count;
  end

  // Register the read mux
  always_ff @(posedge clock) begin
    read_data <= count[read_address];
  end

endmodule
