// ======================================================================
// demapper.sv : Max-log LLRs from the bit-loading table
// ======================================================================

module demapper #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [6:0]           in_bin,
  input  logic signed [WL-1:0] in_re,
  input  logic signed [WL-1:0] in_im,
  input  logic signed [WL-1:0] in_yrot_re,
  input  logic signed [WL-1:0] in_yrot_im,
  input  logic [31:0]          in_weight,
  input  logic                 in_bank,
  input  logic [9:0]           in_tag,

  input  logic [1:0]           profile,
  input  logic [3:0]           llr_shift,

  input  logic                 table_req,
  input  logic                 table_we,
  input  logic [8:0]           table_addr,
  input  logic [15:0]          table_wdata,
  output logic                 table_done,
  output logic [15:0]          table_rdata,

  output logic                 bitload_we,
  output logic                 bitload_re,
  output logic [8:0]           bitload_addr,
  output logic [15:0]          bitload_wdata,
  input  logic [15:0]          bitload_rdata,

  input  logic                 slot_free,

  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_drop,
  output logic [6:0]           out_bin,
  output logic [3:0]           out_bits,
  output logic [49:0]          out_llr,
  output logic [9:0]           out_tag,

  output logic                 dd_valid,
  output logic [6:0]           dd_bin,
  output logic [3:0]           dd_bits,
  output logic [11:0]          dd_gain,
  output logic signed [WL-1:0] dd_re,
  output logic signed [WL-1:0] dd_im,
  output logic signed [WL-1:0] dd_yrot_re,
  output logic signed [WL-1:0] dd_yrot_im,
  output logic [31:0]          dd_weight,
  output logic                 dd_bank,

  output logic                 overflow_event,
  output logic [15:0]          drop_count
);

  localparam int QW   = 34;
  localparam int STEP = 5;

  // ====================================================================
  // Symbol settings and overflow
  // ====================================================================

  logic [1:0] profile_hold;
  logic [3:0] shift_hold;
  logic       drop_hold;
  logic [1:0] profile_now;
  logic [3:0] shift_now;
  logic       drop_now;

  assign profile_now = in_first ? profile : profile_hold;
  assign shift_now   = in_first ? llr_shift : shift_hold;
  assign drop_now    = in_first ? !slot_free : drop_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_hold   <= 2'd0;
      shift_hold     <= 4'd0;
      drop_hold      <= 1'b0;
      overflow_event <= 1'b0;
      drop_count     <= 16'd0;
    end else begin
      overflow_event <= 1'b0;
      if (in_valid && in_first) begin
        profile_hold   <= profile;
        shift_hold     <= llr_shift;
        drop_hold      <= !slot_free;
        overflow_event <= !slot_free;
        if (!slot_free && drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

  // ====================================================================
  // Table port
  // ====================================================================

  logic        pending;
  logic        pending_we;
  logic [8:0]  pending_addr;
  logic [15:0] pending_wdata;
  logic        table_issue;
  logic [1:0]  table_flight;
  logic [15:0] entry;

  assign table_issue   = pending & !in_valid;
  assign bitload_re    = in_valid | (table_issue & !pending_we);
  assign bitload_we    = table_issue & pending_we;
  assign bitload_addr  = in_valid ? {profile_now, in_bin} : pending_addr;
  assign bitload_wdata = pending_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_we    <= 1'b0;
      pending_addr  <= 9'd0;
      pending_wdata <= 16'd0;
      table_flight  <= 2'b00;
      table_done    <= 1'b0;
      table_rdata   <= 16'd0;
    end else begin
      if (table_req) begin
        pending       <= 1'b1;
        pending_we    <= table_we;
        pending_addr  <= table_addr;
        pending_wdata <= table_wdata;
      end else if (table_issue) begin
        pending <= 1'b0;
      end
      table_flight <= {table_flight[0], table_issue};
      table_done   <= table_flight[1];
      if (table_flight[1]) begin
        table_rdata <= entry;
      end
    end
  end

  // Read data go straight into a flop
  always_ff @(posedge clk) begin
    entry <= bitload_rdata;
  end

  // ====================================================================
  // Input delay to the table data
  // ====================================================================

  typedef struct packed {
    logic                 first;
    logic                 last;
    logic                 drop;
    logic [6:0]           bin;
    logic [3:0]           shift;
    logic [9:0]           tag;
    logic                 bank;
    logic signed [WL-1:0] re;
    logic signed [WL-1:0] im;
    logic signed [WL-1:0] yrot_re;
    logic signed [WL-1:0] yrot_im;
    logic [31:0]          weight;
  } bin_t;

  bin_t bin1;
  bin_t bin2;
  logic valid1;
  logic valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    bin1.first   <= in_first;
    bin1.last    <= in_last;
    bin1.drop    <= drop_now;
    bin1.bin     <= in_bin;
    bin1.shift   <= shift_now;
    bin1.tag     <= in_tag;
    bin1.bank    <= in_bank;
    bin1.re      <= in_re;
    bin1.im      <= in_im;
    bin1.yrot_re <= in_yrot_re;
    bin1.yrot_im <= in_yrot_im;
    bin1.weight  <= in_weight;
    bin2         <= bin1;
  end

  // ====================================================================
  // Entry decode and forwarding to dd_update
  // ====================================================================

  logic [3:0]  bits2;
  logic [11:0] gain2;
  logic [4:0]  ratio2;
  logic [16:0] scaled_gain2;

  always_comb begin
    if (bin2.bin == 7'd0 || bin2.bin[3:0] == 4'd8) begin
      bits2 = 4'd0;
    end else if (entry[3:0] > 4'd10) begin
      bits2 = 4'd10;
    end else begin
      bits2 = entry[3:0];
    end
    gain2 = entry[15:4];

    // 2^(f/4) for the two fraction bits of the scale term, in sixteenths
    case (bin2.weight[27:26])
      2'd0:    ratio2 = 5'd16;
      2'd1:    ratio2 = 5'd19;
      2'd2:    ratio2 = 5'd23;
      default: ratio2 = 5'd27;
    endcase
    scaled_gain2 = gain2 * ratio2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dd_valid <= 1'b0;
    end else begin
      dd_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    dd_bin     <= bin2.bin;
    dd_bits    <= bits2;
    dd_gain    <= gain2;
    dd_re      <= bin2.re;
    dd_im      <= bin2.im;
    dd_yrot_re <= bin2.yrot_re;
    dd_yrot_im <= bin2.yrot_im;
    dd_weight  <= bin2.weight;
    dd_bank    <= bin2.bank;
  end

  // ====================================================================
  // LLR scale
  // ====================================================================

  typedef struct packed {
    logic       first;
    logic       last;
    logic       drop;
    logic [6:0] bin;
    logic [9:0] tag;
    logic [3:0] bits;
    logic [2:0] bits_i;
    logic [2:0] bits_q;
  } info_t;

  logic                 valid3;
  info_t                info3;
  logic [16:0]          scaled_gain3;
  logic [11:0]          gain3;
  logic [3:0]           scale3;
  logic [3:0]           shift3;
  logic signed [13:0]   re3;
  logic signed [13:0]   im3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    info3.first  <= bin2.first;
    info3.last   <= bin2.last;
    info3.drop   <= bin2.drop;
    info3.bin    <= bin2.bin;
    info3.tag    <= bin2.tag;
    info3.bits   <= bits2;
    info3.bits_i <= 3'((bits2 + 4'd1) >> 1);
    info3.bits_q <= 3'(bits2 >> 1);
    scaled_gain3 <= scaled_gain2;
    gain3        <= gain2;
    scale3       <= bin2.weight[31:28];
    shift3       <= bin2.shift;
    re3          <= 14'(bin2.re) <<< (14 - WL);
    im3          <= 14'(bin2.im) <<< (14 - WL);
  end

  // Keep the top eight bits of g x ratio and move the rest to the exponent
  // (the offset of 19 keeps four bits below the quarter step). The sample
  // and the step sizes are floored separately, and those bits hold the error
  // under half an LLR step, where it rounds to 0 and cannot flip a sign.
  logic [4:0]        length3;
  logic [3:0]        spare3;
  logic [7:0]        mantissa3;
  logic signed [5:0] exponent3;

  always_comb begin
    length3 = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (scaled_gain3[i]) begin
        length3 = 5'(i + 1);
      end
    end
    spare3    = (length3 > 5'd8) ? 4'(length3 - 5'd8) : 4'd0;
    mantissa3 = 8'(scaled_gain3 >> spare3);
    exponent3 = $signed({2'b00, spare3}) + $signed({2'b00, scale3}) + $signed({2'b00, shift3}) - 6'sd19;

    // From a shift of 6 on, one frame unit of distance already saturates
    // the LLR, so the shift is held there and the recursion stays exact
    if (exponent3 > 6'sd6) begin
      exponent3 = 6'sd6;
    end
  end

  logic                 valid4;
  info_t                info4;
  logic [7:0]           mantissa4;
  logic signed [5:0]    exponent4;
  logic [11:0]          gain4;
  logic signed [13:0]   re4;
  logic signed [13:0]   im4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    info4     <= info3;
    mantissa4 <= mantissa3;
    exponent4 <= exponent3;
    gain4     <= gain3;
    re4       <= re3;
    im4       <= im3;
  end

  // ====================================================================
  // Scaled axis values and level unit
  // ====================================================================

  logic                 valid5;
  info_t                info5;
  logic signed [5:0]    exponent5;
  logic signed [22:0]   product5_re;
  logic signed [22:0]   product5_im;
  logic signed [22:0]   product5_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    info5         <= info4;
    exponent5     <= exponent4;
    product5_re   <= re4 * $signed({1'b0, mantissa4});
    product5_im   <= im4 * $signed({1'b0, mantissa4});
    product5_gain <= $signed({1'b0, gain4, 2'b00}) * $signed({1'b0, mantissa4});
  end

  function automatic logic signed [QW-1:0] align(input logic signed [22:0] value,
                                                   input logic signed [5:0]  exponent);
    if (!exponent[5]) begin
      return QW'(value) <<< exponent[4:0];
    end else begin
      return QW'(value) >>> (5'(-exponent));
    end
  endfunction

  logic                 valid6;
  info_t                info6;
  logic signed [QW-1:0] level6_re;
  logic signed [QW-1:0] level6_im;
  logic signed [QW-1:0] unit6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    info6     <= info5;
    level6_re <= align(product5_re, exponent5);
    level6_im <= align(product5_im, exponent5);
    unit6     <= align(product5_gain, exponent5);
  end

  // ====================================================================
  // Piecewise-linear recursion, one bit of each axis a stage
  // ====================================================================

  // floor((q + 32) / 64) held to -15 to +15. Every q outside -992 to 991 is
  // at a limit, so only the low eleven bits go through the adder.
  function automatic logic [4:0] round_llr(input logic signed [QW-1:0] value);
    logic signed [10:0] low;
    logic signed [11:0] rounded;
    low     = value[10:0];
    rounded = (12'(low) + 12'sd32) >>> 6;
    if (!value[QW-1] && (value[QW-2:10] != '0 || low > 11'sd991)) begin
      return 5'd15;
    end else if (value[QW-1] && (value[QW-2:10] != '1 || low < -11'sd992)) begin
      return 5'b10001;
    end else begin
      return 5'(rounded);
    end
  endfunction

  // |q| - t as one adder: q - t, or ~q - t + 1 for negative q
  function automatic logic signed [QW-1:0] next_level(input logic signed [QW-1:0] value,
                                                      input logic signed [QW-1:0] step_size);
    logic signed [QW-1:0] folded;
    folded = value ^ {QW{value[QW-1]}};
    return folded - step_size + QW'(value[QW-1]);
  endfunction

  function automatic logic signed [QW-1:0] step_unit(input logic signed [QW-1:0] unit,
                                                     input logic [2:0]           count);
    logic [2:0] shift;
    shift = (count > 3'd1) ? count - 3'd1 : 3'd0;
    return unit <<< shift;
  endfunction

  logic                 valid_r [STEP+1];
  info_t                info_r  [STEP+1];
  logic signed [QW-1:0] level_re[STEP+1];
  logic signed [QW-1:0] level_im[STEP+1];
  logic signed [QW-1:0] size_re [STEP+1];
  logic signed [QW-1:0] size_im [STEP+1];
  logic [4:0]           llr_re  [STEP+1][STEP];
  logic [4:0]           llr_im  [STEP+1][STEP];

  // Step sizes 2^(m-j) G are formed a stage ahead of their use, and each
  // stage halves them until they reach G
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_r[0] <= 1'b0;
    end else begin
      valid_r[0] <= valid6;
    end
  end

  always_ff @(posedge clk) begin
    info_r[0]   <= info6;
    level_re[0] <= level6_re;
    level_im[0] <= level6_im;
    size_re[0]  <= step_unit(unit6, info6.bits_i);
    size_im[0]  <= step_unit(unit6, info6.bits_q);
  end

  for (genvar j = 0; j < STEP; j++) begin : g_llr_init
    assign llr_re[0][j] = 5'd0;
    assign llr_im[0][j] = 5'd0;
  end

  for (genvar s = 0; s < STEP; s++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_r[s+1] <= 1'b0;
      end else begin
        valid_r[s+1] <= valid_r[s];
      end
    end

    always_ff @(posedge clk) begin
      info_r[s+1]   <= info_r[s];
      size_re[s+1]  <= (info_r[s].bits_i > 3'(s + 1)) ? size_re[s] >>> 1 : size_re[s];
      size_im[s+1]  <= (info_r[s].bits_q > 3'(s + 1)) ? size_im[s] >>> 1 : size_im[s];
      level_re[s+1] <= next_level(level_re[s], size_re[s]);
      level_im[s+1] <= next_level(level_im[s], size_im[s]);
      for (int j = 0; j < STEP; j++) begin
        if (j == s) begin
          llr_re[s+1][j] <= round_llr(level_re[s]);
          llr_im[s+1][j] <= round_llr(level_im[s]);
        end else begin
          llr_re[s+1][j] <= llr_re[s][j];
          llr_im[s+1][j] <= llr_im[s][j];
        end
      end
    end
  end

  // ====================================================================
  // Outputs
  // ====================================================================

  info_t       info_end;
  logic [24:0] field_i;
  logic [24:0] field_q;
  logic [49:0] packed_llr;

  assign info_end = info_r[STEP];

  always_comb begin
    field_i = 25'd0;
    field_q = 25'd0;
    for (int j = 0; j < STEP; j++) begin
      if (3'(j) < info_end.bits_i) begin
        field_i[5*j +: 5] = llr_re[STEP][j];
      end
      if (3'(j) < info_end.bits_q) begin
        field_q[5*j +: 5] = llr_im[STEP][j];
      end
    end
    packed_llr = {25'd0, field_i} | (50'(field_q) << (5 * info_end.bits_i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_drop  <= 1'b0;
      out_bin   <= 7'd0;
      out_bits  <= 4'd0;
      out_llr   <= 50'd0;
      out_tag   <= 10'd0;
    end else begin
      out_valid <= valid_r[STEP];
      out_first <= valid_r[STEP] & info_end.first;
      out_last  <= valid_r[STEP] & info_end.last;
      if (valid_r[STEP]) begin
        out_drop <= info_end.drop;
        out_bin  <= info_end.bin;
        out_bits <= info_end.bits;
        out_llr  <= info_end.drop ? 50'd0 : packed_llr;
        out_tag  <= info_end.tag;
      end
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n && table_req) begin
      assert (!pending)
        else $error("bit-loading table request while one is pending");
    end
  end

endmodule
