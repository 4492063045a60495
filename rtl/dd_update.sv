// ======================================================================
// dd_update.sv : Slicer and LMS weight update with dithered rounding
// ======================================================================

module dd_update #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 dd_enable,
  input  logic [3:0]           step,

  input  logic                 in_valid,
  input  logic [6:0]           in_bin,
  input  logic [3:0]           in_bits,
  input  logic [11:0]          in_gain,
  input  logic signed [WL-1:0] in_re,
  input  logic signed [WL-1:0] in_im,
  input  logic signed [WL-1:0] in_yrot_re,
  input  logic signed [WL-1:0] in_yrot_im,
  input  logic [31:0]          in_weight,
  input  logic                 in_bank,

  output logic                 write_valid,
  output logic [7:0]           write_addr,
  output logic [31:0]          write_data
);

  localparam int LW = 19;
  localparam int MW = 14;
  localparam int EW = WL + 1;
  localparam int PW = 2 * WL + 2;

  // ====================================================================
  // Symbol settings
  // ====================================================================

  logic       enable_hold;
  logic [3:0] step_hold;
  logic       enable_now;
  logic [3:0] step_now;

  assign enable_now = (in_bin == 7'd0) ? dd_enable : enable_hold;
  assign step_now   = (in_bin == 7'd0) ? step : step_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_hold <= 1'b0;
      step_hold   <= 4'd0;
    end else if (in_valid && in_bin == 7'd0) begin
      enable_hold <= dd_enable;
      step_hold   <= step;
    end
  end

  // ====================================================================
  // Slicer
  // ====================================================================

  typedef struct packed {
    logic [6:0]           bin;
    logic                 bank;
    logic [3:0]           step;
    logic [31:0]          weight;
    logic signed [WL-1:0] yrot_re;
    logic signed [WL-1:0] yrot_im;
  } side_t;

  typedef struct packed {
    logic              negative;
    logic [2:0]        count;
    logic [MW-1:0]     magnitude;
    logic [LW-1:0]     level;
  } axis_t;

  function automatic axis_t start_axis(input logic signed [14:0] value,
                                       input logic [2:0]         count,
                                       input logic [13:0]        unit);
    axis_t              axis;
    logic signed [14:0] magnitude;
    magnitude      = value[14] ? -value : value;
    axis.negative  = value[14];
    axis.count     = count;
    axis.magnitude = MW'(magnitude);
    axis.level     = (count == 3'd0) ? LW'(0) : (LW'(unit) << (count - 3'd1));
    return axis;
  endfunction

  // One successive-approximation step: move the level by the next
  // smaller power-of-two multiple of the unit towards the input
  function automatic axis_t slice_step(input axis_t       axis,
                                       input logic [13:0] unit,
                                       input int          index);
    axis_t      next;
    logic [2:0] shift;
    next = axis;
    if (axis.count > 3'(index + 1)) begin
      shift = 3'(axis.count - 3'(index + 2));
      if (LW'(axis.magnitude) >= axis.level) begin
        next.level = axis.level + (LW'(unit) << shift);
      end else begin
        next.level = axis.level - (LW'(unit) << shift);
      end
    end
    return next;
  endfunction

  logic        valid_s [5];
  side_t       side_s  [5];
  logic [13:0] unit_s  [5];
  axis_t       axis_re [5];
  axis_t       axis_im [5];

  logic signed [14:0] frame_re;
  logic signed [14:0] frame_im;

  assign frame_re = 15'(in_re) <<< (14 - WL);
  assign frame_im = 15'(in_im) <<< (14 - WL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s[0] <= 1'b0;
    end else begin
      valid_s[0] <= in_valid & enable_now & (in_bits != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    side_s[0].bin     <= in_bin;
    side_s[0].bank    <= in_bank;
    side_s[0].step    <= step_now;
    side_s[0].weight  <= in_weight;
    side_s[0].yrot_re <= in_yrot_re;
    side_s[0].yrot_im <= in_yrot_im;
    unit_s[0]         <= {in_gain, 2'b00};
    axis_re[0]        <= start_axis(frame_re, 3'((in_bits + 4'd1) >> 1), {in_gain, 2'b00});
    axis_im[0]        <= start_axis(frame_im, 3'(in_bits >> 1), {in_gain, 2'b00});
  end

  // One slicer step a stage
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_s[s+1] <= 1'b0;
      end else begin
        valid_s[s+1] <= valid_s[s];
      end
    end

    always_ff @(posedge clk) begin
      side_s[s+1]  <= side_s[s];
      unit_s[s+1]  <= unit_s[s];
      axis_re[s+1] <= slice_step(axis_re[s], unit_s[s], s);
      axis_im[s+1] <= slice_step(axis_im[s], unit_s[s], s);
    end
  end

  logic  valid3;
  side_t side3;
  axis_t axis3_re;
  axis_t axis3_im;

  assign valid3   = valid_s[4];
  assign side3    = side_s[4];
  assign axis3_re = axis_re[4];
  assign axis3_im = axis_im[4];

  // ====================================================================
  // Error
  // ====================================================================

  // d - zf with d = +-level and zf = +-magnitude, both of the input's sign
  function automatic logic signed [EW-1:0] error(input axis_t axis);
    logic signed [LW+1:0] distance;
    logic signed [LW+1:0] difference;
    logic signed [LW+1:0] scaled;
    if (axis.count == 3'd0) begin
      distance = -$signed({2'b00, LW'(axis.magnitude)});
    end else begin
      distance = $signed({2'b00, axis.level}) - $signed({2'b00, LW'(axis.magnitude)});
    end
    difference = axis.negative ? -distance : distance;
    scaled     = difference >>> (14 - WL);
    if (scaled > (LW+2)'((1 << WL) - 1)) begin
      return EW'((1 << WL) - 1);
    end else if (scaled < -(LW+2)'(1 << WL)) begin
      return EW'(-(1 << WL));
    end else begin
      return EW'(scaled);
    end
  endfunction

  logic                 valid4;
  side_t                side4;
  logic signed [EW-1:0] error4_re;
  logic signed [EW-1:0] error4_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    side4     <= side3;
    error4_re <= error(axis3_re);
    error4_im <= error(axis3_im);
  end

  // ====================================================================
  // Gradient e conj(Yrot)
  // ====================================================================

  // Three products: k1 = yr (er + ei), k2 = er (yr + yi), k3 = ei (yr - yi),
  // with the sums formed a stage ahead
  logic                 valid45;
  side_t                side45;
  logic signed [EW-1:0] error45_re;
  logic signed [EW-1:0] error45_im;
  logic signed [EW:0]   error_sum45;
  logic signed [WL:0]   yrot_sum45;
  logic signed [WL:0]   yrot_difference45;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid45 <= 1'b0;
    end else begin
      valid45 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    side45            <= side4;
    error45_re        <= error4_re;
    error45_im        <= error4_im;
    error_sum45       <= (EW+1)'(error4_re) + (EW+1)'(error4_im);
    yrot_sum45        <= (WL+1)'(side4.yrot_re) + (WL+1)'(side4.yrot_im);
    yrot_difference45 <= (WL+1)'(side4.yrot_re) - (WL+1)'(side4.yrot_im);
  end

  logic                 valid5;
  side_t                side5;
  logic signed [PW-1:0] product_k1;
  logic signed [PW-1:0] product_k2;
  logic signed [PW-1:0] product_k3;

  logic                 valid6;
  side_t                side6;
  logic signed [PW-1:0] gradient_re;
  logic signed [PW-1:0] gradient_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid5 <= valid45;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    side5      <= side45;
    product_k1 <= PW'(side45.yrot_re) * PW'(error_sum45);
    product_k2 <= PW'(error45_re) * PW'(yrot_sum45);
    product_k3 <= PW'(error45_im) * PW'(yrot_difference45);

    side6       <= side5;
    gradient_re <= product_k1 - product_k3;
    gradient_im <= product_k1 - product_k2;
  end

  // ====================================================================
  // Step size and dither
  // ====================================================================

  // Sixteen steps of x^16 + x^14 + x^13 + x^11 + 1 per update, so that
  // every update sees a fresh 16-bit dither word
  function automatic logic [15:0] advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int i = 0; i < 16; i++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  logic [15:0] dither;

  localparam int VW = PW + 12;

  // Shift of the gradient: s - 8 with s = 2 WL - 9 + STEP - E
  logic signed [7:0] shift6;

  always_ff @(posedge clk) begin
    shift6 <= 8'(2 * WL - 17) + $signed({4'd0, side5.step}) - $signed({4'd0, side5.weight[25:22]});
  end

  function automatic logic signed [VW-1:0] align(input logic signed [PW-1:0] gradient,
                                                input logic signed [7:0]    shift);
    if (shift[7]) begin
      return VW'(gradient) <<< (5'(-shift));
    end else begin
      return VW'(gradient) >>> (6'(shift));
    end
  endfunction

  function automatic logic signed [11:0] delta(input logic signed [VW-1:0] value,
                                               input logic [7:0]           dither_bits);
    logic signed [VW-1:0] rounded;
    rounded = (value + $signed({{(VW-8){1'b0}}, dither_bits})) >>> 8;
    if (rounded > VW'(2047)) begin
      return 12'sd2047;
    end else if (rounded < -VW'(2048)) begin
      return -12'sd2048;
    end else begin
      return 12'(rounded);
    end
  endfunction

  logic                 valid7;
  side_t                side7;
  logic signed [VW-1:0] aligned7_re;
  logic signed [VW-1:0] aligned7_im;

  logic                 valid8;
  side_t                side8;
  logic signed [11:0]   delta8_re;
  logic signed [11:0]   delta8_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      dither <= 16'hFFFF;
    end else begin
      valid7 <= valid6;
      valid8 <= valid7;
      if (valid7) begin
        dither <= advance(dither);
      end
    end
  end

  always_ff @(posedge clk) begin
    side7       <= side6;
    aligned7_re <= align(gradient_re, shift6);
    aligned7_im <= align(gradient_im, shift6);

    side8     <= side7;
    delta8_re <= delta(aligned7_re, dither[7:0]);
    delta8_im <= delta(aligned7_im, dither[15:8]);
  end

  // ====================================================================
  // Write-back
  // ====================================================================

  logic signed [12:0] sum8_re;
  logic signed [12:0] sum8_im;
  logic signed [10:0] mantissa8_re;
  logic signed [10:0] mantissa8_im;

  assign sum8_re = 13'($signed(side8.weight[10:0])) + 13'(delta8_re);
  assign sum8_im = 13'($signed(side8.weight[21:11])) + 13'(delta8_im);

  always_comb begin
    if (sum8_re > 13'sd1023) begin
      mantissa8_re = 11'sd1023;
    end else if (sum8_re < -13'sd1024) begin
      mantissa8_re = -11'sd1024;
    end else begin
      mantissa8_re = 11'(sum8_re);
    end
    if (sum8_im > 13'sd1023) begin
      mantissa8_im = 11'sd1023;
    end else if (sum8_im < -13'sd1024) begin
      mantissa8_im = -11'sd1024;
    end else begin
      mantissa8_im = 11'(sum8_im);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= 8'd0;
    end else begin
      write_valid <= valid8;
      if (valid8) begin
        write_addr <= {side8.bank, side8.bin};
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {side8.weight[31:22], mantissa8_im, mantissa8_re};
  end

endmodule
