// ======================================================================
// reg_channel.sv : Register transfer sender toward one clock domain
// ======================================================================

module reg_channel (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       link_down,

  input  logic       access_start,
  input  logic [1:0] access_op,
  output logic       access_launch,
  output logic       access_done,
  output logic       access_pending,
  output logic       defaults_pending,
  output logic       defaults_launch,

  output logic       req,
  output logic [1:0] op,
  input  logic       ack
);

  localparam logic [1:0] OP_SETTINGS = 2'd0;

  logic ack_seen;
  logic in_flight;
  logic flight_resend;
  logic resend;
  logic idle;
  logic send_resend;
  logic send_access;

  toggle_sync u_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Every setting goes out again after either side was reset, and
  // before anything else, so resend is set at reset.
  assign idle          = !link_down && !in_flight && (ack_seen == req);
  assign send_resend   = idle && resend;
  assign send_access   = idle && !resend && access_pending;
  assign access_launch = send_access;
  assign access_done   = !link_down && in_flight && (ack_seen == req) && !flight_resend;

  // The first resend after the own reset carries the reset values of the
  // settings, which the clk_cfg copies take as it launches.
  assign defaults_launch = send_resend && defaults_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req              <= 1'b0;
      in_flight        <= 1'b0;
      flight_resend    <= 1'b0;
      resend           <= 1'b1;
      access_pending   <= 1'b0;
      defaults_pending <= 1'b1;
    end else begin
      if (access_start) begin
        access_pending <= 1'b1;
      end

      if (send_resend) begin
        defaults_pending <= 1'b0;
      end

      // A transfer cut by a partner reset is abandoned and sent again
      // after the settings. Every operation gives the same result twice.
      if (link_down) begin
        resend    <= 1'b1;
        in_flight <= 1'b0;
      end else if (in_flight && ack_seen == req) begin
        in_flight <= 1'b0;
        if (flight_resend) begin
          resend <= 1'b0;
        end else begin
          access_pending <= 1'b0;
        end
      end else if (send_resend || send_access) begin
        req           <= ~req;
        in_flight     <= 1'b1;
        flight_resend <= send_resend;
      end
    end
  end

  // The operation travels with the held bus, so it keeps its value
  // through a reset of this side as the bus does.
  always_ff @(posedge clk) begin
    if (rst_n && (send_resend || send_access)) begin
      op <= send_resend ? OP_SETTINGS : access_op;
    end
  end

endmodule
