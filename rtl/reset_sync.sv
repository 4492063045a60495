// ======================================================================
// reset_sync.sv : Domain reset capture, clocked assertion, test bypass
// ======================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] capture_n;
  logic       held_n;

  // Capture asynchronously, so a pulse shorter than a period is kept
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      capture_n <= 2'b00;
    end else begin
      capture_n <= {capture_n[0], 1'b1};
    end
  end

  // Assert and release on a clock edge, so that clearing flops never
  // moves SRAM address or enable pins inside their setup and hold window
  always_ff @(posedge clk) begin
    held_n <= capture_n[1];
  end

  // Scan bypass, so no scan flop drives the reset while chains shift
  assign rst_n = test_mode ? rst_pin_n : held_n;

endmodule
