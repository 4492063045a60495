// ======================================================================
// reg_adc_side.sv : clk_adc copy of settings and status
// ======================================================================

module reg_adc_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_down,

  input  logic        req,
  input  logic [1:0]  op,
  input  logic [1:0]  select,
  input  logic        clear,
  input  logic        bus_rx_enable,
  input  logic [7:0]  bus_threshold,
  input  logic [7:0]  bus_floor,
  input  logic [7:0]  bus_frame_len,
  output logic        ack,
  output logic [15:0] response,

  output logic        rx_enable,
  output logic [7:0]  threshold,
  output logic [7:0]  floor_level,
  output logic [7:0]  frame_len,

  input  logic        overflow_event,
  input  logic [15:0] frame_count,
  input  logic [15:0] slip_count
);

  localparam logic [1:0] OP_SETTINGS = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_CLEAR    = 2'd2;

  logic req_seen;
  logic take;
  logic overflow;

  toggle_sync u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = (req_seen != ack) && !link_down;

  // ====================================================================
  // Handshake
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // Response, held without reset
  always_ff @(posedge clk) begin
    if (take && op == OP_READ) begin
      case (select)
        2'd0:    response <= {14'd0, overflow, 1'b0};
        2'd1:    response <= frame_count;
        default: response <= slip_count;
      endcase
    end
  end

  // ====================================================================
  // Settings
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable   <= 1'b0;
      threshold   <= 8'h60;
      floor_level <= 8'h00;
      frame_len   <= 8'h08;
    end else if (take && op == OP_SETTINGS) begin
      rx_enable   <= bus_rx_enable;
      threshold   <= bus_threshold;
      floor_level <= bus_floor;
      frame_len   <= bus_frame_len;
    end
  end

  // ====================================================================
  // Sticky overflow
  // ====================================================================

  // A new event wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (overflow_event) begin
      overflow <= 1'b1;
    end else if (take && op == OP_CLEAR && clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
