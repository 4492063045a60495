// ======================================================================
// reg_port.sv : Host register port, settings and status hand-over
// ======================================================================

module reg_port #(
  parameter logic [15:0] LOOP_RESET = 16'h2121
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_adc,
  input  logic        adc_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic        adc_rx_enable,
  output logic [7:0]  adc_det_threshold,
  output logic [7:0]  adc_det_floor,
  output logic [7:0]  adc_frame_len,
  input  logic [15:0] adc_frame_count,
  input  logic [15:0] adc_slip_count,
  input  logic        adc_overflow_event,

  output logic [4:0]  core_window,
  output logic [7:0]  core_clip,
  output logic [15:0] core_noise_floor,
  output logic        core_track_enable,
  output logic [15:0] core_loop_gains,
  output logic        core_dd_enable,
  output logic [3:0]  core_dd_step,
  output logic [1:0]  core_profile,
  output logic [3:0]  core_llr_shift,
  input  logic        core_overflow_event,
  input  logic [15:0] core_drop_count,
  input  logic [15:0] core_phase,
  input  logic [15:0] core_tw_word,

  output logic        table_req,
  output logic        table_we,
  output logic [8:0]  table_addr,
  output logic [15:0] table_wdata,
  input  logic        table_done,
  input  logic [15:0] table_rdata
);

  localparam logic [31:0] ID_VALUE    = 32'h4242_5258;
  localparam logic [1:0]  OP_SETTINGS = 2'd0;
  localparam logic [1:0]  OP_READ     = 2'd1;
  localparam logic [1:0]  OP_CLEAR    = 2'd2;
  localparam logic [1:0]  OP_TABLE    = 2'd3;

  // ====================================================================
  // Reset partnership
  // ====================================================================

  logic cfg_core_flag;
  logic cfg_core_ack;
  logic cfg_core_down;
  logic core_cfg_flag;
  logic core_cfg_ack;
  logic core_link_down;
  logic cfg_adc_flag;
  logic cfg_adc_ack;
  logic cfg_adc_down;
  logic adc_cfg_flag;
  logic adc_cfg_ack;
  logic adc_link_down;

  reset_partner u_cfg_core (
    .clk          (clk_cfg),
    .rst_n        (cfg_rst_n),
    .partner_flag (core_cfg_flag),
    .partner_ack  (core_cfg_ack),
    .own_flag     (cfg_core_flag),
    .own_ack      (cfg_core_ack),
    .partner_down (),
    .link_down    (cfg_core_down)
  );

  reset_partner u_core_cfg (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .partner_flag (cfg_core_flag),
    .partner_ack  (cfg_core_ack),
    .own_flag     (core_cfg_flag),
    .own_ack      (core_cfg_ack),
    .partner_down (),
    .link_down    (core_link_down)
  );

  reset_partner u_cfg_adc (
    .clk          (clk_cfg),
    .rst_n        (cfg_rst_n),
    .partner_flag (adc_cfg_flag),
    .partner_ack  (adc_cfg_ack),
    .own_flag     (cfg_adc_flag),
    .own_ack      (cfg_adc_ack),
    .partner_down (),
    .link_down    (cfg_adc_down)
  );

  reset_partner u_adc_cfg (
    .clk          (clk_adc),
    .rst_n        (adc_rst_n),
    .partner_flag (cfg_adc_flag),
    .partner_ack  (cfg_adc_ack),
    .own_flag     (adc_cfg_flag),
    .own_ack      (adc_cfg_ack),
    .partner_down (),
    .link_down    (adc_link_down)
  );

  // ====================================================================
  // Register file, clk_cfg copies
  // ====================================================================

  localparam logic        RX_ENABLE_RESET    = 1'b0;
  localparam logic [7:0]  THRESHOLD_RESET    = 8'h60;
  localparam logic [7:0]  FLOOR_RESET        = 8'h00;
  localparam logic [7:0]  FRAME_LEN_RESET    = 8'h08;
  localparam logic        TRACK_ENABLE_RESET = 1'b1;
  localparam logic        DD_ENABLE_RESET    = 1'b0;
  localparam logic [1:0]  PROFILE_RESET      = 2'd0;
  localparam logic [4:0]  WINDOW_RESET       = 5'h04;
  localparam logic [7:0]  CLIP_RESET         = 8'h00;
  localparam logic [15:0] NOISE_FLOOR_RESET  = 16'h0010;
  localparam logic [3:0]  DD_STEP_RESET      = 4'h6;
  localparam logic [3:0]  LLR_SHIFT_RESET    = 4'h0;

  logic        rx_enable;
  logic        track_enable;
  logic        dd_enable;
  logic [1:0]  profile;
  logic [7:0]  threshold;
  logic [7:0]  floor_level;
  logic [7:0]  frame_len;
  logic [4:0]  window;
  logic [7:0]  clip;
  logic [15:0] noise_floor;
  logic [15:0] loop_gains;
  logic [3:0]  dd_step;
  logic [3:0]  llr_shift;

  logic        file_rx_enable;
  logic        file_track_enable;
  logic        file_dd_enable;
  logic [1:0]  file_profile;
  logic [7:0]  file_threshold;
  logic [7:0]  file_floor_level;
  logic [7:0]  file_frame_len;
  logic [4:0]  file_window;
  logic [7:0]  file_clip;
  logic [15:0] file_noise_floor;
  logic [15:0] file_loop_gains;
  logic [3:0]  file_dd_step;
  logic [3:0]  file_llr_shift;

  logic        core_defaults_pending;
  logic        core_defaults_launch;
  logic        adc_defaults_pending;
  logic        adc_defaults_launch;

  // Values read back
  // The copies have no reset, so until the first resend after a clk_cfg
  // reset gives them the reset values, a read shows those values instead.
  always_comb begin
    if (adc_defaults_pending) begin
      file_rx_enable   = RX_ENABLE_RESET;
      file_threshold   = THRESHOLD_RESET;
      file_floor_level = FLOOR_RESET;
      file_frame_len   = FRAME_LEN_RESET;
    end else begin
      file_rx_enable   = rx_enable;
      file_threshold   = threshold;
      file_floor_level = floor_level;
      file_frame_len   = frame_len;
    end

    if (core_defaults_pending) begin
      file_track_enable = TRACK_ENABLE_RESET;
      file_dd_enable    = DD_ENABLE_RESET;
      file_profile      = PROFILE_RESET;
      file_window       = WINDOW_RESET;
      file_clip         = CLIP_RESET;
      file_noise_floor  = NOISE_FLOOR_RESET;
      file_loop_gains   = LOOP_RESET;
      file_dd_step      = DD_STEP_RESET;
      file_llr_shift    = LLR_SHIFT_RESET;
    end else begin
      file_track_enable = track_enable;
      file_dd_enable    = dd_enable;
      file_profile      = profile;
      file_window       = window;
      file_clip         = clip;
      file_noise_floor  = noise_floor;
      file_loop_gains   = loop_gains;
      file_dd_step      = dd_step;
      file_llr_shift    = llr_shift;
    end
  end

  // ====================================================================
  // Access decode
  // ====================================================================

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BUSY = 2'd1,
    DONE = 2'd2
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          write;
  logic          is_setting;
  logic          needs_core;
  logic          needs_adc;
  logic [1:0]    decode_op;
  logic [1:0]    decode_select;
  logic [15:0]   readback;

  assign start = (state == IDLE) && cfg_req && !cfg_ack;
  assign write = cfg_we;

  always_comb begin
    is_setting    = 1'b0;
    needs_core    = 1'b0;
    needs_adc     = 1'b0;
    decode_op     = OP_SETTINGS;
    decode_select = 2'd0;
    readback      = 16'd0;

    if (cfg_addr[11:9] == 3'b001) begin
      needs_core = 1'b1;
      decode_op  = OP_TABLE;
    end else begin
      case (cfg_addr)
        12'h001: begin
          is_setting = 1'b1;
          needs_core = write;
          needs_adc  = write;
          readback   = {10'd0, file_profile, 1'b0, file_dd_enable, file_track_enable, file_rx_enable};
        end
        12'h002: begin
          is_setting = 1'b1;
          needs_adc  = write;
          readback   = {file_floor_level, file_threshold};
        end
        12'h003: begin
          is_setting = 1'b1;
          needs_adc  = write;
          readback   = {8'd0, file_frame_len};
        end
        12'h004: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = {11'd0, file_window};
        end
        12'h005: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = {8'd0, file_clip};
        end
        12'h006: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = file_noise_floor;
        end
        12'h007: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = file_loop_gains;
        end
        12'h008: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = {12'd0, file_dd_step};
        end
        12'h009: begin
          is_setting = 1'b1;
          needs_core = write;
          readback   = {12'd0, file_llr_shift};
        end
        12'h010: begin
          decode_op  = write ? OP_CLEAR : OP_READ;
          needs_core = !write || cfg_wdata[0];
          needs_adc  = !write || cfg_wdata[1];
        end
        12'h011: begin
          decode_op     = OP_READ;
          decode_select = 2'd1;
          needs_core    = !write;
        end
        12'h012: begin
          decode_op     = OP_READ;
          decode_select = 2'd1;
          needs_adc     = !write;
        end
        12'h013: begin
          decode_op     = OP_READ;
          decode_select = 2'd2;
          needs_adc     = !write;
        end
        12'h014: begin
          decode_op     = OP_READ;
          decode_select = 2'd2;
          needs_core    = !write;
        end
        12'h015: begin
          decode_op     = OP_READ;
          decode_select = 2'd3;
          needs_core    = !write;
        end
        default: begin
        end
      endcase
    end
  end

  // ====================================================================
  // Access sequence
  // ====================================================================

  logic        access_write;
  logic [11:0] access_addr;
  logic [15:0] access_data;
  logic [1:0]  access_op;
  logic [1:0]  access_select;
  logic [1:0]  access_clear;
  logic        access_id;
  logic [15:0] access_result;
  logic        core_launch;
  logic        core_done;
  logic        core_pending;
  logic        adc_launch;
  logic        adc_done;
  logic        adc_pending;
  logic        core_req;
  logic [1:0]  core_op;
  logic        core_ack;
  logic [15:0] core_response;
  logic        adc_req;
  logic [1:0]  adc_op;
  logic        adc_ack;
  logic [15:0] adc_response;

  // The held bus has no reset. A clk_cfg reset that lands in the cycle
  // in which clk_core or clk_adc captures a transfer then cannot hand
  // over a mix of old and cleared bits.
  always_ff @(posedge clk_cfg) begin
    if (state == IDLE && start) begin
      access_write  <= write;
      access_addr   <= cfg_addr;
      access_data   <= cfg_wdata[15:0];
      access_op     <= decode_op;
      access_select <= decode_select;
      access_clear  <= cfg_wdata[1:0];
    end
  end

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state         <= IDLE;
      cfg_ack       <= 1'b0;
      access_id     <= 1'b0;
      access_result <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            access_id     <= (cfg_addr == 12'h000) && !write;
            access_result <= (is_setting && !write) ? readback : 16'd0;
            if (needs_core || needs_adc) begin
              state <= BUSY;
            end else begin
              state   <= DONE;
              cfg_ack <= 1'b1;
            end
          end
        end

        BUSY: begin
          if (core_done || adc_done) begin
            access_result <= access_result
                             | (core_done ? core_response : 16'd0)
                             | (adc_done  ? adc_response  : 16'd0);
          end
          if (!core_pending && !adc_pending) begin
            state   <= DONE;
            cfg_ack <= 1'b1;
          end
        end

        default: begin
          if (!cfg_req) begin
            state   <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign cfg_rdata = !cfg_ack      ? 32'd0
                   : access_write  ? 32'd0
                   : access_id     ? ID_VALUE
                   : {16'd0, access_result};

  // ====================================================================
  // Settings writes
  // ====================================================================

  // The copies that clk_core and clk_adc capture have no reset and change
  // only as their channel launches, so a clk_cfg reset never moves them
  // under a capture. The first resend after that reset carries the reset
  // values.
  always_ff @(posedge clk_cfg) begin
    if (adc_defaults_launch) begin
      rx_enable   <= RX_ENABLE_RESET;
      threshold   <= THRESHOLD_RESET;
      floor_level <= FLOOR_RESET;
      frame_len   <= FRAME_LEN_RESET;
    end else if (adc_launch && access_write && access_op == OP_SETTINGS) begin
      case (access_addr)
        12'h001: rx_enable <= access_data[0];
        12'h002: begin
          threshold   <= access_data[7:0];
          floor_level <= access_data[15:8];
        end
        12'h003: frame_len <= access_data[7:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (core_defaults_launch) begin
      track_enable <= TRACK_ENABLE_RESET;
      dd_enable    <= DD_ENABLE_RESET;
      profile      <= PROFILE_RESET;
      window       <= WINDOW_RESET;
      clip         <= CLIP_RESET;
      noise_floor  <= NOISE_FLOOR_RESET;
      loop_gains   <= LOOP_RESET;
      dd_step      <= DD_STEP_RESET;
      llr_shift    <= LLR_SHIFT_RESET;
    end else if (core_launch && access_write && access_op == OP_SETTINGS) begin
      case (access_addr)
        12'h001: begin
          track_enable <= access_data[1];
          dd_enable    <= access_data[2];
          profile      <= access_data[5:4];
        end
        12'h004: window      <= access_data[4:0];
        12'h005: clip        <= access_data[7:0];
        12'h006: noise_floor <= access_data;
        12'h007: loop_gains  <= access_data;
        12'h008: dd_step     <= access_data[3:0];
        12'h009: llr_shift   <= access_data[3:0];
        default: begin
        end
      endcase
    end
  end

  // ====================================================================
  // Channels
  // ====================================================================

  logic        core_start;
  logic        adc_start;

  assign core_start = start && needs_core;
  assign adc_start  = start && needs_adc;

  reg_channel u_core_channel (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .link_down        (cfg_core_down),
    .access_start     (core_start),
    .access_op        (access_op),
    .access_launch    (core_launch),
    .access_done      (core_done),
    .access_pending   (core_pending),
    .defaults_pending (core_defaults_pending),
    .defaults_launch  (core_defaults_launch),
    .req              (core_req),
    .op               (core_op),
    .ack              (core_ack)
  );

  reg_channel u_adc_channel (
    .clk              (clk_cfg),
    .rst_n            (cfg_rst_n),
    .link_down        (cfg_adc_down),
    .access_start     (adc_start),
    .access_op        (access_op),
    .access_launch    (adc_launch),
    .access_done      (adc_done),
    .access_pending   (adc_pending),
    .defaults_pending (adc_defaults_pending),
    .defaults_launch  (adc_defaults_launch),
    .req              (adc_req),
    .op               (adc_op),
    .ack              (adc_ack)
  );

  // ====================================================================
  // Destination sides
  // ====================================================================

  logic        table_write;
  logic [8:0]  table_index;
  logic [15:0] table_data;

  assign table_write = access_write;
  assign table_index = access_addr[8:0];
  assign table_data  = access_data;

  reg_core_side #(.LOOP_RESET(LOOP_RESET)) u_core_side (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .link_down        (core_link_down),
    .req              (core_req),
    .op               (core_op),
    .select           (access_select),
    .clear            (access_clear[0]),
    .bus_table_we     (table_write),
    .bus_table_addr   (table_index),
    .bus_table_wdata  (table_data),
    .bus_window       (window),
    .bus_clip         (clip),
    .bus_noise_floor  (noise_floor),
    .bus_track_enable (track_enable),
    .bus_loop_gains   (loop_gains),
    .bus_dd_enable    (dd_enable),
    .bus_dd_step      (dd_step),
    .bus_profile      (profile),
    .bus_llr_shift    (llr_shift),
    .ack              (core_ack),
    .response         (core_response),
    .window           (core_window),
    .clip             (core_clip),
    .noise_floor      (core_noise_floor),
    .track_enable     (core_track_enable),
    .loop_gains       (core_loop_gains),
    .dd_enable        (core_dd_enable),
    .dd_step          (core_dd_step),
    .profile          (core_profile),
    .llr_shift        (core_llr_shift),
    .overflow_event   (core_overflow_event),
    .drop_count       (core_drop_count),
    .phase            (core_phase),
    .tw_word          (core_tw_word),
    .table_req        (table_req),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata)
  );

  reg_adc_side u_adc_side (
    .clk            (clk_adc),
    .rst_n          (adc_rst_n),
    .link_down      (adc_link_down),
    .req            (adc_req),
    .op             (adc_op),
    .select         (access_select),
    .clear          (access_clear[1]),
    .bus_rx_enable  (rx_enable),
    .bus_threshold  (threshold),
    .bus_floor      (floor_level),
    .bus_frame_len  (frame_len),
    .ack            (adc_ack),
    .response       (adc_response),
    .rx_enable      (adc_rx_enable),
    .threshold      (adc_det_threshold),
    .floor_level    (adc_det_floor),
    .frame_len      (adc_frame_len),
    .overflow_event (adc_overflow_event),
    .frame_count    (adc_frame_count),
    .slip_count     (adc_slip_count)
  );

endmodule
