// ======================================================================
// pilot_track.sv : Pilot phase and timing loops, rotator update
// ======================================================================

module pilot_track #(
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

  input  logic                 track_enable,
  input  logic [15:0]          loop_gains,

  output logic                 rot_valid,
  output logic [15:0]          rot_phase,
  output logic [15:0]          rot_slope,
  output logic [7:0]           rot_source,

  output logic [15:0]          tw_word,
  output logic                 tw_strobe,

  output logic                 slip_req,
  output logic                 slip_dir,
  output logic [7:0]           slip_target,
  output logic                 slip_frame,

  output logic [15:0]          phase_status
);

  localparam logic signed [23:0] SLOPE_LIMIT = 24'sh00_8000;
  localparam logic signed [23:0] SLOPE_STEP  = 24'sh01_0000;
  localparam logic signed [23:0] PHASE_STEP  = 24'sh40_0000;
  localparam logic [7:0]         SLIP_AHEAD  = 8'd5;
  localparam logic [7:0]         LAST_SLIP   = 8'd250;
  localparam int                 LOOP_BUDGET = 28;

  // Pilot offset from bin 64 in units of 8 bins, 2p - 7
  function automatic logic signed [3:0] coefficient(input logic [2:0] number);
    coefficient = {~number[2], number[1:0], 1'b1};
  endfunction

  // ====================================================================
  // Symbol context
  // ====================================================================

  logic        sym_data;
  logic [7:0]  sym_index;
  logic        sym_track;
  logic [15:0] sym_gains;
  logic        frame_parity;

  // A training tag carries the frame parity in its index field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_data     <= 1'b0;
      sym_index    <= 8'd0;
      sym_track    <= 1'b0;
      sym_gains    <= 16'd0;
      frame_parity <= 1'b0;
    end else if (bin_valid && bin_first) begin
      sym_data  <= bin_tag[9];
      sym_index <= bin_tag[7:0];
      sym_track <= track_enable;
      sym_gains <= loop_gains;
      if (!bin_tag[9]) begin
        frame_parity <= bin_tag[0];
      end
    end
  end

  // ====================================================================
  // Loop state
  // ====================================================================

  // Phase at bin 64 and slope per bin predicted for the next data symbol,
  // with 8 fraction bits. The rates are their changes per symbol.
  logic signed [23:0] phase_est;
  logic signed [23:0] phase_rate;
  logic signed [23:0] slope_est;
  logic signed [23:0] slope_rate;
  logic [15:0]        reference [8];

  // ====================================================================
  // Pilot capture
  // ====================================================================

  logic                 pilot_hit;
  logic                 pilot_valid;
  logic [2:0]           pilot_number;
  logic signed [WL-1:0] pilot_re;
  logic signed [WL-1:0] pilot_im;
  logic [15:0]          pilot_reference;
  logic signed [23:0]   pilot_slope;
  logic                 engine_select;

  assign pilot_hit = bin_valid && (bin_index[3:0] == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid     <= 1'b0;
      pilot_number    <= 3'd0;
      pilot_re        <= '0;
      pilot_im        <= '0;
      pilot_reference <= 16'd0;
      pilot_slope     <= 24'sd0;
    end else begin
      pilot_valid     <= pilot_hit;
      pilot_number    <= bin_index[6:4];
      pilot_re        <= bin_re;
      pilot_im        <= bin_im;
      pilot_reference <= reference[bin_index[6:4]];
      pilot_slope     <= coefficient(bin_index[6:4]) * slope_est;
    end
  end

  // Alternate engines, so the two pilots of a pair run side by side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_select <= 1'b0;
    end else if (bin_valid && bin_first) begin
      engine_select <= 1'b0;
    end else if (pilot_valid) begin
      engine_select <= ~engine_select;
    end
  end

  // ====================================================================
  // Vectoring engines
  // ====================================================================

  // A data pilot starts from minus its reference and prediction, so the
  // engine returns the residual angle directly and no pilot wraps.
  logic [23:0] start_angle;
  logic        start_a;
  logic        start_b;
  logic        busy_a;
  logic        busy_b;
  logic        done_a;
  logic        done_b;
  logic [23:0] angle_a;
  logic [23:0] angle_b;
  logic [2:0]  number_a;
  logic [2:0]  number_b;

  assign start_angle = sym_data ? (24'd0 - {pilot_reference, 8'd0} - phase_est - (pilot_slope <<< 3))
                                : 24'd0;
  assign start_a     = pilot_valid && !engine_select;
  assign start_b     = pilot_valid &&  engine_select;

  cordic_vector #(.WL(WL)) u_engine_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_a),
    .x_in    (pilot_re),
    .y_in    (pilot_im),
    .z_in    (start_angle),
    .tag_in  (pilot_number),
    .busy    (busy_a),
    .done    (done_a),
    .z_out   (angle_a),
    .tag_out (number_a)
  );

  cordic_vector #(.WL(WL)) u_engine_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_b),
    .x_in    (pilot_re),
    .y_in    (pilot_im),
    .z_in    (start_angle),
    .tag_in  (pilot_number),
    .busy    (busy_b),
    .done    (done_b),
    .z_out   (angle_b),
    .tag_out (number_b)
  );

  // ====================================================================
  // Residuals and references
  // ====================================================================

  logic               result_valid;
  logic [23:0]        result_angle;
  logic [2:0]         result_number;
  logic [23:0]        rounded_angle;
  logic               residual_valid;
  logic signed [23:0] residual;
  logic [2:0]         residual_number;
  logic               weighted_valid;
  logic signed [23:0] weighted_residual;
  logic signed [26:0] weighted_product;

  assign result_valid  = done_a || done_b;
  assign result_angle  = done_a ? angle_a : angle_b;
  assign result_number = done_a ? number_a : number_b;
  assign rounded_angle = residual + 24'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid    <= 1'b0;
      residual          <= 24'sd0;
      residual_number   <= 3'd0;
      weighted_valid    <= 1'b0;
      weighted_residual <= 24'sd0;
      weighted_product  <= 27'sd0;
    end else begin
      residual_valid    <= result_valid;
      residual          <= result_angle;
      residual_number   <= result_number;
      weighted_valid    <= residual_valid;
      weighted_residual <= residual;
      weighted_product  <= coefficient(residual_number) * residual;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        reference[p] <= 16'd0;
      end
    end else if (residual_valid && !sym_data) begin
      reference[residual_number] <= rounded_angle[23:8];
    end
  end

  // ====================================================================
  // Sums over the eight pilots
  // ====================================================================

  logic signed [27:0] sum_residual;
  logic signed [29:0] sum_weighted;
  logic [3:0]         pilot_count;
  logic               fit_start;

  assign fit_start = (pilot_count == 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_residual <= 28'sd0;
      sum_weighted <= 30'sd0;
      pilot_count  <= 4'd0;
    end else if (fit_start || (bin_valid && bin_first)) begin
      sum_residual <= 28'sd0;
      sum_weighted <= 30'sd0;
      pilot_count  <= 4'd0;
    end else if (weighted_valid) begin
      sum_residual <= sum_residual + 28'(weighted_residual);
      sum_weighted <= sum_weighted + 30'(weighted_product);
      pilot_count  <= pilot_count + 4'd1;
    end
  end

  // ====================================================================
  // Least-squares fit
  // ====================================================================

  // The slope divides by the sum of squared offsets, 10752 = 8 x 1344,
  // and 1/1344 is taken as 3121 / 2^22, split in two partial products.
  logic               fit_stage;
  logic               error_stage;
  logic signed [23:0] phase_error;
  logic signed [41:0] product_high;
  logic signed [41:0] product_low;
  logic signed [41:0] product_sum;
  logic signed [27:0] phase_sum;
  logic signed [23:0] slope_error;
  logic signed [23:0] phase_measured;

  assign phase_sum   = sum_residual + 28'sd4;
  assign product_sum = product_high + product_low + 42'sd2097152;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_stage      <= 1'b0;
      error_stage    <= 1'b0;
      phase_error    <= 24'sd0;
      product_high   <= 42'sd0;
      product_low    <= 42'sd0;
      slope_error    <= 24'sd0;
      phase_measured <= 24'sd0;
    end else begin
      fit_stage      <= fit_start;
      error_stage    <= fit_stage;
      if (fit_start) begin
        phase_error  <= phase_sum[26:3];
        product_high <= (42'(sum_weighted) <<< 11) + (42'(sum_weighted) <<< 10);
        product_low  <= (42'(sum_weighted) <<< 5) + (42'(sum_weighted) <<< 4) + 42'(sum_weighted);
      end
      if (fit_stage) begin
        slope_error    <= 24'(product_sum >>> 22);
        phase_measured <= phase_est + phase_error;
      end
    end
  end

  // ====================================================================
  // Slip accounting
  // ====================================================================

  logic       slip_pending;
  logic       pending_dir;
  logic [7:0] pending_target;
  logic       step_due;

  assign step_due = slip_pending && ((sym_index + 8'd1) == pending_target);

  // ====================================================================
  // PI filters
  // ====================================================================

  logic               integral_stage;
  logic               update_stage;
  logic               loop_run;
  logic               step_apply;
  logic signed [23:0] phase_prop;
  logic signed [23:0] slope_prop;
  logic signed [23:0] phase_step;
  logic signed [23:0] slope_step;

  assign loop_run   = sym_data && sym_track;
  assign phase_step = !step_apply ? 24'sd0 : (pending_dir ? -PHASE_STEP : PHASE_STEP);
  assign slope_step = !step_apply ? 24'sd0 : (pending_dir ? -SLOPE_STEP : SLOPE_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_stage <= 1'b0;
      update_stage   <= 1'b0;
      step_apply     <= 1'b0;
      phase_prop     <= 24'sd0;
      slope_prop     <= 24'sd0;
      phase_rate     <= 24'sd0;
      slope_rate     <= 24'sd0;
      phase_est      <= 24'sd0;
      slope_est      <= 24'sd0;
    end else begin
      integral_stage <= error_stage;
      update_stage   <= integral_stage;

      // Integrators and proportional terms
      if (error_stage) begin
        step_apply <= sym_data && step_due;
        phase_prop <= phase_error >>> sym_gains[3:0];
        slope_prop <= slope_error >>> sym_gains[11:8];
        if (loop_run) begin
          phase_rate <= phase_rate + (phase_error >>> sym_gains[7:4]);
          slope_rate <= slope_rate + (slope_error >>> sym_gains[15:12]);
        end else begin
          phase_rate <= 24'sd0;
          slope_rate <= 24'sd0;
        end
      end

      // Predictions for the next symbol
      if (integral_stage) begin
        if (loop_run) begin
          phase_est <= phase_est + phase_rate + phase_prop + phase_step;
          slope_est <= slope_est + slope_rate + slope_prop + slope_step;
        end else begin
          phase_est <= 24'sd0;
          slope_est <= 24'sd0;
        end
      end
    end
  end

  // ====================================================================
  // Rotator update, timing word and slip request
  // ====================================================================

  logic [23:0] phase_rounded;
  logic [23:0] slope_rounded;
  logic [23:0] measured_rounded;
  logic        slip_wanted;

  assign phase_rounded    = phase_est + 24'sd128;
  assign slope_rounded    = slope_est + 24'sd128;
  // The timing word's strobe is the rotator update itself: one register
  // drives both, so that the RTL holds no two registers of equal value.
  assign tw_strobe = rot_valid;

  assign measured_rounded = phase_measured + 24'sd128;
  assign slip_wanted      = loop_run && !slip_pending && (sym_index <= LAST_SLIP)
                          && ((slope_est > SLOPE_LIMIT) || (slope_est < -SLOPE_LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid    <= 1'b0;
      rot_phase    <= 16'd0;
      rot_slope    <= 16'd0;
      rot_source   <= 8'd0;
      tw_word      <= 16'd0;
      phase_status <= 16'd0;
    end else begin
      rot_valid <= update_stage && sym_data;
      if (update_stage && sym_data) begin
        rot_phase    <= phase_rounded[23:8] - {slope_rounded[17:8], 6'd0};
        rot_slope    <= slope_rounded[23:8];
        rot_source   <= sym_index;
        phase_status <= measured_rounded[23:8];
        if (slope_rate > 24'sd32767) begin
          tw_word <= 16'h7FFF;
        end else if (slope_rate < -24'sd32768) begin
          tw_word <= 16'h8000;
        end else begin
          tw_word <= slope_rate[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_req       <= 1'b0;
      slip_dir       <= 1'b0;
      slip_target    <= 8'd0;
      slip_frame     <= 1'b0;
      slip_pending   <= 1'b0;
      pending_dir    <= 1'b0;
      pending_target <= 8'd0;
    end else begin
      slip_req <= 1'b0;

      // Training restarts the loops, so a slip still pending is dropped
      if (integral_stage && (!sym_data || step_apply)) begin
        slip_pending <= 1'b0;
      end

      if (update_stage && slip_wanted) begin
        slip_req       <= 1'b1;
        slip_dir       <= !slope_est[23];
        slip_target    <= sym_index + SLIP_AHEAD;
        slip_frame     <= frame_parity;
        slip_pending   <= 1'b1;
        pending_dir    <= !slope_est[23];
        pending_target <= sym_index + SLIP_AHEAD;
      end
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  // Output number within the symbol, for the loop budget
  logic [6:0] out_count;
  logic [6:0] out_number;
  logic       budget_run;
  logic [5:0] budget_count;

  assign out_number = bin_first ? 7'd0 : out_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count    <= 7'd0;
      budget_run   <= 1'b0;
      budget_count <= 6'd0;
    end else begin
      if (bin_valid) begin
        out_count <= out_number + 7'd1;
      end
      if (bin_valid && bin_tag[9] && (out_number == 7'd113)) begin
        budget_run   <= 1'b1;
        budget_count <= 6'd1;
      end else if (rot_valid) begin
        budget_run   <= 1'b0;
      end else if (budget_run && (budget_count != 6'h3F)) begin
        budget_count <= budget_count + 6'd1;
      end
    end
  end

  budget_met: assert property (@(posedge clk) disable iff (!rst_n)
    !(budget_run && !rot_valid && (budget_count >= 6'(LOOP_BUDGET))))
    else $error("pilot_track: no rotator update within %0d cycles of the last pilot", LOOP_BUDGET);


  engine_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(start_a && busy_a && !done_a) && !(start_b && busy_b && !done_b))
    else $error("pilot_track: pilot started on a busy engine");

endmodule
