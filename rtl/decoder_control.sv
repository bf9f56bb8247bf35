// Decoder job control

module decoder_control
  import pcs_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,

  // Closed frames
  input  logic                                  job_valid,
  input  logic [2:0]                            job_bank,
  input  logic                                  job_gap,
  input  logic [6:0]                            job_ring_start,
  output logic [2:0]                            syndrome_select,
  input  logic [CORRECTION-1:0][FIELD_BITS-1:0] level1_syndromes,
  output logic                                  bank_release_valid,
  output logic [2:0]                            bank_release_index,
  output logic                                  ring_release_valid,
  output logic [1:0]                            ring_release_tap,

  // Key equation
  output logic                                  key_start,
  output logic [CORRECTION-1:0][FIELD_BITS-1:0] key_syndromes,
  input  logic                                  key_done,
  input  logic [CORRECTION:0][FIELD_BITS-1:0]   key_locator,
  input  logic [3:0]                            key_degree,

  // Pass engine
  output logic                                  pass_start,
  output logic [1:0]                            pass_kind,
  output logic [1:0]                            pass_tap,
  output logic [6:0]                            pass_ring_start,
  output logic [CORRECTION:0][FIELD_BITS-1:0]   pass_locator,
  output logic                                  pass_suppress,
  input  logic                                  pass_done,
  input  logic [3:0]                            pass_roots,
  input  logic [CORRECTION-1:0][FIELD_BITS-1:0] level2_syndromes,
  output logic [1:0]                            payload_tap,
  output logic [FLAG_BITS-1:0]                  payload_flags,

  // Job results
  output logic                                  job_done_valid,
  output logic [1:0]                            job_done_tap,
  output logic [3:0]                            job_done_level1_roots,
  output logic [3:0]                            job_done_level2_roots,
  output logic                                  job_done_level1_failed,
  output logic                                  job_done_level2_failed,
  output logic                                  busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [2:0] bank;
    logic       gap;
    logic [6:0] ring_start;
  } job_t;

  // Job queue
  job_t       queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (job_valid) begin
        queue[queue_tail] <= '{bank: job_bank, gap: job_gap, ring_start: job_ring_start};
        queue_tail        <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, job_valid} - {2'b0, queue_pop};
    end
  end

  // Each tap has at most one closed bank waiting, so four entries never overflow
  always_ff @(posedge clock) begin
    if (reset_n && job_valid) begin
      assert (queue_count < 3'(QUEUE_DEPTH) || queue_pop);
    end
  end

  // Job sequence
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    LEVEL1_KEY,
    LEVEL1_PASS,
    LEVEL2_KEY,
    COUNT_PASS,
    LEVEL2_PASS
  } state_t;

  state_t state;
  job_t   job;
  logic   level2_phase;
  logic   level1_failed;
  logic   level2_failed;

  assign queue_pop = (state == IDLE) && (queue_count != '0);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state              <= IDLE;
      key_start          <= 1'b0;
      pass_start         <= 1'b0;
      bank_release_valid <= 1'b0;
      ring_release_valid <= 1'b0;
      job_done_valid     <= 1'b0;
      syndrome_select    <= '0;
    end else begin
      key_start          <= 1'b0;
      pass_start         <= 1'b0;
      bank_release_valid <= key_start && !level2_phase;
      ring_release_valid <= 1'b0;
      job_done_valid     <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_pop) begin
            state           <= SELECT;
            syndrome_select <= queue[queue_head].bank;
          end
        end
        SELECT: begin
          state     <= LEVEL1_KEY;
          key_start <= 1'b1;
        end
        LEVEL1_KEY: begin
          if (key_done) begin
            state      <= LEVEL1_PASS;
            pass_start <= 1'b1;
          end
        end
        LEVEL1_PASS: begin
          if (pass_done) begin
            state     <= LEVEL2_KEY;
            key_start <= 1'b1;
          end
        end
        LEVEL2_KEY: begin
          if (key_done) begin
            state      <= COUNT_PASS;
            pass_start <= 1'b1;
          end
        end
        COUNT_PASS: begin
          if (pass_done) begin
            state      <= LEVEL2_PASS;
            pass_start <= 1'b1;
          end
        end
        LEVEL2_PASS: begin
          if (pass_done) begin
            state              <= IDLE;
            ring_release_valid <= 1'b1;
            job_done_valid     <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Job record and results
  always_ff @(posedge clock) begin
    if (queue_pop) begin
      job          <= queue[queue_head];
      level2_phase <= 1'b0;
    end
    case (state)
      LEVEL1_KEY: begin
        pass_kind <= 2'd0;
      end
      LEVEL1_PASS: begin
        if (pass_done) begin
          level2_phase          <= 1'b1;
          job_done_level1_roots <= pass_roots;
          level1_failed         <= pass_roots != key_degree;
        end
      end
      LEVEL2_KEY: begin
        pass_kind <= 2'd1;
      end
      COUNT_PASS: begin
        pass_kind <= 2'd2;
        if (pass_done) begin
          job_done_level2_roots <= pass_roots;
          level2_failed         <= pass_roots != key_degree;
        end
      end
      default: begin
      end
    endcase
  end

  assign key_syndromes          = level2_phase ? level2_syndromes : level1_syndromes;
  assign bank_release_index     = job.bank;
  assign ring_release_tap       = job.bank[2:1];
  assign pass_tap               = job.bank[2:1];
  assign pass_ring_start        = job.ring_start;
  assign pass_locator           = key_locator;
  assign pass_suppress          = level2_failed;
  assign payload_tap            = job.bank[2:1];
  assign payload_flags          = {job.gap, 1'b0, level2_failed, level1_failed};
  assign job_done_tap           = job.bank[2:1];
  assign job_done_level1_failed = level1_failed;
  assign job_done_level2_failed = level2_failed;
  assign busy                   = (state != IDLE) || (queue_count != '0);

endmodule
