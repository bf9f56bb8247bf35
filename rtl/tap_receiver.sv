// Tap receiver

module tap_receiver
  import pcs_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   symbol_valid,
  input  logic [7:0]             symbol0,
  input  logic [7:0]             symbol1,
  input  logic                   config_request,
  input  logic [CONFIG_BITS-1:0] config_value,
  output logic                   config_acknowledge,
  output logic                   buffer_write_enable,
  output logic [5:0]             buffer_write_address,
  output logic [63:0]            buffer_write_data,
  output logic [63:0]            buffer_write_mask,
  output logic [3:0]             written_blocks_gray,
  input  logic [3:0]             read_blocks_gray,
  output logic [3:0]             lost_frames_gray,
  output logic [1:0]             truncated_frames_gray,
  output logic                   locked
);

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = 9'b0100_0100_1;
  localparam int FRAME_PAIRS = 608;
  localparam int HEADER_LAST_PAIR = 15;
  localparam int PILOT_FIRST_PAIR = 16;
  localparam int DATA_FIRST_PAIR = 32;

  // Count mismatches, saturating at three
  function automatic logic header_match(input logic [31:0] signs);
    logic [31:0] difference;
    logic [1:0]  count [32];
    logic [2:0]  sum;
    difference = signs ^ HEADER_WORD;
    for (int i = 0; i < 32; i++) begin
      count[i] = {1'b0, difference[i]};
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sum = {1'b0, count[2 * i]} + {1'b0, count[2 * i + 1]};
        count[i] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    return count[0] != 2'd3;
  endfunction

  function automatic logic [4:0] symbol_record(input logic [7:3] symbol);
    return {~symbol[3], ~symbol[7], symbol[6:4]};
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Register the line inputs
  logic       input_valid;
  logic [7:3] input_symbol0;
  logic [7:3] input_symbol1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clock) begin
    input_symbol0 <= symbol0[7:3];
    input_symbol1 <= symbol1[7:3];
  end

  // Configuration copy
  logic                   request_synchronized;
  logic [CONFIG_BITS-1:0] config_copy;
  logic                   enable;
  logic [3:0]             lock_count;
  logic [3:0]             unlock_count;

  sync_cell u_sync_config_request (
    .clock    (clock),
    .data_in  (config_request),
    .data_out (request_synchronized)
  );

  // The core holds config_value steady while the request is up, so it is sampled only then
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_acknowledge <= 1'b0;
      config_copy        <= CONFIG_RESET;
    end else if (request_synchronized && !config_acknowledge) begin
      config_acknowledge <= 1'b1;
      config_copy        <= config_value;
    end else if (!request_synchronized) begin
      config_acknowledge <= 1'b0;
    end
  end

  assign enable       = config_copy[0];
  assign lock_count   = (config_copy[4:1] == 4'd0) ? 4'd1 : config_copy[4:1];
  assign unlock_count = (config_copy[8:5] == 4'd0) ? 4'd1 : config_copy[8:5];

  // Synchronize the read block count
  logic [3:0] read_gray_synchronized;
  logic [3:0] read_blocks;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_bit
    sync_cell u_sync_read_gray (
      .clock    (clock),
      .data_in  (read_blocks_gray[bit_index]),
      .data_out (read_gray_synchronized[bit_index])
    );
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_blocks <= 4'd0;
    end else begin
      read_blocks <= gray_to_binary(read_gray_synchronized);
    end
  end

  // Sign history and header correlators
  logic        sign0;
  logic        sign1;
  logic [30:0] sign_history;
  logic [4:0]  history_pairs;
  logic        match0;
  logic        match1;

  assign sign0 = ~input_symbol0[7];
  assign sign1 = ~input_symbol1[7];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sign_history  <= '0;
      history_pairs <= 5'd0;
    end else if (input_valid) begin
      sign_history <= {sign_history[28:0], sign0, sign1};
      if (!history_pairs[4]) begin
        history_pairs <= history_pairs + 5'd1;
      end
    end
  end

  // Match only on windows that hold 32 received symbols
  assign match0 = history_pairs[4] && header_match({sign_history, sign0});
  assign match1 = (history_pairs >= 5'd15) && header_match({sign_history[29:0], sign0, sign1});

  // Realign pairs after a slip
  logic       slip;
  logic [7:3] held_symbol1;
  logic [7:3] pair_symbol0;
  logic [7:3] pair_symbol1;

  always_ff @(posedge clock) begin
    if (input_valid) begin
      held_symbol1 <= input_symbol1;
    end
  end

  assign pair_symbol0 = slip ? held_symbol1 : input_symbol0;
  assign pair_symbol1 = slip ? input_symbol0 : input_symbol1;

  // Frame timing and lock
  logic       searching;
  logic [9:0] position;
  logic [3:0] header_hits;
  logic [3:0] header_misses;
  logic       at_header;
  logic       header_hit;
  logic       drop_to_search;
  logic       found_at_symbol0;
  logic       found_at_symbol1;
  logic       header_found;
  logic       lock_reached;
  logic       locked_next;
  logic       frame_decision;

  assign at_header  = !searching && position == 10'(HEADER_LAST_PAIR);
  assign header_hit = slip ? match0 : match1;

  always_comb begin
    drop_to_search = 1'b0;
    if (at_header && !header_hit) begin
      drop_to_search = !locked || ({1'b0, header_misses} + 5'd1 >= {1'b0, unlock_count});
    end
  end

  // A miss at symbol 0 resumes the search at symbol 1 of the same pair
  assign found_at_symbol0 = searching && match0;
  assign found_at_symbol1 = !found_at_symbol0 && (searching || (drop_to_search && slip)) && match1;
  assign header_found     = found_at_symbol0 || found_at_symbol1;

  always_comb begin
    lock_reached = 1'b0;
    if (header_found) begin
      lock_reached = lock_count == 4'd1;
    end else if (at_header && header_hit && !locked) begin
      lock_reached = {1'b0, header_hits} + 5'd1 >= {1'b0, lock_count};
    end
  end

  assign locked_next    = lock_reached || (locked && !drop_to_search);
  assign frame_decision = header_found || (at_header && !drop_to_search);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      searching     <= 1'b1;
      locked        <= 1'b0;
      slip          <= 1'b0;
      position      <= 10'd0;
      header_hits   <= 4'd0;
      header_misses <= 4'd0;
    end else if (input_valid) begin
      locked <= locked_next;
      if (header_found) begin
        searching     <= 1'b0;
        slip          <= found_at_symbol0;
        position      <= 10'(PILOT_FIRST_PAIR);
        header_hits   <= 4'd1;
        header_misses <= 4'd0;
      end else if (drop_to_search) begin
        searching <= 1'b1;
      end else if (!searching) begin
        position <= (position == 10'(FRAME_PAIRS - 1)) ? 10'd0 : position + 10'd1;
        if (at_header && header_hit) begin
          header_misses <= 4'd0;
          if (header_hits != 4'hF) begin
            header_hits <= header_hits + 4'd1;
          end
        end else if (at_header) begin
          header_misses <= header_misses + 4'd1;
        end
      end
    end
  end

  // Pilot check
  logic [5:0] pilot_errors;
  logic [4:0] pilot_index;
  logic       pilot_error0;
  logic       pilot_error1;

  assign pilot_index  = {position[3:0], 1'b0};
  assign pilot_error0 = ~pair_symbol0[7] != PILOT_WORD[5'd31 - pilot_index];
  assign pilot_error1 = ~pair_symbol1[7] != PILOT_WORD[5'd30 - pilot_index];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pilot_errors <= 6'd0;
    end else if (input_valid) begin
      if (frame_decision) begin
        pilot_errors <= 6'd0;
      end else if (!searching && position[9:4] == 6'(PILOT_FIRST_PAIR / 16)) begin
        pilot_errors <= pilot_errors + 6'(pilot_error0) + 6'(pilot_error1);
      end
    end
  end

  // Frame and block admission
  logic [3:0] block_count;
  logic       frame_writing;
  logic       block_writing;
  logic       break_pending;
  logic       frame_break;
  logic       data_pair;
  logic       block_start;
  logic       block_end;
  logic [4:0] block_number;
  logic       buffer_full;
  logic       write_pair;
  logic       tag_break;

  assign data_pair    = !searching && position >= 10'(DATA_FIRST_PAIR);
  assign block_start  = data_pair && position[4:0] == 5'd0;
  assign block_end    = data_pair && position[4:0] == 5'd31;
  assign block_number = position[9:5];
  assign buffer_full  = (block_count - read_blocks) == 4'd8;
  assign write_pair   = block_start ? (frame_writing && !buffer_full) : (data_pair && block_writing);
  assign tag_break    = (block_number == 5'd1) ? break_pending : frame_break;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_count   <= 4'd0;
      frame_writing <= 1'b0;
      block_writing <= 1'b0;
      break_pending <= 1'b1;
      frame_break   <= 1'b0;
    end else begin
      if (input_valid) begin
        if (frame_decision) begin
          frame_writing <= locked_next && enable;
          block_writing <= 1'b0;
          if (lock_reached || (locked_next && !enable)) begin
            break_pending <= 1'b1;
          end
        end else if (block_start && frame_writing) begin
          block_writing <= !buffer_full;
          if (buffer_full) begin
            frame_writing <= 1'b0;
            break_pending <= 1'b1;
          end else if (block_number == 5'd1) begin
            frame_break   <= break_pending;
            break_pending <= 1'b0;
          end
        end
        if (block_end && block_writing) begin
          block_count   <= block_count + 4'd1;
          block_writing <= 1'b0;
        end
      end
    end
  end

  // Count lost frames in Gray code.
  // The register is the crossing's source, so it steps in the same cycle as the drop, one bit at a time.
  logic frame_lost;

  assign frame_lost = input_valid && !frame_decision && block_start && frame_writing && buffer_full;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lost_frames_gray <= 4'd0;
    end else if (frame_lost) begin
      lost_frames_gray <= binary_to_gray(gray_to_binary(lost_frames_gray) + 4'd1);
    end
  end

  // Count truncated frames in Gray code.
  // A truncated frame has its block 1 in the buffer, so the core must know it apart from a whole drop to count
  // the frame once when a tap reset discards it.
  logic frame_truncated;

  assign frame_truncated = frame_lost && block_number != 5'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      truncated_frames_gray <= 2'b00;
    end else if (frame_truncated) begin
      truncated_frames_gray <= {truncated_frames_gray[0], ~truncated_frames_gray[1]};
    end
  end

  // Buffer write stage
  logic [9:0]  write_pair_data;
  logic [3:0]  write_slot;
  logic        write_tag;
  logic [23:0] write_tag_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      buffer_write_enable <= 1'b0;
    end else begin
      buffer_write_enable <= input_valid && write_pair;
    end
  end

  always_ff @(posedge clock) begin
    if (input_valid && write_pair) begin
      buffer_write_address <= {block_count[2:0], position[2:0]};
      write_pair_data      <= {symbol_record(pair_symbol1), symbol_record(pair_symbol0)};
      write_slot           <= 4'b0001 << position[4:3];
      write_tag            <= position[4:0] == 5'd0;
      write_tag_data       <= {3'b000, tag_break, block_number, pilot_errors, 8'd0, block_number == 5'd1};
    end
  end

  // Place the pair in all four slots and let the mask pick one
  assign buffer_write_data = {write_tag_data, {4{write_pair_data}}};
  assign buffer_write_mask = {{24{write_tag}}, {10{write_slot[3]}}, {10{write_slot[2]}}, {10{write_slot[1]}},
                              {10{write_slot[0]}}};

  // Publish the written count one cycle after the last write of a block
  logic [3:0] block_gray;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_gray          <= 4'd0;
      written_blocks_gray <= 4'd0;
    end else begin
      block_gray          <= binary_to_gray(block_count);
      written_blocks_gray <= block_gray;
    end
  end

endmodule
