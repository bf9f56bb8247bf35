// Key equation testbench

module key_equation_tb;
  import pcs_pkg::*;

  localparam int VECTORS = 4000;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic start = 1'b0;
  logic [CORRECTION-1:0][FIELD_BITS-1:0] syndromes = '0;
  logic done;
  logic [CORRECTION:0][FIELD_BITS-1:0] locator;
  logic [3:0] degree;

  logic [CORRECTION*FIELD_BITS-1:0] vectors [VECTORS];

  key_equation u_dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (1'b0),
    .start       (start),
    .syndromes   (syndromes),
    .done        (done),
    .locator     (locator),
    .degree      (degree)
  );

  always #5 clock = ~clock;

  initial begin
    int file;
    int latency;
    $readmemh("key_equation_vectors.hex", vectors);
    file = $fopen("key_equation_results.txt", "w");
    // Drive the inputs on the falling edge to stay clear of the sampling edge
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);
    for (int vector = 0; vector < VECTORS; vector++) begin
      syndromes = vectors[vector];
      start = 1'b1;
      @(negedge clock);
      start = 1'b0;
      syndromes = '1;
      latency = 1;
      while (!done) begin
        @(negedge clock);
        latency++;
      end
      $fwrite(file, "%0d %0d", latency, degree);
      for (int term = 0; term <= CORRECTION; term++) begin
        $fwrite(file, " %03x", locator[term]);
      end
      $fwrite(file, "\n");
      if (vector % 1000 == 0) begin
        $display("key_equation_tb: vector %0d", vector);
      end
    end
    $fclose(file);
    $display("key_equation_tb: finished %0d vectors", VECTORS);
    $finish;
  end

endmodule
