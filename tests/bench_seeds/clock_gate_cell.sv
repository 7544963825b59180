// The platform's model of this cell reads its inputs through the delayed nets of its timing
// checks, which Verilator ignores, so they are never driven. This is its function alone.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
