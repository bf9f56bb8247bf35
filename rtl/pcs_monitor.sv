// PCS monitor top level

module pcs_monitor
  import pcs_pkg::*;
#(
  parameter int LANES = 16
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_half,
  input  logic        core_rst_n,
  input  logic        half_rst_n,

  // Tap 0
  input  logic        rx_clk0,
  input  logic        tap0_rst_n,
  input  logic        tap0_valid,
  input  logic [7:0]  tap0_sym0,
  input  logic [7:0]  tap0_sym1,

  // Tap 1
  input  logic        rx_clk1,
  input  logic        tap1_rst_n,
  input  logic        tap1_valid,
  input  logic [7:0]  tap1_sym0,
  input  logic [7:0]  tap1_sym1,

  // Tap 2
  input  logic        rx_clk2,
  input  logic        tap2_rst_n,
  input  logic        tap2_valid,
  input  logic [7:0]  tap2_sym0,
  input  logic [7:0]  tap2_sym1,

  // Tap 3
  input  logic        rx_clk3,
  input  logic        tap3_rst_n,
  input  logic        tap3_valid,
  input  logic [7:0]  tap3_sym0,
  input  logic [7:0]  tap3_sym1,

  // Block output
  output logic        out_valid,
  output logic [64:0] out_block,
  output logic [1:0]  out_tap,
  output logic [3:0]  out_flags,
  input  logic        out_ready,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Triggers
  output logic [1:0]  trig_out,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Gather tap ports
  logic [TAPS-1:0]       rx_clock;
  logic [TAPS-1:0]       tap_reset_in_n;
  logic [TAPS-1:0]       tap_symbol_valid;
  logic [TAPS-1:0][7:0]  tap_symbol0;
  logic [TAPS-1:0][7:0]  tap_symbol1;

  assign rx_clock         = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign tap_reset_in_n   = {tap3_rst_n, tap2_rst_n, tap1_rst_n, tap0_rst_n};
  assign tap_symbol_valid = {tap3_valid, tap2_valid, tap1_valid, tap0_valid};
  assign tap_symbol0      = {tap3_sym0, tap2_sym0, tap1_sym0, tap0_sym0};
  assign tap_symbol1      = {tap3_sym1, tap2_sym1, tap1_sym1, tap0_sym1};

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Domain resets
  logic                  core_reset_n;
  logic                  half_reset_n;
  logic [TAPS-1:0]       tap_reset_n;

  reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_half_reset (
    .clock       (clk_half),
    .reset_in_n  (half_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (half_reset_n)
  );

  // Tap receivers and their buffers
  logic [TAPS-1:0]                  config_request;
  logic [TAPS-1:0][CONFIG_BITS-1:0] config_value;
  logic [TAPS-1:0]                  config_acknowledge;
  logic [TAPS-1:0][3:0]             written_blocks_gray;
  logic [TAPS-1:0][3:0]             read_blocks_gray;
  logic [TAPS-1:0][3:0]             lost_frames_gray;
  logic [TAPS-1:0][1:0]             truncated_frames_gray;
  logic [TAPS-1:0]                  tap_locked;
  logic [TAPS-1:0]                  buffer_read_enable;
  logic [5:0]                       buffer_read_address;
  logic [TAPS-1:0][63:0]            buffer_read_data;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    reset_sync u_reset (
      .clock       (rx_clock[tap]),
      .reset_in_n  (tap_reset_in_n[tap]),
      .test_mode   (test_mode),
      .reset_out_n (tap_reset_n[tap])
    );

    tap_receiver u_receiver (
      .clock                 (rx_clock[tap]),
      .reset_n               (tap_reset_n[tap]),
      .symbol_valid          (tap_symbol_valid[tap]),
      .symbol0               (tap_symbol0[tap]),
      .symbol1               (tap_symbol1[tap]),
      .config_request        (config_request[tap]),
      .config_value          (config_value[tap]),
      .config_acknowledge    (config_acknowledge[tap]),
      .buffer_write_enable   (write_enable),
      .buffer_write_address  (write_address),
      .buffer_write_data     (write_data),
      .buffer_write_mask     (write_mask),
      .written_blocks_gray   (written_blocks_gray[tap]),
      .read_blocks_gray      (read_blocks_gray[tap]),
      .lost_frames_gray      (lost_frames_gray[tap]),
      .truncated_frames_gray (truncated_frames_gray[tap]),
      .locked                (tap_locked[tap])
    );

    tap_buffer u_tap_buffer (
      .test_enable   (scan_en),
      .write_clock   (rx_clock[tap]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask),
      .read_clock    (clk_core),
      .read_enable   (buffer_read_enable[tap]),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[tap])
    );
  end

  // Arrival path
  logic [TAPS-1:0]         tap_locked_core;
  logic [TAPS-1:0]         tap_in_reset_core;
  logic                    row_valid;
  logic [2:0]              row_bank;
  logic                    row_clear;
  logic [RECORDS_PER_ROW-1:0] row_bits;
  logic                    row_close;
  logic                    close_gap;
  logic [6:0]              close_ring_start;
  logic                    job_valid;
  logic [2:0]              job_bank;
  logic                    job_gap;
  logic [6:0]              job_ring_start;
  logic [2:0]              syndrome_select;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level1_syndromes;
  logic                    bank_release_valid;
  logic [2:0]              bank_release_index;
  logic                    ring_release_valid;
  logic [1:0]              ring_release_tap;
  logic                    store_read_valid;
  logic [1:0]              store_read_tap;
  logic [6:0]              store_read_address;
  logic [63:0]             store_read_data;
  logic                    pilot_event_valid;
  logic [1:0]              pilot_event_tap;
  logic [5:0]              pilot_event_errors;
  logic [TAPS-1:0]         lost_event_valid;
  logic [TAPS-1:0][4:0]    lost_event_frames;
  logic [1:0][63:0]        store_write_data;
  logic [1:0][7:0]         store_address;
  logic [1:0]              store_enable;
  logic [1:0]              store_write_enable;
  logic [1:0][63:0]        store_ram_read_data;

  tap_reader u_tap_reader (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .written_blocks_gray   (written_blocks_gray),
    .lost_frames_gray      (lost_frames_gray),
    .truncated_frames_gray (truncated_frames_gray),
    .tap_locked            (tap_locked),
    .tap_reset_n           (tap_reset_n),
    .read_blocks_gray      (read_blocks_gray),
    .tap_locked_core       (tap_locked_core),
    .tap_in_reset_core     (tap_in_reset_core),
    .buffer_read_enable    (buffer_read_enable),
    .buffer_read_address   (buffer_read_address),
    .buffer_read_data      (buffer_read_data),
    .row_valid             (row_valid),
    .row_bank              (row_bank),
    .row_clear             (row_clear),
    .row_bits              (row_bits),
    .row_close             (row_close),
    .close_gap             (close_gap),
    .close_ring_start      (close_ring_start),
    .bank_release_valid    (bank_release_valid),
    .bank_release_index    (bank_release_index),
    .ring_release_valid    (ring_release_valid),
    .ring_release_tap      (ring_release_tap),
    .store_read_valid      (store_read_valid),
    .store_read_tap        (store_read_tap),
    .store_read_address    (store_read_address),
    .store_read_data       (store_read_data),
    .store_enable          (store_enable),
    .store_write_enable    (store_write_enable),
    .store_address         (store_address),
    .store_write_data      (store_write_data),
    .store_ram_read_data   (store_ram_read_data),
    .pilot_event_valid     (pilot_event_valid),
    .pilot_event_tap       (pilot_event_tap),
    .pilot_event_errors    (pilot_event_errors),
    .lost_event_valid      (lost_event_valid),
    .lost_event_frames     (lost_event_frames)
  );

  syndrome_unit u_syndrome_unit (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .row_valid        (row_valid),
    .row_bank         (row_bank),
    .row_clear        (row_clear),
    .row_bits         (row_bits),
    .row_close        (row_close),
    .close_gap        (close_gap),
    .close_ring_start (close_ring_start),
    .job_valid        (job_valid),
    .job_bank         (job_bank),
    .job_gap          (job_gap),
    .job_ring_start   (job_ring_start),
    .syndrome_select  (syndrome_select),
    .syndromes        (level1_syndromes)
  );

  for (genvar store = 0; store < 2; store++) begin : g_store
    store_ram u_store (
      .clock        (clk_core),
      .test_enable  (scan_en),
      .enable       (store_enable[store]),
      .write_enable (store_write_enable[store]),
      .address      (store_address[store]),
      .write_data   (store_write_data[store]),
      .read_data    (store_ram_read_data[store])
    );
  end

  // Decoder
  logic                    key_start;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] key_syndromes;
  logic                    key_done;
  logic [CORRECTION:0][FIELD_BITS-1:0]   key_locator;
  logic [3:0]              key_degree;
  logic                    pass_start;
  logic [1:0]              pass_kind;
  logic [1:0]              pass_tap;
  logic [6:0]              pass_ring_start;
  logic [CORRECTION:0][FIELD_BITS-1:0]   pass_locator;
  logic                    pass_suppress;
  logic                    pass_done;
  logic [3:0]              pass_roots;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] level2_syndromes;
  logic                    payload_valid;
  logic                    payload_ready;
  logic [4*LANES-1:0]      payload_bits;
  logic [$clog2(4*LANES+1)-1:0] payload_count;
  logic                    payload_frame_start;
  logic [1:0]              payload_tap;
  logic [FLAG_BITS-1:0]    payload_flags;
  logic                    job_done_valid;
  logic [1:0]              job_done_tap;
  logic [3:0]              job_done_level1_roots;
  logic [3:0]              job_done_level2_roots;
  logic                    job_done_level1_failed;
  logic                    job_done_level2_failed;
  logic                    decoder_busy;

  decoder_control u_decoder_control (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .job_valid             (job_valid),
    .job_bank              (job_bank),
    .job_gap               (job_gap),
    .job_ring_start        (job_ring_start),
    .syndrome_select       (syndrome_select),
    .level1_syndromes      (level1_syndromes),
    .bank_release_valid    (bank_release_valid),
    .bank_release_index    (bank_release_index),
    .ring_release_valid    (ring_release_valid),
    .ring_release_tap      (ring_release_tap),
    .key_start             (key_start),
    .key_syndromes         (key_syndromes),
    .key_done              (key_done),
    .key_locator           (key_locator),
    .key_degree            (key_degree),
    .pass_start            (pass_start),
    .pass_kind             (pass_kind),
    .pass_tap              (pass_tap),
    .pass_ring_start       (pass_ring_start),
    .pass_locator          (pass_locator),
    .pass_suppress         (pass_suppress),
    .pass_done             (pass_done),
    .pass_roots            (pass_roots),
    .level2_syndromes      (level2_syndromes),
    .payload_tap           (payload_tap),
    .payload_flags         (payload_flags),
    .job_done_valid        (job_done_valid),
    .job_done_tap          (job_done_tap),
    .job_done_level1_roots (job_done_level1_roots),
    .job_done_level2_roots (job_done_level2_roots),
    .job_done_level1_failed(job_done_level1_failed),
    .job_done_level2_failed(job_done_level2_failed),
    .busy                  (decoder_busy)
  );

  key_equation u_key_equation (
    .clock       (clk_core),
    .reset_n     (core_reset_n),
    .test_enable (scan_en),
    .start       (key_start),
    .syndromes   (key_syndromes),
    .done        (key_done),
    .locator     (key_locator),
    .degree      (key_degree)
  );

  chien_search #(
    .LANES (LANES)
  ) u_chien_search (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .test_enable         (scan_en),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .pass_tap            (pass_tap),
    .pass_ring_start     (pass_ring_start),
    .pass_locator        (pass_locator),
    .pass_suppress       (pass_suppress),
    .pass_done           (pass_done),
    .pass_roots          (pass_roots),
    .level2_syndromes    (level2_syndromes),
    .store_read_valid    (store_read_valid),
    .store_read_tap      (store_read_tap),
    .store_read_address  (store_read_address),
    .store_read_data     (store_read_data),
    .payload_valid       (payload_valid),
    .payload_ready       (payload_ready),
    .payload_bits        (payload_bits),
    .payload_count       (payload_count),
    .payload_frame_start (payload_frame_start)
  );

  // Output path
  logic                    packed_valid;
  logic                    packed_ready;
  logic [BLOCK_BITS-1:0]   packed_block;
  logic [1:0]              packed_tap;
  logic [FLAG_BITS-1:0]    packed_flags;
  logic                    packed_first;
  logic                    packed_last;
  logic                    half_in_reset_core;

  payload_packer #(
    .LANES (LANES)
  ) u_payload_packer (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .payload_valid   (payload_valid),
    .payload_ready   (payload_ready),
    .payload_bits    (payload_bits),
    .payload_count   (payload_count),
    .payload_frame_start (payload_frame_start),
    .payload_tap     (payload_tap),
    .payload_flags   (payload_flags),
    .block_valid     (packed_valid),
    .block_ready     (packed_ready),
    .block_data      (packed_block),
    .block_tap       (packed_tap),
    .block_flags     (packed_flags),
    .block_first     (packed_first),
    .block_last      (packed_last)
  );

  logic                    clear_valid;
  logic                    clear_ready;
  logic [BLOCK_BITS-1:0]   clear_block;
  logic [1:0]              clear_tap;
  logic [FLAG_BITS-1:0]    clear_flags;
  logic                    clear_last;

  descrambler u_descrambler (
    .clock       (clk_core),
    .reset_n     (core_reset_n),
    .in_valid    (packed_valid),
    .in_ready    (packed_ready),
    .in_block    (packed_block),
    .in_tap      (packed_tap),
    .in_flags    (packed_flags),
    .in_first    (packed_first),
    .in_last     (packed_last),
    .out_valid   (clear_valid),
    .out_ready   (clear_ready),
    .out_block   (clear_block),
    .out_tap     (clear_tap),
    .out_flags   (clear_flags),
    .out_last    (clear_last)
  );

  logic                    decoded_valid;
  logic                    decoded_ready;
  logic [BLOCK_BITS-1:0]   decoded_block;
  logic [1:0]              decoded_tap;
  logic [FLAG_BITS-1:0]    decoded_flags;
  logic                    decoded_last;

  block_decoder u_block_decoder (
    .clock       (clk_core),
    .reset_n     (core_reset_n),
    .in_valid    (clear_valid),
    .in_ready    (clear_ready),
    .in_block    (clear_block),
    .in_tap      (clear_tap),
    .in_flags    (clear_flags),
    .in_last     (clear_last),
    .out_valid   (decoded_valid),
    .out_ready   (decoded_ready),
    .out_block   (decoded_block),
    .out_tap     (decoded_tap),
    .out_flags   (decoded_flags),
    .out_last    (decoded_last)
  );

  // Delivered blocks feed the triggers, the capture ring and the counters
  logic                    delivered;

  assign delivered = decoded_valid & decoded_ready;

  logic [1:0]              trigger_arm;
  logic [1:0][TAPS-1:0]    trigger_taps;
  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_pattern;
  logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_mask;
  logic [1:0]              trigger_fired;

  trigger_unit u_trigger_unit (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .block_valid     (delivered),
    .block_data      (decoded_block),
    .block_tap       (decoded_tap),
    .block_flags     (decoded_flags),
    .arm             (trigger_arm),
    .taps            (trigger_taps),
    .pattern         (trigger_pattern),
    .mask            (trigger_mask),
    .fired           (trigger_fired),
    .trigger_out     (trig_out)
  );

  logic [4:0]              counter_read_address;
  logic [31:0]             counter_read_data;
  logic [TAPS-1:0]         counter_clear;

  tap_counters u_tap_counters (
    .clock                  (clk_core),
    .reset_n                (core_reset_n),
    .test_enable            (scan_en),
    .block_valid            (delivered),
    .block_tap              (decoded_tap),
    .block_flags            (decoded_flags),
    .block_last             (decoded_last),
    .job_done_valid         (job_done_valid),
    .job_done_tap           (job_done_tap),
    .job_done_level1_roots  (job_done_level1_roots),
    .job_done_level2_roots  (job_done_level2_roots),
    .job_done_level1_failed (job_done_level1_failed),
    .job_done_level2_failed (job_done_level2_failed),
    .pilot_event_valid      (pilot_event_valid),
    .pilot_event_tap        (pilot_event_tap),
    .pilot_event_errors     (pilot_event_errors),
    .lost_event_valid       (lost_event_valid),
    .lost_event_frames      (lost_event_frames),
    .clear                  (counter_clear),
    .read_address           (counter_read_address),
    .read_data              (counter_read_data)
  );

  logic                    capture_start;
  logic [7:0]              capture_post_depth;
  logic                    capture_source;
  logic                    capture_filter;
  logic                    capture_running;
  logic                    capture_triggered;
  logic                    capture_wrapped;
  logic [7:0]              capture_trigger_index;
  logic [7:0]              capture_write_pointer;
  logic                    capture_read_valid;
  logic [9:0]              capture_read_address;
  logic                    capture_read_done;
  logic [31:0]             capture_read_data;

  capture_ring u_capture_ring (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .test_enable      (scan_en),
    .block_valid      (delivered),
    .block_data       (decoded_block),
    .block_tap        (decoded_tap),
    .block_flags      (decoded_flags),
    .trigger_fired    (trigger_fired),
    .start            (capture_start),
    .post_depth       (capture_post_depth),
    .source           (capture_source),
    .filter           (capture_filter),
    .running          (capture_running),
    .triggered        (capture_triggered),
    .wrapped          (capture_wrapped),
    .trigger_index    (capture_trigger_index),
    .write_pointer    (capture_write_pointer),
    .read_valid       (capture_read_valid),
    .read_address     (capture_read_address),
    .read_done        (capture_read_done),
    .read_data        (capture_read_data)
  );

  // Register file and host boundary
  logic                    request_valid;
  logic                    request_write;
  logic [11:0]             request_address;
  logic [31:0]             request_write_data;
  logic                    response_valid;
  logic [31:0]             response_read_data;

  register_file u_register_file (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .test_enable           (scan_en),
    .half_in_reset         (half_in_reset_core),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .response_valid        (response_valid),
    .response_read_data    (response_read_data),
    .tap_locked            (tap_locked_core),
    .tap_in_reset          (tap_in_reset_core),
    .decoder_busy          (decoder_busy),
    .config_request        (config_request),
    .config_value          (config_value),
    .config_acknowledge    (config_acknowledge),
    .counter_clear         (counter_clear),
    .counter_read_address  (counter_read_address),
    .counter_read_data     (counter_read_data),
    .trigger_arm           (trigger_arm),
    .trigger_taps          (trigger_taps),
    .trigger_pattern       (trigger_pattern),
    .trigger_mask          (trigger_mask),
    .trigger_fired         (trigger_fired),
    .capture_start         (capture_start),
    .capture_post_depth    (capture_post_depth),
    .capture_source        (capture_source),
    .capture_filter        (capture_filter),
    .capture_running       (capture_running),
    .capture_triggered     (capture_triggered),
    .capture_wrapped       (capture_wrapped),
    .capture_trigger_index (capture_trigger_index),
    .capture_write_pointer (capture_write_pointer),
    .capture_read_valid    (capture_read_valid),
    .capture_read_address  (capture_read_address),
    .capture_read_done     (capture_read_done),
    .capture_read_data     (capture_read_data)
  );

  host_interface u_host_interface (
    .clock_core          (clk_core),
    .clock_half          (clk_half),
    .core_reset_n        (core_reset_n),
    .half_reset_n        (half_reset_n),
    .half_in_reset_core  (half_in_reset_core),
    .block_valid         (decoded_valid),
    .block_ready         (decoded_ready),
    .block_data          (decoded_block),
    .block_tap           (decoded_tap),
    .block_flags         (decoded_flags),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_write_data  (request_write_data),
    .response_valid      (response_valid),
    .response_read_data  (response_read_data),
    .out_valid           (out_valid),
    .out_block           (out_block),
    .out_tap             (out_tap),
    .out_flags           (out_flags),
    .out_ready           (out_ready),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

endmodule
