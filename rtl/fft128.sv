// ======================================================================
// fft128.sv : 128-point radix-2^2 SDF FFT
// ======================================================================

module fft128 #(
  parameter int WL = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sym_start,
  input  logic                 sym_slot,
  input  logic [9:0]           sym_tag,
  input  logic [4:0]           window,

  output logic [1:0]           buf_re,
  output logic [7:0]           buf_addr,
  input  logic [31:0]          buf_rdata0,
  input  logic [31:0]          buf_rdata1,
  output logic                 release_slot_valid,
  output logic                 release_slot,

  output logic                 dl_we,
  output logic                 dl_re,
  output logic [5:0]           dl_addr,
  output logic [63:0]          dl_wdata,
  input  logic [63:0]          dl_rdata,

  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic [6:0]           out_index,
  output logic signed [WL-1:0] out_re,
  output logic signed [WL-1:0] out_im,
  output logic [9:0]           out_tag
);

  localparam int TAG_KIND = 9;

  logic        trained;
  logic        reading;
  logic [6:0]  read_count;
  logic        read_slot;
  logic [4:0]  advance;
  logic        drop;

  logic        fetch_valid;
  logic        fetch_slot;
  logic [31:0] word0_q;
  logic [31:0] word1_q;
  logic        word_slot;
  logic [31:0] word;

  logic [9:0]  tag_store [2];
  logic        tag_write;
  logic        tag_read;

  // ====================================================================
  // Sample buffer read
  // ====================================================================

  assign advance = (window > 5'd16) ? 5'd16 : window;

  // Data symbols before the first training symbol are released unread
  assign drop = sym_tag[TAG_KIND] & ~trained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained            <= 1'b0;
      reading            <= 1'b0;
      read_count         <= 7'd0;
      read_slot          <= 1'b0;
      buf_re             <= 2'b00;
      buf_addr           <= 8'd0;
      release_slot_valid <= 1'b0;
      release_slot       <= 1'b0;
    end else begin
      release_slot_valid <= 1'b0;

      if (reading) begin
        read_count <= read_count + 7'd1;
        buf_addr   <= buf_addr + 8'd1;
        if (read_count == 7'd127) begin
          reading            <= 1'b0;
          buf_re             <= 2'b00;
          release_slot_valid <= 1'b1;
          release_slot       <= read_slot;
        end
      end

      // A start may coincide with the last read of the previous symbol
      if (sym_start & drop) begin
        release_slot_valid <= 1'b1;
        release_slot       <= sym_slot;
      end else if (sym_start) begin
        trained    <= 1'b1;
        reading    <= 1'b1;
        read_count <= 7'd0;
        read_slot  <= sym_slot;
        buf_re     <= sym_slot ? 2'b10 : 2'b01;
        buf_addr   <= 8'd16 - 8'(advance);
      end
    end
  end

  // Read data go straight into flops, the slot is selected after them
  always_ff @(posedge clk) begin
    word0_q   <= buf_rdata0;
    word1_q   <= buf_rdata1;
    word_slot <= fetch_slot;
  end

  logic       in_valid;
  logic [6:0] in_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_slot  <= 1'b0;
      in_valid    <= 1'b0;
      in_pos      <= 7'd0;
    end else begin
      fetch_valid <= reading;
      fetch_slot  <= read_slot;
      in_valid    <= fetch_valid;
      if (fetch_valid) begin
        in_pos <= in_valid ? in_pos + 7'd1 : 7'd0;
      end
    end
  end

  assign word = word_slot ? word1_q : word0_q;

  // ====================================================================
  // Tags of symbols in flight
  // ====================================================================

  logic launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read  <= 1'b0;
      out_tag   <= 10'd0;
    end else begin
      if (sym_start & ~drop) begin
        tag_write <= ~tag_write;
      end
      if (launch) begin
        tag_read <= ~tag_read;
        out_tag  <= tag_store[tag_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_start & ~drop) begin
      tag_store[tag_write] <= sym_tag;
    end
  end

  // ====================================================================
  // Pipeline
  // ====================================================================

  logic                 s1_valid;
  logic [6:0]           s1_pos;
  logic signed [WL-1:0] s1_re;
  logic signed [WL-1:0] s1_im;

  fft_first_stage #(.WL(WL)) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pos    (in_pos),
    .in_re     (word[12:0]),
    .in_im     (word[28:16]),
    .dl_we     (dl_we),
    .dl_re     (dl_re),
    .dl_addr   (dl_addr),
    .dl_wdata  (dl_wdata),
    .dl_rdata  (dl_rdata),
    .out_valid (s1_valid),
    .out_pos   (s1_pos),
    .out_re    (s1_re),
    .out_im    (s1_im)
  );

  logic                 s2_valid;
  logic [6:0]           s2_pos;
  logic signed [WL-1:0] s2_re;
  logic signed [WL-1:0] s2_im;

  fft_butterfly #(.WL(WL), .DELAY(32), .SCALE(1'b0), .ROTATE(1'b1)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s1_valid),
    .in_pos    (s1_pos),
    .in_re     (s1_re),
    .in_im     (s1_im),
    .launch    (),
    .out_valid (s2_valid),
    .out_first (),
    .out_last  (),
    .out_pos   (s2_pos),
    .out_re    (s2_re),
    .out_im    (s2_im)
  );

  logic                 r2_valid;
  logic [6:0]           r2_pos;
  logic signed [WL-1:0] r2_re;
  logic signed [WL-1:0] r2_im;

  fft_rotator #(.WL(WL), .DELAY(32)) u_rotator2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s2_valid),
    .in_pos    (s2_pos),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_valid (r2_valid),
    .out_pos   (r2_pos),
    .out_re    (r2_re),
    .out_im    (r2_im)
  );

  logic                 s3_valid;
  logic [6:0]           s3_pos;
  logic signed [WL-1:0] s3_re;
  logic signed [WL-1:0] s3_im;

  fft_butterfly #(.WL(WL), .DELAY(16), .SCALE(1'b1), .ROTATE(1'b0)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r2_valid),
    .in_pos    (r2_pos),
    .in_re     (r2_re),
    .in_im     (r2_im),
    .launch    (),
    .out_valid (s3_valid),
    .out_first (),
    .out_last  (),
    .out_pos   (s3_pos),
    .out_re    (s3_re),
    .out_im    (s3_im)
  );

  logic                 s4_valid;
  logic [6:0]           s4_pos;
  logic signed [WL-1:0] s4_re;
  logic signed [WL-1:0] s4_im;

  fft_butterfly #(.WL(WL), .DELAY(8), .SCALE(1'b0), .ROTATE(1'b1)) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s3_valid),
    .in_pos    (s3_pos),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .launch    (),
    .out_valid (s4_valid),
    .out_first (),
    .out_last  (),
    .out_pos   (s4_pos),
    .out_re    (s4_re),
    .out_im    (s4_im)
  );

  logic                 r4_valid;
  logic [6:0]           r4_pos;
  logic signed [WL-1:0] r4_re;
  logic signed [WL-1:0] r4_im;

  fft_rotator #(.WL(WL), .DELAY(8)) u_rotator4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s4_valid),
    .in_pos    (s4_pos),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_valid (r4_valid),
    .out_pos   (r4_pos),
    .out_re    (r4_re),
    .out_im    (r4_im)
  );

  logic                 s5_valid;
  logic [6:0]           s5_pos;
  logic signed [WL-1:0] s5_re;
  logic signed [WL-1:0] s5_im;

  fft_butterfly #(.WL(WL), .DELAY(4), .SCALE(1'b1), .ROTATE(1'b0)) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r4_valid),
    .in_pos    (r4_pos),
    .in_re     (r4_re),
    .in_im     (r4_im),
    .launch    (),
    .out_valid (s5_valid),
    .out_first (),
    .out_last  (),
    .out_pos   (s5_pos),
    .out_re    (s5_re),
    .out_im    (s5_im)
  );

  logic                 s6_valid;
  logic [6:0]           s6_pos;
  logic signed [WL-1:0] s6_re;
  logic signed [WL-1:0] s6_im;

  fft_butterfly #(.WL(WL), .DELAY(2), .SCALE(1'b0), .ROTATE(1'b1)) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s5_valid),
    .in_pos    (s5_pos),
    .in_re     (s5_re),
    .in_im     (s5_im),
    .launch    (),
    .out_valid (s6_valid),
    .out_first (),
    .out_last  (),
    .out_pos   (s6_pos),
    .out_re    (s6_re),
    .out_im    (s6_im)
  );

  logic                 r6_valid;
  logic [6:0]           r6_pos;
  logic signed [WL-1:0] r6_re;
  logic signed [WL-1:0] r6_im;

  fft_rotator_w8 #(.WL(WL)) u_rotator6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s6_valid),
    .in_pos    (s6_pos),
    .in_re     (s6_re),
    .in_im     (s6_im),
    .out_valid (r6_valid),
    .out_pos   (r6_pos),
    .out_re    (r6_re),
    .out_im    (r6_im)
  );

  logic [6:0] out_pos;

  fft_butterfly #(.WL(WL), .DELAY(1), .SCALE(1'b1), .ROTATE(1'b0)) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r6_valid),
    .in_pos    (r6_pos),
    .in_re     (r6_re),
    .in_im     (r6_im),
    .launch    (launch),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_pos   (out_pos),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // Output k is the bit reverse of the pipeline position
  for (genvar i = 0; i < 7; i++) begin : g_index
    assign out_index[i] = out_pos[6-i];
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  always @(posedge clk) begin
    if (rst_n & sym_start) begin
      assert (!reading | (read_count == 7'd127))
        else $error("fft128: symbol started while the previous one is read");
    end
  end

endmodule
