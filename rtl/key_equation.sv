// Key equation solver

module key_equation
  import pcs_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  test_enable,
  input  logic                                  start,
  input  logic [CORRECTION-1:0][FIELD_BITS-1:0] syndromes,
  output logic                                  done,
  output logic [CORRECTION:0][FIELD_BITS-1:0]   locator,
  output logic [3:0]                            degree
);

  // The discrepancy array is the reformulated inversionless Berlekamp-Massey array with both steps of
  // every binary iteration merged, so it shifts by two cells and keeps only the even cells that later
  // discrepancies read. The locator cells are kept apart from it and do not shift, which leaves no
  // overlap with the higher syndrome products and needs no cells for the evaluator.

  typedef logic [FIELD_BITS-1:0] element_t;

  function automatic element_t times_alpha(element_t value);
    return {value[FIELD_BITS-2:0], 1'b0} ^ (value[FIELD_BITS-1] ? 11'h005 : 11'h000);
  endfunction

  // Square an element, a linear map over GF(2)
  function automatic element_t square(element_t value);
    element_t column;
    element_t result;
    column = 11'd1;
    result = '0;
    for (int i = 0; i < FIELD_BITS; i++) begin
      result = result ^ (column & {FIELD_BITS{value[i]}});
      column = times_alpha(times_alpha(column));
    end
    return result;
  endfunction

  // Derive S2 to S14 from the odd syndromes
  element_t even_syndromes [CORRECTION-1];

  assign even_syndromes[0] = square(syndromes[0]);
  assign even_syndromes[1] = square(square(syndromes[0]));
  assign even_syndromes[2] = square(syndromes[1]);
  assign even_syndromes[3] = square(square(square(syndromes[0])));
  assign even_syndromes[4] = square(syndromes[2]);
  assign even_syndromes[5] = square(square(syndromes[1]));
  assign even_syndromes[6] = square(syndromes[3]);

  // Iteration state
  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    FINISH
  } state_t;

  state_t     state;
  logic [2:0] iteration;
  logic [3:0] length;
  element_t   scale;
  element_t   discrepancy_terms [CORRECTION];
  element_t   saved_terms [CORRECTION-1];
  element_t   locator_terms [CORRECTION+1];
  element_t   correction_terms [2:CORRECTION];
  logic       correction_unit;

  // Decide on a length change. The decision reads a copy of the discrepancy, because the
  // register itself drives fourteen multipliers and would be slow to settle.
  element_t discrepancy;
  element_t discrepancy_copy;
  logic     update;

  assign discrepancy = discrepancy_terms[0];
  assign update = (discrepancy_copy != '0) && (length <= {1'b0, iteration});

  // Discrepancy cells
  element_t discrepancy_next [CORRECTION-1];

  for (genvar term = 0; term < CORRECTION - 1; term++) begin : g_discrepancy
    element_t scaled;
    element_t corrected;

    gf_multiplier u_scale (
      .left    (scale),
      .right   (discrepancy_terms[term + 1]),
      .product (scaled)
    );

    gf_multiplier u_correct (
      .left    (discrepancy),
      .right   (saved_terms[term]),
      .product (corrected)
    );

    assign discrepancy_next[term] = scaled ^ corrected;
  end

  // Locator cells
  element_t locator_next [CORRECTION+1];
  element_t locator_scaled [CORRECTION+1];

  for (genvar term = 0; term <= CORRECTION; term++) begin : g_locator_scale
    gf_multiplier u_scale (
      .left    (scale),
      .right   (locator_terms[term]),
      .product (locator_scaled[term])
    );
  end

  for (genvar term = 2; term <= CORRECTION; term++) begin : g_locator_correct
    element_t corrected;

    gf_multiplier u_correct (
      .left    (discrepancy),
      .right   (correction_terms[term]),
      .product (corrected)
    );

    assign locator_next[term] = locator_scaled[term] ^ corrected;
  end

  // Correction polynomial starts as x, so term 1 adds the discrepancy only in the first iteration
  assign locator_next[0] = locator_scaled[0];
  assign locator_next[1] = locator_scaled[1] ^ (discrepancy & {FIELD_BITS{correction_unit}});

  // Pick the highest non-zero locator term
  logic [3:0] highest;

  always_comb begin
    highest = '0;
    for (int term = 1; term <= CORRECTION; term++) begin
      if (locator_terms[term] != '0) begin
        highest = 4'(term);
      end
    end
  end

  // A length above t leaves a locator that the cells cannot hold, so it is replaced by a constant
  // without roots and the length is reported as the degree.
  logic overflow;

  assign overflow = length > 4'(CORRECTION);

  // Sequence
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ITERATE;
          end
        end
        ITERATE: begin
          if (start) begin
            state <= ITERATE;
          end else if (iteration == 3'(CORRECTION - 1)) begin
            state <= FINISH;
          end
        end
        default: begin
          if (start) begin
            state <= ITERATE;
          end else begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // Clock the cells only while solving
  logic cells_enable;
  logic cells_clock;

  assign cells_enable = start || state != IDLE;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (cells_enable),
    .test_enable (test_enable),
    .gated_clock (cells_clock)
  );

  // Cells
  always_ff @(posedge cells_clock) begin
    if (start) begin
      iteration       <= '0;
      length          <= '0;
      scale           <= 11'd1;
      correction_unit <= 1'b1;
      discrepancy_copy <= syndromes[0];
      for (int term = 0; term < CORRECTION; term++) begin
        discrepancy_terms[term] <= syndromes[term];
      end
      for (int term = 0; term < CORRECTION - 1; term++) begin
        saved_terms[term] <= even_syndromes[term];
      end
      for (int term = 0; term <= CORRECTION; term++) begin
        locator_terms[term] <= (term == 0) ? 11'd1 : 11'd0;
      end
      for (int term = 2; term <= CORRECTION; term++) begin
        correction_terms[term] <= '0;
      end
    end else if (state == ITERATE) begin
      iteration       <= iteration + 3'd1;
      correction_unit <= 1'b0;
      discrepancy_copy <= discrepancy_next[0];
      if (update) begin
        scale  <= discrepancy;
        length <= {iteration, 1'b1} - length;
      end
      for (int term = 0; term < CORRECTION - 1; term++) begin
        discrepancy_terms[term] <= discrepancy_next[term];
        if (update) begin
          saved_terms[term] <= discrepancy_terms[term + 1];
        end
      end
      for (int term = 0; term <= CORRECTION; term++) begin
        locator_terms[term] <= locator_next[term];
      end
      correction_terms[2] <= update ? locator_terms[0] : 11'd0;
      correction_terms[3] <= update ? locator_terms[1] : {10'd0, correction_unit};
      for (int term = 4; term <= CORRECTION; term++) begin
        correction_terms[term] <= update ? locator_terms[term - 2] : correction_terms[term - 2];
      end
    end else if (state == FINISH) begin
      degree <= overflow ? length : highest;
      if (overflow) begin
        for (int term = 0; term <= CORRECTION; term++) begin
          locator_terms[term] <= (term == 0) ? 11'd1 : 11'd0;
        end
      end
    end
  end

  always_comb begin
    for (int term = 0; term <= CORRECTION; term++) begin
      locator[term] = locator_terms[term];
    end
  end

endmodule
