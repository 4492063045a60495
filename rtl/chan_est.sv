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

  localparam int DELAY = 18;
  localparam int FLUSH = DELAY + 2;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive       <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last  <= 1'b0;
      arrive_k     <= 7'd0;
      kappa_arrive <= 8'd0;
      floor_arrive <= 16'd0;
    end else begin
      arrive       <= bin_valid & !bin_tag[9];
      arrive_first <= bin_valid & !bin_tag[9] & bin_first;
      arrive_last  <= bin_valid & !bin_tag[9] & bin_last;
      arrive_k     <= bin_index;
      if (bin_valid && !bin_tag[9] && bin_first) begin
        kappa_arrive <= clip;
        floor_arrive <= noise_floor;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrive_re <= bin_re;
    arrive_im <= bin_im;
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

  assign estimate_re = times_sign(arrive_re, TRAINING[arrive_k]);
  assign estimate_im = times_sign(arrive_im, TRAINING[arrive_k]);

  // ====================================================================
  // Delay line
  // ====================================================================

  // Bin 64 arrives second but belongs with bins 65 to 71, which arrive
  // last, so it is held and inserted again after bin 65
  typedef struct packed {
    logic [6:0]           k;
    logic signed [WL-1:0] re;
    logic signed [WL-1:0] im;
  } entry_t;

  logic       line_valid [DELAY];
  entry_t     line       [DELAY];
  logic       insert_valid;
  entry_t     insert;
  entry_t     held;
  logic       shift;
  logic [4:0] flush;

  always_comb begin
    insert_valid = 1'b0;
    insert       = held;
    if (arrive) begin
      insert_valid = arrive_k != 7'd64;
      insert.k     = arrive_k;
      insert.re    = estimate_re;
      insert.im    = estimate_im;
    end else if (flush == 5'(FLUSH - 1)) begin
      insert_valid = 1'b1;
    end
  end

  assign shift = arrive || flush != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 5'd0;
      for (int i = 0; i < DELAY; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      if (arrive && arrive_last) begin
        flush <= 5'(FLUSH);
      end else if (flush != 5'd0) begin
        flush <= flush - 5'd1;
      end
      if (shift) begin
        line_valid[0] <= insert_valid;
        for (int i = 1; i < DELAY; i++) begin
          line_valid[i] <= line_valid[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      line[0] <= insert;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
    if (arrive && arrive_k == 7'd64) begin
      held.k  <= arrive_k;
      held.re <= estimate_re;
      held.im <= estimate_im;
    end
  end

  // ====================================================================
  // Noise estimate, one sum of four pair differences a block
  // ====================================================================

  logic pair_end;
  logic block_end;

  always_comb begin
    if (!insert.k[6]) begin
      pair_end  = (insert.k[0] && insert.k != 7'd1) || insert.k == 7'd2;
      block_end = insert.k[2:0] == 3'd7;
    end else begin
      pair_end  = !insert.k[0];
      block_end = insert.k[2:0] == 3'd0;
    end
  end

  logic               pair_valid;
  logic               pair_stream;
  logic               pair_slot;
  logic               pair_close;
  logic signed [14:0] difference_re;
  logic signed [14:0] difference_im;

  logic               square_valid;
  logic               square_stream;
  logic               square_slot;
  logic               square_close;
  logic [29:0]        square_re;
  logic [29:0]        square_im;

  logic               energy_valid;
  logic               energy_stream;
  logic               energy_slot;
  logic               energy_close;
  logic [30:0]        energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      pair_valid   <= shift & insert_valid & pair_end;
      square_valid <= pair_valid;
      energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_stream   <= insert.k[6];
    pair_slot     <= insert.k[3];
    pair_close    <= block_end;
    difference_re <= (15'(insert.re) - 15'(line[1].re)) <<< LIFT;
    difference_im <= (15'(insert.im) - 15'(line[1].im)) <<< LIFT;

    square_stream <= pair_stream;
    square_slot   <= pair_slot;
    square_close  <= pair_close;
    square_re     <= 30'(difference_re * difference_re);
    square_im     <= 30'(difference_im * difference_im);

    energy_stream <= square_stream;
    energy_slot   <= square_slot;
    energy_close  <= square_close;
    energy        <= 31'(square_re) + 31'(square_im);
  end

  // Two noise values per stream, so a block's value stays readable while
  // the next block of the same stream is summed
  logic [31:0] block_sum   [2];
  logic [28:0] noise_value [2][2];
  logic [31:0] block_total;
  logic        total_valid;
  logic        total_stream;
  logic        total_slot;
  logic [31:0] total;

  assign block_total = block_sum[energy_stream] + 32'(energy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_sum[0] <= 32'd0;
      block_sum[1] <= 32'd0;
      total_valid  <= 1'b0;
    end else begin
      total_valid <= energy_valid & energy_close;
      if (energy_valid) begin
        block_sum[energy_stream] <= energy_close ? 32'd0 : block_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    total_stream <= energy_stream;
    total_slot   <= energy_slot;
    total        <= block_total;
    if (total_valid) begin
      noise_value[total_stream][total_slot] <= (29'(total >> 3) > 29'(floor_arrive))
                                             ? 29'(total >> 3) : 29'(floor_arrive);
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
  assign leave   = shift & line_valid[DELAY-1];

  logic        valid1;
  bin_t        bin1;
  logic [28:0] noise1;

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

  assign noise1 = noise_value[bin1.k[6]][bin1.k[3]];

  // Power, clipping term, denominator
  logic        valid2;
  bin_t        bin2;
  logic [28:0] noise2;
  logic [27:0] power2;

  logic        valid3;
  bin_t        bin3;
  logic [28:0] noise3;
  logic [27:0] power3;
  logic [27:0] clipping3;

  logic        valid4;
  bin_t        bin4;
  logic [27:0] power4;
  logic [29:0] denominator4;
  logic [29:0] interference4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    bin2   <= bin1;
    noise2 <= noise1;
    power2 <= 28'(bin1.re * bin1.re) + 28'(bin1.im * bin1.im);

    bin3      <= bin2;
    noise3    <= noise2;
    power3    <= power2;
    clipping3 <= 28'((36'(kappa_emit) * 36'(power2)) >> 8);

    bin4          <= bin3;
    power4        <= power3;
    denominator4  <= 30'(power3) + 30'(clipping3) + 30'(noise3);
    interference4 <= 30'(noise3) + 30'(clipping3);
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
                  - $signed({3'b000, log_power5});
  assign halves5  = (eighths5 + 11'sd1) >>> 1;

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
    shift9       <= (shift8 < 8'sd1) ? 5'd1 : 5'(shift8);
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
    halved10_re <= quotient9_re >>> (shift9 - 5'd1);
    halved10_im <= quotient9_im >>> (shift9 - 5'd1);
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
      assert (flush != 5'(FLUSH) && flush != 5'(FLUSH - 1))
        else $error("training bin arrived while bin 64 was being inserted");
    end
    if (rst_n && eq_sym_start && eq_sym_tag[9]) begin
      assert (!busy)
        else $error("data symbol started before the training weights were written");
    end
  end

endmodule
