// ======================================================================
// fft_saturate.sv : Signed saturation to a narrower width
// ======================================================================

module fft_saturate #(
  parameter int IN_W  = 13,
  parameter int OUT_W = 12
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam logic signed [OUT_W-1:0] MAX = {1'b0, {(OUT_W-1){1'b1}}};
  localparam logic signed [OUT_W-1:0] MIN = {1'b1, {(OUT_W-1){1'b0}}};

  logic fits;

  // In range when every dropped bit equals the new sign bit
  assign fits = (value[IN_W-1:OUT_W-1] == {(IN_W-OUT_W+1){1'b0}})
              | (value[IN_W-1:OUT_W-1] == {(IN_W-OUT_W+1){1'b1}});

  assign result = fits           ? value[OUT_W-1:0]
                : value[IN_W-1] ? MIN
                :                 MAX;

endmodule
