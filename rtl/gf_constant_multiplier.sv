// GF(2^11) multiply by a power of alpha

module gf_constant_multiplier #(
  parameter int POWER = 0
) (
  input  logic [10:0] value,
  output logic [10:0] product
);

  localparam int EXPONENT = ((POWER % 2047) + 2047) % 2047;

  // Build the columns alpha^(EXPONENT + i) of the linear map
  function automatic logic [10:0][10:0] build_columns(int exponent);
    logic [10:0][10:0] columns;
    logic [10:0]       element;
    element = 11'd1;
    for (int step = 0; step < exponent; step++) begin
      element = {element[9:0], 1'b0} ^ (element[10] ? 11'h005 : 11'h000);
    end
    for (int i = 0; i < 11; i++) begin
      columns[i] = element;
      element = {element[9:0], 1'b0} ^ (element[10] ? 11'h005 : 11'h000);
    end
    return columns;
  endfunction

  localparam logic [10:0][10:0] COLUMNS = build_columns(EXPONENT);

  always_comb begin
    product = '0;
    for (int i = 0; i < 11; i++) begin
      product = product ^ (COLUMNS[i] & {11{value[i]}});
    end
  end

endmodule
