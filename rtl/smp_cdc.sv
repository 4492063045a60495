// ======================================================================
// smp_cdc.sv : Symbol hand-over, slot release and slip crossings
// ======================================================================

module smp_cdc (
  input  logic       clk_adc,
  input  logic       adc_rst_n,
  input  logic       clk_core,
  input  logic       core_rst_n,

  input  logic       adc_sym_done,
  input  logic       adc_sym_slot,
  input  logic [9:0] adc_sym_tag,
  output logic [1:0] adc_slot_free,
  output logic       adc_slip_valid,
  output logic       adc_slip_dir,
  output logic [7:0] adc_slip_target,
  output logic       adc_slip_frame,

  output logic       core_sym_start,
  output logic       core_sym_slot,
  output logic [9:0] core_sym_tag,
  input  logic       core_release,
  input  logic       core_release_slot,
  input  logic       core_slip_req,
  input  logic       core_slip_dir,
  input  logic [7:0] core_slip_target,
  input  logic       core_slip_frame
);

  // ====================================================================
  // Reset partnership
  // ====================================================================

  logic adc_flag;
  logic adc_ack;
  logic adc_core_down;
  logic adc_link_down;
  logic core_flag;
  logic core_ack;
  logic core_adc_down;
  logic core_link_down;

  reset_partner u_adc_partner (
    .clk          (clk_adc),
    .rst_n        (adc_rst_n),
    .partner_flag (core_flag),
    .partner_ack  (core_ack),
    .own_flag     (adc_flag),
    .own_ack      (adc_ack),
    .partner_down (adc_core_down),
    .link_down    (adc_link_down)
  );

  reset_partner u_core_partner (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .partner_flag (adc_flag),
    .partner_ack  (adc_ack),
    .own_flag     (core_flag),
    .own_ack      (core_ack),
    .partner_down (core_adc_down),
    .link_down    (core_link_down)
  );

  // ====================================================================
  // Symbol hand-over, clk_adc side
  // ====================================================================

  // Crossing levels
  logic       core_hand_req;
  logic       core_hand_seen;
  logic [1:0] core_held;
  logic       core_take;
  logic       adc_slip_req;
  logic       adc_slip_seen;
  logic       adc_slip_take;

  logic       hand_req;
  logic       hand_slot;
  logic [9:0] hand_tag;
  logic       hand_ack_seen;
  logic       hand_pending;
  logic       hand_open;
  logic       hand_send;
  logic [1:0] held_seen;

  // An acknowledgement left over from a partner reset keeps the channel
  // busy for a few cycles without marking a slot, so hand_open tracks
  // only hand-overs really sent.
  assign hand_pending = hand_req ^ hand_ack_seen;
  assign hand_send    = adc_sym_done && !adc_link_down && !hand_pending;

  // Slot and tag are held without reset, so that a reset of clk_adc
  // never moves them under a hand-over the core is taking.
  always_ff @(posedge clk_adc) begin
    if (hand_send) begin
      hand_slot <= adc_sym_slot;
      hand_tag  <= adc_sym_tag;
    end
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      hand_req  <= 1'b0;
      hand_open <= 1'b0;
    end else begin
      if (hand_send) begin
        hand_req <= ~hand_req;
      end
      if (hand_send) begin
        hand_open <= 1'b1;
      end else if (!hand_pending || adc_core_down) begin
        hand_open <= 1'b0;
      end
    end
  end

  toggle_sync u_hand_ack (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (core_hand_seen),
    .q     (hand_ack_seen)
  );

  // Slots held by the core
  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    sync_2ff #(.RESET_VALUE(1'b1)) u_held (
      .clk   (clk_adc),
      .rst_n (adc_rst_n),
      .d     (core_held[slot]),
      .q     (held_seen[slot])
    );
  end

  // Free slots
  // The acknowledgement runs two stages behind the held levels, so a
  // slot the core has taken shows held before its hand-over clears. Both
  // slots are free while the core is in reset, but not while the own
  // reset flag is up, when the core's state is not yet known.
  always_comb begin
    if (adc_core_down && !adc_flag) begin
      adc_slot_free = 2'b11;
    end else begin
      adc_slot_free[0] = !held_seen[0] && !(hand_open && !hand_slot);
      adc_slot_free[1] = !held_seen[1] && !(hand_open &&  hand_slot);
    end
  end

  // ====================================================================
  // Symbol hand-over, clk_core side
  // ====================================================================

  toggle_sync u_hand_req (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (hand_req),
    .q     (core_hand_req)
  );

  assign core_take = (core_hand_req != core_hand_seen) && !core_link_down;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_hand_seen <= 1'b0;
      core_sym_start <= 1'b0;
      core_sym_slot  <= 1'b0;
      core_sym_tag   <= 10'd0;
    end else begin
      core_hand_seen <= core_hand_req;
      core_sym_start <= core_take;
      if (core_take) begin
        core_sym_slot <= hand_slot;
        core_sym_tag  <= hand_tag;
      end
    end
  end

  // Slot ownership, cleared by release
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_held <= 2'b00;
    end else begin
      if (core_take && !hand_slot) begin
        core_held[0] <= 1'b1;
      end else if (core_release && !core_release_slot) begin
        core_held[0] <= 1'b0;
      end

      if (core_take && hand_slot) begin
        core_held[1] <= 1'b1;
      end else if (core_release && core_release_slot) begin
        core_held[1] <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Slip request, clk_core side
  // ====================================================================

  logic       slip_req;
  logic       slip_dir;
  logic [7:0] slip_target;
  logic       slip_frame;
  logic       slip_ack_seen;
  logic       slip_pending;
  logic       slip_open;
  logic       slip_send;

  assign slip_pending = slip_req ^ slip_ack_seen;
  assign slip_send    = core_slip_req && !core_link_down && !slip_pending;

  always_ff @(posedge clk_core) begin
    if (slip_send) begin
      slip_dir    <= core_slip_dir;
      slip_target <= core_slip_target;
      slip_frame  <= core_slip_frame;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slip_req  <= 1'b0;
      slip_open <= 1'b0;
    end else begin
      if (slip_send) begin
        slip_req <= ~slip_req;
      end
      if (slip_send) begin
        slip_open <= 1'b1;
      end else if (!slip_pending || core_adc_down) begin
        slip_open <= 1'b0;
      end
    end
  end

  toggle_sync u_slip_ack (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (adc_slip_seen),
    .q     (slip_ack_seen)
  );

  // ====================================================================
  // Slip request, clk_adc side
  // ====================================================================

  toggle_sync u_slip_req (
    .clk   (clk_adc),
    .rst_n (adc_rst_n),
    .d     (slip_req),
    .q     (adc_slip_req)
  );

  assign adc_slip_take = (adc_slip_req != adc_slip_seen) && !adc_link_down;

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      adc_slip_seen   <= 1'b0;
      adc_slip_valid  <= 1'b0;
      adc_slip_dir    <= 1'b0;
      adc_slip_target <= 8'd0;
      adc_slip_frame  <= 1'b0;
    end else begin
      adc_slip_seen  <= adc_slip_req;
      adc_slip_valid <= adc_slip_take;
      if (adc_slip_take) begin
        adc_slip_dir    <= slip_dir;
        adc_slip_target <= slip_target;
        adc_slip_frame  <= slip_frame;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Overlapping transfers
  always_ff @(posedge clk_adc) begin
    if (adc_rst_n && adc_sym_done && !adc_link_down) begin
      assert (!hand_open)
        else $error("smp_cdc: symbol hand-over while the previous one is open");
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst_n && core_slip_req && !core_link_down) begin
      assert (!slip_open)
        else $error("smp_cdc: slip request while the previous one is open");
    end
  end

  // Release of a held slot
  always_ff @(posedge clk_core) begin
    if (core_rst_n && core_release) begin
      assert (core_held[core_release_slot])
        else $error("smp_cdc: release of a slot the core does not hold");
    end
  end

endmodule
