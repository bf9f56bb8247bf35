// Tap receiver testbench

`timescale 1ps / 1ps

module tap_receiver_tb;
  import pcs_pkg::*;

  localparam int PREAMBLE = 51;
  localparam int FRAME_SYMBOLS = 1216;
  localparam int FRAMES = 30;

  // Frames 8 to 12 carry no header, and the enable is off for the headers of frames 21 to 23
  localparam int FIRST_MISSING = 8;
  localparam int LAST_MISSING = 12;
  localparam int DISABLE_FRAME = 20;
  localparam int ENABLE_FRAME = 23;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #3077 clock = ~clock;

  function automatic int unsigned mix(input int unsigned a, input int unsigned b, input int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int pilot_count(input int frame);
    return (3 * frame) % 33;
  endfunction

  function automatic logic [4:0] expected_record(input int frame, input int position);
    return 5'(mix(21, frame, position));
  endfunction

  function automatic logic [7:0] level_symbol(input logic bit_value);
    return bit_value ? 8'sd120 : -8'sd120;
  endfunction

  function automatic logic [7:0] line_symbol(input int index);
    int frame;
    int offset;
    if (index < PREAMBLE) return 8'(mix(5, index, 99));
    frame  = (index - PREAMBLE) / FRAME_SYMBOLS;
    offset = (index - PREAMBLE) % FRAME_SYMBOLS;
    if (offset < 32) begin
      if (frame >= FIRST_MISSING && frame <= LAST_MISSING) return 8'(mix(6, index, 98));
      return level_symbol(HEADER_WORD[31 - offset]);
    end else if (offset < 64) begin
      return level_symbol(PILOT_WORD[63 - offset] ^ (offset - 32 < pilot_count(frame)));
    end else begin
      int block;
      int symbol;
      int pair;
      int position;
      logic [4:0] value;
      block    = (offset - 64) / 64 + 1;
      symbol   = (offset - 64) % 64;
      pair     = symbol / 2;
      position = 64 * (block - 1) + 8 * (pair % 8) + 2 * (pair / 8) + symbol % 2;
      value    = expected_record(frame, position);
      return 8'(16 * int'(value[3:0]) - 120 + (value[4] ? -3 : 5));
    end
  endfunction

  // Receiver and buffer
  logic                   symbol_valid = 1'b0;
  logic [7:0]             symbol0;
  logic [7:0]             symbol1;
  logic                   config_request = 1'b0;
  logic [CONFIG_BITS-1:0] config_value = '0;
  logic                   config_acknowledge;
  logic                   write_enable;
  logic [5:0]             write_address;
  logic [63:0]            write_data;
  logic [63:0]            write_mask;
  logic [3:0]             written_blocks_gray;
  logic [3:0]             read_blocks_gray = '0;
  logic [3:0]             lost_frames_gray;
  logic [1:0]             truncated_frames_gray;
  logic                   locked;
  logic                   read_enable = 1'b0;
  logic [5:0]             read_address = '0;
  logic [63:0]            read_data;
  int                     line_index = 0;
  int                     cycle = 0;

  tap_receiver u_receiver (
    .clock                (clock),
    .reset_n              (reset_n),
    .symbol_valid         (symbol_valid),
    .symbol0              (symbol0),
    .symbol1              (symbol1),
    .config_request       (config_request),
    .config_value         (config_value),
    .config_acknowledge   (config_acknowledge),
    .buffer_write_enable  (write_enable),
    .buffer_write_address (write_address),
    .buffer_write_data    (write_data),
    .buffer_write_mask    (write_mask),
    .written_blocks_gray  (written_blocks_gray),
    .read_blocks_gray     (read_blocks_gray),
    .lost_frames_gray     (lost_frames_gray),
    .truncated_frames_gray (truncated_frames_gray),
    .locked               (locked)
  );

  tap_buffer u_tap_buffer (
    .test_enable   (1'b0),
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Drive the line with a gap in one cycle of seven
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (reset_n && cycle % 7 != 3) begin
      symbol_valid <= 1'b1;
      symbol0      <= line_symbol(line_index);
      symbol1      <= line_symbol(line_index + 1);
      line_index   <= line_index + 2;
    end else begin
      symbol_valid <= 1'b0;
    end
  end

  function automatic int current_frame();
    return (line_index - PREAMBLE) / FRAME_SYMBOLS;
  endfunction

  // Expected frames: lock on the fourth header, unlock on the fourth missing one, lock again
  function automatic bit frame_written(input int frame);
    if (frame < 3) return 1'b0;
    if (frame >= FIRST_MISSING + 3 && frame < LAST_MISSING + 4) return 1'b0;
    if (frame > DISABLE_FRAME && frame <= ENABLE_FRAME) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit frame_break(input int frame);
    return frame == 3 || frame == LAST_MISSING + 4 || frame == ENABLE_FRAME + 1;
  endfunction

  int errors = 0;
  int blocks_read = 0;
  int frame = 0;
  int block = 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    return value ^ (value >> 1) ^ (value >> 2) ^ (value >> 3);
  endfunction

  // Read every block as soon as it is complete and check it
  task automatic read_block(input logic [2:0] slot);
    logic [63:0] rows[8];
    for (int row = 0; row < 8; row++) begin
      @(negedge clock);
      read_enable  = 1'b1;
      read_address = {slot, 3'(row)};
      @(negedge clock);
      read_enable = 1'b0;
      rows[row]   = read_data;
    end
    while (!frame_written(frame)) frame++;
    if (block == 1) $display("%0t: frame %0d, tag %h", $time, frame, rows[0][63:40]);
    if (rows[0][40] != (block == 1)) fail($sformatf("frame %0d block %0d frame start %b", frame, block, rows[0][40]));
    if (rows[0][48:41] != 8'd0) fail($sformatf("frame %0d tag bits 48:41 %h", frame, rows[0][48:41]));
    if (lost_frames_gray != 4'd0) fail($sformatf("frame %0d lost frames count %h", frame, lost_frames_gray));
    if (truncated_frames_gray != 2'd0) begin
      fail($sformatf("frame %0d truncated frames count %h", frame, truncated_frames_gray));
    end
    if (rows[0][54:49] != 6'(pilot_count(frame))) begin
      fail($sformatf("frame %0d pilot errors %0d, expected %0d", frame, rows[0][54:49], pilot_count(frame)));
    end
    if (rows[0][59:55] != 5'(block)) fail($sformatf("frame %0d block number %0d, expected %0d", frame,
                                                     rows[0][59:55], block));
    if (rows[0][60] != frame_break(frame)) fail($sformatf("frame %0d break %b", frame, rows[0][60]));
    if (rows[0][63:61] != 3'd0) fail("tag bits 63 to 61 set");
    for (int row = 0; row < 8; row++) begin
      for (int record = 0; record < 8; record++) begin
        logic [4:0] expected;
        expected = expected_record(frame, 64 * (block - 1) + 8 * row + record);
        if (rows[row][5 * record +: 5] != expected) begin
          fail($sformatf("frame %0d block %0d row %0d record %0d %h, expected %h", frame, block, row, record,
                         rows[row][5 * record +: 5], expected));
        end
      end
    end
    blocks_read++;
    block++;
    if (block > DATA_BLOCKS) begin
      block = 1;
      frame++;
    end
  endtask

  initial begin
    logic [3:0] read_count;
    read_count = 4'd0;
    $display("tap receiver test: lock, flywheel, unlock, relock, enable");
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    forever begin
      @(negedge clock);
      if (gray_to_binary(written_blocks_gray) != read_count) begin
        read_block(read_count[2:0]);
        read_count       = read_count + 4'd1;
        read_blocks_gray = read_count ^ (read_count >> 1);
      end
    end
  end

  // Lock status and configuration
  initial begin
    wait (reset_n);
    wait (locked);
    if (current_frame() != 3) fail($sformatf("locked in frame %0d", current_frame()));
    $display("%0t: locked in frame %0d", $time, current_frame());
    wait (!locked);
    if (current_frame() != FIRST_MISSING + 3) fail($sformatf("unlocked in frame %0d", current_frame()));
    $display("%0t: unlocked in frame %0d", $time, current_frame());
    wait (locked);
    if (current_frame() != LAST_MISSING + 4) fail($sformatf("locked again in frame %0d", current_frame()));
    $display("%0t: locked again in frame %0d", $time, current_frame());

    // Disable, then enable again, in the data of a frame
    wait (current_frame() == DISABLE_FRAME && (line_index - PREAMBLE) % FRAME_SYMBOLS > 400);
    config_value   = 9'b0100_0100_0;
    config_request = 1'b1;
    wait (config_acknowledge);
    config_request = 1'b0;
    wait (!config_acknowledge);
    wait (current_frame() == ENABLE_FRAME && (line_index - PREAMBLE) % FRAME_SYMBOLS > 400);
    config_value   = 9'b0100_0100_1;
    config_request = 1'b1;
    wait (config_acknowledge);
    config_request = 1'b0;
    wait (!config_acknowledge);
    $display("%0t: enable toggled", $time);

    wait (current_frame() == FRAMES);
    repeat (100) @(negedge clock);
    if (frame != FRAMES) fail($sformatf("last frame read %0d, expected %0d", frame - 1, FRAMES - 1));
    if (errors == 0) begin
      $display("PASS tap receiver: %0d blocks", blocks_read);
    end else begin
      $display("FAIL tap receiver: %0d errors", errors);
    end
    $finish;
  end

endmodule
