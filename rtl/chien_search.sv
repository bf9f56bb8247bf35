// Pass engine with Chien search

module chien_search
  import pcs_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  test_enable,

  // Pass control
  input  logic                                  pass_start,
  input  logic [1:0]                            pass_kind,
  input  logic [1:0]                            pass_tap,
  input  logic [6:0]                            pass_ring_start,
  input  logic [CORRECTION:0][FIELD_BITS-1:0]   pass_locator,
  input  logic                                  pass_suppress,
  output logic                                  pass_done,
  output logic [3:0]                            pass_roots,
  output logic [CORRECTION-1:0][FIELD_BITS-1:0] level2_syndromes,

  // Store reads
  output logic                                  store_read_valid,
  output logic [1:0]                            store_read_tap,
  output logic [6:0]                            store_read_address,
  input  logic [63:0]                           store_read_data,

  // Payload stream
  output logic                                  payload_valid,
  input  logic                                  payload_ready,
  output logic [4*LANES-1:0]                    payload_bits,
  output logic [$clog2(4*LANES+1)-1:0]          payload_count,
  output logic                                  payload_frame_start
);

  if (LANES != 6 && LANES != 8 && LANES != 12 && LANES != 16) begin : g_lanes_check
    $error("chien_search: LANES must be 6, 8, 12 or 16");
  end

  localparam int BEATS        = POSITIONS / LANES;
  localparam int BEAT_BITS    = $clog2(BEATS);
  localparam int COUNT_BITS   = $clog2(4 * LANES + 1);
  localparam int WORD_BITS    = RECORDS_PER_WORD * RECORD_BITS;
  localparam int GROUP        = (LANES % 12 == 0) ? 12 : (LANES % 6 == 0) ? 6 : 4;
  localparam int OFFSETS      = RECORDS_PER_WORD / GROUP;
  localparam int WINDOW_WORDS = (LANES + 2 * RECORDS_PER_WORD - GROUP - 1) / RECORDS_PER_WORD;
  localparam int MIXED_BEAT   = MESSAGE_POSITIONS / LANES;
  localparam int MIXED_LANES  = MESSAGE_POSITIONS % LANES;

  // The record buffer depth covers the three cycles from a read request to the data being usable,
  // sized for full rate at every lane count (16 lanes are limited to one word per cycle).
  localparam int DEPTH        = (LANES == 6) ? 2 : (LANES == 16) ? 4 : 3;

  localparam int KIND_LEVEL1 = 0;
  localparam int KIND_COUNT  = 1;
  localparam int KIND_LEVEL2 = 2;

  typedef logic [FIELD_BITS-1:0]  element_t;
  typedef logic [RECORD_BITS-1:0] record_t;

  // Demapper stage 2
  function automatic logic [3:0] stage2(record_t record, logic flip);
    logic [3:0] label;
    label = record[3:0];
    if (!flip) begin
      return label;
    end
    if (label == 4'd15) begin
      return 4'd14;
    end
    if (label == 4'd0) begin
      return 4'd1;
    end
    return record[4] ? label - 4'd1 : label + 4'd1;
  endfunction

  // Demapper stage 3
  function automatic logic [3:0] stage3(record_t record, logic [3:0] label2, logic flip);
    logic up;
    if (!flip) begin
      return label2;
    end
    up = (label2 < record[3:0]) || (label2 == record[3:0] && !record[4]);
    if (up) begin
      return (label2 >= 4'd14) ? label2 - 4'd2 : label2 + 4'd2;
    end
    return (label2 <= 4'd1) ? label2 + 4'd2 : label2 - 4'd2;
  endfunction

  function automatic logic [4:0] count_ones(logic [LANES-1:0] flags);
    logic [4:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 5'(flags[lane]);
    end
    return total;
  endfunction

  // Pass state
  logic                 active;
  logic [1:0]           kind;
  logic                 suppress;
  logic                 beats_pending;
  logic [BEAT_BITS-1:0] beat;
  logic                 advance;
  logic                 fire;
  logic                 finishing;
  logic                 evaluated_valid;

  // Store read requests
  logic [6:0] words_left;
  logic [6:0] next_address;
  logic       returning;
  logic       request;

  // Record buffer
  logic [DEPTH-1:0][WORD_BITS-1:0]   words;
  logic [DEPTH+1:0][WORD_BITS-1:0]   words_extended;
  logic [2:0]                        held;
  logic [2:0]                        held_next;
  logic [3:0]                        offset;
  logic [4:0]                        offset_sum;
  logic [1:0]                        words_needed;
  logic [1:0]                        pops;
  logic [WINDOW_WORDS*WORD_BITS-1:0] window;
  record_t                           beat_records [LANES];

  assign offset_sum   = {1'b0, offset} + 5'(LANES);
  assign words_needed = (offset_sum > 5'(RECORDS_PER_WORD)) ? 2'd2 : 2'd1;
  assign advance      = !payload_valid || payload_ready;
  assign fire         = beats_pending && advance
                        && (kind == 2'(KIND_COUNT) || held >= {1'b0, words_needed});
  assign pops         = !fire ? 2'd0
                        : (offset_sum >= 5'(2 * RECORDS_PER_WORD)) ? 2'd2
                        : (offset_sum >= 5'(RECORDS_PER_WORD)) ? 2'd1 : 2'd0;
  assign held_next    = held - {1'b0, pops} + {2'b0, returning};

  // Request a word only while the buffer has room for every word in flight
  assign request = active && words_left != '0
                   && ({1'b0, held_next} + {3'b0, store_read_valid} < 4'(DEPTH));

  // Clock the engine only while a pass runs or drains.
  // The enable takes in the reset, because the control registers reset synchronously.
  logic engine_enable;
  logic engine_clock;

  assign engine_enable = !reset_n || pass_start || active || beats_pending || store_read_valid || returning
                         || evaluated_valid || payload_valid || pass_done;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clock (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (!reset_n) begin
      store_read_valid <= 1'b0;
      returning        <= 1'b0;
      words_left       <= '0;
    end else if (pass_start) begin
      store_read_valid <= 1'b0;
      returning        <= 1'b0;
      words_left       <= (pass_kind == 2'(KIND_COUNT)) ? 7'd0 : 7'(WORDS_PER_FRAME);
    end else begin
      store_read_valid <= request;
      returning        <= store_read_valid;
      if (request) begin
        words_left <= words_left - 7'd1;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (pass_start) begin
      store_read_tap <= pass_tap;
      next_address   <= pass_ring_start;
    end else if (request) begin
      store_read_address <= next_address;
      next_address       <= next_address + 7'd1;
    end
  end

  // Shift out the words that the beat used up and land the returning word behind the rest
  assign words_extended = {{2 * WORD_BITS{1'b0}}, words};

  always_ff @(posedge engine_clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (returning && 3'(slot) == held - {1'b0, pops}) begin
        words[slot] <= store_read_data[WORD_BITS-1:0];
      end else begin
        words[slot] <= words_extended[slot + int'(pops)];
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (!reset_n || pass_start) begin
      held   <= '0;
      offset <= '0;
    end else begin
      held <= held_next;
      if (fire) begin
        offset <= (offset_sum >= 5'(2 * RECORDS_PER_WORD)) ? 4'(offset_sum - 5'(2 * RECORDS_PER_WORD))
                : (offset_sum >= 5'(RECORDS_PER_WORD)) ? 4'(offset_sum - 5'(RECORDS_PER_WORD))
                : offset_sum[3:0];
      end
    end
  end

  // Select the beat's records from the front words
  assign window = words[WINDOW_WORDS-1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_records[lane] = window[lane*RECORD_BITS +: RECORD_BITS];
    end
    for (int step = 1; step < OFFSETS; step++) begin
      if (offset == 4'(step * GROUP)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          beat_records[lane] = window[(step*GROUP + lane)*RECORD_BITS +: RECORD_BITS];
        end
      end
    end
  end

  // Chien registers hold Lambda_k alpha^(-k(1151 - j)) for the beat's first position j
  element_t scaled [CORRECTION+1];
  element_t scaled_start [CORRECTION+1];
  element_t scaled_next [CORRECTION+1];

  assign scaled_start[0] = pass_locator[0];
  assign scaled_next[0]  = scaled[0];

  for (genvar term = 1; term <= CORRECTION; term++) begin : g_scaled
    gf_constant_multiplier #(
      .POWER (-(POSITIONS - 1) * term)
    ) u_start (
      .value   (pass_locator[term]),
      .product (scaled_start[term])
    );

    gf_constant_multiplier #(
      .POWER (LANES * term)
    ) u_step (
      .value   (scaled[term]),
      .product (scaled_next[term])
    );
  end

  always_ff @(posedge engine_clock) begin
    for (int term = 0; term <= CORRECTION; term++) begin
      if (pass_start) begin
        scaled[term] <= scaled_start[term];
      end else if (fire) begin
        scaled[term] <= scaled_next[term];
      end
    end
  end

  // Evaluate the locator at the beat's positions
  logic [LANES-1:0] roots;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    element_t terms [CORRECTION+1];
    element_t sum;

    assign terms[0] = scaled[0];

    for (genvar term = 1; term <= CORRECTION; term++) begin : g_term
      gf_constant_multiplier #(
        .POWER (lane * term)
      ) u_term (
        .value   (scaled[term]),
        .product (terms[term])
      );
    end

    always_comb begin
      sum = '0;
      for (int term = 0; term <= CORRECTION; term++) begin
        sum = sum ^ terms[term];
      end
    end

    assign roots[lane] = (sum == '0);
  end

  // Level-1 root list, one entry per beat that holds roots. Every entry is compared with the beat
  // number in each cycle, because eight 8-bit compares cost less than a list that is consumed from
  // its head and must drop up to eight entries in one beat.
  logic [3:0]           list_count;
  logic [BEAT_BITS-1:0] list_beat [CORRECTION];
  logic [LANES-1:0]     list_mask [CORRECTION];
  logic [LANES-1:0]     listed;

  always_comb begin
    listed = '0;
    for (int entry = 0; entry < CORRECTION; entry++) begin
      if (4'(entry) < list_count && list_beat[entry] == beat) begin
        listed = listed | list_mask[entry];
      end
    end
  end

  // Beat sequence
  always_ff @(posedge engine_clock) begin
    if (!reset_n) begin
      active        <= 1'b0;
      beats_pending <= 1'b0;
      pass_done     <= 1'b0;
    end else begin
      pass_done <= finishing;
      if (pass_start) begin
        active        <= 1'b1;
        beats_pending <= 1'b1;
        beat          <= '0;
        kind          <= pass_kind;
        suppress      <= pass_suppress;
      end else begin
        if (finishing) begin
          active <= 1'b0;
        end
        if (fire) begin
          beat <= beat + 1'b1;
          if (beat == BEAT_BITS'(BEATS - 1)) begin
            beats_pending <= 1'b0;
          end
        end
      end
    end
  end

  // Evaluation register
  logic                 evaluated_first;
  logic                 evaluated_last;
  logic                 evaluated_message;
  logic                 evaluated_mixed;
  logic [BEAT_BITS-1:0] evaluated_beat;
  logic [LANES-1:0]     evaluated_roots;
  logic [LANES-1:0]     evaluated_listed;
  record_t              evaluated_records [LANES];

  always_ff @(posedge engine_clock) begin
    if (!reset_n || pass_start) begin
      evaluated_valid <= 1'b0;
    end else if (advance) begin
      evaluated_valid <= fire;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (fire) begin
      evaluated_first   <= beat == '0;
      evaluated_last    <= beat == BEAT_BITS'(BEATS - 1);
      evaluated_message <= beat < BEAT_BITS'(MIXED_BEAT);
      evaluated_mixed   <= MIXED_LANES != 0 && beat == BEAT_BITS'(MIXED_BEAT);
      evaluated_beat    <= beat;
      evaluated_roots   <= roots & {LANES{!(kind == 2'(KIND_LEVEL2) && suppress)}};
      evaluated_listed  <= listed;
      for (int lane = 0; lane < LANES; lane++) begin
        evaluated_records[lane] <= beat_records[lane];
      end
    end
  end

  // Re-slice the records
  logic             taken;
  logic [LANES-1:0] level1_flips;
  logic [3:0]       labels2 [LANES];
  logic [3:0]       labels3 [LANES];
  logic [LANES-1:0] level2_bits;

  assign taken        = evaluated_valid && advance;
  assign level1_flips = (kind == 2'(KIND_LEVEL1)) ? evaluated_roots : evaluated_listed;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      labels2[lane]     = stage2(evaluated_records[lane], level1_flips[lane]);
      labels3[lane]     = stage3(evaluated_records[lane], labels2[lane], evaluated_roots[lane]);
      level2_bits[lane] = labels2[lane][1];
    end
  end

  // Count roots and keep the level-1 list
  always_ff @(posedge engine_clock) begin
    if (pass_start) begin
      pass_roots <= '0;
      if (pass_kind == 2'(KIND_LEVEL1)) begin
        list_count <= '0;
      end
    end else if (taken) begin
      pass_roots <= pass_roots + 4'(count_ones(evaluated_roots));
      if (kind == 2'(KIND_LEVEL1) && evaluated_roots != '0 && list_count < 4'(CORRECTION)) begin
        list_count                        <= list_count + 4'd1;
        list_beat[list_count[2:0]]        <= evaluated_beat;
        list_mask[list_count[2:0]]        <= evaluated_roots;
      end
    end
  end

  // Accumulate the level-2 syndromes by Horner's rule over the beats
  for (genvar index = 0; index < CORRECTION; index++) begin : g_syndrome
    localparam int POWER = 2 * index + 1;

    element_t shifted;
    element_t parts [LANES];
    element_t accumulated;

    gf_constant_multiplier #(
      .POWER (LANES * POWER)
    ) u_shift (
      .value   (level2_syndromes[index]),
      .product (shifted)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_part
      gf_constant_multiplier #(
        .POWER ((LANES - 1 - lane) * POWER)
      ) u_part (
        .value   ({{FIELD_BITS-1{1'b0}}, level2_bits[lane]}),
        .product (parts[lane])
      );
    end

    always_comb begin
      accumulated = shifted;
      for (int lane = 0; lane < LANES; lane++) begin
        accumulated = accumulated ^ parts[lane];
      end
    end

    always_ff @(posedge engine_clock) begin
      if (pass_start && pass_kind == 2'(KIND_LEVEL1)) begin
        level2_syndromes[index] <= '0;
      end else if (taken && kind == 2'(KIND_LEVEL1)) begin
        level2_syndromes[index] <= accumulated;
      end
    end
  end

  // Arrange the payload bits in stream order
  logic [4*LANES-1:0] message_bits;
  logic [4*LANES-1:0] parity_bits;
  logic [4*LANES-1:0] mixed_bits;

  always_comb begin
    message_bits = '0;
    parity_bits  = '0;
    mixed_bits   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      message_bits[4*lane +: 4] = labels3[lane];
      parity_bits[2*lane +: 2]  = labels3[lane][3:2];
      if (lane < MIXED_LANES) begin
        mixed_bits[4*lane +: 4] = labels3[lane];
      end else begin
        mixed_bits[2*(lane + MIXED_LANES) +: 2] = labels3[lane][3:2];
      end
    end
  end

  // Payload register
  logic payload_last;

  always_ff @(posedge engine_clock) begin
    if (!reset_n || pass_start) begin
      payload_valid <= 1'b0;
    end else if (advance) begin
      payload_valid <= evaluated_valid && kind == 2'(KIND_LEVEL2);
    end
  end

  always_ff @(posedge engine_clock) begin
    if (taken) begin
      payload_frame_start <= evaluated_first;
      payload_last        <= evaluated_last;
      if (evaluated_message) begin
        payload_bits  <= message_bits;
        payload_count <= COUNT_BITS'(4 * LANES);
      end else if (evaluated_mixed) begin
        payload_bits  <= mixed_bits;
        payload_count <= COUNT_BITS'(2 * LANES + 2 * MIXED_LANES);
      end else begin
        payload_bits  <= parity_bits;
        payload_count <= COUNT_BITS'(2 * LANES);
      end
    end
  end

  // Finish the pass on its last beat, or for the level-2 pass when that beat has been taken
  assign finishing = (taken && evaluated_last && kind != 2'(KIND_LEVEL2))
                     || (payload_valid && payload_ready && payload_last);

endmodule
