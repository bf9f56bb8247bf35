// Register file

module register_file
  import pcs_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset_n,
  input  logic                                 test_enable,
  input  logic                                 half_in_reset,

  // Host requests
  input  logic                                 request_valid,
  input  logic                                 request_write,
  input  logic [11:0]                          request_address,
  input  logic [31:0]                          request_write_data,
  output logic                                 response_valid,
  output logic [31:0]                          response_read_data,

  // Tap status and configuration
  input  logic [TAPS-1:0]                      tap_locked,
  input  logic [TAPS-1:0]                      tap_in_reset,
  input  logic                                 decoder_busy,
  output logic [TAPS-1:0]                      config_request,
  output logic [TAPS-1:0][CONFIG_BITS-1:0]     config_value,
  input  logic [TAPS-1:0]                      config_acknowledge,

  // Counters
  output logic [TAPS-1:0]                      counter_clear,
  output logic [4:0]                           counter_read_address,
  input  logic [31:0]                          counter_read_data,

  // Triggers
  output logic [1:0]                           trigger_arm,
  output logic [1:0][TAPS-1:0]                 trigger_taps,
  output logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_pattern,
  output logic [1:0][BLOCK_BITS+FLAG_BITS-1:0] trigger_mask,
  input  logic [1:0]                           trigger_fired,

  // Capture ring
  output logic                                 capture_start,
  output logic [7:0]                           capture_post_depth,
  output logic                                 capture_source,
  output logic                                 capture_filter,
  input  logic                                 capture_running,
  input  logic                                 capture_triggered,
  input  logic                                 capture_wrapped,
  input  logic [7:0]                           capture_trigger_index,
  input  logic [7:0]                           capture_write_pointer,
  output logic                                 capture_read_valid,
  output logic [9:0]                           capture_read_address,
  input  logic                                 capture_read_done,
  input  logic [31:0]                          capture_read_data
);

  // Register map
  localparam logic [11:0] ADDRESS_ID              = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL         = 12'h001;
  localparam logic [11:0] ADDRESS_LOCK_COUNTS     = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS          = 12'h003;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR   = 12'h004;
  localparam logic [11:0] ADDRESS_TRIGGER         = 12'h010;
  localparam logic [11:0] ADDRESS_CAPTURE_CONTROL = 12'h020;
  localparam logic [11:0] ADDRESS_CAPTURE_STATUS  = 12'h021;
  localparam logic [31:0] IDENTIFIER              = 32'h5043_5301;

  // Trigger register offsets
  localparam logic [2:0] TRIGGER_CONTROL  = 3'd0;
  localparam logic [2:0] TRIGGER_PATTERN0 = 3'd1;
  localparam logic [2:0] TRIGGER_PATTERN1 = 3'd2;
  localparam logic [2:0] TRIGGER_PATTERN2 = 3'd3;
  localparam logic [2:0] TRIGGER_MASK0    = 3'd4;
  localparam logic [2:0] TRIGGER_MASK1    = 3'd5;
  localparam logic [2:0] TRIGGER_MASK2    = 3'd6;

  localparam int TRIGGER_BITS = BLOCK_BITS + FLAG_BITS;

  // Access stage
  logic                    access_valid;
  logic                    access_write;
  logic [11:0]             access_address;
  logic [31:0]             access_data;
  logic                    access_abort;
  logic                    abort_now;
  logic                    access_counter;
  logic                    access_capture;
  logic                    access_local_write;
  logic [1:0]              access_trigger;
  logic                    trigger_select;
  logic                    selected_arm;
  logic                    selected_fired;
  logic [TAPS-1:0]         selected_taps;
  logic [TRIGGER_BITS-1:0] selected_pattern;
  logic [TRIGGER_BITS-1:0] selected_mask;

  // Read stages
  logic [31:0]             local_read_data;
  logic [31:0]             read_data;
  logic                    read_finish;
  logic                    read_counter;
  logic                    capture_wanted;
  logic                    capture_waiting;
  logic                    capture_outstanding;

  // Registers
  logic [TAPS-1:0]         tap_enable;
  logic [3:0]              lock_count;
  logic [3:0]              unlock_count;
  logic [1:0]              trigger_fired_hold;
  logic                    capture_run;
  logic [TAPS-1:0]         config_pending;
  logic [TAPS-1:0]         config_acknowledge_sync;
  logic [TAPS-1:0]         config_loaded;
  logic                    config_write;

  // Take the request
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (request_valid) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_write_data;
    end
  end

  // Track a half reset during the access.
  // A response is given only to a request taken and completed while the half domain was out of reset.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      access_abort <= 1'b0;
    end else if (request_valid) begin
      access_abort <= half_in_reset;
    end else if (half_in_reset) begin
      access_abort <= 1'b1;
    end
  end

  assign abort_now = access_abort || half_in_reset;

  // Decode the address ranges
  assign access_counter     = access_address[11:5] == 7'b0001_000;
  assign access_capture     = access_address[11:10] == 2'b10;
  assign access_local_write = access_valid && access_write;

  for (genvar trigger = 0; trigger < 2; trigger++) begin : g_trigger_decode
    assign access_trigger[trigger] = access_address[11:3] == 9'(ADDRESS_TRIGGER[11:3] + trigger);
  end

  assign trigger_select       = access_address[3];
  assign counter_read_address = access_address[4:0];

  // Clock the settings only for writes and reset
  logic settings_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (access_local_write || !reset_n),
    .test_enable (test_enable),
    .gated_clock (settings_clock)
  );

  // Write the tap configuration
  assign config_write = access_local_write
                        && (access_address == ADDRESS_CONTROL || access_address == ADDRESS_LOCK_COUNTS);

  always_ff @(posedge settings_clock) begin
    if (!reset_n) begin
      tap_enable   <= '1;
      lock_count   <= 4'd4;
      unlock_count <= 4'd4;
    end else if (access_local_write) begin
      if (access_address == ADDRESS_CONTROL) begin
        tap_enable <= access_data[TAPS-1:0];
      end
      if (access_address == ADDRESS_LOCK_COUNTS) begin
        lock_count   <= access_data[3:0];
        unlock_count <= access_data[7:4];
      end
    end
  end

  // Pulse the counter clears
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      counter_clear <= '0;
    end else if (access_local_write && access_address == ADDRESS_COUNTER_CLEAR) begin
      counter_clear <= access_data[TAPS-1:0];
    end else begin
      counter_clear <= '0;
    end
  end

  // Write the triggers.
  // A pattern or mask write disarms its trigger so that a half-written pattern never fires.
  for (genvar trigger = 0; trigger < 2; trigger++) begin : g_trigger
    logic write_trigger;

    assign write_trigger = access_local_write && access_trigger[trigger];

    always_ff @(posedge settings_clock) begin
      if (!reset_n) begin
        trigger_arm[trigger]     <= 1'b0;
        trigger_taps[trigger]    <= '1;
        trigger_pattern[trigger] <= '0;
        trigger_mask[trigger]    <= '0;
      end else if (write_trigger) begin
        case (access_address[2:0])
          TRIGGER_CONTROL: begin
            trigger_arm[trigger]  <= access_data[0];
            trigger_taps[trigger] <= access_data[7:4];
          end
          TRIGGER_PATTERN0: begin
            trigger_arm[trigger]           <= 1'b0;
            trigger_pattern[trigger][31:0] <= access_data;
          end
          TRIGGER_PATTERN1: begin
            trigger_arm[trigger]            <= 1'b0;
            trigger_pattern[trigger][63:32] <= access_data;
          end
          TRIGGER_PATTERN2: begin
            trigger_arm[trigger]                        <= 1'b0;
            trigger_pattern[trigger][TRIGGER_BITS-1:64] <= access_data[TRIGGER_BITS-65:0];
          end
          TRIGGER_MASK0: begin
            trigger_arm[trigger]        <= 1'b0;
            trigger_mask[trigger][31:0] <= access_data;
          end
          TRIGGER_MASK1: begin
            trigger_arm[trigger]         <= 1'b0;
            trigger_mask[trigger][63:32] <= access_data;
          end
          TRIGGER_MASK2: begin
            trigger_arm[trigger]                     <= 1'b0;
            trigger_mask[trigger][TRIGGER_BITS-1:64] <= access_data[TRIGGER_BITS-65:0];
          end
          default: begin
          end
        endcase
      end
    end

    // Hold the fired bit until the arm bit is written with 1
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        trigger_fired_hold[trigger] <= 1'b0;
      end else if (trigger_fired[trigger]) begin
        trigger_fired_hold[trigger] <= 1'b1;
      end else if (write_trigger && access_address[2:0] == TRIGGER_CONTROL && access_data[0]) begin
        trigger_fired_hold[trigger] <= 1'b0;
      end
    end
  end

  // Write the capture control
  always_ff @(posedge settings_clock) begin
    if (!reset_n) begin
      capture_run        <= 1'b0;
      capture_source     <= 1'b0;
      capture_filter     <= 1'b0;
      capture_post_depth <= 8'h80;
    end else begin
      if (access_local_write && access_address == ADDRESS_CAPTURE_CONTROL) begin
        capture_run        <= access_data[0];
        capture_source     <= access_data[1];
        capture_filter     <= access_data[2];
        capture_post_depth <= access_data[15:8];
      end
    end
  end

  // Pulse the capture start on the free clock, because it falls without a write
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_start <= 1'b0;
    end else begin
      capture_start <= 1'b0;
      if (access_local_write && access_address == ADDRESS_CAPTURE_CONTROL) begin
        capture_start <= access_data[0];
      end
    end
  end

  // Load the tap configuration copies.
  // The value stays unchanged from the rise of the request until the synchronized acknowledge has fallen,
  // also across a core reset, which only marks the tap pending so that the reset value follows. A
  // configuration write in the cycle of a load keeps the tap pending, so the newer value follows.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_config
    sync_cell u_sync_config_acknowledge (
      .clock    (clock),
      .data_in  (config_acknowledge[tap]),
      .data_out (config_acknowledge_sync[tap])
    );

    logic load;

    assign load = reset_n && config_pending[tap] && !config_request[tap] && !config_acknowledge_sync[tap];

    // A tap reset clears the receiver's copy, so the request can fall at once
    always_ff @(posedge clock) begin
      if (tap_in_reset[tap]) begin
        config_pending[tap] <= 1'b1;
        config_request[tap] <= 1'b0;
      end else begin
        if (config_request[tap] && config_acknowledge_sync[tap]) begin
          config_request[tap] <= 1'b0;
        end else if (load) begin
          config_request[tap] <= 1'b1;
        end
        config_pending[tap] <= !reset_n || config_write || (config_pending[tap] && !load);
      end
    end

    always_ff @(posedge clock) begin
      if (load && !tap_in_reset[tap]) begin
        config_value[tap] <= {unlock_count, lock_count, tap_enable[tap]};
      end
    end

    assign config_loaded[tap] = !config_pending[tap] && !config_request[tap] && !config_acknowledge_sync[tap];
  end

  // Select the trigger
  assign selected_arm     = trigger_select ? trigger_arm[1] : trigger_arm[0];
  assign selected_fired   = trigger_select ? trigger_fired_hold[1] : trigger_fired_hold[0];
  assign selected_taps    = trigger_select ? trigger_taps[1] : trigger_taps[0];
  assign selected_pattern = trigger_select ? trigger_pattern[1] : trigger_pattern[0];
  assign selected_mask    = trigger_select ? trigger_mask[1] : trigger_mask[0];

  // Select the local register
  always_comb begin
    local_read_data = '0;
    if (access_trigger[0] || access_trigger[1]) begin
      case (access_address[2:0])
        TRIGGER_CONTROL:  local_read_data = {23'd0, selected_fired, selected_taps, 3'd0, selected_arm};
        TRIGGER_PATTERN0: local_read_data = selected_pattern[31:0];
        TRIGGER_PATTERN1: local_read_data = selected_pattern[63:32];
        TRIGGER_PATTERN2: local_read_data = 32'(selected_pattern[TRIGGER_BITS-1:64]);
        TRIGGER_MASK0:    local_read_data = selected_mask[31:0];
        TRIGGER_MASK1:    local_read_data = selected_mask[63:32];
        TRIGGER_MASK2:    local_read_data = 32'(selected_mask[TRIGGER_BITS-1:64]);
        default:          local_read_data = '0;
      endcase
    end else begin
      case (access_address)
        ADDRESS_ID:              local_read_data = IDENTIFIER;
        ADDRESS_CONTROL:         local_read_data = 32'(tap_enable);
        ADDRESS_LOCK_COUNTS:     local_read_data = {24'd0, unlock_count, lock_count};
        ADDRESS_STATUS:          local_read_data = {15'd0, decoder_busy, 4'd0, config_loaded, tap_in_reset, tap_locked};
        ADDRESS_CAPTURE_CONTROL: local_read_data = {16'd0, capture_post_depth, 5'd0, capture_filter, capture_source,
                                                    capture_run};
        ADDRESS_CAPTURE_STATUS:  local_read_data = {8'd0, capture_write_pointer, capture_trigger_index, 5'd0,
                                                    capture_wrapped, capture_triggered, capture_running};
        default:                 local_read_data = '0;
      endcase
    end
  end

  // Register the first read stage.
  // Counter data arrives one cycle after counter_read_address, together with this stage.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_finish <= 1'b0;
    end else begin
      read_finish <= access_valid && (access_write || !access_capture);
    end
  end

  always_ff @(posedge clock) begin
    read_data    <= access_write ? '0 : local_read_data;
    read_counter <= !access_write && access_counter;
  end

  // Read the capture ring.
  // A request that follows a dropped one may find that request's capture read still in flight. It waits for that
  // read to finish and discards its data.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_wanted      <= 1'b0;
      capture_waiting     <= 1'b0;
      capture_outstanding <= 1'b0;
      capture_read_valid  <= 1'b0;
    end else begin
      capture_read_valid <= 1'b0;
      if (capture_read_done) begin
        capture_outstanding <= 1'b0;
        capture_waiting     <= 1'b0;
      end
      if (request_valid) begin
        capture_wanted  <= 1'b0;
        capture_waiting <= 1'b0;
      end else if (access_valid && !access_write && access_capture) begin
        capture_wanted <= 1'b1;
      end else if (capture_wanted && !capture_outstanding) begin
        capture_wanted      <= 1'b0;
        capture_waiting     <= 1'b1;
        capture_outstanding <= 1'b1;
        capture_read_valid  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (capture_wanted && !capture_outstanding) begin
      capture_read_address <= access_address[9:0];
    end
  end

  // Return the response
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= !abort_now && (read_finish || (capture_read_done && capture_waiting));
    end
  end

  always_ff @(posedge clock) begin
    if (capture_read_done && capture_waiting) begin
      response_read_data <= capture_read_data;
    end else if (read_finish) begin
      response_read_data <= read_counter ? counter_read_data : read_data;
    end
  end

endmodule
