// ======================================================================
// reg_core_side.sv : clk_core copy of settings, status and table access
// ======================================================================

module reg_core_side #(
  parameter logic [15:0] LOOP_RESET = 16'h2121
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_down,

  input  logic        req,
  input  logic [1:0]  op,
  input  logic [1:0]  select,
  input  logic        clear,
  input  logic        bus_table_we,
  input  logic [8:0]  bus_table_addr,
  input  logic [15:0] bus_table_wdata,
  input  logic [4:0]  bus_window,
  input  logic [7:0]  bus_clip,
  input  logic [15:0] bus_noise_floor,
  input  logic        bus_track_enable,
  input  logic [15:0] bus_loop_gains,
  input  logic        bus_dd_enable,
  input  logic [3:0]  bus_dd_step,
  input  logic [1:0]  bus_profile,
  input  logic [3:0]  bus_llr_shift,
  output logic        ack,
  output logic [15:0] response,

  output logic [4:0]  window,
  output logic [7:0]  clip,
  output logic [15:0] noise_floor,
  output logic        track_enable,
  output logic [15:0] loop_gains,
  output logic        dd_enable,
  output logic [3:0]  dd_step,
  output logic [1:0]  profile,
  output logic [3:0]  llr_shift,

  input  logic        overflow_event,
  input  logic [15:0] drop_count,
  input  logic [15:0] phase,
  input  logic [15:0] tw_word,

  output logic        table_req,
  output logic        table_we,
  output logic [8:0]  table_addr,
  output logic [15:0] table_wdata,
  input  logic        table_done,
  input  logic [15:0] table_rdata
);

  localparam logic [1:0] OP_SETTINGS = 2'd0;
  localparam logic [1:0] OP_READ     = 2'd1;
  localparam logic [1:0] OP_CLEAR    = 2'd2;
  localparam logic [1:0] OP_TABLE    = 2'd3;

  logic req_seen;
  logic take;
  logic table_busy;
  logic overflow;

  toggle_sync u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign take = (req_seen != ack) && !link_down && !table_busy;

  // ====================================================================
  // Handshake
  // ====================================================================

  // While the link is down every request level counts as seen, and a
  // table access already issued still finishes before it is answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack        <= 1'b0;
      table_busy <= 1'b0;
      table_req  <= 1'b0;
    end else begin
      table_req <= 1'b0;

      if (table_busy) begin
        if (table_done) begin
          table_busy <= 1'b0;
          ack        <= req_seen;
        end
      end else if (link_down) begin
        ack <= req_seen;
      end else if (take) begin
        if (op == OP_TABLE) begin
          table_busy <= 1'b1;
          table_req  <= 1'b1;
        end else begin
          ack <= req_seen;
        end
      end
    end
  end

  // The response is held without reset, so that a reset arriving after
  // the acknowledgement never changes it under the clk_cfg capture.
  always_ff @(posedge clk) begin
    if (table_busy && table_done) begin
      response <= table_rdata;
    end else if (take && op == OP_READ) begin
      case (select)
        2'd0:    response <= {15'd0, overflow};
        2'd1:    response <= drop_count;
        2'd2:    response <= tw_word;
        default: response <= phase;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_we    <= 1'b0;
      table_addr  <= 9'd0;
      table_wdata <= 16'd0;
    end else if (take && op == OP_TABLE) begin
      table_we    <= bus_table_we;
      table_addr  <= bus_table_addr;
      table_wdata <= bus_table_wdata;
    end
  end

  // ====================================================================
  // Settings
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= 5'h04;
      clip         <= 8'h00;
      noise_floor  <= 16'h0010;
      track_enable <= 1'b1;
      loop_gains   <= LOOP_RESET;
      dd_enable    <= 1'b0;
      dd_step      <= 4'h6;
      profile      <= 2'd0;
      llr_shift    <= 4'h0;
    end else if (take && op == OP_SETTINGS) begin
      window       <= bus_window;
      clip         <= bus_clip;
      noise_floor  <= bus_noise_floor;
      track_enable <= bus_track_enable;
      loop_gains   <= bus_loop_gains;
      dd_enable    <= bus_dd_enable;
      dd_step      <= bus_dd_step;
      profile      <= bus_profile;
      llr_shift    <= bus_llr_shift;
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

  // ====================================================================
  // Checks
  // ====================================================================

  always_ff @(posedge clk) begin
    if (rst_n && table_done) begin
      assert (table_busy)
        else $error("reg_port: table_done without a table access");
    end
  end

endmodule
