// ======================================================================
// equalizer.sv : Per-bin rotation and complex weight multiply
// ======================================================================

module equalizer #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ready_valid,
  input  logic                 ready_half,
  input  logic [9:0]           ready_tag,

  output logic                 reorder_re,
  output logic [7:0]           reorder_raddr,
  input  logic [31:0]          reorder_rdata,

  output logic                 weight_re,
  output logic [7:0]           weight_raddr,
  input  logic [31:0]          weight_rdata,
  input  logic                 active_bank,

  input  logic                 rot_valid,
  input  logic [15:0]          rot_phase,
  input  logic [15:0]          rot_slope,
  input  logic [7:0]           rot_source,

  output logic                 sym_start,
  output logic [9:0]           sym_tag,

  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [6:0]           out_bin,
  output logic signed [WL-1:0] out_re,
  output logic signed [WL-1:0] out_im,
  output logic signed [WL-1:0] out_yrot_re,
  output logic signed [WL-1:0] out_yrot_im,
  output logic [31:0]          out_weight,
  output logic                 out_bank,
  output logic [9:0]           out_tag
);

  localparam int GUARD  = 3;
  localparam int XW     = WL + 5;
  localparam int STEPS  = WL + 1;
  localparam int PW     = WL + 12;

  // Weight read is issued so that its data lands with the rotated bin
  localparam int WEIGHT_LAG = STEPS + 2;

  // ====================================================================
  // Symbol start and read sequence
  // ====================================================================

  logic       launch;
  logic       reading;
  logic [6:0] count;
  logic       half;
  logic [9:0] launch_tag;
  logic [9:0] read_tag;
  logic       read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_start  <= 1'b0;
      sym_tag    <= 10'd0;
      launch     <= 1'b0;
      reading    <= 1'b0;
      count      <= 7'd0;
      half       <= 1'b0;
      launch_tag <= 10'd0;
      read_tag   <= 10'd0;
      read_bank  <= 1'b0;
    end else begin
      sym_start <= ready_valid;
      launch    <= ready_valid & ready_tag[9];

      if (ready_valid) begin
        sym_tag    <= ready_tag;
        launch_tag <= ready_tag;
        half       <= ready_half;
      end

      // Reads start one cycle after sym_start, so a bank swap made at
      // sym_start is already visible on active_bank
      if (launch) begin
        reading <= 1'b1;
        count   <= 7'd0;
      end else if (reading) begin
        count <= count + 7'd1;
        if (count == 7'd127) begin
          reading <= 1'b0;
        end
      end

      if (reading && count == 7'd0) begin
        read_tag  <= launch_tag;
        read_bank <= active_bank;
      end
    end
  end

  logic first_read;

  assign first_read    = reading && count == 7'd0;
  assign reorder_re    = reading;
  assign reorder_raddr = {half, count};

  // ====================================================================
  // Rotation holding register
  // ====================================================================

  // The update measured on symbol m can arrive before symbol m starts
  // here, so updates are kept in two slots by the parity of their source
  logic        update_valid  [2];
  logic [15:0] update_phase  [2];
  logic [15:0] update_slope  [2];
  logic [7:0]  update_source [2];
  logic [7:0]  wanted_source;
  logic [15:0] hold_phase;
  logic [15:0] hold_slope;
  logic [15:0] load_phase;
  logic [15:0] load_slope;
  logic        update_matches;
  logic [15:0] theta;
  logic [15:0] theta_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        update_valid[i]  <= 1'b0;
        update_phase[i]  <= 16'd0;
        update_slope[i]  <= 16'd0;
        update_source[i] <= 8'd0;
      end
    end else if (rot_valid) begin
      update_valid[rot_source[0]]  <= 1'b1;
      update_phase[rot_source[0]]  <= rot_phase;
      update_slope[rot_source[0]]  <= rot_slope;
      update_source[rot_source[0]] <= rot_source;
    end
  end

  assign wanted_source  = launch_tag[7:0] - 8'd1;
  assign update_matches = update_valid[wanted_source[0]]
                       && update_source[wanted_source[0]] == wanted_source;

  always_comb begin
    if (launch_tag[7:0] == 8'd0) begin
      load_phase = 16'd0;
      load_slope = 16'd0;
    end else if (update_matches) begin
      load_phase = update_phase[wanted_source[0]];
      load_slope = update_slope[wanted_source[0]];
    end else begin
      load_phase = hold_phase;
      load_slope = hold_slope;
    end
  end

  // The choice is made in the sym_start cycle and used at the first read
  logic [15:0] chosen_phase;
  logic [15:0] chosen_slope;
  logic        chosen_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_phase <= 16'd0;
      chosen_slope <= 16'd0;
      chosen_match <= 1'b0;
    end else if (launch) begin
      chosen_phase <= load_phase;
      chosen_slope <= load_slope;
      chosen_match <= update_matches;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_phase <= 16'd0;
      hold_slope <= 16'd0;
      theta      <= 16'd0;
    end else if (first_read) begin
      hold_phase <= chosen_phase;
      hold_slope <= chosen_slope;
      theta      <= chosen_phase + chosen_slope;
    end else if (reading) begin
      theta <= theta + hold_slope;
    end
  end

  assign theta_now = first_read ? chosen_phase : theta;

  // ====================================================================
  // Read data and quadrant step
  // ====================================================================

  logic        valid1;
  logic        first1;
  logic [15:0] theta1;

  logic        valid2;
  logic        first2;
  logic [15:0] angle2;
  logic [31:0] sample2;

  logic                 valid3;
  logic                 first3;
  logic signed [XW-1:0] x3;
  logic signed [XW-1:0] y3;
  logic signed [15:0]   residual3;

  logic [15:0]          angle1;
  logic [15:0]          biased2;
  logic [1:0]           quadrant2;
  logic signed [XW-1:0] x2;
  logic signed [XW-1:0] y2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= reading;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  assign angle1 = 16'd0 - theta1;

  always_ff @(posedge clk) begin
    first1  <= first_read;
    theta1  <= theta_now;
    first2  <= first1;
    angle2  <= angle1;
    sample2 <= reorder_rdata;
    first3  <= first2;
  end

  assign biased2   = angle2 + 16'h2000;
  assign quadrant2 = biased2[15:14];
  assign x2        = XW'($signed(sample2[WL-1:0])) <<< GUARD;
  assign y2        = XW'($signed(sample2[16+WL-1:16])) <<< GUARD;

  always_ff @(posedge clk) begin
    residual3 <= $signed(angle2 - {quadrant2, 14'd0});
    case (quadrant2)
      2'd0: begin
        x3 <= x2;
        y3 <= y2;
      end
      2'd1: begin
        x3 <= -y2;
        y3 <= x2;
      end
      2'd2: begin
        x3 <= -x2;
        y3 <= -y2;
      end
      default: begin
        x3 <= y2;
        y3 <= -x2;
      end
    endcase
  end

  // ====================================================================
  // CORDIC and gain
  // ====================================================================

  logic                 rotated_valid;
  logic                 rotated_first;
  logic signed [XW-1:0] rotated_x;
  logic signed [XW-1:0] rotated_y;

  cordic_rotate #(
    .WIDTH (XW),
    .STEPS (STEPS),
    .TAG   (1)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (valid3),
    .in_tag    (first3),
    .in_x      (x3),
    .in_y      (y3),
    .in_angle  (residual3),
    .out_valid (rotated_valid),
    .out_tag   (rotated_first),
    .out_x     (rotated_x),
    .out_y     (rotated_y)
  );

  // Gain 1/K = 19896 / 2^15, as five signed powers of two
  localparam int GW = XW + 16;

  function automatic logic signed [GW-1:0] times_gain(input logic signed [XW-1:0] value);
    logic signed [GW-1:0] wide;
    wide = GW'(value);
    return (wide <<< 14) + (wide <<< 12) - (wide <<< 9) - (wide <<< 6) - (wide <<< 3);
  endfunction

  logic signed [GW-1:0] scaled_x;
  logic signed [GW-1:0] scaled_y;

  assign scaled_x = (times_gain(rotated_x) + GW'(1 << (14 + GUARD))) >>> (15 + GUARD);
  assign scaled_y = (times_gain(rotated_y) + GW'(1 << (14 + GUARD))) >>> (15 + GUARD);

  function automatic logic signed [WL-1:0] clamp(input logic signed [GW-1:0] value);
    if (value > GW'((1 << (WL - 1)) - 1)) begin
      return WL'((1 << (WL - 1)) - 1);
    end else if (value < -GW'(1 << (WL - 1))) begin
      return WL'(-(1 << (WL - 1)));
    end else begin
      return WL'(value);
    end
  endfunction

  logic                 valid4;
  logic                 first4;
  logic signed [WL-1:0] yrot4_re;
  logic signed [WL-1:0] yrot4_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= rotated_valid;
    end
  end

  always_ff @(posedge clk) begin
    first4   <= rotated_first;
    yrot4_re <= clamp(scaled_x);
    yrot4_im <= clamp(scaled_y);
  end

  // ====================================================================
  // Weight read
  // ====================================================================

  // Reads are contiguous, so the address is a count restarted by the
  // delayed first read, with the bank taken from that symbol's first read
  logic [WEIGHT_LAG-2:0] issue_line;
  logic [WEIGHT_LAG-2:0] first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_line   <= '0;
      first_line   <= '0;
      weight_re    <= 1'b0;
      weight_raddr <= 8'd0;
    end else begin
      issue_line <= {issue_line[WEIGHT_LAG-3:0], reading};
      first_line <= {first_line[WEIGHT_LAG-3:0], first_read};
      weight_re  <= issue_line[WEIGHT_LAG-2];
      if (first_line[WEIGHT_LAG-2]) begin
        weight_raddr <= {read_bank, 7'd0};
      end else if (issue_line[WEIGHT_LAG-2]) begin
        weight_raddr[6:0] <= weight_raddr[6:0] + 7'd1;
      end
    end
  end

  logic [31:0] weight4;

  always_ff @(posedge clk) begin
    weight4 <= weight_rdata;
  end

  // ====================================================================
  // Complex multiply and exponent
  // ====================================================================

  logic signed [10:0] mantissa_re;
  logic signed [10:0] mantissa_im;

  assign mantissa_re = weight4[10:0];
  assign mantissa_im = weight4[21:11];

  // Three products: k1 = yr (mr + mi), k2 = mr (yi - yr), k3 = mi (yr + yi),
  // with the sums formed a stage ahead
  logic                 valid45;
  logic                 first45;
  logic signed [WL-1:0] yrot45_re;
  logic signed [WL-1:0] yrot45_im;
  logic [31:0]          weight45;
  logic signed [11:0]   mantissa_sum45;
  logic signed [WL:0]   yrot_difference45;
  logic signed [WL:0]   yrot_sum45;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid45 <= 1'b0;
    end else begin
      valid45 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    first45           <= first4;
    yrot45_re         <= yrot4_re;
    yrot45_im         <= yrot4_im;
    weight45          <= weight4;
    mantissa_sum45    <= 12'(mantissa_re) + 12'(mantissa_im);
    yrot_difference45 <= (WL+1)'(yrot4_im) - (WL+1)'(yrot4_re);
    yrot_sum45        <= (WL+1)'(yrot4_re) + (WL+1)'(yrot4_im);
  end

  logic                 valid5;
  logic                 first5;
  logic signed [WL-1:0] yrot5_re;
  logic signed [WL-1:0] yrot5_im;
  logic [31:0]          weight5;
  logic signed [PW-1:0] product_k1;
  logic signed [PW-1:0] product_k2;
  logic signed [PW-1:0] product_k3;

  // Z = sum 2^(E - 11), done as a right shift of sum 2^4 by 15 - E with
  // the rounding term added ahead of the shift
  localparam int SW = PW + 5;

  logic signed [SW-1:0] round5;

  assign round5 = (weight5[25:22] == 4'd15) ? SW'(0) : (SW'(1) <<< (4'd14 - weight5[25:22]));

  logic                 valid6;
  logic                 first6;
  logic signed [WL-1:0] yrot6_re;
  logic signed [WL-1:0] yrot6_im;
  logic [31:0]          weight6;
  logic signed [SW-1:0] sum_re;
  logic signed [SW-1:0] sum_im;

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
    first5     <= first45;
    yrot5_re   <= yrot45_re;
    yrot5_im   <= yrot45_im;
    weight5    <= weight45;
    product_k1 <= PW'(yrot45_re) * PW'(mantissa_sum45);
    product_k2 <= PW'($signed(weight45[10:0])) * PW'(yrot_difference45);
    product_k3 <= PW'($signed(weight45[21:11])) * PW'(yrot_sum45);

    first6   <= first5;
    yrot6_re <= yrot5_re;
    yrot6_im <= yrot5_im;
    weight6  <= weight5;
    sum_re   <= (SW'(product_k1 - product_k3) <<< 4) + round5;
    sum_im   <= (SW'(product_k1 + product_k2) <<< 4) + round5;
  end

  logic [3:0]           shift6;
  logic signed [SW-1:0] shifted_re;
  logic signed [SW-1:0] shifted_im;

  always_ff @(posedge clk) begin
    shift6 <= 4'd15 - weight5[25:22];
  end

  assign shifted_re = sum_re >>> shift6;
  assign shifted_im = sum_im >>> shift6;

  function automatic logic signed [WL-1:0] clamp_product(input logic signed [SW-1:0] value);
    if (value > SW'((1 << (WL - 1)) - 1)) begin
      return WL'((1 << (WL - 1)) - 1);
    end else if (value < -SW'(1 << (WL - 1))) begin
      return WL'(-(1 << (WL - 1)));
    end else begin
      return WL'(value);
    end
  endfunction

  // ====================================================================
  // Outputs
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_bin   <= 7'd0;
      out_bank  <= 1'b0;
      out_tag   <= 10'd0;
    end else begin
      out_valid <= valid6;
      out_first <= valid6 & first6;
      out_last  <= valid6 & !first6 & out_bin == 7'd126;
      if (valid6) begin
        out_bin <= first6 ? 7'd0 : out_bin + 7'd1;
      end
      if (valid6 && first6) begin
        out_bank <= read_bank;
        out_tag  <= read_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_re      <= clamp_product(shifted_re);
    out_im      <= clamp_product(shifted_im);
    out_yrot_re <= yrot6_re;
    out_yrot_im <= yrot6_im;
    out_weight  <= weight6;
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // A change of the holding register lands only from a symbol's first bin
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && !$past(first_read)) begin
      assert (hold_phase == $past(hold_phase) && hold_slope == $past(hold_slope))
        else $error("rotation holding register changed inside a symbol");
    end
  end

  // Data symbol m > 0 needs the update measured on symbol m - 1 when
  // that symbol came last, at least 138 cycles earlier. After a dropped
  // symbol, or at a closer spacing, the correction is not defined
  // (interface, Section 2.1) and nothing is checked.
  logic [7:0] previous_index;
  logic       previous_valid;
  logic [7:0] launch_gap;
  logic       update_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_index  <= 8'd0;
      previous_valid  <= 1'b0;
      launch_gap      <= 8'd0;
      update_expected <= 1'b0;
    end else begin
      if (launch_gap != 8'hFF) begin
        launch_gap <= launch_gap + 8'd1;
      end
      if (ready_valid && !ready_tag[9]) begin
        previous_valid <= 1'b0;
      end
      if (launch) begin
        update_expected <= previous_valid && launch_gap >= 8'd138
                           && launch_tag[7:0] == previous_index + 8'd1;
        previous_index  <= launch_tag[7:0];
        previous_valid  <= 1'b1;
        launch_gap      <= 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && first_read && launch_tag[7:0] != 8'd0 && update_expected) begin
      assert (chosen_match)
        else $error("no rotation update from data symbol %0d", launch_tag[7:0] - 8'd1);
    end
  end

  // The next symbol never arrives while this one is still read
  always_ff @(posedge clk) begin
    if (rst_n && ready_valid) begin
      assert (!reading || count > 7'd125)
        else $error("symbol started while the previous one is read");
    end
  end

endmodule
