// ======================================================================
// scan_shift_cells.v : Clock gate model missing from the Liberty
// ======================================================================

// The Liberty describes this cell by a state table, which Yosys does not
// turn into a model. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
