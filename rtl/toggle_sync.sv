// ======================================================================
// toggle_sync.sv : Request toggle synchronizer with two extra stages
// ======================================================================

module toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic       synced;
  logic [1:0] delay;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (synced)
  );

  // Two stages behind the partner's reset flag, so that a toggle
  // cleared by the partner's reset always arrives after the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 2'b00;
    end else begin
      delay <= {delay[0], synced};
    end
  end

  assign q = delay[1];

endmodule
