// ======================================================================
// fft_butterfly.sv : SDF butterfly stage with flop delay line
// ======================================================================

module fft_butterfly #(
  parameter int WL     = 12,
  parameter int DELAY  = 32,
  parameter bit SCALE  = 1'b0,
  parameter bit ROTATE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [6:0]           in_pos,
  input  logic signed [WL-1:0] in_re,
  input  logic signed [WL-1:0] in_im,

  output logic                 launch,
  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [6:0]           out_pos,
  output logic signed [WL-1:0] out_re,
  output logic signed [WL-1:0] out_im
);

  localparam int PAIR_BIT = $clog2(DELAY);
  localparam logic signed [WL+1:0] ONE = 1;

  logic signed [WL-1:0] delay_re [DELAY];
  logic signed [WL-1:0] delay_im [DELAY];
  logic signed [WL-1:0] head_re;
  logic signed [WL-1:0] head_im;

  logic                 combine;
  logic                 swap;
  logic signed [WL-1:0] cross_re;
  logic signed [WL-1:0] cross_im;
  logic signed [WL:0]   sum_re;
  logic signed [WL:0]   sum_im;
  logic signed [WL:0]   dif_re;
  logic signed [WL:0]   dif_im;
  logic signed [WL:0]   plus_im;
  logic signed [WL:0]   minus_im;
  logic signed [WL-1:0] sum_re_q;
  logic signed [WL-1:0] sum_im_q;
  logic signed [WL-1:0] dif_re_q;
  logic signed [WL-1:0] dif_im_q;

  // ====================================================================
  // Butterfly
  // ====================================================================

  assign head_re = delay_re[DELAY-1];
  assign head_im = delay_im[DELAY-1];

  // Second half of each block of 2*DELAY combines with the delay head
  assign combine = in_valid & in_pos[PAIR_BIT];

  // Trivial -j rotation of the second operand, folded into the adders
  if (ROTATE) begin : g_rotate
    assign swap = in_pos[PAIR_BIT+1];
  end else begin : g_plain
    assign swap = 1'b0;
  end

  assign cross_re = swap ? in_im : in_re;
  assign cross_im = swap ? in_re : in_im;

  assign sum_re   = head_re + cross_re;
  assign dif_re   = head_re - cross_re;
  assign plus_im  = head_im + cross_im;
  assign minus_im = head_im - cross_im;
  assign sum_im   = swap ? minus_im : plus_im;
  assign dif_im   = swap ? plus_im : minus_im;

  if (SCALE) begin : g_half
    logic signed [WL+1:0] round_sum_re;
    logic signed [WL+1:0] round_sum_im;
    logic signed [WL+1:0] round_dif_re;
    logic signed [WL+1:0] round_dif_im;
    logic signed [WL:0]   half_sum_re;
    logic signed [WL:0]   half_sum_im;
    logic signed [WL:0]   half_dif_re;
    logic signed [WL:0]   half_dif_im;

    // Round half up. Only a difference of 2^WL - 1 overflows WL bits.
    assign round_sum_re = sum_re + ONE;
    assign round_sum_im = sum_im + ONE;
    assign round_dif_re = dif_re + ONE;
    assign round_dif_im = dif_im + ONE;
    assign half_sum_re  = round_sum_re[WL+1:1];
    assign half_sum_im  = round_sum_im[WL+1:1];
    assign half_dif_re  = round_dif_re[WL+1:1];
    assign half_dif_im  = round_dif_im[WL+1:1];

    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_sum_re (.value(half_sum_re), .result(sum_re_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_sum_im (.value(half_sum_im), .result(sum_im_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_dif_re (.value(half_dif_re), .result(dif_re_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_dif_im (.value(half_dif_im), .result(dif_im_q));
  end else begin : g_full
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_sum_re (.value(sum_re), .result(sum_re_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_sum_im (.value(sum_im), .result(sum_im_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_dif_re (.value(dif_re), .result(dif_re_q));
    fft_saturate #(.IN_W(WL+1), .OUT_W(WL)) u_sat_dif_im (.value(dif_im), .result(dif_im_q));
  end

  // ====================================================================
  // Delay line and output
  // ====================================================================

  // Shifts every cycle, so a symbol drains without a following one
  always_ff @(posedge clk) begin
    delay_re[0] <= combine ? dif_re_q : in_re;
    delay_im[0] <= combine ? dif_im_q : in_im;
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re_q : head_re;
    out_im <= combine ? sum_im_q : head_im;
  end

  // ====================================================================
  // Output position
  // ====================================================================

  // Output 0 is the sum formed when input DELAY arrives
  assign launch = in_valid & (in_pos == 7'(DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_pos   <= 7'd0;
    end else begin
      out_first <= launch;
      out_last  <= out_valid & (out_pos == 7'd126);
      if (launch) begin
        out_valid <= 1'b1;
        out_pos   <= 7'd0;
      end else if (out_valid) begin
        out_pos <= out_pos + 7'd1;
        if (out_pos == 7'd127) begin
          out_valid <= 1'b0;
        end
      end
    end
  end

endmodule
