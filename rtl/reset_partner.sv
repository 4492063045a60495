// ======================================================================
// reset_partner.sv : Reset-occurred flag exchanged with one partner
// ======================================================================

module reset_partner (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_flag,
  input  logic partner_ack,
  output logic own_flag,
  output logic own_ack,
  output logic partner_down,
  output logic link_down
);

  logic ack_seen;

  // Own reset flag
  // Set for every reset, however short, and held until the partner has
  // returned it, so that a reset the partner never sampled still counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_flag <= 1'b1;
    end else if (ack_seen) begin
      own_flag <= 1'b0;
    end
  end

  // Partner flag, taken as set until seen clear
  sync_2ff #(.RESET_VALUE(1'b1)) u_partner_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_flag),
    .q     (partner_down)
  );

  assign own_ack = partner_down;

  // Acknowledgement of the own flag
  sync_2ff #(.RESET_VALUE(1'b0)) u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_ack),
    .q     (ack_seen)
  );

  // No transfer until both flags have gone round
  assign link_down = own_flag | ack_seen | partner_down;

endmodule
