// ======================================================================
// adc_front.sv : Sample capture, DC removal, detection and framing
// ======================================================================

module adc_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  input  logic        rx_enable,
  input  logic [7:0]  det_threshold,
  input  logic [7:0]  det_floor,
  input  logic [7:0]  frame_len,

  input  logic        slip_valid,
  input  logic        slip_dir,
  input  logic [7:0]  slip_target,
  input  logic        slip_frame,

  output logic [1:0]  buf_we,
  output logic [7:0]  buf_addr,
  output logic [31:0] buf_wdata,
  input  logic [1:0]  slot_free,

  output logic        sym_done,
  output logic        sym_slot,
  output logic [9:0]  sym_tag,

  output logic [15:0] frame_count,
  output logic [15:0] slip_count,
  output logic        overflow_event
);

  localparam int DC_SHIFT     = 10;
  localparam int LAST_WORD    = 143;
  localparam int QUEUE_DEPTH  = 4;
  localparam int TABLE_SIZE   = 8;
  localparam int STALE_CYCLES = 432;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    TRACK  = 2'd1,
    WAIT   = 2'd2,
    FRAME  = 2'd3
  } frame_state_t;

  // ====================================================================
  // Capture
  // ====================================================================

  logic [23:0] capture_data;
  logic        capture_valid;

  // The pins go straight into flops, because the bus is valid only until
  // 0.5 ns after the clock edge at the pin.
  always_ff @(posedge clk) begin
    capture_data <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= adc_valid;
    end
  end

  // ====================================================================
  // DC removal
  // ====================================================================

  logic signed [11:0] centered0;
  logic signed [11:0] centered1;
  logic signed [22:0] dc_sum;
  logic signed [12:0] dc_mean;
  logic signed [12:0] dc_saved;
  logic signed [12:0] dc_used;
  logic               dc_frozen;

  logic               sample_valid;
  logic signed [12:0] sample0;
  logic signed [12:0] sample1;
  logic signed [12:0] sample_pair;

  // Offset binary to two's complement
  assign centered0 = {~capture_data[11], capture_data[10:0]};
  assign centered1 = {~capture_data[23], capture_data[22:12]};

  assign dc_mean = 13'(dc_sum >>> DC_SHIFT);

  // Word q always uses the mean after word q-2, with or without gaps.
  assign dc_used = sample_valid ? dc_mean : dc_saved;

  always_ff @(posedge clk) begin
    sample0     <= 13'(centered0) - dc_used;
    sample1     <= 13'(centered1) - dc_used;
    sample_pair <= 13'(centered0) + 13'(centered1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      dc_sum       <= 23'sd0;
      dc_saved     <= 13'sd0;
    end else begin
      sample_valid <= capture_valid;
      if (sample_valid) begin
        dc_saved <= dc_mean;
        if (!dc_frozen) begin
          dc_sum <= dc_sum + 23'(sample_pair) - 23'(dc_mean <<< 1);
        end
      end
    end
  end

  // ====================================================================
  // Detector
  // ====================================================================

  logic               hit_valid;
  logic               hit;
  logic [18:0]        hit_difference;
  logic [18:0]        hit_level;

  adc_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (sample_valid),
    .in_sample0     (sample0),
    .in_sample1     (sample1),
    .threshold      (det_threshold),
    .floor          (det_floor),
    .hit_valid      (hit_valid),
    .hit            (hit),
    .hit_difference (hit_difference),
    .hit_level      (hit_level)
  );

  // ====================================================================
  // Detection and plateau search
  // ====================================================================

  frame_state_t       state;
  logic               frame_end;
  logic               window_start;
  logic [9:0]         sample_word;
  logic [9:0]         hit_word;
  logic [9:0]         start_word;
  logic [7:0]         frame_last;
  logic               filter_on;
  logic [9:0]         filter_word;
  logic               detect;
  logic               new_peak;
  logic               peak_done;
  logic [18:0]        peak_difference;
  logic [9:0]         peak_word;
  logic [2:0]         peak_hold;
  logic               frame_parity;

  // A window whose last sample is not after the end of the previous
  // frame is ignored.
  assign detect = (state == SEARCH) && rx_enable && hit_valid && !filter_on && hit;

  // The peak moves only when 3D falls below it by E/32, so that noise on
  // the plateau does not drag it late.
  assign new_peak  = (state == TRACK) && hit_valid && (hit_level <= peak_difference);
  assign peak_done = (state == TRACK) && hit_valid && !new_peak && (peak_hold == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_word        <= 10'd0;
      filter_on       <= 1'b0;
      filter_word     <= 10'd0;
      start_word      <= 10'd0;
      frame_last      <= 8'd0;
      frame_count     <= 16'd0;
      frame_parity    <= 1'b0;
      peak_difference <= 19'd0;
      peak_word       <= 10'd0;
      peak_hold       <= 3'd0;
    end else begin
      if (hit_valid) begin
        hit_word <= hit_word + 10'd1;
      end

      if (frame_end) begin
        filter_on   <= 1'b1;
        filter_word <= sample_word;
      end else if (hit_valid && filter_on && hit_word == filter_word) begin
        filter_on <= 1'b0;
      end

      // Window 0 is the training symbol, window n data symbol n-1, and
      // FRAME_LEN 0 acts as 1. The parity has its own flop because the
      // frame count saturates.
      if (detect) begin
        frame_last   <= (frame_len == 8'd0) ? 8'd1 : frame_len;
        frame_parity <= !frame_parity;
        if (frame_count != 16'hFFFF) begin
          frame_count <= frame_count + 16'd1;
        end
      end

      if (detect || new_peak) begin
        peak_difference <= hit_difference;
        peak_word       <= hit_word;
        peak_hold       <= 3'd0;
      end else if (state == TRACK && hit_valid) begin
        peak_hold <= peak_hold + 3'd1;
      end

      // Training start = d + 280 with d = 2q - 254 for the peak word q,
      // eight samples ahead of the plateau start.
      if (peak_done) begin
        start_word <= peak_word + 10'd13;
      end
    end
  end

  // ====================================================================
  // Symbol windows
  // ====================================================================

  logic        window_odd;
  logic [7:0]  word_index;
  logic        skip_word;
  logic [12:0] held_sample;
  logic        current_slot;
  logic        current_write;
  logic [7:0]  current_index;
  logic        slot_next;
  logic [8:0]  table_base;
  logic [TABLE_SIZE-1:0] table_valid;
  logic [TABLE_SIZE-1:0] table_dir;
  logic [2:0]  queue_count;

  logic [7:0]  start_index;
  logic        start_parity;
  logic        emit_current;
  logic        emit_new;
  logic [25:0] current_data;
  logic [25:0] new_data;
  logic        current_last;
  logic        slip_here;
  logic        slip_shorten;
  logic        slip_applied;
  logic        new_write;
  logic [7:0]  word_next;

  assign new_write = slot_free[slot_next];

  always_comb begin
    frame_end    = 1'b0;
    window_start = 1'b0;
    start_index  = current_index + 8'd1;
    start_parity = window_odd;
    emit_current = 1'b0;
    emit_new     = 1'b0;
    slip_here    = 1'b0;
    slip_shorten = 1'b0;
    slip_applied = 1'b0;
    current_last = (word_index == 8'(LAST_WORD));
    current_data = window_odd ? {sample0, held_sample} : {sample1, sample0};
    new_data     = {sample1, sample0};
    word_next    = word_index;

    if (sample_valid && state == WAIT && sample_word == start_word) begin
      // Training symbol
      window_start = 1'b1;
      start_index  = 8'd0;
      start_parity = 1'b0;
      emit_new     = 1'b1;
      word_next    = 8'd1;
    end else if (sample_valid && state == FRAME && !skip_word) begin
      emit_current = 1'b1;
      word_next    = word_index + 8'd1;
      if (current_last) begin
        if (current_index == frame_last) begin
          frame_end = 1'b1;
        end else begin
          // A shortening slip from an odd window makes this word close
          // two windows, so it is refused when the write queue is full.
          window_start = 1'b1;
          slip_here    = table_valid[0];
          slip_shorten = table_valid[0] && table_dir[0];
          if (slip_shorten && window_odd && queue_count == 3'(QUEUE_DEPTH)) begin
            slip_applied = 1'b0;
          end else begin
            slip_applied = slip_here;
          end
          start_parity = window_odd ^ slip_applied;
          emit_new     = slip_applied && slip_shorten && window_odd;
          word_next    = emit_new ? 8'd1 : 8'd0;
        end
      end
    end
  end

  // Frozen from the word before the training start to the last word of
  // the frame, so that every word of the frame sees one mean.
  assign dc_frozen = (state == FRAME)
                     || (state == WAIT && (start_word - sample_word) <= 10'd1);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_sample <= sample1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= SEARCH;
      sample_word    <= 10'd0;
      window_odd     <= 1'b0;
      word_index     <= 8'd0;
      skip_word      <= 1'b0;
      current_slot   <= 1'b0;
      current_write  <= 1'b0;
      current_index  <= 8'd0;
      slot_next      <= 1'b0;
      overflow_event <= 1'b0;
      slip_count     <= 16'd0;
    end else begin
      overflow_event <= 1'b0;

      if (sample_valid) begin
        sample_word <= sample_word + 10'd1;
      end

      if (sample_valid && skip_word) begin
        skip_word <= 1'b0;
      end

      if (detect) begin
        state <= TRACK;
      end else if (peak_done) begin
        state <= WAIT;
      end else if (frame_end) begin
        state <= SEARCH;
      end else if (window_start) begin
        state <= FRAME;
      end

      if (window_start) begin
        window_odd     <= start_parity;
        word_index     <= word_next;
        current_slot   <= slot_next;
        current_write  <= new_write;
        current_index  <= start_index;
        overflow_event <= !new_write;
        if (new_write) begin
          slot_next <= !slot_next;
        end
        if (slip_applied && !slip_shorten && !window_odd) begin
          skip_word <= 1'b1;
        end
        if (slip_applied && slip_count != 16'hFFFF) begin
          slip_count <= slip_count + 16'd1;
        end
      end else if (emit_current) begin
        word_index <= word_next;
      end
    end
  end

  // ====================================================================
  // Slip table
  // ====================================================================

  logic [8:0]  slip_window;
  logic [8:0]  base_next;
  logic [8:0]  slip_offset;
  logic        slip_open;
  logic        slip_own;
  logic        slip_inside;
  logic        slip_late;
  logic        slip_far;
  logic        slip_take;

  // Entry k holds the slip for window table_base + k, and data symbol t
  // is window t + 1.
  assign slip_window = 9'(slip_target) + 9'd1;
  assign base_next   = window_start ? 9'(start_index) + 9'd1 : table_base;
  assign slip_offset = slip_window - base_next;
  assign slip_open   = (state == WAIT || state == FRAME) && !frame_end;
  assign slip_own    = slip_frame == frame_parity;
  assign slip_inside = slip_target < frame_last;
  assign slip_late   = slip_window < base_next;
  assign slip_far    = !slip_late && (slip_offset >= 9'(TABLE_SIZE));
  assign slip_take   = slip_valid && slip_open && slip_own && slip_inside && !slip_late && !slip_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_base  <= 9'd0;
      table_valid <= '0;
      table_dir   <= '0;
    end else begin
      if (frame_end || state == SEARCH || state == TRACK) begin
        table_base  <= 9'd0;
        table_valid <= '0;
      end else begin
        table_base <= base_next;
        if (window_start) begin
          table_valid <= table_valid >> 1;
          table_dir   <= table_dir >> 1;
        end
        if (slip_take) begin
          table_valid[slip_offset[2:0]] <= 1'b1;
          table_dir[slip_offset[2:0]]   <= slip_dir;
        end
      end
    end
  end

  // ====================================================================
  // Write queue
  // ====================================================================

  // Entry is {data, slot, last}
  logic [27:0] queue [QUEUE_DEPTH];
  logic [27:0] entry_current;
  logic [27:0] entry_new;
  logic [27:0] first_push;
  logic [27:0] head;
  logic        push_current;
  logic        push_new;
  logic [1:0]  push_count;
  logic        write_now;
  logic [7:0]  write_addr;
  logic [27:0] sequence_word [QUEUE_DEPTH + 1];

  assign push_current  = emit_current && current_write;
  assign push_new      = emit_new && new_write;
  assign push_count    = 2'(push_current) + 2'(push_new);
  assign entry_current = {current_data, current_slot, current_last};
  assign entry_new     = {new_data, slot_next, 1'b0};
  assign first_push    = push_current ? entry_current : entry_new;
  assign write_now     = (queue_count != 3'd0) || (push_count != 2'd0);

  always_comb begin
    for (int j = 0; j <= QUEUE_DEPTH; j++) begin
      if (j < int'(queue_count)) begin
        sequence_word[j] = queue[j];
      end else if (j == int'(queue_count)) begin
        sequence_word[j] = first_push;
      end else begin
        sequence_word[j] = entry_new;
      end
    end
  end

  assign head = sequence_word[0];

  always_ff @(posedge clk) begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      queue[j] <= sequence_word[j+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push_count) - 3'(write_now);
    end
  end

  // ====================================================================
  // Buffer write and hand-over
  // ====================================================================

  logic       write_last;
  logic       done_slot;
  logic [9:0] done_tag;

  // Each distinct sample bit is registered once; the sign copies of the
  // 16-bit fields are wiring after the register, so that no two
  // registers of the RTL hold the same bit.
  logic [25:0] buf_sample;

  always_ff @(posedge clk) begin
    buf_sample <= {head[27:15], head[14:2]};
  end

  assign buf_wdata = {{3{buf_sample[25]}}, buf_sample[25:13], {3{buf_sample[12]}}, buf_sample[12:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_we     <= 2'b00;
      buf_addr   <= 8'd0;
      write_addr <= 8'd0;
      write_last <= 1'b0;
      done_slot  <= 1'b0;
      done_tag   <= 10'd0;
      sym_done   <= 1'b0;
      sym_slot   <= 1'b0;
      sym_tag    <= 10'd0;
    end else begin
      buf_we     <= 2'b00;
      write_last <= 1'b0;
      if (write_now) begin
        buf_we[head[1]] <= 1'b1;
        buf_addr        <= write_addr;
        write_last      <= head[0];
        write_addr      <= head[0] ? 8'd0 : write_addr + 8'd1;
      end

      if (push_current && current_last) begin
        done_slot <= current_slot;
        done_tag  <= {current_index != 8'd0,
                      current_index == frame_last,
                      (current_index == 8'd0) ? {7'd0, frame_parity} : current_index - 8'd1};
      end

      sym_done <= write_last;
      if (write_last) begin
        sym_slot <= done_slot;
        sym_tag  <= done_tag;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Cycles since reset
  logic [8:0] reset_age;
  logic       reset_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= 9'd0;
    end else if (!reset_settled) begin
      reset_age <= reset_age + 9'd1;
    end
  end

  assign reset_settled = (reset_age == 9'(STALE_CYCLES));

  // Requests of another frame are dropped without a message, because
  // back-to-back frames produce them in normal operation. Requests in the
  // first STALE_CYCLES after a reset are not checked either, because the
  // core can still send one for a symbol handed over before the reset.
  always_ff @(posedge clk) begin
    if (rst_n && reset_settled && slip_valid && slip_own && slip_inside) begin
      assert (slip_open ? !slip_late : state == TRACK)
        else $error("adc_front: slip for symbol %0d after it started", slip_target);
      assert (!slip_open || !slip_far)
        else $error("adc_front: slip for symbol %0d more than %0d symbols ahead",
                    slip_target, TABLE_SIZE);
    end
  end

endmodule
