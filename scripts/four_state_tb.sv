// ======================================================================
// four_state_tb.sv : Unknown outputs of a netlist after reset
// ======================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real ADC_PERIOD  = 8.333;
  localparam real CFG_PERIOD  = 20.0;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE       = 1;
  localparam int RUN_CYCLES   = 400;
  localparam int TAIL_CYCLES  = 20;
  localparam int ACK_TIMEOUT  = 16;
  localparam int CONTROL_BITS = 51;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [31:0] ID_VALUE   = 32'h4242_5258;

  // ====================================================================
  // Device
  // ====================================================================

  logic        clk_core   = 1'b0;
  logic        clk_adc    = 1'b0;
  logic        clk_cfg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_adc_n  = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic [23:0] adc_data   = 24'h800_800;
  logic        adc_valid  = 1'b0;
  logic        llr_ready  = 1'b1;
  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [11:0] cfg_addr   = 12'd0;
  logic [31:0] cfg_wdata  = 32'd0;

  wire  [59:0] llr_data;
  wire         llr_valid;
  wire  [15:0] tw_word;
  wire         tw_strobe;
  wire  [31:0] cfg_rdata;
  wire         cfg_ack;
  wire  [5:0]  scan_out;

  bbrx dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tw_word    (tw_word),
    .tw_strobe  (tw_strobe),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // The clocks are asynchronous, so their first edges are spread to keep
  // clk_core and clk_adc edges from landing in one time step.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.7;
    forever #(ADC_PERIOD / 2) clk_adc = ~clk_adc;
  end

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
  end

  // ====================================================================
  // Tallies
  // ====================================================================

  localparam int LLR_VALID = 0;
  localparam int TW_STROBE = 1;
  localparam int TW_WORD   = 2;
  localparam int CFG_ACK   = 3;
  localparam int CFG_RDATA = 4;
  localparam int SCAN_OUT  = 5;
  localparam int LLR_DATA  = 6;
  localparam int OUTPUTS   = 7;

  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  int      worst   [OUTPUTS];
  int      latest  [OUTPUTS];
  int      bits    [OUTPUTS];
  logic [63:0] mask [OUTPUTS];
  realtime first   [OUTPUTS];

  function automatic logic [63:0] unknown_mask(logic [63:0] value, int width);
    logic [63:0] result = '0;
    for (int index = 0; index < width; index++) begin
      result[index] = value[index] !== 1'b0 && value[index] !== 1'b1;
    end
    return result;
  endfunction

  function automatic int unknown_bits(logic [63:0] value, int width);
    return $countones(unknown_mask(value, width));
  endfunction

  task automatic tally(int output_index, logic [63:0] value, int width);
    int count;
    count = unknown_bits(value, width);
    samples[output_index]++;
    bits[output_index] = width;
    mask[output_index] = mask[output_index] | unknown_mask(value, width);
    latest[output_index] = count;
    if (count > worst[output_index]) worst[output_index] = count;
    if (count > 0) begin
      if (unknown[output_index] == 0) first[output_index] = $realtime;
      unknown[output_index]++;
    end
  endtask

  // Outputs are sampled at mid-cycle of their own clock. scan_out has no
  // functional clock and is sampled once every domain is checked.
  logic core_checked = 1'b0;
  logic cfg_checked  = 1'b0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      tally(LLR_VALID, llr_valid, 1);
      tally(TW_STROBE, tw_strobe, 1);
      tally(TW_WORD, tw_word, 16);
      tally(LLR_DATA, llr_data, 60);
      if (cfg_checked) tally(SCAN_OUT, scan_out, 6);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_checked) begin
      tally(CFG_ACK, cfg_ack, 1);
      tally(CFG_RDATA, cfg_rdata, 32);
    end
  end

  // ====================================================================
  // Register read
  // ====================================================================

  int    failures = 0;
  logic  read_ok  = 1'b0;
  string read_result;

  task automatic read_id();
    int waited;

    @(negedge clk_cfg);
    cfg_we   = 1'b0;
    cfg_addr = ID_ADDRESS;
    cfg_req  = 1'b1;

    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      read_result = $sformatf("no cfg_ack within %0d clk_cfg cycles", ACK_TIMEOUT);
      failures++;
      return;
    end
    if (cfg_rdata !== ID_VALUE) begin
      read_result = $sformatf("read 0x%h, expected 0x%h", cfg_rdata, ID_VALUE);
      failures++;
      return;
    end
    read_result = $sformatf("0x%h, cfg_ack after %0d clk_cfg cycles", cfg_rdata, waited);

    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      read_result = $sformatf("cfg_ack still %b %0d cycles after cfg_req fell", cfg_ack, ACK_TIMEOUT);
      failures++;
    end else if (cfg_rdata !== 32'd0) begin
      read_result = $sformatf("cfg_rdata 0x%h after cfg_ack fell, expected 0", cfg_rdata);
      failures++;
    end else begin
      read_ok = 1'b1;
    end
  endtask

  // ====================================================================
  // Report
  // ====================================================================

  function automatic string output_name(int output_index);
    case (output_index)
      LLR_VALID: return "llr_valid";
      TW_STROBE: return "tw_strobe";
      TW_WORD:   return "tw_word";
      CFG_ACK:   return "cfg_ack";
      CFG_RDATA: return "cfg_rdata";
      SCAN_OUT:  return "scan_out";
      default:   return "llr_data";
    endcase
  endfunction

  task automatic report_checked(int output_index);
    if (samples[output_index] == 0) begin
      $display("FAIL  %-10s never sampled", output_name(output_index));
      failures++;
    end else if (unknown[output_index] == 0) begin
      $display("ok    %-10s known in all %0d samples", output_name(output_index), samples[output_index]);
    end else begin
      $display("FAIL  %-10s unknown in %0d of %0d samples, first at %0.3f ns, up to %0d of %0d bits, mask 0x%0h",
               output_name(output_index), unknown[output_index], samples[output_index],
               first[output_index], worst[output_index], bits[output_index], mask[output_index]);
      failures++;
    end
  endtask

  task automatic report_data(int output_index);
    $display("info  %-10s %0d of %0d bits unknown in the last sample, %0d at most, unknown in %0d of %0d samples",
             output_name(output_index), latest[output_index], bits[output_index], worst[output_index],
             unknown[output_index], samples[output_index]);
  endtask

  // Read data of every macro, which the kit models leave unknown until
  // the first read of a written word.
  task automatic report_macros();
    $display("info  macro read data, unknown bits at the end");
    $display("        u_smp_buf0     B %0d of 32", unknown_bits(dut.\u_smp_buf0.u_macro .B_DOUT, 32));
    $display("        u_smp_buf1     B %0d of 32", unknown_bits(dut.\u_smp_buf1.u_macro .B_DOUT, 32));
    $display("        u_fft_dl       A %0d of 64", unknown_bits(dut.\u_fft_dl.u_macro .A_DOUT, 64));
    $display("        u_split_buf    B %0d of 32", unknown_bits(dut.\u_split_buf.u_macro .B_DOUT, 32));
    $display("        u_reorder_buf  B %0d of 32", unknown_bits(dut.\u_reorder_buf.u_macro .B_DOUT, 32));
    $display("        u_weights      A %0d of 32, B %0d of 32",
             unknown_bits(dut.\u_weights.u_macro .A_DOUT, 32), unknown_bits(dut.\u_weights.u_macro .B_DOUT, 32));
    $display("        u_bitload      A %0d of 16", unknown_bits(dut.\u_bitload.u_macro .A_DOUT, 16));
    $display("        u_llr_lo       B %0d of 32", unknown_bits(dut.\u_llr_lo.u_macro .B_DOUT, 32));
    $display("        u_llr_hi       B %0d of 32", unknown_bits(dut.\u_llr_hi.u_macro .B_DOUT, 32));
  endtask

  // The reset synchronizers hold unknowns until the first clock edge, so
  // most control bits must read unknown at 1 ns. None at all would mean
  // that the simulation does not carry unknowns.
  int early_unknown;

  initial begin
    #1;
    early_unknown = unknown_bits(llr_valid, 1) + unknown_bits(tw_strobe, 1) + unknown_bits(tw_word, 16)
                  + unknown_bits(cfg_ack, 1) + unknown_bits(cfg_rdata, 32);
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      worst[index]   = 0;
      latest[index]  = 0;
      bits[index]    = 0;
      mask[index]    = '0;
    end

    // Reset and release
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (SETTLE) @(posedge clk_core);
        core_checked = 1'b1;
      end
      begin
        @(negedge clk_adc);
        rst_adc_n = 1'b1;
      end
      begin
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        repeat (SETTLE) @(posedge clk_cfg);
        cfg_checked = 1'b1;
      end
    join
    $display("resets released, outputs checked from %0d cycle after release of their domain", SETTLE);

    // Idle receiver, then one read
    repeat (RUN_CYCLES) @(negedge clk_core);
    read_id();
    repeat (TAIL_CYCLES) @(negedge clk_core);

    report_checked(LLR_VALID);
    report_checked(TW_STROBE);
    report_checked(TW_WORD);
    report_checked(CFG_ACK);
    report_checked(CFG_RDATA);
    report_checked(SCAN_OUT);
    report_data(LLR_DATA);
    report_macros();
    if (early_unknown > 0) begin
      $display("ok    at 1 ns    %0d of %0d control bits unknown before the first clock edge",
               early_unknown, CONTROL_BITS);
    end else begin
      $display("FAIL  at 1 ns    no control bit unknown before the first clock edge");
      failures++;
    end
    if (read_ok) $display("ok    ID read    %s", read_result);
    else         $display("FAIL  ID read    %s", read_result);

    if (failures == 0) $display("FOUR-STATE PASS");
    else               $display("FOUR-STATE FAIL");
    $finish;
  end

  // Simulated-time guard
  initial begin
    #20us;
    $display("FAIL  time-out at %0t", $realtime);
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
