// Host boundary on clk_half

module host_interface
  import pcs_pkg::*;
(
  input  logic                  clock_core,
  input  logic                  clock_half,
  input  logic                  core_reset_n,
  input  logic                  half_reset_n,
  output logic                  half_in_reset_core,

  // Decoded blocks (clock_core)
  input  logic                  block_valid,
  output logic                  block_ready,
  input  logic [BLOCK_BITS-1:0] block_data,
  input  logic [1:0]            block_tap,
  input  logic [FLAG_BITS-1:0]  block_flags,

  // Register file (clock_core)
  output logic                  request_valid,
  output logic                  request_write,
  output logic [11:0]           request_address,
  output logic [31:0]           request_write_data,
  input  logic                  response_valid,
  input  logic [31:0]           response_read_data,

  // Block output (clock_half)
  output logic                  out_valid,
  output logic [BLOCK_BITS-1:0] out_block,
  output logic [1:0]            out_tap,
  output logic [FLAG_BITS-1:0]  out_flags,
  input  logic                  out_ready,

  // Register port (clock_half)
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata
);

  // Half domain
  logic                            half_toggle;
  logic                            port_request;
  logic                            port_write;
  logic [11:0]                     port_address;
  logic [31:0]                     port_write_data;
  logic                            request_pending;
  logic                            ack_holdoff;
  logic                            block_taken;
  logic                            output_load;

  // Core domain
  logic                            toggle_sample;
  logic                            toggle_previous;
  logic                            half_edge_next;
  logic                            half_edge_last;
  logic [1:0]                      link_edges;
  logic                            link_ok;
  logic                            request_taken;
  logic                            response_waiting;
  logic                            response_offer;
  logic [31:0]                     response_data;
  logic [1:0]                      entry_valid;
  logic [1:0][BLOCK_BITS-1:0]      entry_block;
  logic [1:0][1:0]                 entry_tap;
  logic [1:0][FLAG_BITS-1:0]       entry_flags;
  logic                            push;
  logic                            pop;
  logic [TAPS-1:0]                 gap_pending;
  logic                            offer_valid;
  logic [FLAG_BITS-1:0]            offer_flags;

  // Mark every clk_half edge for the core
  always_ff @(posedge clock_half) begin
    if (!half_reset_n) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  // Register the port inputs
  always_ff @(posedge clock_half) begin
    port_write      <= reg_write;
    port_address    <= reg_addr;
    port_write_data <= reg_wdata;
  end

  // Pass requests to the core and return the answer.
  // The requester sees reg_ack only at the end of the ack cycle, so its reg_req stays high for one more cycle and is
  // ignored through ack_holdoff. An answer offered in the cycle in which the core enters reset is not acknowledged,
  // so the request is passed again.
  always_ff @(posedge clock_half) begin
    if (!half_reset_n) begin
      port_request    <= 1'b0;
      request_pending <= 1'b0;
      ack_holdoff     <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      port_request <= reg_req;
      ack_holdoff  <= reg_ack;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      if (!link_ok) begin
        request_pending <= 1'b0;
      end else if (request_pending && response_offer && core_reset_n) begin
        request_pending <= 1'b0;
        reg_ack         <= 1'b1;
        reg_rdata       <= response_data;
      end else if (port_request && !request_pending && !reg_ack && !ack_holdoff) begin
        request_pending <= 1'b1;
      end
    end
  end

  // Load the output register.
  // out_ready only selects the load, so that it meets its late arrival.
  assign output_load = !out_valid || out_ready;

  always_ff @(posedge clock_half) begin
    if (!half_reset_n) begin
      out_valid   <= 1'b0;
      block_taken <= 1'b0;
    end else begin
      block_taken <= 1'b0;
      if (output_load) begin
        out_valid   <= offer_valid;
        block_taken <= offer_valid;
      end
    end
  end

  always_ff @(posedge clock_half) begin
    if (output_load) begin
      out_block <= entry_block[0];
      out_tap   <= entry_tap[0];
      out_flags <= offer_flags;
    end
  end

  // Find the clk_half edges.
  // half_edge_next is high in the core cycles that end on a clk_half edge, half_edge_last in those that begin on one.
  // The samplers have no reset so that the phase is known as soon as the resets end.
  always_ff @(posedge clock_core) begin
    toggle_sample   <= half_toggle;
    toggle_previous <= toggle_sample;
  end

  assign half_edge_next = toggle_sample ^ toggle_previous;

  always_ff @(posedge clock_core) begin
    half_edge_last <= half_edge_next;
  end

  // Bring the link up after two observed clk_half edges.
  // link_ok covers both resets, and half values are acted on only at the core edge that follows a clk_half edge.
  always_ff @(posedge clock_core) begin
    if (!core_reset_n || !half_reset_n) begin
      link_edges <= 2'b00;
      link_ok    <= 1'b0;
    end else begin
      if (half_edge_next) begin
        link_edges <= {link_edges[0], 1'b1};
      end
      link_ok <= link_edges[1];
    end
  end

  assign half_in_reset_core = !link_ok;

  // Take requests from the half domain
  always_ff @(posedge clock_core) begin
    if (!core_reset_n) begin
      request_valid <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      if (!link_ok) begin
        request_taken <= 1'b0;
      end else if (half_edge_last) begin
        request_valid <= request_pending && !request_taken;
        request_taken <= request_pending;
      end
    end
  end

  always_ff @(posedge clock_core) begin
    if (half_edge_last && request_pending && !request_taken) begin
      request_write      <= port_write;
      request_address    <= port_address;
      request_write_data <= port_write_data;
    end
  end

  // Offer the response for exactly one clk_half edge
  always_ff @(posedge clock_core) begin
    if (!core_reset_n) begin
      response_waiting <= 1'b0;
      response_offer   <= 1'b0;
    end else if (!link_ok) begin
      response_waiting <= 1'b0;
      response_offer   <= 1'b0;
    end else if (half_edge_last) begin
      response_offer   <= response_waiting || (response_valid && request_taken);
      response_waiting <= 1'b0;
    end else if (response_valid && request_taken) begin
      response_waiting <= 1'b1;
    end
  end

  always_ff @(posedge clock_core) begin
    if (response_valid) begin
      response_data <= response_read_data;
    end
  end

  // Buffer two blocks.
  // Entry 0 feeds the half domain. It changes only while it is empty or after the half domain has taken it, so the
  // half domain never loads an entry in the cycle in which it changes.
  assign block_ready = !entry_valid[1];
  assign push        = block_valid && block_ready;
  assign pop         = link_ok && half_edge_last && block_taken;

  always_ff @(posedge clock_core) begin
    if (!core_reset_n) begin
      entry_valid <= 2'b00;
    end else if (pop) begin
      entry_valid[0] <= entry_valid[1] || push;
      entry_valid[1] <= 1'b0;
    end else if (push) begin
      entry_valid[0] <= 1'b1;
      entry_valid[1] <= entry_valid[0];
    end
  end

  always_ff @(posedge clock_core) begin
    if (pop) begin
      if (entry_valid[1]) begin
        entry_block[0] <= entry_block[1];
        entry_tap[0]   <= entry_tap[1];
        entry_flags[0] <= entry_flags[1];
      end else begin
        entry_block[0] <= block_data;
        entry_tap[0]   <= block_tap;
        entry_flags[0] <= block_flags;
      end
    end else if (push && !entry_valid[0]) begin
      entry_block[0] <= block_data;
      entry_tap[0]   <= block_tap;
      entry_flags[0] <= block_flags;
    end
    if (push && entry_valid[0] && !pop) begin
      entry_block[1] <= block_data;
      entry_tap[1]   <= block_tap;
      entry_flags[1] <= block_flags;
    end
  end

  // Flag the first block of each tap after a reset
  always_ff @(posedge clock_core) begin
    if (!core_reset_n || !link_ok) begin
      gap_pending <= '1;
    end else if (pop) begin
      gap_pending[entry_tap[0]] <= 1'b0;
    end
  end

  assign offer_valid = entry_valid[0] && link_ok;
  assign offer_flags = entry_flags[0] | {gap_pending[entry_tap[0]], 3'b000};

endmodule
