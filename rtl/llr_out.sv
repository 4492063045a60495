// ======================================================================
// llr_out.sv : LLR buffer, erasure insertion and beat packer
// ======================================================================

module llr_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_drop,
  input  logic [6:0]  in_bin,
  input  logic [3:0]  in_bits,
  input  logic [49:0] in_llr,
  input  logic [9:0]  in_tag,
  output logic        slot_free,

  output logic        buf_we,
  output logic [8:0]  buf_waddr,
  output logic [63:0] buf_wdata,
  output logic        buf_re,
  output logic [8:0]  buf_raddr,
  input  logic [63:0] buf_rdata,

  output logic [59:0] llr_data,
  output logic        llr_valid,
  input  logic        llr_ready
);

  localparam logic [1:0] SELECT = 2'd0;
  localparam logic [1:0] DATA   = 2'd1;
  localparam logic [1:0] FLUSH  = 2'd2;

  // Rotate a beat left by whole LLRs, amount 0 to 11
  function automatic logic [59:0] rotate_llr(input logic [59:0] beat, input logic [3:0] amount);
    logic [59:0] value;
    value = beat;
    if (amount[0]) value = {value[54:0], value[59:55]};
    if (amount[1]) value = {value[49:0], value[59:50]};
    if (amount[2]) value = {value[39:0], value[59:40]};
    if (amount[3]) value = {value[19:0], value[59:20]};
    return value;
  endfunction

  // ====================================================================
  // Slot pointers
  // ====================================================================

  // Sequence counts modulo 8: allocated, completely written, freed.
  // Slot of a count is its low two bits.
  logic [2:0] wr_seq;
  logic [2:0] done_seq;
  logic [2:0] rd_seq;
  logic [2:0] wr_seq_next;
  logic [2:0] rd_seq_next;
  logic       allocate;
  logic       complete;
  logic       release_slot;

  assign wr_seq_next = wr_seq + {2'd0, allocate};
  assign rd_seq_next = rd_seq + {2'd0, release_slot};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_seq    <= 3'd0;
      done_seq  <= 3'd0;
      rd_seq    <= 3'd0;
      slot_free <= 1'b1;
    end else begin
      wr_seq    <= wr_seq_next;
      rd_seq    <= rd_seq_next;
      slot_free <= (wr_seq_next - rd_seq_next) != 3'd4;
      if (complete) begin
        done_seq <= done_seq + 3'd1;
      end
    end
  end

  // ====================================================================
  // Write side
  // ====================================================================

  logic       write_active;
  logic       drop_active;
  logic [1:0] write_slot;
  logic       write_now;
  logic       drop_now;
  logic [1:0] slot_now;

  assign allocate  = in_valid && in_first && in_tag[9] && !in_drop;
  assign write_now = in_first ? allocate : (in_valid && write_active);
  assign drop_now  = in_valid && (in_first ? (in_tag[9] && in_drop) : drop_active);
  assign slot_now  = in_first ? wr_seq[1:0] : write_slot;
  assign complete  = write_now && in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      drop_active  <= 1'b0;
      write_slot   <= 2'd0;
    end else if (in_valid && in_first) begin
      write_active <= allocate && !in_last;
      drop_active  <= in_tag[9] && in_drop && !in_last;
      write_slot   <= wr_seq[1:0];
    end else if (in_valid && in_last) begin
      write_active <= 1'b0;
      drop_active  <= 1'b0;
    end
  end

  // ====================================================================
  // Erasure beats of dropped symbols
  // ====================================================================

  // A dropped symbol counts its beats as the packer would fill them.
  // The total waits in pending_beats until the next stored symbol takes
  // it into its bin 0 word, or until the packer sends it from an empty
  // buffer, so the zeros keep their place in the order.
  logic [3:0]  drop_fill;
  logic [6:0]  drop_beats;
  logic [4:0]  drop_total;
  logic [3:0]  fill_after;
  logic [6:0]  beats_after;
  logic        drop_add_valid;
  logic [6:0]  drop_add;
  logic [31:0] pending_beats;
  logic        pending_drain;
  logic [32:0] pending_add;
  logic [32:0] pending_keep;
  logic [32:0] pending_less;
  logic [32:0] pending_sum;
  logic [31:0] pending_word;
  logic [31:0] header_word;

  assign drop_total  = (in_first ? 5'd0 : {1'b0, drop_fill}) + {1'b0, in_bits};
  assign fill_after  = (drop_total >= 5'd12) ? 4'(drop_total - 5'd12) : drop_total[3:0];
  assign beats_after = (in_first ? 7'd0 : drop_beats) + {6'd0, (drop_total >= 5'd12)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_fill      <= 4'd0;
      drop_beats     <= 7'd0;
      drop_add_valid <= 1'b0;
      drop_add       <= 7'd0;
    end else begin
      drop_add_valid <= drop_now && in_last;
      if (drop_now) begin
        drop_fill  <= fill_after;
        drop_beats <= beats_after;
        drop_add   <= beats_after + {6'd0, (fill_after != 4'd0)};
      end
    end
  end

  // Both sums are formed from flops, so the late drain only selects
  assign pending_add  = drop_add_valid ? {26'd0, drop_add} : 33'd0;
  assign pending_keep = {1'b0, pending_beats} + pending_add;
  assign pending_less = {1'b0, pending_beats} + (pending_add - 33'd1);
  assign pending_sum  = pending_drain ? pending_less : pending_keep;
  assign pending_word = pending_sum[32] ? 32'hFFFF_FFFF : pending_sum[31:0];
  assign header_word  = pending_keep[32] ? 32'hFFFF_FFFF : pending_keep[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_beats <= 32'd0;
    end else if (allocate) begin
      pending_beats <= 32'd0;
    end else begin
      pending_beats <= pending_word;
    end
  end

  // ====================================================================
  // Buffer write port
  // ====================================================================

  // Bin 0 carries no LLRs, so its word holds the erasure beats that go
  // out ahead of the symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_we    <= 1'b0;
      buf_waddr <= 9'd0;
      buf_wdata <= 64'd0;
    end else begin
      buf_we    <= write_now;
      buf_waddr <= {slot_now, in_bin};
      if (in_first) begin
        buf_wdata <= {28'd0, header_word, 4'd0};
      end else begin
        buf_wdata <= {10'd0, in_llr, in_bits};
      end
    end
  end

  // ====================================================================
  // Buffer read port
  // ====================================================================

  // Reads run ahead of the packer. A word that the packer cannot take is
  // dropped and read again, which is safe because a slot stays allocated
  // until its last bin has been taken.
  logic [1:0]  pack_state;
  logic [7:0]  issue_bin;
  logic [7:0]  take_bin;
  logic        read_valid;
  logic [8:0]  read_addr;
  logic        word_valid;
  logic [8:0]  word_addr;
  logic [63:0] word;
  logic        replay;

  assign buf_re    = (pack_state == DATA) && !issue_bin[7];
  assign buf_raddr = {rd_seq[1:0], issue_bin[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_addr  <= 9'd0;
      word_valid <= 1'b0;
      word_addr  <= 9'd0;
      word       <= 64'd0;
    end else begin
      read_valid <= buf_re;
      read_addr  <= buf_raddr;
      word_valid <= read_valid;
      word_addr  <= read_addr;
      word       <= buf_rdata;
    end
  end

  // ====================================================================
  // Packer
  // ====================================================================

  logic [31:0] zero_left;
  logic        zero_active;
  logic [3:0]  fill;
  logic [59:0] current;
  logic        out_free;
  logic        spare_valid;
  logic        word_match;
  logic        word_header;
  logic [3:0]  word_bits;
  logic [59:0] word_llr;
  logic [59:0] word_rotated;
  logic [59:0] high_mask;
  logic [4:0]  fill_total;
  logic        beat_full;
  logic        take;
  logic        emit;
  logic [59:0] beat;

  assign out_free     = !spare_valid;
  assign word_match   = (pack_state == DATA) && word_valid && !take_bin[7]
                     && (word_addr == {rd_seq[1:0], take_bin[6:0]});
  assign word_header  = (take_bin == 8'd0);
  assign word_bits    = word[3:0];
  assign fill_total   = {1'b0, fill} + {1'b0, word_bits};
  assign beat_full    = !word_header && (fill_total >= 5'd12);
  assign word_rotated = rotate_llr(word_llr, fill);

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      word_llr[5*i +: 5]  = ((i < 10) && (4'(i) < word_bits)) ? word[5*i + 4 +: 5] : 5'd0;
      high_mask[5*i +: 5] = (4'(i) >= fill) ? 5'h1F : 5'h00;
    end
  end

  // One beat at most a cycle, from the first matching case
  always_comb begin
    take = 1'b0;
    emit = 1'b0;
    beat = 60'd0;
    case (pack_state)
      SELECT: begin
        emit = pending_drain;
      end
      DATA: begin
        if (zero_active) begin
          emit = out_free;
        end else if (word_match) begin
          take = !beat_full || out_free;
          emit = beat_full && out_free;
          beat = current | (word_rotated & high_mask);
        end
      end
      FLUSH: begin
        emit = (fill != 4'd0) && out_free;
        beat = current;
      end
      default: begin
      end
    endcase
  end

  // No beat is drained in an allocation cycle, so the bin 0 word can take
  // the count from flops.
  assign pending_drain = (pack_state == SELECT) && (rd_seq == wr_seq) && (pending_beats != 32'd0)
                      && out_free && !allocate;
  assign release_slot  = take && (take_bin == 8'd127);
  assign replay        = (pack_state == DATA) && word_valid
                      && (word_addr == {rd_seq[1:0], take_bin[6:0]}) && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_state  <= SELECT;
      issue_bin   <= 8'd0;
      take_bin    <= 8'd0;
      zero_left   <= 32'd0;
      zero_active <= 1'b0;
      fill        <= 4'd0;
      current     <= 60'd0;
    end else begin
      case (pack_state)
        SELECT: begin
          if (rd_seq != done_seq) begin
            pack_state <= DATA;
            issue_bin  <= 8'd0;
            take_bin   <= 8'd0;
          end
        end

        DATA: begin
          if (replay) begin
            issue_bin <= take_bin;
          end else if (buf_re) begin
            issue_bin <= issue_bin + 8'd1;
          end

          if (zero_active) begin
            if (emit) begin
              zero_left   <= zero_left - 32'd1;
              zero_active <= (zero_left != 32'd1);
            end
          end else if (take) begin
            take_bin <= take_bin + 8'd1;
            if (word_header) begin
              zero_left   <= word[35:4];
              zero_active <= (word[35:4] != 32'd0);
            end else if (beat_full) begin
              fill    <= 4'(fill_total - 5'd12);
              current <= word_rotated & ~high_mask;
            end else begin
              fill    <= fill_total[3:0];
              current <= current | word_rotated;
            end
            if (take_bin == 8'd127) begin
              pack_state <= FLUSH;
            end
          end
        end

        FLUSH: begin
          if ((fill == 4'd0) || emit) begin
            pack_state <= SELECT;
            fill       <= 4'd0;
            current    <= 60'd0;
          end
        end

        default: begin
          pack_state <= SELECT;
        end
      endcase
    end
  end

  // ====================================================================
  // Output register and spare
  // ====================================================================

  // The packer writes only while the spare is empty, so llr_ready steers
  // just these two registers and never reaches the packer or the buffer.
  logic [59:0] spare;
  logic        pop;

  assign pop = llr_valid && llr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data    <= 60'd0;
      llr_valid   <= 1'b0;
      spare       <= 60'd0;
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      if (pop) begin
        llr_data    <= spare;
        spare_valid <= 1'b0;
      end
    end else if (!llr_valid || pop) begin
      llr_data  <= beat;
      llr_valid <= emit;
    end else if (emit) begin
      spare       <= beat;
      spare_valid <= 1'b1;
    end
  end

  // ====================================================================
  // Assertions
  // ====================================================================

  slot_available: assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate && ((wr_seq - rd_seq) == 3'd4)))
    else $error("llr_out: symbol stored with no free slot");

  no_collision: assert property (@(posedge clk) disable iff (!rst_n)
    !(buf_we && buf_re && (buf_waddr == buf_raddr)))
    else $error("llr_out: read and write of one word in one cycle");

  logic        stalled;
  logic [59:0] stalled_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled      <= 1'b0;
      stalled_data <= 60'd0;
    end else begin
      stalled      <= llr_valid && !llr_ready;
      stalled_data <= llr_data;
    end
  end

  beat_held: assert property (@(posedge clk) disable iff (!rst_n)
    !stalled || (llr_valid && (llr_data == stalled_data)))
    else $error("llr_out: beat changed while stalled");

endmodule
