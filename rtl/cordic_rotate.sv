// ======================================================================
// cordic_rotate.sv : Pipelined CORDIC rotation, one step a stage
// ======================================================================

module cordic_rotate #(
  parameter int WIDTH = 17,
  parameter int STEPS = 13,
  parameter int TAG   = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [TAG-1:0]          in_tag,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic signed [15:0]      in_angle,
  output logic                    out_valid,
  output logic [TAG-1:0]          out_tag,
  output logic signed [WIDTH-1:0] out_x,
  output logic signed [WIDTH-1:0] out_y
);

  // Arctangent of 2^-i, full circle 2^16
  localparam logic [15:0] ARCTANGENT [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  logic                    valid [STEPS+1];
  logic [TAG-1:0]          tag   [STEPS+1];
  logic signed [WIDTH-1:0] x     [STEPS+1];
  logic signed [WIDTH-1:0] y     [STEPS+1];
  logic signed [15:0]      angle [STEPS+1];

  assign valid[0] = in_valid;
  assign tag[0]   = in_tag;
  assign x[0]     = in_x;
  assign y[0]     = in_y;
  assign angle[0] = in_angle;

  // Step i turns towards a zero residual angle. The direction is the sign
  // of the residual, which comes straight from a flop in every stage but
  // the first.
  for (genvar i = 0; i < STEPS; i++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[i+1] <= 1'b0;
      end else begin
        valid[i+1] <= valid[i];
      end
    end

    always_ff @(posedge clk) begin
      tag[i+1] <= tag[i];
      if (!angle[i][15]) begin
        x[i+1]     <= x[i] - (y[i] >>> i);
        y[i+1]     <= y[i] + (x[i] >>> i);
        angle[i+1] <= angle[i] - $signed(ARCTANGENT[i]);
      end else begin
        x[i+1]     <= x[i] + (y[i] >>> i);
        y[i+1]     <= y[i] - (x[i] >>> i);
        angle[i+1] <= angle[i] + $signed(ARCTANGENT[i]);
      end
    end
  end

  assign out_valid = valid[STEPS];
  assign out_tag   = tag[STEPS];
  assign out_x     = x[STEPS];
  assign out_y     = y[STEPS];

endmodule
