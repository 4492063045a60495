// ======================================================================
// fft_rotator_w8.sv : Twiddle multiplier by powers of W8
// ======================================================================

module fft_rotator_w8 #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [6:0]           in_pos,
  input  logic signed [WL-1:0] in_re,
  input  logic signed [WL-1:0] in_im,

  output logic                 out_valid,
  output logic [6:0]           out_pos,
  output logic signed [WL-1:0] out_re,
  output logic signed [WL-1:0] out_im
);

  // 2896 is 4096 cos(pi/4) rounded, as in the general coefficient table
  localparam logic signed [12:0] ROOT_HALF = 13'sd2896;

  logic [2:0]             valid_q;
  logic [6:0]             pos_q [3];

  logic [1:0]             power;
  logic signed [WL+1:0]   plus;
  logic signed [WL+1:0]   minus;
  logic signed [WL+1:0]   negate_sum;
  logic signed [WL+1:0]   negate_re;

  logic                   scaled;
  logic signed [WL+1:0]   operand_re;
  logic signed [WL+1:0]   operand_im;

  logic signed [WL+14:0]  prod_re;
  logic signed [WL+14:0]  prod_im;
  logic signed [WL+15:0]  sum_re;
  logic signed [WL+15:0]  sum_im;
  logic signed [WL+3:0]   round_re;
  logic signed [WL+3:0]   round_im;
  logic signed [WL-1:0]   sat_re;
  logic signed [WL-1:0]   sat_im;

  // ====================================================================
  // Control
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    pos_q[0] <= in_pos;
    pos_q[1] <= pos_q[0];
    pos_q[2] <= pos_q[1];
  end

  assign out_valid = valid_q[2];
  assign out_pos   = pos_q[2];

  // ====================================================================
  // Operands for W8^0 to W8^3
  // ====================================================================

  // Power of W8 is index * (b1 + 2 b0) with index = position bit 0
  assign power = in_pos[0] ? {in_pos[1], in_pos[2]} : 2'd0;

  assign plus       = in_re + in_im;
  assign minus      = in_im - in_re;
  assign negate_sum = -in_re - in_im;
  assign negate_re  = -in_re;

  always_ff @(posedge clk) begin
    case (power)
      2'd0: begin
        scaled     <= 1'b0;
        operand_re <= (WL+2)'(in_re);
        operand_im <= (WL+2)'(in_im);
      end
      2'd1: begin
        scaled     <= 1'b1;
        operand_re <= plus;
        operand_im <= minus;
      end
      2'd2: begin
        scaled     <= 1'b0;
        operand_re <= (WL+2)'(in_im);
        operand_im <= negate_re;
      end
      default: begin
        scaled     <= 1'b1;
        operand_re <= minus;
        operand_im <= negate_sum;
      end
    endcase
  end

  // ====================================================================
  // Constant products
  // ====================================================================

  always_ff @(posedge clk) begin
    if (scaled) begin
      prod_re <= operand_re * ROOT_HALF;
      prod_im <= operand_im * ROOT_HALF;
    end else begin
      prod_re <= (WL+15)'(operand_re) <<< 12;
      prod_im <= (WL+15)'(operand_im) <<< 12;
    end
  end

  // ====================================================================
  // Round half up, saturate
  // ====================================================================

  assign sum_re   = prod_re + (WL+16)'(2048);
  assign sum_im   = prod_im + (WL+16)'(2048);
  assign round_re = sum_re[WL+15:12];
  assign round_im = sum_im[WL+15:12];

  fft_saturate #(.IN_W(WL+4), .OUT_W(WL)) u_sat_re (.value(round_re), .result(sat_re));
  fft_saturate #(.IN_W(WL+4), .OUT_W(WL)) u_sat_im (.value(round_im), .result(sat_im));

  always_ff @(posedge clk) begin
    out_re <= sat_re;
    out_im <= sat_im;
  end

endmodule
