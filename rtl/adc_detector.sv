// ======================================================================
// adc_detector.sv : Delay-and-correlate running sums and threshold test
// ======================================================================

module adc_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic signed [12:0] in_sample0,
  input  logic signed [12:0] in_sample1,
  input  logic [7:0]         threshold,
  input  logic [7:0]         floor,

  output logic               hit_valid,
  output logic               hit,
  output logic [18:0]        hit_difference,
  output logic [18:0]        hit_level
);

  localparam int DEPTH = 129;

  // ====================================================================
  // Quantizer
  // ====================================================================

  logic signed [6:0] rounded0;
  logic signed [6:0] rounded1;
  logic signed [4:0] coarse0;
  logic signed [4:0] coarse1;

  // Round to 1/128 and clip to +-15, so the products stay symmetric.
  assign rounded0 = 7'((14'(in_sample0) + 14'sd64) >>> 7);
  assign rounded1 = 7'((14'(in_sample1) + 14'sd64) >>> 7);

  always_comb begin
    coarse0 = 5'(rounded0);
    coarse1 = 5'(rounded1);
    if (rounded0 > 7'sd15) begin
      coarse0 = 5'sd15;
    end
    if (rounded0 < -7'sd15) begin
      coarse0 = -5'sd15;
    end
    if (rounded1 > 7'sd15) begin
      coarse1 = 5'sd15;
    end
    if (rounded1 < -7'sd15) begin
      coarse1 = -5'sd15;
    end
  end

  // ====================================================================
  // Delay line
  // ====================================================================

  logic              line_clk;
  logic signed [4:0] line0 [DEPTH];
  logic signed [4:0] line1 [DEPTH];

  // The line shifts only on a new word, through one gate for all of it
  // instead of an enable multiplexer on each of its flops.
  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        line0[i] <= 5'sd0;
        line1[i] <= 5'sd0;
      end
    end else begin
      line0[0] <= coarse0;
      line1[0] <= coarse1;
      for (int i = 1; i < DEPTH; i++) begin
        line0[i] <= line0[i-1];
        line1[i] <= line1[i-1];
      end
    end
  end

  // ====================================================================
  // Entering minus leaving terms
  // ====================================================================

  logic               line_valid;
  logic signed [5:0]  corr_diff0;
  logic signed [5:0]  corr_diff1;
  logic signed [9:0]  corr_step0;
  logic signed [9:0]  corr_step1;
  logic signed [8:0]  energy_step0;
  logic signed [8:0]  energy_step1;
  logic signed [8:0]  early_step0;
  logic signed [8:0]  early_step1;

  function automatic logic [7:0] square(input logic signed [4:0] value);
    logic [3:0] size;
    size = value[4] ? 4'(-value) : value[3:0];
    return 8'(size) * 8'(size);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= in_valid;
    end
  end

  // x(n) x(n-128) - x(n-128) x(n-256) = x(n-128) (x(n) - x(n-256))
  assign corr_diff0 = 6'(line0[0]) - 6'(line0[128]);
  assign corr_diff1 = 6'(line1[0]) - 6'(line1[128]);

  // The terms stay unregistered, because a register here would put them
  // one word behind line_valid.
  assign corr_step0   = 10'(line0[64]) * 10'(corr_diff0);
  assign corr_step1   = 10'(line1[64]) * 10'(corr_diff1);
  assign energy_step0 = 9'(square(line0[0])) - 9'(square(line0[64]));
  assign energy_step1 = 9'(square(line1[0])) - 9'(square(line1[64]));
  assign early_step0  = 9'(square(line0[64])) - 9'(square(line0[128]));
  assign early_step1  = 9'(square(line1[64])) - 9'(square(line1[128]));

  // ====================================================================
  // Word steps
  // ====================================================================

  logic               step_valid;
  logic signed [10:0] corr_word;
  logic signed [9:0]  energy_word;
  logic signed [9:0]  early_pair;
  logic signed [11:0] early_word;

  assign early_pair = 10'(early_step0) + 10'(early_step1);

  // The earlier half is kept as three times its energy, so that the test
  // below compares it at 3/4 without rounding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      corr_word   <= 11'sd0;
      energy_word <= 10'sd0;
      early_word  <= 12'sd0;
    end else begin
      step_valid <= line_valid;
      if (line_valid) begin
        corr_word   <= 11'(corr_step0) + 11'(corr_step1);
        energy_word <= 10'(energy_step0) + 10'(energy_step1);
        early_word  <= (12'(early_pair) <<< 1) + 12'(early_pair);
      end else begin
        corr_word   <= 11'sd0;
        energy_word <= 10'sd0;
        early_word  <= 12'sd0;
      end
    end
  end

  // ====================================================================
  // Running sums
  // ====================================================================

  logic               sum_valid;
  logic signed [15:0] corr_sum;
  logic signed [15:0] energy_sum;
  logic [16:0]        early_sum;
  logic signed [15:0] energy_next;
  logic [16:0]        early_next;
  logic [16:0]        late_scaled;
  logic [16:0]        larger_sum;

  assign energy_next = energy_sum + 16'(energy_word);
  assign early_next  = early_sum + 17'(early_word);
  assign late_scaled = {energy_next[14:0], 2'b00};

  // One adder in each loop, with the larger of 4 E(late) and 3 E(early)
  // registered beside them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      corr_sum   <= 16'sd0;
      energy_sum <= 16'sd0;
      early_sum  <= 17'd0;
      larger_sum <= 17'd0;
    end else begin
      sum_valid  <= step_valid;
      corr_sum   <= corr_sum + 16'(corr_word);
      energy_sum <= energy_next;
      early_sum  <= early_next;
      larger_sum <= (late_scaled >= early_next) ? late_scaled : early_next;
    end
  end

  // ====================================================================
  // Threshold test
  // ====================================================================

  logic               scale_valid;
  logic signed [15:0] scale_corr;
  logic [24:0]        scaled_energy;
  logic               scale_loud;
  logic [18:0]        difference_next;
  logic [18:0]        scale_difference;
  logic [9:0]         scale_margin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sum_valid;
    end
  end

  // 3D = 3E + 3F - 6P, three times the squared difference of the halves.
  // D is never negative and 3D stays below 2^19, so the sum may wrap at
  // 19 bits and P needs no wider operand.
  assign difference_next = 19'(energy_sum) + (19'(energy_sum) <<< 1) + 19'(early_sum)
                           - (19'(corr_sum) <<< 2) - (19'(corr_sum) <<< 1);

  // FLOOR counts steps of 128 in L above a base of 64, so 4L is held
  // against 512 FLOOR + 256.
  always_ff @(posedge clk) begin
    scale_corr       <= corr_sum;
    scaled_energy    <= 25'(threshold) * 25'(larger_sum);
    scale_loud       <= larger_sum[16:8] >= {floor, 1'b1};
    scale_difference <= difference_next;
    scale_margin     <= energy_sum[14:5];
  end

  // 512 P >= THRESHOLD max(4 E(late), 3 E(early)), that is 128 P against
  // the energy of the later half or 3/4 of the earlier one. The earlier
  // half stops a frame's tail from hitting while the later half empties.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit       <= 1'b0;
    end else begin
      hit_valid <= scale_valid;
      hit       <= scale_valid && scale_loud && (scale_corr > 16'sd0)
                   && ({scale_corr[15:0], 9'd0} >= scaled_energy);
    end
  end

  // Peak search inputs, 3D and 3D + floor(E/32)
  always_ff @(posedge clk) begin
    hit_difference <= scale_difference;
    hit_level      <= scale_difference + 19'(scale_margin);
  end

endmodule
