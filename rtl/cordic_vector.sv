// ======================================================================
// cordic_vector.sv : Iterative CORDIC vectoring, one step a cycle
// ======================================================================

module cordic_vector #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic signed [WL-1:0] x_in,
  input  logic signed [WL-1:0] y_in,
  input  logic [23:0]          z_in,
  input  logic [2:0]           tag_in,

  output logic                 busy,
  output logic                 done,
  output logic [23:0]          z_out,
  output logic [2:0]           tag_out
);

  // Two guard bits below the input LSB, two above for the CORDIC gain
  localparam int WIDTH      = WL + 4;
  localparam int ITERATIONS = 14;
  localparam logic [23:0] QUARTER = 24'h40_0000;

  // ====================================================================
  // Angle table, atan(2^-i) in 2^-24 of a circle
  // ====================================================================

  function automatic logic [23:0] atan_step(input logic [3:0] step);
    case (step)
      4'd0:    atan_step = 24'd2097152;
      4'd1:    atan_step = 24'd1238021;
      4'd2:    atan_step = 24'd654136;
      4'd3:    atan_step = 24'd332050;
      4'd4:    atan_step = 24'd166669;
      4'd5:    atan_step = 24'd83416;
      4'd6:    atan_step = 24'd41718;
      4'd7:    atan_step = 24'd20860;
      4'd8:    atan_step = 24'd10430;
      4'd9:    atan_step = 24'd5215;
      4'd10:   atan_step = 24'd2608;
      4'd11:   atan_step = 24'd1304;
      4'd12:   atan_step = 24'd652;
      4'd13:   atan_step = 24'd326;
      default: atan_step = 24'd0;
    endcase
  endfunction

  // ====================================================================
  // Quadrant pre-rotation
  // ====================================================================

  logic signed [WIDTH-1:0] x_load;
  logic signed [WIDTH-1:0] y_load;
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic [23:0]             z_start;

  assign x_load = WIDTH'(x_in) <<< 2;
  assign y_load = WIDTH'(y_in) <<< 2;

  always_comb begin
    x_start = x_load;
    y_start = y_load;
    z_start = z_in;
    if (x_load < 0) begin
      if (y_load >= 0) begin
        x_start = y_load;
        y_start = -x_load;
        z_start = z_in + QUARTER;
      end else begin
        x_start = -y_load;
        y_start = x_load;
        z_start = z_in - QUARTER;
      end
    end
  end

  // ====================================================================
  // Micro-rotation
  // ====================================================================

  logic signed [WIDTH-1:0] x_reg;
  logic signed [WIDTH-1:0] y_reg;
  logic [23:0]             z_reg;
  logic [3:0]              step;
  logic signed [WIDTH-1:0] x_shift;
  logic signed [WIDTH-1:0] y_shift;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic [23:0]             z_next;

  assign x_shift = x_reg >>> step;
  assign y_shift = y_reg >>> step;

  always_comb begin
    if (y_reg >= 0) begin
      x_next = x_reg + y_shift;
      y_next = y_reg - x_shift;
      z_next = z_reg + atan_step(step);
    end else begin
      x_next = x_reg - y_shift;
      y_next = y_reg + x_shift;
      z_next = z_reg - atan_step(step);
    end
  end

  // ====================================================================
  // Sequencing
  // ====================================================================

  assign done    = busy && (step == 4'(ITERATIONS));
  assign z_out   = z_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      step    <= 4'd0;
      tag_out <= 3'd0;
    end else if (start) begin
      busy    <= 1'b1;
      step    <= 4'd0;
      tag_out <= tag_in;
    end else if (done) begin
      busy    <= 1'b0;
    end else if (busy) begin
      step    <= step + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_reg <= '0;
      y_reg <= '0;
      z_reg <= '0;
    end else if (start) begin
      x_reg <= x_start;
      y_reg <= y_start;
      z_reg <= z_start;
    end else if (busy && !done) begin
      x_reg <= x_next;
      y_reg <= y_next;
      z_reg <= z_next;
    end
  end

endmodule
