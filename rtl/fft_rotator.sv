// ======================================================================
// fft_rotator.sv : Twiddle multiplier after a BF2II stage
// ======================================================================

module fft_rotator #(
  parameter int WL    = 12,
  parameter int DELAY = 32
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

  localparam int PAIR_BIT = $clog2(DELAY);
  localparam int STEP_BIT = $clog2(32 / DELAY);

  typedef logic signed [13:0] coef_t;

  // One cosine table, the sine term is read a quarter turn further on
  function automatic coef_t cosine(input int exponent);
    return 14'($rtoi($floor($cos(6.283185307179586 * exponent / 128) * 4096.0 + 0.5)));
  endfunction

  logic [127:0][13:0] cos_table;

  for (genvar k = 0; k < 128; k++) begin : g_table
    localparam coef_t COS = cosine(k);
    assign cos_table[k] = COS;
  end

  logic [2:0]               valid_q;
  logic [6:0]               pos_q [3];

  logic [PAIR_BIT-1:0]      index;
  logic [PAIR_BIT+1:0]      product_index;
  logic [6:0]               exponent;
  coef_t                    look_cos;
  coef_t                    look_sin;

  logic signed [WL-1:0]     data_re;
  logic signed [WL-1:0]     data_im;
  logic signed [WL:0]       data_sum;
  coef_t                    coef_cos;
  logic signed [14:0]       coef_diff;
  logic signed [14:0]       coef_sum;

  logic signed [WL+14:0]    prod_common;
  logic signed [WL+14:0]    prod_re;
  logic signed [WL+14:0]    prod_im;

  logic signed [WL+15:0]    sum_re;
  logic signed [WL+15:0]    sum_im;
  logic signed [WL+3:0]     round_re;
  logic signed [WL+3:0]     round_im;
  logic signed [WL-1:0]     sat_re;
  logic signed [WL-1:0]     sat_im;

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
  // Exponent, coefficients and operands
  // ====================================================================

  // e = index * (b1 + 2 b0) * 32 / DELAY, taken modulo 128
  assign index         = in_pos[PAIR_BIT-1:0];
  assign product_index = (in_pos[PAIR_BIT+1] ? (PAIR_BIT+2)'(index) : '0)
                       + (in_pos[PAIR_BIT]   ? (PAIR_BIT+2)'({index, 1'b0}) : '0);
  assign exponent      = 7'(product_index << STEP_BIT);

  assign look_cos = cos_table[exponent];
  assign look_sin = cos_table[exponent + 7'd32];

  always_ff @(posedge clk) begin
    data_re   <= in_re;
    data_im   <= in_im;
    data_sum  <= in_re + in_im;
    coef_cos  <= look_cos;
    coef_diff <= look_sin - look_cos;
    coef_sum  <= look_cos + look_sin;
  end

  // ====================================================================
  // Products, re = c(a+b) - b(c+s), im = c(a+b) + a(s-c)
  // ====================================================================

  always_ff @(posedge clk) begin
    prod_common <= data_sum * coef_cos;
    prod_re     <= data_im * coef_sum;
    prod_im     <= data_re * coef_diff;
  end

  // ====================================================================
  // Sum, round half up, saturate
  // ====================================================================

  assign sum_re   = prod_common - prod_re + (WL+16)'(2048);
  assign sum_im   = prod_common + prod_im + (WL+16)'(2048);
  assign round_re = sum_re[WL+15:12];
  assign round_im = sum_im[WL+15:12];

  fft_saturate #(.IN_W(WL+4), .OUT_W(WL)) u_sat_re (.value(round_re), .result(sat_re));
  fft_saturate #(.IN_W(WL+4), .OUT_W(WL)) u_sat_im (.value(round_im), .result(sat_im));

  always_ff @(posedge clk) begin
    out_re <= sat_re;
    out_im <= sat_im;
  end

endmodule
