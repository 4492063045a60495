// ======================================================================
// rfft_split.sv : Hermitian split to 128 bins of the real FFT
// ======================================================================

module rfft_split #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [6:0]           in_index,
  input  logic signed [WL-1:0] in_re,
  input  logic signed [WL-1:0] in_im,
  input  logic [9:0]           in_tag,

  output logic                 split_we,
  output logic [7:0]           split_waddr,
  output logic [31:0]          split_wdata,
  output logic                 split_re,
  output logic [7:0]           split_raddr,
  input  logic [31:0]          split_rdata,

  output logic                 reorder_we,
  output logic [7:0]           reorder_waddr,
  output logic [31:0]          reorder_wdata,

  output logic                 bin_valid,
  output logic                 bin_first,
  output logic                 bin_last,
  output logic [6:0]           bin_index,
  output logic signed [WL-1:0] bin_re,
  output logic signed [WL-1:0] bin_im,
  output logic [9:0]           bin_tag,

  output logic                 ready_valid,
  output logic                 ready_half,
  output logic [9:0]           ready_tag
);

  typedef logic signed [12:0] coef_t;

  localparam logic signed [WL+1:0] ONE = 1;

  // Pair 0 rotates by -j, so that its second bin is conj(Z[64])
  function automatic coef_t coefficient(input int pair, input bit sine);
    real angle;
    real value;
    angle = 6.283185307179586 * pair / 256;
    value = sine ? -$sin(angle) : $cos(angle);
    if (pair == 0) begin
      value = sine ? -1.0 : 0.0;
    end
    return 13'($rtoi($floor(value * 4096.0 + 0.5)));
  endfunction

  logic [63:0][12:0] cos_table;
  logic [63:0][12:0] sin_table;

  for (genvar k = 0; k < 64; k++) begin : g_table
    localparam coef_t COS = coefficient(k, 1'b0);
    localparam coef_t SIN = coefficient(k, 1'b1);
    assign cos_table[k] = COS;
    assign sin_table[k] = SIN;
  end

  // ====================================================================
  // FFT output write, bit-reversed order lands in natural order
  // ====================================================================

  logic       write_half;
  logic       start;
  logic       pending_half;
  logic [9:0] pending_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_we     <= 1'b0;
      split_waddr  <= 8'd0;
      write_half   <= 1'b0;
      start        <= 1'b0;
      pending_half <= 1'b0;
      pending_tag  <= 10'd0;
    end else begin
      split_we <= in_valid;
      start    <= in_valid & in_last;
      if (in_valid) begin
        split_waddr <= {write_half, in_index};
      end
      if (in_valid & in_last) begin
        write_half   <= ~write_half;
        pending_half <= write_half;
        pending_tag  <= in_tag;
      end
    end
  end

  // The bins are registered at their own width; the sign copies of the
  // 16-bit fields are wiring after the register (one register per bit).
  logic signed [WL-1:0] split_re_q;
  logic signed [WL-1:0] split_im_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      split_re_q <= in_re;
      split_im_q <= in_im;
    end
  end

  assign split_wdata = {16'(split_im_q), 16'(split_re_q)};

  // ====================================================================
  // Pair read: Z[64], Z[0], then Z[p], Z[128-p]
  // ====================================================================

  logic       reading;
  logic       read_half;
  logic [9:0] read_tag;
  logic [6:0] read_count;
  logic [6:0] next_count;
  logic [5:0] next_pair;
  logic [6:0] next_addr;
  logic [7:1] raddr_high;

  assign next_count = read_count + 7'd1;
  assign next_pair  = next_count[6:1];
  assign next_addr  = next_count[0] ? 7'd0 - {1'b0, next_pair} : {1'b0, next_pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_half   <= 1'b0;
      read_tag    <= 10'd0;
      read_count  <= 7'd0;
      split_re    <= 1'b0;
      raddr_high <= 7'd0;
    end else if (start) begin
      reading     <= 1'b1;
      read_half   <= pending_half;
      read_tag    <= pending_tag;
      read_count  <= 7'd0;
      split_re    <= 1'b1;
      raddr_high <= {pending_half, 6'd32};
    end else if (reading) begin
      read_count  <= next_count;
      raddr_high <= {read_half, next_addr[6:1]};
      if (read_count == 7'd127) begin
        reading  <= 1'b0;
        split_re <= 1'b0;
      end
    end
  end

  // Bit 0 of the read address is bit 0 of the pair number, which is
  // bit 1 of the read count in every cycle (both are cleared together and
  // advance together): one register serves both.
  assign split_raddr = {raddr_high, read_count[1]};

  // Read position of each pipeline step: valid, second of pair, pair
  logic [7:0] step [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        step[i] <= 8'd0;
      end
    end else begin
      step[0] <= {split_re, read_count[0], read_count[6:1]};
      for (int i = 1; i < 8; i++) begin
        step[i] <= step[i-1];
      end
    end
  end

  // ====================================================================
  // Pair sums and differences
  // ====================================================================

  logic [31:0]          read_q;
  logic signed [WL-1:0] first_re;
  logic signed [WL-1:0] first_im;
  logic signed [WL-1:0] second_re;
  logic signed [WL-1:0] second_im;

  logic signed [WL+1:0] sum_re;
  logic signed [WL+1:0] dif_im_first;
  logic signed [WL+1:0] dif_im_second;
  logic signed [WL:0]   sum_im;
  logic signed [WL:0]   dif_re;
  logic signed [WL:0]   dc;

  // Read data go straight into a flop
  always_ff @(posedge clk) begin
    read_q <= split_rdata;
  end

  assign second_re = read_q[WL-1:0];
  assign second_im = read_q[WL+15:16];

  always_ff @(posedge clk) begin
    if (step[1][7] & ~step[1][6]) begin
      first_re <= second_re;
      first_im <= second_im;
    end
  end

  // The +1 terms round the final halving half up
  always_ff @(posedge clk) begin
    if (step[1][7] & step[1][6]) begin
      sum_re        <= first_re + second_re + ONE;
      dif_im_first  <= first_im - second_im + ONE;
      dif_im_second <= second_im - first_im + ONE;
      sum_im        <= first_im + second_im;
      dif_re        <= second_re - first_re;
      dc            <= second_re + second_im;
    end
  end

  // ====================================================================
  // Twiddle product, real part then imaginary part on two multipliers
  // ====================================================================

  coef_t                   coef_a;
  coef_t                   coef_b;
  logic signed [WL+13:0]   prod_a;
  logic signed [WL+13:0]   prod_b;
  logic signed [WL+14:0]   prod_sum;
  logic signed [WL+2:0]    rot_new;
  logic signed [WL+2:0]    rot_held;
  logic signed [WL+2:0]    rot_re;
  logic signed [WL+2:0]    rot_im;

  always_ff @(posedge clk) begin
    coef_a <= step[2][6] ? sin_table[step[2][5:0]] : cos_table[step[2][5:0]];
    coef_b <= step[2][6] ? cos_table[step[2][5:0]] : sin_table[step[2][5:0]];
  end

  always_ff @(posedge clk) begin
    prod_a <= sum_im * coef_a;
    prod_b <= dif_re * coef_b;
  end

  assign prod_sum = step[4][6] ? prod_a + prod_b + (WL+15)'(2048)
                               : prod_a - prod_b + (WL+15)'(2048);
  assign rot_new  = prod_sum[WL+14:12];

  always_ff @(posedge clk) begin
    if (step[4][6]) begin
      rot_re <= rot_held;
      rot_im <= rot_new;
    end else begin
      rot_held <= rot_new;
    end
  end

  // Pair terms wait for the product, two cycles a pair
  logic signed [WL+1:0] wait_sum_re;
  logic signed [WL+1:0] wait_dif_first;
  logic signed [WL+1:0] wait_dif_second;
  logic signed [WL:0]   wait_dc;
  logic signed [WL+1:0] final_sum_re;
  logic signed [WL+1:0] final_dif_first;
  logic signed [WL+1:0] final_dif_second;
  logic signed [WL:0]   final_dc;

  always_ff @(posedge clk) begin
    if (step[4][6]) begin
      final_sum_re     <= wait_sum_re;
      final_dif_first  <= wait_dif_first;
      final_dif_second <= wait_dif_second;
      final_dc         <= wait_dc;
    end else begin
      wait_sum_re      <= sum_re;
      wait_dif_first   <= dif_im_first;
      wait_dif_second  <= dif_im_second;
      wait_dc          <= dc;
    end
  end

  // ====================================================================
  // Bin output
  // ====================================================================

  logic                 out_second;
  logic                 zero_bin;
  logic [5:0]           out_pair;
  logic signed [WL+3:0] total_re;
  logic signed [WL+3:0] total_im;
  logic signed [WL+2:0] pick_re;
  logic signed [WL+2:0] pick_im;
  logic signed [WL-1:0] sat_re;
  logic signed [WL-1:0] sat_im;

  assign out_second = step[6][6];
  assign out_pair   = step[6][5:0];

  assign total_re = out_second ? final_sum_re - rot_re : final_sum_re + rot_re;
  assign total_im = (out_second ? final_dif_second : final_dif_first) + rot_im;

  // Bin 0 is the plain sum of the two parts of Z[0]
  assign zero_bin = ~out_second & (out_pair == 6'd0);
  assign pick_re  = zero_bin ? (WL+3)'(final_dc) : total_re[WL+3:1];
  assign pick_im  = zero_bin ? '0 : total_im[WL+3:1];

  fft_saturate #(.IN_W(WL+3), .OUT_W(WL)) u_sat_re (.value(pick_re), .result(sat_re));
  fft_saturate #(.IN_W(WL+3), .OUT_W(WL)) u_sat_im (.value(pick_im), .result(sat_im));

  always_ff @(posedge clk) begin
    bin_re <= sat_re;
    bin_im <= sat_im;
  end

  logic order_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid   <= 1'b0;
      bin_first   <= 1'b0;
      bin_last    <= 1'b0;
      bin_index   <= 7'd0;
      bin_tag     <= 10'd0;
      order_half  <= 1'b0;
      ready_valid <= 1'b0;
      ready_half  <= 1'b0;
      ready_tag   <= 10'd0;
    end else begin
      bin_valid   <= step[6][7];
      bin_first   <= step[6][7] & zero_bin;
      bin_last    <= step[6][7] & out_second & (out_pair == 6'd63);
      ready_valid <= bin_valid & bin_last;
      if (out_second) begin
        bin_index <= (out_pair == 6'd0) ? 7'd64 : 7'd0 - {1'b0, out_pair};
      end else begin
        bin_index <= {1'b0, out_pair};
      end
      if (step[6][7] & zero_bin) begin
        bin_tag <= read_tag;
      end
      if (bin_valid & bin_last) begin
        order_half <= ~order_half;
        ready_half <= order_half;
        ready_tag  <= bin_tag;
      end
    end
  end

  assign reorder_we    = bin_valid;
  assign reorder_waddr = {order_half, bin_index};
  assign reorder_wdata = {16'(bin_im), 16'(bin_re)};

  // ====================================================================
  // Assertions
  // ====================================================================

  always @(posedge clk) begin
    if (rst_n & split_we & split_re) begin
      assert (split_waddr[7] != split_raddr[7])
        else $error("rfft_split: write and pair read in one half");
    end
    if (rst_n & start) begin
      assert (!reading | (read_count == 7'd127))
        else $error("rfft_split: symbol complete before the previous pair read ended");
    end
  end

endmodule
