// Block capture ring

module capture_ring
  import pcs_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  block_valid,
  input  logic [BLOCK_BITS-1:0] block_data,
  input  logic [1:0]            block_tap,
  input  logic [FLAG_BITS-1:0]  block_flags,
  input  logic [1:0]            trigger_fired,
  input  logic                  start,
  input  logic [7:0]            post_depth,
  input  logic                  source,
  input  logic                  filter,
  output logic                  running,
  output logic                  triggered,
  output logic                  wrapped,
  output logic [7:0]            trigger_index,
  output logic [7:0]            write_pointer,
  input  logic                  read_valid,
  input  logic [9:0]            read_address,
  output logic                  read_done,
  output logic [31:0]           read_data
);

  typedef struct packed {
    logic [31:0]           timestamp;
    logic [FLAG_BITS-1:0]  flags;
    logic [1:0]            tap;
    logic [BLOCK_BITS-1:0] block;
  } entry_t;

  logic [31:0]                  timestamp;
  logic [1:0]                   pending_valid;
  entry_t [1:0]                 pending;
  entry_t                       entry;
  logic                         fire;
  logic                         keep;
  logic                         write_enable;
  logic [7:0]                   remaining;
  logic                         read_pending;
  logic [9:0]                   read_request;
  logic                         read_enable;
  logic                         read_fetch;
  logic [1:0]                   read_word;
  logic                         ram_enable;
  logic                         ram_clock;
  logic [7:0]                   ram_address;
  logic [63:0]                  low_read_data;
  logic [63:0]                  high_read_data;

  // Count core cycles since reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

  // Hold each delivered block until its trigger result is known. The trigger unit reports a
  // match two cycles after delivery, so the block is written in the cycle that its pulse
  // arrives, and the post-trigger count is exact.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid[0] <= block_valid;
      pending_valid[1] <= pending_valid[0] & !start;
    end
  end

  always_ff @(posedge clock) begin
    if (block_valid) begin
      pending[0] <= {timestamp, block_flags, block_tap, block_data};
    end
    if (pending_valid[0]) begin
      pending[1] <= pending[0];
    end
  end

  assign entry        = pending[1];
  assign fire         = trigger_fired[source];

  // Skip clean blocks under the error filter.
  // The block that fires the trigger is kept, so that the trigger entry holds it.
  assign keep         = !filter || (|entry.flags) || (fire && !triggered);
  assign write_enable = pending_valid[1] & running & !start & keep;

  // Run control
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running       <= 1'b0;
      triggered     <= 1'b0;
      wrapped       <= 1'b0;
      trigger_index <= '0;
      write_pointer <= '0;
      remaining     <= '0;
    end else if (start) begin
      running       <= 1'b1;
      triggered     <= 1'b0;
      wrapped       <= 1'b0;
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
      if (write_pointer == 8'hFF) begin
        wrapped <= 1'b1;
      end
      if (fire && !triggered) begin
        triggered     <= 1'b1;
        trigger_index <= write_pointer;
        remaining     <= post_depth;
        if (post_depth == 8'd0) begin
          running <= 1'b0;
        end
      end else if (triggered) begin
        remaining <= remaining - 8'd1;
        if (remaining == 8'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Queue host reads behind writes
  assign read_enable = read_pending & !write_enable;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_fetch   <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      if (read_valid) begin
        read_pending <= 1'b1;
      end else if (read_enable) begin
        read_pending <= 1'b0;
      end
      read_fetch <= read_enable;
      read_done  <= read_fetch;
    end
  end

  always_ff @(posedge clock) begin
    if (read_valid) begin
      read_request <= read_address;
    end
    if (read_enable) begin
      read_word <= read_request[1:0];
    end
  end

  // Gate the memory clock to its accesses
  assign ram_enable  = write_enable | read_enable;
  assign ram_address = write_enable ? write_pointer : read_request[9:2];

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (ram_enable),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  capture_ram u_capture_low (
    .clock        (ram_clock),
    .enable       (ram_enable),
    .write_enable (write_enable),
    .address      (ram_address),
    .write_data   (entry.block[63:0]),
    .read_data    (low_read_data)
  );

  capture_ram u_capture_high (
    .clock        (ram_clock),
    .enable       (ram_enable),
    .write_enable (write_enable),
    .address      (ram_address),
    .write_data   ({entry.timestamp, 25'd0, entry.flags, entry.tap, entry.block[BLOCK_BITS-1]}),
    .read_data    (high_read_data)
  );

  // Select the word of the read
  always_ff @(posedge clock) begin
    if (read_fetch) begin
      case (read_word)
        2'd0:    read_data <= low_read_data[31:0];
        2'd1:    read_data <= low_read_data[63:32];
        2'd2:    read_data <= high_read_data[31:0];
        default: read_data <= high_read_data[63:32];
      endcase
    end
  end

endmodule
