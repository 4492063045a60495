// ======================================================================
// chan_est.sv : LS estimate, MMSE weights and weight port arbiter
// ======================================================================

module chan_est #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bin_valid,
  input  logic                 bin_first,
  input  logic                 bin_last,
  input  logic [6:0]           bin_index,
  input  logic signed [WL-1:0] bin_re,
  input  logic signed [WL-1:0] bin_im,
  input  logic [9:0]           bin_tag,

  input  logic [7:0]           clip,
  input  logic [15:0]          noise_floor,
  input  logic [4:0]           window,

  input  logic                 eq_sym_start,
  input  logic [9:0]           eq_sym_tag,
  output logic                 active_bank,

  input  logic                 dd_we,
  input  logic [7:0]           dd_addr,
  input  logic [31:0]          dd_wdata,

  output logic                 weight_we,
  output logic [7:0]           weight_addr,
  output logic [31:0]          weight_wdata
);

  localparam int DELAY = 23;
  localparam int LIFT  = 14 - WL;

  // Training value t(k): 1 means -1
  function automatic logic [127:0] training_signs();
    logic [8:0]   state;
    logic         bit_out;
    logic [127:0] signs;
    state = 9'h1FF;
    for (int k = 0; k < 128; k++) begin
      bit_out  = state[8] ^ state[4];
      signs[k] = bit_out;
      state    = {state[7:0], bit_out};
    end
    return signs;
  endfunction

  localparam logic [127:0] TRAINING = training_signs();

  // 1/d seed for d = 1 + (i + 0.5) / 32, in 256ths
  localparam logic [7:0] SEED [32] = '{
    8'd252, 8'd245, 8'd237, 8'd231, 8'd224, 8'd218, 8'd213, 8'd207,
    8'd202, 8'd197, 8'd193, 8'd188, 8'd184, 8'd180, 8'd176, 8'd172,
    8'd169, 8'd165, 8'd162, 8'd159, 8'd156, 8'd153, 8'd150, 8'd148,
    8'd145, 8'd142, 8'd140, 8'd138, 8'd135, 8'd133, 8'd131, 8'd129
  };

  // exp(j 2 pi D0 / 256) in 512ths for ADVANCE 0 to 16, D0 = 2 ADVANCE + 8
  localparam logic [8:0] ROTATION_COS [17] = '{
    9'd502, 9'd497, 9'd490, 9'd482, 9'd473, 9'd463, 9'd452, 9'd439,
    9'd426, 9'd411, 9'd396, 9'd379, 9'd362, 9'd344, 9'd325, 9'd305,
    9'd284
  };

  localparam logic [8:0] ROTATION_SIN [17] = '{
    9'd100, 9'd124, 9'd149, 9'd172, 9'd196, 9'd219, 9'd241, 9'd263,
    9'd284, 9'd305, 9'd325, 9'd344, 9'd362, 9'd379, 9'd396, 9'd411,
    9'd426
  };

  // ====================================================================
  // Arrival
  // ====================================================================

  logic                 arrive;
  logic                 arrive_first;
  logic                 arrive_last;
  logic [6:0]           arrive_k;
  logic signed [WL-1:0] arrive_re;
  logic signed [WL-1:0] arrive_im;
  logic [6:0]           position;
  logic [7:0]           kappa_arrive;
  logic [15:0]          floor_arrive;
  logic [8:0]           rotation_cos;
  logic [8:0]           rotation_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive       <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last  <= 1'b0;
      arrive_k     <= 7'd0;
      kappa_arrive <= 8'd0;
      floor_arrive <= 16'd0;
      rotation_cos <= 9'd0;
      rotation_sin <= 9'd0;
    end else begin
      arrive       <= bin_valid & !bin_tag[9];
      arrive_first <= bin_valid & !bin_tag[9] & bin_first;
      arrive_last  <= bin_valid & !bin_tag[9] & bin_last;
      arrive_k     <= bin_index;
      if (bin_valid && !bin_tag[9] && bin_first) begin
        kappa_arrive <= clip;
        floor_arrive <= noise_floor;
        rotation_cos <= ROTATION_COS[(window > 5'd16) ? 5'd16 : window];
        rotation_sin <= ROTATION_SIN[(window > 5'd16) ? 5'd16 : window];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 7'd0;
    end else if (arrive) begin
      position <= arrive_first ? 7'd1 : position + 7'd1;
    end
  end

  // LS estimate h = t X, held to WL bits
  function automatic logic signed [WL-1:0] times_sign(input logic signed [WL-1:0] value,
                                                      input logic               negate);
    if (!negate) begin
      return value;
    end else if (value == -WL'(1 << (WL - 1))) begin
      return WL'((1 << (WL - 1)) - 1);
    end else begin
      return -value;
    end
  endfunction

  logic signed [WL-1:0] estimate_re;
  logic signed [WL-1:0] estimate_im;

  always_ff @(posedge clk) begin
    arrive_re <= times_sign(bin_re, TRAINING[bin_index]);
    arrive_im <= times_sign(bin_im, TRAINING[bin_index]);
  end

  assign estimate_re = arrive_re;
  assign estimate_im = arrive_im;

  // ====================================================================
  // Delay line
  // ====================================================================

  // Bin 64 arrives second but belongs with bins 65 to 71, which arrive
  // last, so it is held and inserted again two cycles after bin 65. The
  // line shifts every cycle, which keeps neighbours of a stream two
  // entries apart because training bins arrive in consecutive cycles.
  typedef struct packed {
    logic [6:0]           k;
    logic signed [WL-1:0] re;
    logic signed [WL-1:0] im;
  } entry_t;

  logic                 line_valid [DELAY];
  entry_t               line       [DELAY];
  logic                 insert_valid;
  entry_t               insert;
  logic signed [WL-1:0] held_re;
  logic signed [WL-1:0] held_im;
  logic [1:0]           after_last;

  always_comb begin
    if (arrive) begin
      insert_valid = arrive_k != 7'd64;
      insert.k     = arrive_k;
      insert.re    = estimate_re;
      insert.im    = estimate_im;
    end else begin
      insert_valid = after_last[1];
      insert.k     = 7'd64;
      insert.re    = held_re;
      insert.im    = held_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= 2'b00;
      for (int i = 0; i < DELAY; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      after_last    <= {after_last[0], arrive & arrive_last};
      line_valid[0] <= insert_valid;
      for (int i = 1; i < DELAY; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line[0] <= insert;
    for (int i = 1; i < DELAY; i++) begin
      line[i] <= line[i-1];
    end
    if (arrive && arrive_k == 7'd64) begin
      held_re <= estimate_re;
      held_im <= estimate_im;
    end
  end

  // ====================================================================
  // Noise estimate, second differences of the ramp-free estimate
  // ====================================================================

  // The centre is line[1], its neighbours in the same stream are insert
  // (next) and line[3] (previous). Centres 2 and 62, 65 and 126 also stand
  // in for the missing centres at the ends of each half, so that every
  // block sums eight terms.
  logic [6:0] centre_k;
  logic       centre_ok;
  logic [1:0] centre_weight;
  logic       centre_open;
  logic       centre_close;

  assign centre_k = line[1].k;

  always_comb begin
    if (!centre_k[6]) begin
      centre_ok    = centre_k >= 7'd2 && centre_k <= 7'd62;
      centre_open  = centre_k[2:0] == 3'd0 || centre_k == 7'd2;
      centre_close = centre_k[2:0] == 3'd7 || centre_k == 7'd62;
    end else begin
      centre_ok    = centre_k >= 7'd65 && centre_k <= 7'd126;
      centre_open  = centre_k[2:0] == 3'd7 || centre_k == 7'd126;
      centre_close = centre_k[2:0] == 3'd0 || centre_k == 7'd65;
    end
    if (centre_k == 7'd2) begin
      centre_weight = 2'd3;
    end else if (centre_k == 7'd62 || centre_k == 7'd65 || centre_k == 7'd126) begin
      centre_weight = 2'd2;
    end else begin
      centre_weight = 2'd1;
    end
  end

  // Neighbour sum and difference, h(k+1) + h(k-1) and h(k+1) - h(k-1)
  logic                 term_valid;
  logic                 term_stream;
  logic                 term_slot;
  logic                 term_close;
  logic                 term_open;
  logic [1:0]           term_weight;
  logic signed [WL-1:0] term_re;
  logic signed [WL-1:0] term_im;
  logic signed [WL:0]   sum_re;
  logic signed [WL:0]   sum_im;
  logic signed [WL:0]   slope_re;
  logic signed [WL:0]   slope_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= line_valid[1] & centre_ok;
    end
  end

  always_ff @(posedge clk) begin
    term_stream <= centre_k[6];
    term_slot   <= centre_k[3];
    term_open   <= centre_open;
    term_close  <= centre_close;
    term_weight <= centre_weight;
    term_re     <= line[1].re;
    term_im     <= line[1].im;
    sum_re      <= (WL+1)'(insert.re) + (WL+1)'(line[3].re);
    sum_im      <= (WL+1)'(insert.im) + (WL+1)'(line[3].im);
    if (!centre_k[6]) begin
      slope_re <= (WL+1)'(insert.re) - (WL+1)'(line[3].re);
      slope_im <= (WL+1)'(insert.im) - (WL+1)'(line[3].im);
    end else begin
      slope_re <= (WL+1)'(line[3].re) - (WL+1)'(insert.re);
      slope_im <= (WL+1)'(line[3].im) - (WL+1)'(insert.im);
    end
  end

  // Neighbours turned by exp(j 2 pi D0 / 256)
  localparam int TW = WL + 10;

  logic                 turn_valid;
  logic                 turn_stream;
  logic                 turn_slot;
  logic                 turn_close;
  logic                 turn_open;
  logic [1:0]           turn_weight;
  logic signed [WL-1:0] turn_re;
  logic signed [WL-1:0] turn_im;
  logic signed [TW-1:0] cos_sum_re;
  logic signed [TW-1:0] cos_sum_im;
  logic signed [TW-1:0] sin_slope_re;
  logic signed [TW-1:0] sin_slope_im;

  always_ff @(posedge clk) begin
    turn_stream  <= term_stream;
    turn_slot    <= term_slot;
    turn_open    <= term_open;
    turn_close   <= term_close;
    turn_weight  <= term_weight;
    turn_re      <= term_re;
    turn_im      <= term_im;
    cos_sum_re   <= TW'(sum_re) * $signed({1'b0, rotation_cos});
    cos_sum_im   <= TW'(sum_im) * $signed({1'b0, rotation_cos});
    sin_slope_re <= TW'(slope_re) * $signed({1'b0, rotation_sin});
    sin_slope_im <= TW'(slope_im) * $signed({1'b0, rotation_sin});
  end

  logic                 curve_valid;
  logic                 curve_stream;
  logic                 curve_slot;
  logic                 curve_close;
  logic                 curve_open;
  logic [1:0]           curve_weight;
  logic signed [16:0]   curve_re;
  logic signed [16:0]   curve_im;

  logic signed [25:0]   turned_re;
  logic signed [25:0]   turned_im;
  logic signed [15:0]   guess_re;
  logic signed [15:0]   guess_im;

  assign turned_re = ((26'(cos_sum_re) - 26'(sin_slope_im)) <<< LIFT) + 26'sd256;
  assign turned_im = ((26'(cos_sum_im) + 26'(sin_slope_re)) <<< LIFT) + 26'sd256;
  assign guess_re  = 16'(turned_re >>> 9);
  assign guess_im  = 16'(turned_im >>> 9);

  always_ff @(posedge clk) begin
    curve_stream <= turn_stream;
    curve_slot   <= turn_slot;
    curve_open   <= turn_open;
    curve_close  <= turn_close;
    curve_weight <= turn_weight;
    curve_re     <= (17'(turn_re) <<< (LIFT + 1)) - 17'(guess_re);
    curve_im     <= (17'(turn_im) <<< (LIFT + 1)) - 17'(guess_im);
  end

  logic                 square_valid;
  logic                 square_stream;
  logic                 square_slot;
  logic                 square_close;
  logic                 square_open;
  logic [1:0]           square_weight;
  logic [31:0]          square_re;
  logic [31:0]          square_im;

  always_ff @(posedge clk) begin
    square_stream <= curve_stream;
    square_slot   <= curve_slot;
    square_open   <= curve_open;
    square_close  <= curve_close;
    square_weight <= curve_weight;
    square_re     <= 32'(curve_re * curve_re);
    square_im     <= 32'(curve_im * curve_im);
  end

  logic                 energy_valid;
  logic                 energy_stream;
  logic                 energy_slot;
  logic                 energy_close;
  logic                 energy_open;
  logic [1:0]           energy_weight;
  logic [32:0]          energy;

  always_ff @(posedge clk) begin
    energy_stream <= square_stream;
    energy_slot   <= square_slot;
    energy_open   <= square_open;
    energy_close  <= square_close;
    energy_weight <= square_weight;
    energy        <= 33'(square_re) + 33'(square_im);
  end

  logic                 weighted_valid;
  logic                 weighted_stream;
  logic                 weighted_slot;
  logic                 weighted_close;
  logic                 weighted_open;
  logic [34:0]          weighted;

  always_ff @(posedge clk) begin
    weighted_stream <= energy_stream;
    weighted_slot   <= energy_slot;
    weighted_open   <= energy_open;
    weighted_close  <= energy_close;
    weighted        <= (energy_weight[1] ? 35'(energy) << 1 : 35'd0)
                     + (energy_weight[0] ? 35'(energy) : 35'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid     <= 1'b0;
      curve_valid    <= 1'b0;
      square_valid   <= 1'b0;
      energy_valid   <= 1'b0;
      weighted_valid <= 1'b0;
    end else begin
      turn_valid     <= term_valid;
      curve_valid    <= turn_valid;
      square_valid   <= curve_valid;
      energy_valid   <= square_valid;
      weighted_valid <= energy_valid;
    end
  end

  // Block sums, then sigma^2 = sum / 48 taken as sum * 683 / 2^15. Terms
  // of the two streams alternate cycle by cycle, so the two running sums
  // circulate in a two-entry ring and the sum of the arriving term's
  // stream is always in block_sum[1].
  logic [35:0] block_sum [2];
  logic [28:0] noise_value [2][2];
  logic        total_valid;
  logic        total_stream;
  logic        total_slot;

  always_ff @(posedge clk) begin
    block_sum[0] <= ((weighted_valid && weighted_open) ? 36'd0 : block_sum[1])
                  + (weighted_valid ? 36'(weighted) : 36'd0);
    block_sum[1] <= block_sum[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= weighted_valid & weighted_close;
    end
  end

  logic        part_valid;
  logic        part_stream;
  logic        part_slot;
  logic [45:0] part_high;
  logic [45:0] part_low;

  logic        third_valid;
  logic        third_stream;
  logic        third_slot;
  logic [30:0] third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid  <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      part_valid  <= total_valid;
      third_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_stream <= weighted_stream;
    total_slot   <= weighted_slot;

    part_stream <= total_stream;
    part_slot   <= total_slot;
    part_high   <= (46'(block_sum[0]) << 9) + (46'(block_sum[0]) << 7) + (46'(block_sum[0]) << 5);
    part_low    <= (46'(block_sum[0]) << 3) + (46'(block_sum[0]) << 1) + 46'(block_sum[0]);

    third_stream <= part_stream;
    third_slot   <= part_slot;
    third        <= 31'((part_high + part_low) >> 15);
  end

  always_ff @(posedge clk) begin
    if (third_valid) begin
      if (third > 31'h1FFF_FFFF) begin
        noise_value[third_stream][third_slot] <= 29'h1FFF_FFFF;
      end else if (third[28:0] > 29'(floor_arrive)) begin
        noise_value[third_stream][third_slot] <= third[28:0];
      end else begin
        noise_value[third_stream][third_slot] <= 29'(floor_arrive);
      end
    end
  end

  // ====================================================================
  // Weight pipeline
  // ====================================================================

  typedef struct packed {
    logic [6:0]         k;
    logic               last;
    logic signed [13:0] re;
    logic signed [13:0] im;
  } bin_t;

  logic        leave;
  entry_t      leaving;
  logic [7:0]  kappa_emit;

  assign leaving = line[DELAY-1];
  assign leave   = line_valid[DELAY-1];

  logic        valid1;
  bin_t        bin1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1     <= 1'b0;
      kappa_emit <= 8'd0;
    end else begin
      valid1 <= leave;
      if (leave && leaving.k == 7'd0) begin
        kappa_emit <= kappa_arrive;
      end
    end
  end

  always_ff @(posedge clk) begin
    bin1.k    <= leaving.k;
    bin1.last <= leaving.k == 7'd64;
    bin1.re   <= 14'(leaving.re) <<< LIFT;
    bin1.im   <= 14'(leaving.im) <<< LIFT;
  end

  // Power, clipping term, denominator. The clipping product is split in
  // two halves of the power to keep it within one cycle at WL 14.
  logic        valid2;
  bin_t        bin2;
  logic [27:0] power2;

  logic        valid3;
  bin_t        bin3;
  logic [27:0] power3;
  logic [21:0] clipping3_high;
  logic [21:0] clipping3_low;

  logic        valid35;
  bin_t        bin35;
  logic [27:0] power35;
  logic [28:0] noise35;
  logic [27:0] clipping35;

  logic        valid4;
  bin_t        bin4;
  logic [27:0] power4;
  logic [29:0] denominator4;
  logic [29:0] interference4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2  <= 1'b0;
      valid3  <= 1'b0;
      valid35 <= 1'b0;
      valid4  <= 1'b0;
    end else begin
      valid2  <= valid1;
      valid3  <= valid2;
      valid35 <= valid3;
      valid4  <= valid35;
    end
  end

  always_ff @(posedge clk) begin
    bin2   <= bin1;
    power2 <= 28'(bin1.re * bin1.re) + 28'(bin1.im * bin1.im);

    bin3           <= bin2;
    power3         <= power2;
    clipping3_high <= 22'(kappa_emit * power2[27:14]);
    clipping3_low  <= 22'(kappa_emit * power2[13:0]);

    bin35      <= bin3;
    noise35    <= noise_value[bin3.k[6]][bin3.k[3]];
    power35    <= power3;
    clipping35 <= 28'(((36'(clipping3_high) << 14) + 36'(clipping3_low)) >> 8);

    bin4          <= bin35;
    power4        <= power35;
    denominator4  <= 30'(power35) + 30'(clipping35) + 30'(noise35);
    interference4 <= 30'(noise35) + 30'(clipping35);
  end

  // Normalization and base-2 logarithms
  function automatic logic [4:0] leading_one(input logic [29:0] value);
    logic [4:0] top;
    top = 5'd0;
    for (int i = 0; i < 30; i++) begin
      if (value[i]) begin
        top = 5'(i);
      end
    end
    return top;
  endfunction

  // Leading-one position and the three bits after it, in eighths
  function automatic logic [7:0] log8(input logic [29:0] value);
    logic [4:0]  top;
    logic [32:0] aligned;
    top     = leading_one(value);
    aligned = {value, 3'b000} >> top;
    return {top, aligned[2:0]};
  endfunction

  logic        valid5;
  bin_t        bin5;
  logic        zero5;
  logic        clean5;
  logic [4:0]  top5;
  logic [11:0] normal5;
  logic [7:0]  log_denominator5;
  logic [7:0]  log_interference5;
  logic [7:0]  log_power5;

  logic [4:0]  top4;
  logic [29:0] normal4;

  assign top4    = leading_one(denominator4);
  assign normal4 = (top4 >= 5'd11) ? (denominator4 >> (top4 - 5'd11))
                                   : (denominator4 << (5'd11 - top4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    bin5              <= bin4;
    zero5             <= power4 == 28'd0 || bin4.k == 7'd0;
    clean5            <= interference4 == 30'd0;
    top5              <= top4;
    normal5           <= normal4[11:0];
    log_denominator5  <= log8(denominator4);
    log_interference5 <= log8(interference4);
    log_power5        <= log8(30'(power4));
  end

  // Reciprocal: table seed and one Newton-Raphson step
  logic        valid6;
  bin_t        bin6;
  logic        zero6;
  logic [4:0]  top6;
  logic [7:0]  seed6;
  logic [19:0] product6;
  logic [5:0]  scale6;

  logic signed [10:0] eighths5;
  logic signed [10:0] halves5;

  assign eighths5 = $signed({2'b00, log_denominator5, 1'b0}) - $signed({3'b000, log_interference5})
                  - $signed({3'b000, log_power5}) + 11'sd1;
  assign halves5  = eighths5 >>> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    bin6     <= bin5;
    zero6    <= zero5;
    top6     <= top5;
    seed6    <= SEED[normal5[10:6]];
    product6 <= 20'(normal5 * SEED[normal5[10:6]]);
    if (clean5 || halves5 > 11'sd63) begin
      scale6 <= 6'd63;
    end else if (halves5 < 11'sd0) begin
      scale6 <= 6'd0;
    end else begin
      scale6 <= 6'(halves5);
    end
  end

  logic        valid7;
  bin_t        bin7;
  logic        zero7;
  logic [4:0]  top7;
  logic [5:0]  scale7;
  logic [20:0] refined7;

  logic [12:0] correction6;

  assign correction6 = 13'((21'h100000 - 21'(product6)) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    bin7     <= bin6;
    zero7    <= zero6;
    top7     <= top6;
    scale7   <= scale6;
    refined7 <= 21'(seed6 * correction6);
  end

  // Weight conj(h) / D before normalization
  logic               valid8;
  bin_t               bin8;
  logic               zero8;
  logic [4:0]         top8;
  logic [5:0]         scale8;
  logic signed [26:0] quotient8_re;
  logic signed [26:0] quotient8_im;

  logic signed [13:0] reciprocal7;

  assign reciprocal7 = $signed({1'b0, refined7[20:8]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  always_ff @(posedge clk) begin
    bin8         <= bin7;
    zero8        <= zero7;
    top8         <= top7;
    scale8       <= scale7;
    quotient8_re <= 27'(bin7.re) * 27'(reciprocal7);
    quotient8_im <= -(27'(bin7.im) * 27'(reciprocal7));
  end

  // Exponent and right shift of the mantissa
  logic        valid9;
  bin_t        bin9;
  logic        zero9;
  logic [5:0]  scale9;
  logic [3:0]  exponent9;
  logic [4:0]  shift9;
  logic signed [26:0] quotient9_re;
  logic signed [26:0] quotient9_im;

  logic [26:0]       magnitude8;
  logic [4:0]        lead8;
  logic signed [7:0] wanted8;
  logic [3:0]        exponent8;
  logic signed [7:0] shift8;

  always_comb begin
    magnitude8 = 27'(quotient8_re[26] ? -quotient8_re : quotient8_re)
               | 27'(quotient8_im[26] ? -quotient8_im : quotient8_im);
    lead8 = leading_one(30'(magnitude8));
    wanted8 = $signed({3'b000, lead8}) + 8'sd4 - $signed({3'b000, top8});
    if (wanted8 > 8'sd15) begin
      exponent8 = 4'd15;
    end else if (wanted8 < 8'sd0) begin
      exponent8 = 4'd0;
    end else begin
      exponent8 = 4'(wanted8);
    end
    shift8 = $signed({3'b000, top8}) + $signed({4'b0000, exponent8}) - 8'sd12;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
    end else begin
      valid9 <= valid8;
    end
  end

  always_ff @(posedge clk) begin
    bin9         <= bin8;
    zero9        <= zero8;
    scale9       <= scale8;
    exponent9    <= exponent8;
    shift9       <= (shift8 < 8'sd1) ? 5'd0 : 5'(shift8 - 8'sd1);
    quotient9_re <= quotient8_re;
    quotient9_im <= quotient8_im;
  end

  // floor((q + 2^(s-1)) / 2^s) taken as floor((floor(q / 2^(s-1)) + 1) / 2),
  // so the shift and the rounding fall in separate stages
  logic        valid10;
  bin_t        bin10;
  logic        zero10;
  logic [5:0]  scale10;
  logic [3:0]  exponent10;
  logic signed [26:0] halved10_re;
  logic signed [26:0] halved10_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid10 <= 1'b0;
    end else begin
      valid10 <= valid9;
    end
  end

  always_ff @(posedge clk) begin
    bin10       <= bin9;
    zero10      <= zero9;
    scale10     <= scale9;
    exponent10  <= exponent9;
    halved10_re <= quotient9_re >>> shift9;
    halved10_im <= quotient9_im >>> shift9;
  end

  function automatic logic [10:0] mantissa(input logic signed [26:0] halved);
    logic signed [26:0] rounded;
    rounded = (halved + 27'sd1) >>> 1;
    if (rounded > 27'sd1023) begin
      return 11'd1023;
    end else if (rounded < -27'sd1024) begin
      return 11'h400;
    end else begin
      return 11'(rounded);
    end
  endfunction

  logic        train_we;
  logic        train_last;
  logic [6:0]  train_k;
  logic [31:0] train_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train_we   <= 1'b0;
      train_last <= 1'b0;
      train_k    <= 7'd0;
    end else begin
      train_we   <= valid10;
      train_last <= valid10 & bin10.last;
      if (valid10) begin
        train_k <= bin10.k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero10) begin
      train_word <= 32'd0;
    end else begin
      train_word <= {scale10, exponent10, mantissa(halved10_im), mantissa(halved10_re)};
    end
  end

  // ====================================================================
  // Banks and port A arbiter
  // ====================================================================

  logic suspend;
  logic ready_to_swap;
  logic busy;
  logic dd_accept;

  assign dd_accept = dd_we & !train_we & !suspend & (dd_addr[7] == active_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank   <= 1'b0;
      suspend       <= 1'b0;
      ready_to_swap <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (train_we) begin
        suspend       <= 1'b1;
        ready_to_swap <= train_last;
      end else if (eq_sym_start && eq_sym_tag[9] && ready_to_swap) begin
        active_bank   <= !active_bank;
        suspend       <= 1'b0;
        ready_to_swap <= 1'b0;
      end

      if (arrive) begin
        busy <= 1'b1;
      end else if (train_we && train_last) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_we   <= 1'b0;
      weight_addr <= 8'd0;
    end else begin
      weight_we <= train_we | dd_accept;
      if (train_we) begin
        weight_addr <= {!active_bank, train_k};
      end else if (dd_accept) begin
        weight_addr <= dd_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    weight_wdata <= train_we ? train_word : dd_wdata;
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  logic [6:0] expected_k;
  logic       arrive_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_more <= 1'b0;
    end else begin
      arrive_more <= arrive & !arrive_last;
    end
  end

  always_comb begin
    if (arrive_first) begin
      expected_k = 7'd0;
    end else if (position == 7'd1) begin
      expected_k = 7'd64;
    end else if (!position[0]) begin
      expected_k = position >> 1;
    end else begin
      expected_k = 7'd0 - 7'(position >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && arrive) begin
      assert (arrive_k == expected_k)
        else $error("training bin %0d out of pair order", arrive_k);
      assert (after_last == 2'b00)
        else $error("training bin arrived while bin 64 was being inserted");
    end
    if (rst_n && arrive_more) begin
      assert (arrive)
        else $error("training bins not in consecutive cycles");
    end
    if (rst_n && eq_sym_start && eq_sym_tag[9]) begin
      assert (!busy)
        else $error("data symbol started before the training weights were written");
    end
  end

endmodule
