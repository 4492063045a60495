// ======================================================================
// cordic_rotate.sv : Pipelined CORDIC rotation, two steps a stage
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

  localparam int STAGES = (STEPS + 1) / 2;

  // Arctangent of 2^-i, full circle 2^16
  localparam logic [15:0] ARCTANGENT [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // Step directions depend on the angle alone, so the angle recursion runs
  // one stage ahead and each stage sees its two directions from flops
  function automatic logic signed [15:0] turn(input logic signed [15:0] angle, input int step);
    if (step >= STEPS) begin
      return angle;
    end else if (!angle[15]) begin
      return angle - $signed(ARCTANGENT[step]);
    end else begin
      return angle + $signed(ARCTANGENT[step]);
    end
  endfunction

  // Two steps with all four sign pairs formed at once, so the pair costs
  // one adder and two multiplexers
  function automatic logic signed [15:0] turn_twice(input logic signed [15:0] angle,
                                                    input int                 step);
    logic signed [15:0] first;
    logic signed [15:0] sum;
    logic signed [15:0] difference;
    if (step + 1 >= STEPS) begin
      return turn(angle, step);
    end
    first      = turn(angle, step);
    sum        = $signed(ARCTANGENT[step] + ARCTANGENT[step + 1]);
    difference = $signed(ARCTANGENT[step] - ARCTANGENT[step + 1]);
    if (!angle[15]) begin
      return first[15] ? angle - difference : angle - sum;
    end else begin
      return first[15] ? angle + sum : angle + difference;
    end
  endfunction

  logic                    valid     [STAGES+1];
  logic [TAG-1:0]          tag       [STAGES+1];
  logic signed [WIDTH-1:0] x         [STAGES+1];
  logic signed [WIDTH-1:0] y         [STAGES+1];
  logic signed [15:0]      angle     [STAGES+1];
  logic [1:0]              direction [STAGES+1];

  logic signed [15:0] angle_first;

  assign angle_first = turn(in_angle, 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag[0]       <= in_tag;
    x[0]         <= in_x;
    y[0]         <= in_y;
    direction[0] <= {!angle_first[15], !in_angle[15]};
    angle[0]     <= turn_twice(in_angle, 0);
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST  = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [WIDTH-1:0] x_mid;
    logic signed [WIDTH-1:0] y_mid;
    logic signed [WIDTH-1:0] x_end;
    logic signed [WIDTH-1:0] y_end;
    logic signed [15:0]      angle_mid;

    always_comb begin
      if (direction[s][0]) begin
        x_mid = x[s] - (y[s] >>> FIRST);
        y_mid = y[s] + (x[s] >>> FIRST);
      end else begin
        x_mid = x[s] + (y[s] >>> FIRST);
        y_mid = y[s] - (x[s] >>> FIRST);
      end

      if (SECOND >= STEPS) begin
        x_end = x_mid;
        y_end = y_mid;
      end else if (direction[s][1]) begin
        x_end = x_mid - (y_mid >>> SECOND);
        y_end = y_mid + (x_mid >>> SECOND);
      end else begin
        x_end = x_mid + (y_mid >>> SECOND);
        y_end = y_mid - (x_mid >>> SECOND);
      end

      angle_mid = turn(angle[s], SECOND + 1);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end

    always_ff @(posedge clk) begin
      tag[s+1]       <= tag[s];
      x[s+1]         <= x_end;
      y[s+1]         <= y_end;
      direction[s+1] <= {!angle_mid[15], !angle[s][15]};
      angle[s+1]     <= turn_twice(angle[s], SECOND + 1);
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag   = tag[STAGES];
  assign out_x     = x[STAGES];
  assign out_y     = y[STAGES];

endmodule
