// Clock gate cell model

// Behavioral model of the ASAP7 integrated clock gate for simulation. The enable is
// latched while the clock is low, so a change during the high phase cannot clip a pulse.
// The module takes the cell's name from the kit, not the file's.
// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
