// Level-1 syndrome banks

module syndrome_unit
  import pcs_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  test_enable,
  input  logic                                  row_valid,
  input  logic [2:0]                            row_bank,
  input  logic                                  row_clear,
  input  logic [RECORDS_PER_ROW-1:0]            row_bits,
  input  logic                                  row_close,
  input  logic                                  close_gap,
  input  logic [6:0]                            close_ring_start,
  output logic                                  job_valid,
  output logic [2:0]                            job_bank,
  output logic                                  job_gap,
  output logic [6:0]                            job_ring_start,
  input  logic [2:0]                            syndrome_select,
  output logic [CORRECTION-1:0][FIELD_BITS-1:0] syndromes
);

  localparam int BANKS = 2 * TAPS;

  typedef logic [FIELD_BITS-1:0] element_t;
  typedef logic [CORRECTION-1:0][FIELD_BITS-1:0][FIELD_BITS-1:0] step_table_t;
  typedef logic [CORRECTION-1:0][RECORDS_PER_ROW-1:0][FIELD_BITS-1:0] row_table_t;

  // Powers of alpha, p(x) = x^11 + x^2 + 1
  function automatic element_t alpha_power(input int exponent);
    element_t value;
    value = element_t'(1);
    for (int n = 0; n < exponent; n++) begin
      value = {value[FIELD_BITS-2:0], 1'b0} ^ (value[FIELD_BITS-1] ? element_t'(5) : element_t'(0));
    end
    return value;
  endfunction

  // Column j of the multiply by alpha^(8i) is alpha^(8i + j)
  function automatic step_table_t make_step_table();
    step_table_t table_value;
    for (int k = 0; k < CORRECTION; k++) begin
      for (int j = 0; j < FIELD_BITS; j++) begin
        table_value[k][j] = alpha_power(RECORDS_PER_ROW * (2 * k + 1) + j);
      end
    end
    return table_value;
  endfunction

  // Record r of a row is position 7 - r from the row end, so it weighs alpha^(i (7 - r))
  function automatic row_table_t make_row_table();
    row_table_t table_value;
    for (int k = 0; k < CORRECTION; k++) begin
      for (int r = 0; r < RECORDS_PER_ROW; r++) begin
        table_value[k][r] = alpha_power((2 * k + 1) * (RECORDS_PER_ROW - 1 - r));
      end
    end
    return table_value;
  endfunction

  localparam step_table_t STEP_TABLE = make_step_table();
  localparam row_table_t ROW_TABLE = make_row_table();

  // Register the row
  logic [BANKS-1:0]           input_write;
  logic [BANKS-1:0]           input_read;
  logic [2:0]                 input_bank;
  logic [RECORDS_PER_ROW-1:0] input_bits;
  logic                       input_close;
  logic                       input_gap;
  logic [6:0]                 input_ring_start;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_write <= '0;
      input_close <= 1'b0;
    end else begin
      input_write <= row_valid ? (BANKS'(1) << row_bank) : '0;
      input_close <= row_valid && row_close;
    end
  end

  // A cleared bank reads as zero
  always_ff @(posedge clock) begin
    input_read       <= (row_valid && !row_clear) ? (BANKS'(1) << row_bank) : '0;
    input_bank       <= row_bank;
    input_bits       <= row_bits;
    input_gap        <= close_gap;
    input_ring_start <= close_ring_start;
  end

  // Accumulate in one cycle, so that rows of a bank may follow back to back
  logic [BANKS-1:0][CORRECTION-1:0][FIELD_BITS-1:0] bank;
  logic [CORRECTION-1:0][FIELD_BITS-1:0]            current;
  logic [CORRECTION-1:0][FIELD_BITS-1:0]            updated;

  always_comb begin
    current = '0;
    for (int b = 0; b < BANKS; b++) begin
      current = current | (bank[b] & {(CORRECTION * FIELD_BITS){input_read[b]}});
    end
  end

  always_comb begin
    for (int k = 0; k < CORRECTION; k++) begin
      updated[k] = '0;
      for (int j = 0; j < FIELD_BITS; j++) begin
        updated[k] = updated[k] ^ (STEP_TABLE[k][j] & {FIELD_BITS{current[k][j]}});
      end
      for (int r = 0; r < RECORDS_PER_ROW; r++) begin
        updated[k] = updated[k] ^ (ROW_TABLE[k][r] & {FIELD_BITS{input_bits[r]}});
      end
    end
  end

  // Clock the two banks of a tap only for its rows
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_bank
    logic                                        gated_clock;
    logic [1:0][CORRECTION-1:0][FIELD_BITS-1:0] tap_bank;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (|input_write[2 * tap +: 2]),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      for (int b = 0; b < 2; b++) begin
        if (input_write[2 * tap + b]) begin
          tap_bank[b] <= updated;
        end
      end
    end

    assign bank[2 * tap +: 2] = tap_bank;
  end

  // Hand the closed bank to the job queue
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= input_close;
    end
  end

  always_ff @(posedge clock) begin
    if (input_close) begin
      job_bank       <= input_bank;
      job_gap        <= input_gap;
      job_ring_start <= input_ring_start;
    end
  end

  // Select a bank for the key equation
  always_ff @(posedge clock) begin
    syndromes <= bank[syndrome_select];
  end

endmodule
