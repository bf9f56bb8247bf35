// Tap reader and store writer

module tap_reader
  import pcs_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset_n,

  // Receivers and buffers
  input  logic [TAPS-1:0][3:0]             written_blocks_gray,
  input  logic [TAPS-1:0][3:0]             lost_frames_gray,
  input  logic [TAPS-1:0][1:0]             truncated_frames_gray,
  input  logic [TAPS-1:0]                  tap_locked,
  input  logic [TAPS-1:0]                  tap_reset_n,
  output logic [TAPS-1:0][3:0]             read_blocks_gray,
  output logic [TAPS-1:0]                  tap_locked_core,
  output logic [TAPS-1:0]                  tap_in_reset_core,
  output logic [TAPS-1:0]                  buffer_read_enable,
  output logic [5:0]                       buffer_read_address,
  input  logic [TAPS-1:0][63:0]            buffer_read_data,

  // Rows to the syndrome unit
  output logic                             row_valid,
  output logic [2:0]                       row_bank,
  output logic                             row_clear,
  output logic [RECORDS_PER_ROW-1:0]       row_bits,
  output logic                             row_close,
  output logic                             close_gap,
  output logic [6:0]                       close_ring_start,

  // Releases from the decoder
  input  logic                             bank_release_valid,
  input  logic [2:0]                       bank_release_index,
  input  logic                             ring_release_valid,
  input  logic [1:0]                       ring_release_tap,

  // Pass engine reads
  input  logic                             store_read_valid,
  input  logic [1:0]                       store_read_tap,
  input  logic [6:0]                       store_read_address,
  output logic [63:0]                      store_read_data,

  // Store memories
  output logic [1:0]                       store_enable,
  output logic [1:0]                       store_write_enable,
  output logic [1:0][7:0]                  store_address,
  output logic [1:0][63:0]                 store_write_data,
  input  logic [1:0][63:0]                 store_ram_read_data,

  // Events
  output logic                             pilot_event_valid,
  output logic [1:0]                       pilot_event_tap,
  output logic [5:0]                       pilot_event_errors,
  output logic [TAPS-1:0]                  lost_event_valid,
  output logic [TAPS-1:0][4:0]             lost_event_frames
);

  localparam int ROW_BITS = RECORD_BITS * RECORDS_PER_ROW;
  localparam int WORD_BITS = RECORD_BITS * RECORDS_PER_WORD;
  localparam int MIN_FREE_WORDS = 6;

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

  // Synchronize the receiver status
  logic [TAPS-1:0][3:0] written_gray_synchronized;
  logic [TAPS-1:0][3:0] lost_gray_synchronized;
  logic [TAPS-1:0][1:0] truncated_gray_synchronized;
  logic [TAPS-1:0]      tap_reset_synchronized_n;
  logic [TAPS-1:0]      tap_in_reset;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sync
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
      sync_cell u_sync_written_gray (
        .clock    (clock),
        .data_in  (written_blocks_gray[tap][bit_index]),
        .data_out (written_gray_synchronized[tap][bit_index])
      );

      sync_cell u_sync_lost_gray (
        .clock    (clock),
        .data_in  (lost_frames_gray[tap][bit_index]),
        .data_out (lost_gray_synchronized[tap][bit_index])
      );
    end

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_truncated_bit
      sync_cell u_sync_truncated_gray (
        .clock    (clock),
        .data_in  (truncated_frames_gray[tap][bit_index]),
        .data_out (truncated_gray_synchronized[tap][bit_index])
      );
    end

    sync_cell u_sync_locked (
      .clock    (clock),
      .data_in  (tap_locked[tap]),
      .data_out (tap_locked_core[tap])
    );

    sync_cell u_sync_reset (
      .clock    (clock),
      .data_in  (tap_reset_n[tap]),
      .data_out (tap_reset_synchronized_n[tap])
    );
  end

  assign tap_in_reset      = ~tap_reset_synchronized_n;
  assign tap_in_reset_core = tap_in_reset;

  // Block pipeline control
  logic            busy;
  logic            settle;
  logic            grant_valid;
  logic [1:0]      grant_tap;
  logic [1:0]      current_tap;
  logic [2:0]      current_slot;
  logic            issue_valid;
  logic [2:0]      issue_row;
  logic [TAPS-1:0] issue_select;
  logic            fetch_valid;
  logic [2:0]      fetch_row;
  logic            row_stage_valid;
  logic            row_first;
  logic            row_last;
  logic [63:0]     row_data;
  logic            queue_full;
  logic            stall;
  logic            abort;
  logic            commit;
  logic            block_done;

  assign abort      = busy && tap_in_reset[current_tap];
  assign stall      = row_stage_valid && queue_full;
  assign commit     = row_stage_valid && !stall && !abort;
  assign block_done = commit && row_last;

  // Read counts
  logic [TAPS-1:0][3:0] written_blocks;
  logic [TAPS-1:0][3:0] read_blocks;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      written_blocks[tap] <= gray_to_binary(written_gray_synchronized[tap]);
    end
  end

  // Empty the buffers in a core reset.
  // The read count steps one Gray count a cycle up to the written count, in reset and after it until the
  // two meet, because a jump of several bits could reach the receiver mixed and read as a full buffer.
  // A tap reset clears both counts, and its receiver ignores the read count while it is in reset.
  logic [TAPS-1:0] flushing;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap_in_reset[tap]) begin
        read_blocks[tap]      <= 4'd0;
        read_blocks_gray[tap] <= 4'd0;
      end else if (!reset_n || flushing[tap]) begin
        if (read_blocks[tap] != written_blocks[tap]) begin
          read_blocks[tap]      <= read_blocks[tap] + 4'd1;
          read_blocks_gray[tap] <= binary_to_gray(read_blocks[tap] + 4'd1);
        end
      end else if (block_done && current_tap == 2'(tap)) begin
        read_blocks[tap]      <= read_blocks[tap] + 4'd1;
        read_blocks_gray[tap] <= binary_to_gray(read_blocks[tap] + 4'd1);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!reset_n) begin
        flushing[tap] <= 1'b1;
      end else if (tap_in_reset[tap] || read_blocks[tap] == written_blocks[tap]) begin
        flushing[tap] <= 1'b0;
      end
    end
  end

  // Per-tap frame state, written through from the active copy on every commit
  logic [TAPS-1:0]               frame_open;
  logic [TAPS-1:0]               bank_pointer;
  logic [TAPS-1:0][4:0]          expected_block;
  logic [TAPS-1:0][7:0]          frame_ring_start;
  logic [TAPS-1:0][7:0]          write_pointer;
  logic [TAPS-1:0][1:0]          row_phase;
  logic [TAPS-1:0][ROW_BITS-1:0] partial_word;
  logic [TAPS-1:0]               frame_break;
  logic [TAPS-1:0]               gap_pending;

  // Per-tap ring and bank state
  logic [TAPS-1:0][7:0]          release_pointer;
  logic [TAPS-1:0][1:0]          bank_closed;

  // Active copy for the tap being read
  logic                active_open;
  logic                active_bank;
  logic [4:0]          active_expected;
  logic [7:0]          active_ring_start;
  logic [7:0]          active_write_pointer;
  logic [1:0]          active_phase;
  logic [ROW_BITS-1:0] active_partial;
  logic                active_break;
  logic                active_gap;

  // Register the start conditions
  logic [TAPS-1:0] has_block;
  logic [TAPS-1:0] has_room;
  logic [TAPS-1:0] bank_ready;
  logic [TAPS-1:0] eligible;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [3:0] difference;
      logic [7:0] used_words;
      difference      = written_blocks[tap] - read_blocks[tap];
      used_words      = write_pointer[tap] - release_pointer[tap];
      has_block[tap]  <= difference != 4'd0 && difference <= 4'd8;
      has_room[tap]   <= used_words <= 8'(RING_WORDS - MIN_FREE_WORDS);
      bank_ready[tap] <= frame_open[tap] || !bank_closed[tap][bank_pointer[tap]];
    end
  end

  // A block that is not a frame start also waits for the next bank when no frame is open, because
  // its tag is not known before it starts
  assign eligible = has_block & has_room & bank_ready & ~tap_in_reset & ~flushing;

  // Pick a tap round robin
  logic [1:0] last_tap;
  logic       pick_valid;
  logic [1:0] pick_tap;

  always_comb begin
    pick_valid = 1'b0;
    pick_tap   = last_tap;
    for (int offset = TAPS; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = last_tap + 2'(offset);
      if (eligible[candidate]) begin
        pick_valid = 1'b1;
        pick_tap   = candidate;
      end
    end
  end

  // Grant a tap, then issue the eight rows of its oldest block
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy         <= 1'b0;
      settle       <= 1'b0;
      grant_valid  <= 1'b0;
      grant_tap    <= 2'd0;
      last_tap     <= 2'd3;
      current_tap  <= 2'd0;
      current_slot <= 3'd0;
      issue_valid  <= 1'b0;
      issue_row    <= 3'd0;
      issue_select <= '0;
    end else if (abort || block_done) begin
      busy         <= 1'b0;
      settle       <= 1'b1;
      issue_valid  <= 1'b0;
      issue_select <= '0;
    end else if (!busy) begin
      // Wait a cycle after a block so that the registered start conditions see its effects
      if (grant_valid) begin
        busy         <= 1'b1;
        grant_valid  <= 1'b0;
        current_tap  <= grant_tap;
        current_slot <= read_blocks[grant_tap][2:0];
        issue_valid  <= 1'b1;
        issue_row    <= 3'd0;
        issue_select <= TAPS'(1) << grant_tap;
      end else if (settle) begin
        settle <= 1'b0;
      end else if (pick_valid) begin
        grant_valid <= 1'b1;
        grant_tap   <= pick_tap;
        last_tap    <= pick_tap;
      end
    end else if (issue_valid && !stall) begin
      issue_row <= issue_row + 3'd1;
      if (issue_row == 3'd7) begin
        issue_valid  <= 1'b0;
        issue_select <= '0;
      end
    end
  end

  // The buffer output holds while the read enable is low, so a stall freezes the whole pipeline
  assign buffer_read_enable  = issue_select & {TAPS{!stall}};
  assign buffer_read_address = {current_slot, issue_row};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fetch_valid     <= 1'b0;
      row_stage_valid <= 1'b0;
    end else if (abort || block_done) begin
      fetch_valid     <= 1'b0;
      row_stage_valid <= 1'b0;
    end else if (!stall) begin
      fetch_valid     <= issue_valid;
      row_stage_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!stall) begin
      fetch_row <= issue_row;
      row_first <= fetch_row == 3'd0;
      row_last  <= fetch_row == 3'd7;
      row_data  <= buffer_read_data[current_tap];
    end
  end

  // Tag of row 0
  logic       tag_frame_start;
  logic [5:0] tag_pilot_errors;
  logic [4:0] tag_block_number;
  logic       tag_break;

  assign tag_frame_start  = row_data[40];
  assign tag_pilot_errors = row_data[54:49];
  assign tag_block_number = row_data[59:55];
  assign tag_break        = row_data[60];

  // Row disposition
  logic       block_keep;
  logic       block_last;
  logic       start_frame;
  logic       in_sequence;
  logic       keep_row;
  logic       discard;
  logic       close;
  logic [1:0] phase;
  logic       write_row;

  assign start_frame = row_first && tag_frame_start;
  assign in_sequence = row_first && !tag_frame_start && active_open && tag_block_number == active_expected;
  assign keep_row    = row_first ? (tag_frame_start || in_sequence) : block_keep;
  assign discard     = row_first && active_open && !in_sequence;
  assign close       = !row_first && block_keep && block_last && row_last;
  assign phase       = start_frame ? 2'd0 : active_phase;
  assign write_row   = keep_row && phase != 2'd0;

  always_ff @(posedge clock) begin
    if (commit && row_first) begin
      block_keep <= tag_frame_start || in_sequence;
      block_last <= tag_block_number == 5'(DATA_BLOCKS);
    end
  end

  // Next active state
  logic                next_open;
  logic                next_bank;
  logic [4:0]          next_expected;
  logic [7:0]          next_ring_start;
  logic [7:0]          next_write_pointer;
  logic [1:0]          next_phase;
  logic [ROW_BITS-1:0] next_partial;
  logic                next_break;
  logic                next_gap;

  always_comb begin
    next_open          = active_open;
    next_bank          = active_bank;
    next_expected      = active_expected;
    next_ring_start    = active_ring_start;
    next_write_pointer = active_write_pointer;
    next_phase         = active_phase;
    next_partial       = active_partial;
    next_break         = active_break;
    next_gap           = active_gap;

    // Rewind the ring to the start of a discarded frame
    if (discard) begin
      next_open          = 1'b0;
      next_write_pointer = active_ring_start;
      next_phase         = 2'd0;
      next_gap           = 1'b1;
    end

    // A frame start reuses the bank of a discarded frame
    if (start_frame) begin
      next_open       = 1'b1;
      next_expected   = 5'd2;
      next_ring_start = active_open ? active_ring_start : active_write_pointer;
      next_break      = tag_break;
    end else if (in_sequence) begin
      next_expected = active_expected + 5'd1;
    end

    // Three rows make two words
    if (keep_row) begin
      next_phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (phase == 2'd0) begin
        next_partial = row_data[ROW_BITS-1:0];
      end else if (phase == 2'd1) begin
        next_partial[19:0] = row_data[ROW_BITS-1:20];
      end
    end
    if (write_row) begin
      next_write_pointer = active_write_pointer + 8'd1;
    end

    if (close) begin
      next_open = 1'b0;
      next_bank = !active_bank;
      next_gap  = 1'b0;
    end
  end

  // Load the active copy at the start of a block and update it on every commit
  always_ff @(posedge clock) begin
    if (!busy && grant_valid) begin
      active_open           <= frame_open[grant_tap];
      active_bank           <= bank_pointer[grant_tap];
      active_expected       <= expected_block[grant_tap];
      active_ring_start     <= frame_ring_start[grant_tap];
      active_write_pointer  <= write_pointer[grant_tap];
      active_phase          <= row_phase[grant_tap];
      active_partial        <= partial_word[grant_tap];
      active_break          <= frame_break[grant_tap];
      active_gap            <= gap_pending[grant_tap];
    end else if (commit) begin
      active_open          <= next_open;
      active_bank          <= next_bank;
      active_expected      <= next_expected;
      active_ring_start    <= next_ring_start;
      active_write_pointer <= next_write_pointer;
      active_phase         <= next_phase;
      active_partial       <= next_partial;
      active_break         <= next_break;
      active_gap           <= next_gap;
    end
  end

  // Update the per-tap state
  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic this_tap;
      this_tap = current_tap == 2'(tap);

      if (!reset_n) begin
        frame_open[tap]         <= 1'b0;
        bank_pointer[tap]       <= 1'b0;
        write_pointer[tap]      <= 8'd0;
        row_phase[tap]          <= 2'd0;
        gap_pending[tap]        <= 1'b1;
        release_pointer[tap]    <= 8'd0;
        bank_closed[tap]        <= 2'b00;
      end else begin
        // Discard the open frame of a tap in reset, keep its queued jobs
        if (tap_in_reset[tap]) begin
          frame_open[tap]     <= 1'b0;
          row_phase[tap]      <= 2'd0;
          gap_pending[tap]    <= 1'b1;
          if (frame_open[tap]) begin
            write_pointer[tap] <= frame_ring_start[tap];
          end
        end else if (commit && this_tap) begin
          frame_open[tap]       <= next_open;
          bank_pointer[tap]     <= next_bank;
          expected_block[tap]   <= next_expected;
          frame_ring_start[tap] <= next_ring_start;
          write_pointer[tap]    <= next_write_pointer;
          row_phase[tap]        <= next_phase;
          partial_word[tap]     <= next_partial;
          frame_break[tap]      <= next_break;
          gap_pending[tap]      <= next_gap;
        end

        // Ring words come back in the order that they were taken
        if (ring_release_valid && ring_release_tap == 2'(tap)) begin
          release_pointer[tap] <= release_pointer[tap] + 8'(WORDS_PER_FRAME);
        end

        if (bank_release_valid && bank_release_index[2:1] == 2'(tap)) begin
          bank_closed[tap][bank_release_index[0]] <= 1'b0;
        end
        if (commit && this_tap && close) begin
          bank_closed[tap][active_bank] <= 1'b1;
        end
      end
    end
  end

  // Rows to the syndrome unit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      row_close <= 1'b0;
    end else begin
      row_valid <= commit && keep_row;
      row_close <= commit && close;
    end
  end

  always_ff @(posedge clock) begin
    if (commit && keep_row) begin
      row_bank  <= {current_tap, active_bank};
      row_clear <= start_frame;
      for (int i = 0; i < RECORDS_PER_ROW; i++) begin
        row_bits[i] <= row_data[RECORD_BITS * i];
      end
      close_gap        <= active_break || active_gap;
      close_ring_start <= active_ring_start[6:0];
    end
  end

  // Pilot events
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pilot_event_valid <= 1'b0;
    end else begin
      pilot_event_valid <= commit && start_frame;
    end
  end

  always_ff @(posedge clock) begin
    if (commit && start_frame) begin
      pilot_event_tap    <= current_tap;
      pilot_event_errors <= tag_pilot_errors;
    end
  end

  // Lost-frame events.
  // The receiver clears its lost count one rx cycle after its reset status falls. The status reaches the
  // step below two core cycles after the count, so the last drops before a tap reset are counted and the
  // clear is not.
  logic [TAPS-1:0][3:0] lost_count;
  logic [TAPS-1:0][3:0] lost_seen;
  logic [TAPS-1:0][2:0] lost_hold_stages;
  logic [TAPS-1:0][1:0] truncated_count;
  logic [TAPS-1:0][1:0] truncated_seen;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      lost_count[tap]       <= gray_to_binary(lost_gray_synchronized[tap]);
      truncated_count[tap]  <= {truncated_gray_synchronized[tap][1],
                                truncated_gray_synchronized[tap][1] ^ truncated_gray_synchronized[tap][0]};
      lost_hold_stages[tap] <= {lost_hold_stages[tap][1:0], tap_in_reset[tap]};
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (reset_n && lost_hold_stages[tap][2]) begin
        lost_seen[tap]      <= 4'd0;
        truncated_seen[tap] <= 2'd0;
      end else begin
        lost_seen[tap]      <= lost_count[tap];
        truncated_seen[tap] <= truncated_count[tap];
      end
    end
  end

  // Find the frame of each truncation.
  // A truncation is of the receiver's newest frame. The open frame is that frame while the receiver has written
  // at most 17 of its blocks, and a truncation after all 18 is of a later frame. Of the frames that the receiver
  // has started and the core has not opened, all but the newest are truncated, since no whole frame fits in the
  // buffer. So while truncations are counted ahead, the next frame that the core opens is a truncated one.
  logic [TAPS-1:0]      truncation;
  logic [TAPS-1:0]      opening;
  logic [TAPS-1:0][4:0] open_read_blocks;
  logic [TAPS-1:0][4:0] open_written_blocks;
  logic [TAPS-1:0][4:0] open_written_at_reset;
  logic [TAPS-1:0]      open_is_newest;
  logic [TAPS-1:0]      open_truncation;
  logic [TAPS-1:0][3:0] truncated_ahead;
  logic [TAPS-1:0][3:0] ahead_total;
  logic [TAPS-1:0]      open_truncated;
  logic [TAPS-1:0]      reset_discard_pending;

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [3:0] unread_blocks;
      unread_blocks            = written_blocks[tap] - read_blocks[tap];
      truncation[tap]          = !lost_hold_stages[tap][2] && truncated_count[tap] != truncated_seen[tap];
      opening[tap]             = commit && start_frame && current_tap == 2'(tap);
      open_written_blocks[tap] = {1'b0, unread_blocks} + open_read_blocks[tap];
      open_is_newest[tap]      = tap_in_reset[tap] ? open_written_at_reset[tap] <= 5'd17 :
                                                     open_written_blocks[tap] <= 5'd17;
      open_truncation[tap]     = truncation[tap] && !opening[tap] && !open_truncated[tap] &&
                                 (frame_open[tap] || reset_discard_pending[tap]) && open_is_newest[tap];
      ahead_total[tap]         = truncated_ahead[tap] + 4'(truncation[tap] && !open_truncation[tap]);
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (opening[tap]) begin
        open_read_blocks[tap] <= 5'd0;
      end else if (block_done && current_tap == 2'(tap)) begin
        open_read_blocks[tap] <= open_read_blocks[tap] + 5'd1;
      end
      if (!tap_in_reset[tap]) begin
        open_written_at_reset[tap] <= open_written_blocks[tap];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!reset_n || lost_hold_stages[tap][2]) begin
        open_truncated[tap]  <= 1'b0;
        truncated_ahead[tap] <= 4'd0;
      end else if (opening[tap]) begin
        open_truncated[tap]  <= ahead_total[tap] != 4'd0;
        truncated_ahead[tap] <= ahead_total[tap] - 4'(ahead_total[tap] != 4'd0);
      end else begin
        if (open_truncation[tap]) begin
          open_truncated[tap] <= 1'b1;
        end
        truncated_ahead[tap] <= ahead_total[tap];
      end
    end
  end

  // Count the open frame that a tap reset discards once the last truncation before the reset is in, unless
  // the receiver truncated it and so has counted it already
  logic [TAPS-1:0] open_frame_discarded;

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!reset_n) begin
        reset_discard_pending[tap] <= 1'b0;
      end else if (tap_in_reset[tap] && frame_open[tap]) begin
        reset_discard_pending[tap] <= 1'b1;
      end else if (lost_hold_stages[tap][2]) begin
        reset_discard_pending[tap] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      open_frame_discarded[tap] = reset_discard_pending[tap] && lost_hold_stages[tap][2] && !open_truncated[tap];
    end
  end

  always_ff @(posedge clock) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      logic [3:0] dropped;
      dropped = lost_hold_stages[tap][2] ? 4'd0 : lost_count[tap] - lost_seen[tap];
      if (!reset_n) begin
        lost_event_valid[tap] <= 1'b0;
      end else begin
        lost_event_valid[tap] <= dropped != 4'd0 || open_frame_discarded[tap];
      end
      lost_event_frames[tap] <= 5'(dropped) + 5'(open_frame_discarded[tap]);
    end
  end

  // Assemble store words
  logic [WORD_BITS-1:0] word;

  assign word = (phase == 2'd1) ? {row_data[19:0], active_partial} :
                                  {row_data[ROW_BITS-1:0], active_partial[19:0]};

  // Store write queue of two entries, common to both memories
  logic                 push;
  logic                 head_valid;
  logic [1:0]           head_select;
  logic [7:0]           head_address;
  logic [WORD_BITS-1:0] head_data;
  logic                 tail_valid;
  logic                 tail_memory;
  logic [7:0]           tail_address;
  logic [WORD_BITS-1:0] tail_data;
  logic [1:0]           read_hit;
  logic                 head_leaves;
  logic                 new_memory;
  logic [7:0]           new_address;

  assign push        = commit && write_row;
  assign queue_full  = tail_valid;
  assign new_memory  = current_tap[1];
  assign new_address = {current_tap[0], active_write_pointer[6:0]};
  assign read_hit[0] = store_read_valid && !store_read_tap[1];
  assign read_hit[1] = store_read_valid && store_read_tap[1];
  assign head_leaves = |(head_select & ~read_hit);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      head_select <= 2'b00;
      tail_valid  <= 1'b0;
    end else if (!head_valid || head_leaves) begin
      head_valid  <= tail_valid || push;
      head_select <= tail_valid ? (2'b01 << tail_memory) : push ? (2'b01 << new_memory) : 2'b00;
      tail_valid  <= 1'b0;
    end else if (push) begin
      tail_valid <= 1'b1;
    end
  end

  // The queue is full whenever the tail is valid, so a push never meets a valid tail
  always_ff @(posedge clock) begin
    if (!head_valid || head_leaves) begin
      head_address <= tail_valid ? tail_address : new_address;
      head_data    <= tail_valid ? tail_data : word;
    end else if (push) begin
      tail_memory  <= new_memory;
      tail_address <= new_address;
      tail_data    <= word;
    end
  end

  // Drive the store pins, pass engine reads first
  logic read_memory;

  for (genvar memory = 0; memory < 2; memory++) begin : g_store
    assign store_enable[memory]       = read_hit[memory] || head_select[memory];
    assign store_write_enable[memory] = head_select[memory] && !read_hit[memory];
    assign store_address[memory]      = read_hit[memory] ? {store_read_tap[0], store_read_address} : head_address;
    assign store_write_data[memory]   = {{(64 - WORD_BITS){1'b0}}, head_data};
  end

  always_ff @(posedge clock) begin
    if (store_read_valid) begin
      read_memory <= store_read_tap[1];
    end
  end

  assign store_read_data = store_ram_read_data[read_memory];

endmodule
