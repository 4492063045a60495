// ======================================================================
// scan_shift_tb.sv : Patterns shifted through the six scan chains
// ======================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "lengths.svh"

  localparam int CHAINS = 6;
  localparam int PERIOD = 40;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: one clock on all three ports, resets held inactive
  bbrx dut (
    .clk_adc    (scan_clk),
    .rst_adc_n  (1'b1),
    .adc_data   (24'd0),
    .adc_valid  (1'b0),
    .llr_data   (),
    .llr_valid  (),
    .llr_ready  (1'b0),
    .clk_core   (scan_clk),
    .rst_core_n (1'b1),
    .tw_word    (),
    .tw_strobe  (),
    .clk_cfg    (scan_clk),
    .rst_cfg_n  (1'b1),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (12'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .cfg_ack    (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ====================================================================
  // Patterns
  // ====================================================================

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int PHASE = longest() + 16;
  localparam int TOTAL = 4 * PHASE + longest();

  // Ones, zeros, a walking one and a walking zero. The walking phases
  // differ from chain to chain, so that swapped or shorted chains show.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < PHASE)     return 1'b1;
    if (cycle < 2 * PHASE) return 1'b0;
    if (cycle < 3 * PHASE) return (cycle + 5 * chain) % 13 == 0;
    if (cycle < 4 * PHASE) return (cycle + 7 * chain) % 11 != 0;
    return 1'b0;
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  // scan_in changes on the falling edge. After rising edge n - 1 the
  // last flop of a chain of length L holds the bit applied in cycle
  // n - L, and it is read at the next falling edge.
  int mismatches [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      scan_in[chain]    = pattern(chain, 0);
    end

    for (int cycle = 1; cycle < TOTAL; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern(chain, cycle - LENGTH[chain])) begin
          if (mismatches[chain] == 0) first_bad[chain] = cycle;
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("ok   chain %0d  %0d flops, %0d cycles compared", chain, LENGTH[chain], TOTAL - LENGTH[chain]);
      end else begin
        $display("FAIL chain %0d  %0d flops, %0d mismatches, first at cycle %0d",
                 chain, LENGTH[chain], mismatches[chain], first_bad[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("SCAN SHIFT FAILED");
        $fatal(1);
      end
    end
    $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule
