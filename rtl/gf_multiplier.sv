// GF(2^11) multiplier

module gf_multiplier (
  input  logic [10:0] left,
  input  logic [10:0] right,
  output logic [10:0] product
);

  // Form the carry-less product, then fold x^11 = x^2 + 1 from the top down
  function automatic logic [10:0] multiply(logic [10:0] a, logic [10:0] b);
    logic [20:0] full;
    full = '0;
    for (int i = 0; i < 11; i++) begin
      for (int j = 0; j < 11; j++) begin
        full[i + j] = full[i + j] ^ (a[i] & b[j]);
      end
    end
    for (int k = 20; k >= 11; k--) begin
      full[k - 11] = full[k - 11] ^ full[k];
      full[k - 9]  = full[k - 9] ^ full[k];
    end
    return full[10:0];
  endfunction

  assign product = multiply(left, right);

endmodule
