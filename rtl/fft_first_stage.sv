// ======================================================================
// fft_first_stage.sv : First SDF stage, delay line in SRAM
// ======================================================================

module fft_first_stage #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [6:0]           in_pos,
  input  logic signed [12:0]   in_re,
  input  logic signed [12:0]   in_im,

  output logic                 dl_we,
  output logic                 dl_re,
  output logic [5:0]           dl_addr,
  output logic [63:0]          dl_wdata,
  input  logic [63:0]          dl_rdata,

  output logic                 out_valid,
  output logic [6:0]           out_pos,
  output logic signed [WL-1:0] out_re,
  output logic signed [WL-1:0] out_im
);

  localparam int SHIFT = 14 - WL;
  localparam logic signed [14:0] HALF = (SHIFT > 0) ? 15'(1 << (SHIFT - 1)) : 15'sd0;

  logic                 combine;
  logic [31:0]          head;
  logic signed [12:0]   head_re;
  logic signed [12:0]   head_im;
  logic signed [14:0]   sum_re;
  logic signed [14:0]   sum_im;
  logic signed [14:0]   dif_re;
  logic signed [14:0]   dif_im;
  logic signed [WL-1:0] sum_re_q;
  logic signed [WL-1:0] sum_im_q;
  logic signed [WL-1:0] dif_re_q;
  logic signed [WL-1:0] dif_im_q;
  logic [31:0]          push;

  logic                 phase;
  logic [4:0]           word;
  logic [25:0]          hold_new;
  logic [25:0]          hold_old;
  logic [63:0]          read_q;
  logic [31:0]          read_late;

  // ====================================================================
  // Butterfly, scaled by one half
  // ====================================================================

  // The head holds a raw 13-bit input whenever it is combined
  assign head_re = head[12:0];
  assign head_im = head[28:16];

  assign combine = in_valid & in_pos[6];

  assign sum_re = (head_re + in_re + HALF) >>> SHIFT;
  assign sum_im = (head_im + in_im + HALF) >>> SHIFT;
  assign dif_re = (head_re - in_re + HALF) >>> SHIFT;
  assign dif_im = (head_im - in_im + HALF) >>> SHIFT;

  fft_saturate #(.IN_W(15), .OUT_W(WL)) u_sat_sum_re (.value(sum_re), .result(sum_re_q));
  fft_saturate #(.IN_W(15), .OUT_W(WL)) u_sat_sum_im (.value(sum_im), .result(sum_im_q));
  fft_saturate #(.IN_W(15), .OUT_W(WL)) u_sat_dif_re (.value(dif_re), .result(dif_re_q));
  fft_saturate #(.IN_W(15), .OUT_W(WL)) u_sat_dif_im (.value(dif_im), .result(dif_im_q));

  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re_q : head[WL-1:0];
    out_im <= combine ? sum_im_q : head[WL+15:16];
  end

  assign push = combine ? {16'(dif_im_q), 16'(dif_re_q)} : {16'(in_im), 16'(in_re)};

  // ====================================================================
  // Delay line of 64 samples in u_fft_dl
  // ====================================================================

  // Pairs are written on odd phases and read on even phases. A pair
  // written at cycle W is read back at W+59, when the word counter has
  // advanced by 30, and leaves the head at W+62 and W+63.
  always_ff @(posedge clk) begin
    hold_new <= {push[28:16], push[12:0]};
    hold_old <= hold_new;
    read_late <= read_q[63:32];
    if (phase) begin
      read_q <= dl_rdata;
    end
  end

  // push carries 13-bit fields sign-extended to 16 bits. Only the 13
  // distinct bits of each field are registered; the sign copies are
  // wiring after the register, so that no two registers hold one bit.
  assign dl_wdata = {{3{hold_new[25]}}, hold_new[25:13], {3{hold_new[12]}}, hold_new[12:0],
                     {3{hold_old[25]}}, hold_old[25:13], {3{hold_old[12]}}, hold_old[12:0]};
  assign head     = phase ? read_q[31:0] : read_late;

  // Writes fall on odd phases: the write enable is the phase register
  // itself (it was a second register loaded with ~phase, equal to phase
  // in every cycle from reset on).
  assign dl_we = phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 1'b0;
      word    <= 5'd0;
      dl_re   <= 1'b0;
      dl_addr <= 6'd0;
    end else begin
      phase <= ~phase;
      dl_re <= phase;
      if (phase) begin
        word    <= word + 5'd1;
        dl_addr <= {1'b0, word + 5'd3};
      end else begin
        dl_addr <= {1'b0, word};
      end
    end
  end

  // ====================================================================
  // Output position
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pos   <= 7'd0;
    end else if (in_valid & (in_pos == 7'd64)) begin
      out_valid <= 1'b1;
      out_pos   <= 7'd0;
    end else if (out_valid) begin
      out_pos <= out_pos + 7'd1;
      if (out_pos == 7'd127) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
