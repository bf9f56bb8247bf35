// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic       hold_n;
  logic [1:0] release_stages;
  logic [1:0] retime_stages;

  // Hold the asynchronous stages released in test mode so that scan controls the domain
  assign hold_n = reset_in_n | test_mode;

  always_ff @(posedge clock or negedge hold_n) begin
    if (!hold_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Retime the assertion as well, so that every flop of the domain enters reset on the same edge
  always_ff @(posedge clock) begin
    retime_stages <= {retime_stages[0], release_stages[1]};
  end

  assign reset_out_n = retime_stages[1] | test_mode;

endmodule
