// ======================================================================
// bbrx_tb.sv : Newbridge-BBRX self-checking top-level testbench
// ======================================================================

`timescale 1ns / 1ps

module bbrx_tb;

  // ====================================================================
  // Limits and script codes
  // ====================================================================

  localparam int MAX_WORDS   = 1 << 17;
  localparam int MAX_BEATS   = 1 << 15;
  localparam int MAX_SYMBOLS = 2048;
  localparam int MAX_LINES   = 8192;

  localparam logic [63:0] EMPTY = '1;

  localparam int OP_END     = 'h00;
  localparam int OP_CASE    = 'h01;
  localparam int OP_CLOCKS  = 'h02;
  localparam int OP_WRITE   = 'h03;
  localparam int OP_READ    = 'h04;
  localparam int OP_START   = 'h05;
  localparam int OP_AT      = 'h06;
  localparam int OP_RESET   = 'h07;
  localparam int OP_READY   = 'h08;
  localparam int OP_DRAIN   = 'h09;
  localparam int OP_POST    = 'h0A;
  localparam int OP_JOIN    = 'h0B;
  localparam int OP_CYCLES  = 'h0C;
  localparam int OP_DROPS   = 'h0D;
  localparam int OP_TIMING  = 'h0E;
  localparam int OP_SYMBOL  = 'h0F;
  localparam int OP_RANGE   = 'h10;
  localparam int OP_CAPTURE = 'h11;
  localparam int OP_ENTRIES = 'h12;
  localparam int OP_PILOTS  = 'h13;

  localparam int FLAG_EXACT_LLR = 1;
  localparam int FLAG_EXACT_TW  = 2;
  localparam int FLAG_ERASURES  = 4;
  localparam int FLAG_WL_SHIFT  = 8;

  localparam int DOMAIN_ADC  = 1;
  localparam int DOMAIN_CORE = 2;
  localparam int DOMAIN_CFG  = 3;

  localparam int RESET_PULSE   = 0;
  localparam int RESET_ASSERT  = 1;
  localparam int RESET_RELEASE = 2;

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;

  localparam int ACCESS_NONE      = 0;
  localparam int ACCESS_DONE      = 1;
  localparam int ACCESS_ABANDONED = 2;
  localparam int ACCESS_TIMEOUT   = 3;

  localparam logic [11:0] REG_STATUS  = 12'h010;
  localparam logic [11:0] REG_DROPS   = 12'h011;
  localparam logic [11:0] REG_TIMING  = 12'h014;
  localparam logic [11:0] REG_BITLOAD = 12'h200;

  localparam int TABLE_ENTRIES = 512;

  // Inputs change this long after the edge that launches them
  localparam real DRIVE_NS = 1.0;

  // rst_cfg_n pulse on a table write, shorter than a clk_cfg period
  localparam real CAPTURE_PULSE_NS = 4.0;

  // A symbol that ends this close to an adc reset edge has no defined fate
  localparam int ADC_MARGIN = 40;

  // After a clk_cfg reset, cfg_ack of an access that needs clk_core or
  // clk_adc rises at this clk_cfg edge after rst_cfg_n rises at the earliest
  localparam int FIRST_ACK_EDGE = 23;

  // The internal clk_cfg reset ends at this clk_cfg edge after rst_cfg_n
  // rises, so an access raised before it is taken at the edge after
  localparam int CFG_RELEASE_EDGE = 3;

  localparam int CFG_TIMEOUT    = 4000;
  localparam int SYMBOL_TIMEOUT = 40000;
  localparam int QUIET_CYCLES   = 600;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        clk_adc;
  logic        rst_adc_n;
  logic [23:0] adc_data;
  logic        adc_valid;
  logic [59:0] llr_data;
  logic        llr_valid;
  logic        llr_ready;
  logic        clk_core;
  logic        rst_core_n;
  logic [15:0] tw_word;
  logic        tw_strobe;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic        test_mode;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  bbrx dut (
    .clk_adc    (clk_adc),
    .rst_adc_n  (rst_adc_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tw_word    (tw_word),
    .tw_strobe  (tw_strobe),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ====================================================================
  // Case data
  // ====================================================================

  logic [63:0] script_mem [0:5*MAX_LINES-1];
  logic [63:0] adc_mem    [0:MAX_WORDS-1];
  logic [63:0] beat_mem   [0:3*MAX_BEATS-1];
  logic [63:0] sym_mem    [0:8*MAX_SYMBOLS-1];
  logic [63:0] llr_mem    [0:MAX_BEATS-1];
  logic [63:0] tw_mem     [0:MAX_SYMBOLS-1];

  string test_name;
  string case_folder;
  int    design_wl;
  bit    verbose;
  int    max_errors;
  int    word_count;
  int    beat_count;
  int    symbol_count;
  int    case_flags;
  int    data_count;
  int    errors;

  // Symbol table fields
  function automatic int sym_kind(int s);       return int'(sym_mem[8*s]);     endfunction
  function automatic int sym_frame(int s);      return int'(sym_mem[8*s+1]);   endfunction
  function automatic int sym_index(int s);      return int'(sym_mem[8*s+2]);   endfunction
  function automatic bit sym_dropped(int s);    return sym_mem[8*s+3][1];      endfunction
  function automatic bit sym_unchecked(int s);  return sym_mem[8*s+3][2];      endfunction
  function automatic bit sym_undefined(int s);  return sym_mem[8*s+3][3];      endfunction
  function automatic int sym_beats(int s);      return int'(sym_mem[8*s+4]);   endfunction
  function automatic int sym_first(int s);      return int'(sym_mem[8*s+5]);   endfunction
  function automatic int sym_start(int s);      return int'(sym_mem[8*s+6]);   endfunction
  function automatic int sym_end(int s);        return int'(sym_mem[8*s+7]);   endfunction

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, what);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string sym_name(int s);
    return $sformatf("frame %0d %s %0d", sym_frame(s),
                     sym_kind(s) == 1 ? "data symbol" : "training", sym_index(s));
  endfunction

  task automatic load_case();
    string base;
    base = {case_folder, test_name};
    for (int i = 0; i < 5 * MAX_LINES; i++) script_mem[i] = EMPTY;
    for (int i = 0; i < MAX_WORDS; i++) adc_mem[i] = EMPTY;
    for (int i = 0; i < 3 * MAX_BEATS; i++) beat_mem[i] = EMPTY;
    for (int i = 0; i < 8 * MAX_SYMBOLS; i++) sym_mem[i] = EMPTY;
    for (int i = 0; i < MAX_BEATS; i++) llr_mem[i] = EMPTY;
    for (int i = 0; i < MAX_SYMBOLS; i++) tw_mem[i] = EMPTY;

    $readmemh({base, ".script.hex"}, script_mem);
    if (script_mem[0] != 64'(OP_CASE)) begin
      fail({"no case script ", base, ".script.hex"});
      $finish;
      return;
    end
    word_count   = int'(script_mem[1]);
    beat_count   = int'(script_mem[2]);
    symbol_count = int'(script_mem[3]);
    case_flags   = int'(script_mem[4]);
    if (word_count > MAX_WORDS || beat_count > MAX_BEATS || symbol_count > MAX_SYMBOLS) begin
      fail("case larger than the bench's tables");
      $finish;
      return;
    end

    $readmemh({base, ".adc.hex"}, adc_mem);
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".sym.hex"}, sym_mem);

    // Exact files exist only for some word lengths
    if (design_wl < 11 || design_wl > 14 || !case_flags[FLAG_WL_SHIFT + design_wl - 11])
      case_flags = case_flags & ~(FLAG_EXACT_LLR | FLAG_EXACT_TW);
    if (case_flags & FLAG_EXACT_LLR)
      $readmemh($sformatf("%s.wl%0d.llr.hex", base, design_wl), llr_mem);
    if (case_flags & FLAG_EXACT_TW)
      $readmemh($sformatf("%s.wl%0d.tw.hex", base, design_wl), tw_mem);
    if (case_flags & FLAG_EXACT_LLR)
      $display("%s: WL %0d, exact LLRs and timing words", test_name, design_wl);
    else
      $display("%s: WL %0d, LLR signs only", test_name, design_wl);

    // Symbols dropped at the sample buffers give no beats and no tw_strobe,
    // and the timing words of frames too dense for pilot_track are not kept
    data_count = 0;
    for (int s = 0; s < symbol_count; s++)
      if (sym_kind(s) == 1 && !sym_dropped(s) && !sym_unchecked(s)) data_count++;

    // Every table must be complete
    if (word_count == 0 || adc_mem[word_count-1] == EMPTY || adc_mem[word_count] != EMPTY)
      fail("adc word file missing or of the wrong length");
    if (beat_count > 0 && (beat_mem[3*beat_count-1] == EMPTY || beat_mem[3*beat_count] != EMPTY))
      fail("beat file missing or of the wrong length");
    if (symbol_count == 0 || sym_mem[8*symbol_count-1] == EMPTY || sym_mem[8*symbol_count] != EMPTY)
      fail("symbol file missing or of the wrong length");
    if ((case_flags & FLAG_EXACT_LLR) && (llr_mem[beat_count-1] == EMPTY || llr_mem[beat_count] != EMPTY))
      fail("exact LLR file missing or of the wrong length");
    if ((case_flags & FLAG_EXACT_TW) &&
        (data_count == 0 || tw_mem[data_count-1] == EMPTY || tw_mem[data_count] != EMPTY))
      fail("exact timing-word file missing or of the wrong length");
    if (errors > 0) begin
      $finish;
      return;
    end
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  real period_ns;
  real adc_period;
  real core_period;
  real cfg_period;
  real cfg_delay;
  bit  clocks_on;

  // Edges are placed at multiples of the exact period from the last change
  // of period, so rounding to the time precision never accumulates and no
  // cycle is shorter than the period rounded down by one step. A new
  // period applies from the edge after the next.
  initial begin
    real    origin;
    real    used;
    longint first;
    clk_adc = 1'b0;
    wait (clocks_on);
    origin = 0.0;
    used   = adc_period;
    first  = 0;
    for (longint n = 1; ; n++) begin
      if (adc_period != used) begin
        origin = origin + real'(n - 1 - first) * used / 2.0;
        first  = n - 1;
        used   = adc_period;
      end
      #(origin + real'(n - first) * used / 2.0 - $realtime);
      clk_adc = ~clk_adc;
    end
  end

  initial begin
    real    origin;
    real    used;
    longint first;
    clk_core = 1'b0;
    wait (clocks_on);
    origin = 0.0;
    used   = core_period;
    first  = 0;
    for (longint n = 1; ; n++) begin
      if (core_period != used) begin
        origin = origin + real'(n - 1 - first) * used / 2.0;
        first  = n - 1;
        used   = core_period;
      end
      #(origin + real'(n - first) * used / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_cfg = 1'b0;
    wait (clocks_on);
    for (longint n = 1; ; n++) begin
      #(cfg_delay + n * cfg_period / 2.0 - $realtime);
      clk_cfg = ~clk_cfg;
    end
  end

  longint core_cycle;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ====================================================================
  // Sample stream
  // ====================================================================

  bit streaming;
  int stream_cycle;

  always @(posedge clk_adc) begin
    #(DRIVE_NS);
    if (streaming && stream_cycle < word_count) begin
      adc_valid    = adc_mem[stream_cycle][24];
      adc_data     = adc_mem[stream_cycle][23:0];
      stream_cycle = stream_cycle + 1;
    end else begin
      adc_valid = 1'b0;
      adc_data  = 24'd0;
    end
  end

  // ====================================================================
  // LLR ready
  // ====================================================================

  int          ready_mode;
  int          ready_duty;
  logic [15:0] ready_lfsr;

  always @(posedge clk_core) begin
    #(DRIVE_NS);
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_OFF:    llr_ready = 1'b0;
      READY_RANDOM: llr_ready = (int'(ready_lfsr[7:0]) < ready_duty);
      default:      llr_ready = 1'b1;
    endcase
  end

  // ====================================================================
  // Reset tracking
  // ====================================================================

  int          strobes;
  int          unchecked_strobes;
  bit          pilots_checked;
  logic [15:0] last_tw;
  logic [15:0] previous_tw;
  bit          tw_zero_due;
  bit     armed;
  int     core_edges_since_fall;
  int     core_edges_since_rise;
  bit     core_pending;
  int     core_resets;
  int     core_fall_stream;
  int     adc_fall_stream;
  int     adc_resets;
  int     cfg_edges_since_fall;
  int     cfg_edges_since_rise;
  bit     cfg_reset_seen;
  bit     skip [0:MAX_SYMBOLS-1];

  always @(negedge rst_core_n) if (armed) begin
    core_edges_since_fall = 0;
    core_fall_stream      = stream_cycle;
  end

  always @(negedge rst_adc_n) if (armed) adc_fall_stream = stream_cycle;

  always @(negedge rst_adc_n)  fall_time[DOMAIN_ADC]  = $realtime;
  always @(negedge rst_core_n) fall_time[DOMAIN_CORE] = $realtime;
  always @(negedge rst_cfg_n)  fall_time[DOMAIN_CFG]  = $realtime;
  always @(posedge rst_adc_n)  rise_time[DOMAIN_ADC]  = $realtime;
  always @(posedge rst_core_n) rise_time[DOMAIN_CORE] = $realtime;
  always @(posedge rst_cfg_n)  rise_time[DOMAIN_CFG]  = $realtime;

  always @(negedge rst_cfg_n) if (armed) begin
    cfg_edges_since_fall = 0;
    cfg_reset_seen       = 1'b1;
  end

  always @(posedge rst_cfg_n) if (armed) cfg_edges_since_rise = 0;

  always @(posedge clk_cfg) begin
    if (cfg_edges_since_fall < 1000) cfg_edges_since_fall++;
    if (cfg_edges_since_rise < 1000) cfg_edges_since_rise++;
  end

  // Symbols cut by an adc reset
  always @(posedge rst_adc_n) if (armed) begin
    int release_stream;
    release_stream = stream_cycle;

    // Resets before the stream leave the model's sequence intact
    if (streaming) adc_resets++;

    for (int s = 0; s < symbol_count; s++) begin
      int sync_start;
      sync_start = frame_start(sym_frame(s));
      if (sync_start > release_stream + 8) continue;
      if (sym_end(s) < adc_fall_stream - ADC_MARGIN) continue;
      if (sym_end(s) <= adc_fall_stream + ADC_MARGIN && sync_start < adc_fall_stream)
        fail($sformatf("case places the adc reset within %0d cycles of the end of %s",
                       ADC_MARGIN, sym_name(s)));
      if (sync_start >= adc_fall_stream - 8 && sync_start <= release_stream + 8)
        fail($sformatf("case starts frame %0d during the adc reset", sym_frame(s)));
      skip[s] = 1'b1;
    end
  end

  function automatic int frame_start(int frame);
    for (int s = 0; s < symbol_count; s++)
      if (sym_frame(s) == frame && sym_kind(s) == 0) return sym_start(s) - 144;
    return 0;
  endfunction

  // ====================================================================
  // LLR port checker
  // ====================================================================

  int     sym_ptr;
  int     beat_in_sym;
  bit     erasing;
  int     erased;
  int     erased_total;
  int     beats_seen;
  int     symbols_done;
  longint first_beat_cycle [0:MAX_SYMBOLS-1];
  bit     was_erased       [0:MAX_SYMBOLS-1];
  bit     held;
  logic [59:0] held_data;

  function automatic void advance();
    while (sym_ptr < symbol_count &&
           (sym_kind(sym_ptr) != 1 || skip[sym_ptr] || sym_dropped(sym_ptr)
            || sym_beats(sym_ptr) == 0))
      sym_ptr++;
  endfunction

  function automatic void check_beat(logic [59:0] data);
    int s;
    int b;
    logic [11:0] bits;
    logic [11:0] present;
    logic [11:0] checked;
    advance();
    beats_seen++;
    if (sym_ptr >= symbol_count) begin
      fail($sformatf("beat %0d (%015h) after the last expected symbol", beats_seen, data));
      return;
    end
    s = sym_ptr;
    b = sym_first(s) + beat_in_sym;
    if (beat_in_sym == 0) begin
      first_beat_cycle[s] = core_cycle;
      erasing = (data == 60'd0) && (case_flags & FLAG_ERASURES) != 0;
      if (erasing) begin
        was_erased[s] = 1'b1;
        erased++;
        erased_total++;
      end
    end

    bits    = beat_mem[3*b][11:0];
    present = beat_mem[3*b+1][11:0];
    checked = beat_mem[3*b+2][11:0];
    if (erasing) begin
      if (data != 60'd0)
        fail($sformatf("%s beat %0d: erasure beat %015h not zero", sym_name(s), beat_in_sym, data));
    end else begin
      string detail;
      int    wrong;
      wrong  = 0;
      detail = "";
      for (int j = 0; j < 12; j++) begin
        logic [4:0] llr;
        string      what;
        llr  = data[5*j +: 5];
        what = "";
        if (!present[j] && llr != 5'd0)
          what = $sformatf("LLR %0d is padding but %0d", j, $signed(llr));
        else if (present[j] && llr == 5'b10000)
          what = $sformatf("LLR %0d is -16", j);
        else if (present[j] && checked[j] && (llr == 5'd0 || llr[4] != bits[j]))
          what = $sformatf("LLR %0d is %0d for a %0d", j, $signed(llr), bits[j]);
        else if ((case_flags & FLAG_EXACT_LLR) && !sym_undefined(s) && llr != llr_mem[b][5*j +: 5])
          what = $sformatf("LLR %0d is %0d, model %0d", j, $signed(llr), $signed(llr_mem[b][5*j +: 5]));
        if (what != "") begin
          if (wrong < 3) detail = {detail, wrong > 0 ? ", " : "", what};
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s beat %0d of %0d: %0d wrong (%s)", sym_name(s), beat_in_sym,
                       sym_beats(s), wrong, detail));
    end

    beat_in_sym++;
    if (verbose && beat_in_sym == 1)
      $display("%0.3f ns: %s starts at core cycle %0d, %0d beats%s", $realtime, sym_name(s),
               core_cycle, sym_beats(s), erasing ? ", erased" : "");
    if (beat_in_sym == sym_beats(s)) begin
      beat_in_sym = 0;
      symbols_done++;
      sym_ptr++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (armed) begin
      if (core_edges_since_fall < 1000) core_edges_since_fall++;
      if (core_edges_since_rise < 1000) core_edges_since_rise++;

      // Reset of the core empties the chain; later beats start a new frame
      if (!rst_core_n && core_edges_since_fall == 2 && !core_pending) begin
        core_pending = 1'b1;
        held         = 1'b0;
      end

      if (core_pending && llr_valid)
        fail("llr_valid during or just after a core reset");
      else if (held && (!llr_valid || llr_data != held_data))
        fail($sformatf("beat changed while llr_ready was 0 (%015h to %015h)", held_data, llr_data));

      if (llr_valid && llr_ready && !core_pending)
        check_beat(llr_data);

      held      = llr_valid && !llr_ready && !core_pending;
      held_data = llr_data;
    end
  end

  // Resume after a core reset
  always @(posedge rst_core_n) if (armed) begin
    int release_stream;
    int target;
    wait (core_pending || core_edges_since_fall >= 2);
    core_pending = 1'b1;
    release_stream = stream_cycle;
    if (streaming) core_resets++;
    core_edges_since_rise = 0;
    target = symbol_count;
    for (int s = 0; s < symbol_count; s++) begin
      if (sym_kind(s) != 0) continue;
      if (sym_end(s) > core_fall_stream - ADC_MARGIN && sym_end(s) < release_stream + ADC_MARGIN)
        fail($sformatf("case hands over %s during the core reset", sym_name(s)));
      if (sym_end(s) >= release_stream + ADC_MARGIN) begin
        target = s;
        break;
      end
    end
    for (int s = sym_ptr; s < target; s++) skip[s] = 1'b1;
    sym_ptr     = target;
    beat_in_sym = 0;
    erased      = 0;
    tw_zero_due = 1'b1;
    core_pending = 1'b0;
  end

  // ====================================================================
  // Timing word
  // ====================================================================

  always @(posedge clk_core) begin
    if (armed) begin
      if (tw_strobe && !pilots_checked) begin
        if (verbose) $display("%0.3f ns: tw_strobe not checked, tw_word %04h", $realtime, tw_word);
        unchecked_strobes++;
        last_tw = tw_word;
      end else if (tw_strobe) begin
        if (verbose) $display("%0.3f ns: tw_strobe %0d, tw_word %04h", $realtime, strobes, tw_word);
        if ((case_flags & FLAG_EXACT_TW) && core_resets == 0 && 64'(tw_word) != tw_mem[strobes])
          fail($sformatf("tw_word %04h at strobe %0d, model %04h", tw_word, strobes,
                         tw_mem[strobes][15:0]));
        strobes++;
        last_tw = tw_word;
      end else if (tw_word != previous_tw && rst_core_n && core_edges_since_rise > 3
                   && core_edges_since_fall > 3) begin
        fail($sformatf("tw_word changed from %04h to %04h without tw_strobe", previous_tw, tw_word));
      end
      if (tw_zero_due && core_edges_since_rise == 3) begin
        tw_zero_due = 1'b0;
        if (tw_word != 16'd0 && !tw_strobe)
          fail($sformatf("tw_word %04h after a core reset, expected 0", tw_word));
        last_tw = 16'd0;
      end
      previous_tw = tw_word;
    end
  end

  // ====================================================================
  // Register port
  // ====================================================================

  bit  host_busy;
  real ack_time;
  int  post_needs;
  real post_start;
  real fall_time [1:3];
  real rise_time [1:3];
  int  post_outcome;
  logic [31:0] post_rdata;

  // Last value written to each bit-loading entry, where it is known
  logic [15:0] table_image [0:TABLE_ENTRIES-1];
  bit          table_known [0:TABLE_ENTRIES-1];

  // Protocol checks
  logic previous_req;
  logic previous_ack;

  always @(posedge clk_cfg) begin
    if (armed && rst_cfg_n && cfg_edges_since_rise > 3) begin
      if (!cfg_ack && cfg_rdata != 32'd0)
        fail($sformatf("cfg_rdata %08h while cfg_ack is 0", cfg_rdata));
      if (cfg_ack && !previous_ack && !previous_req)
        fail("cfg_ack rose with no request");
      if (!cfg_ack && previous_ack && previous_req)
        fail("cfg_ack fell while cfg_req was 1");
      if (cfg_ack && previous_ack && !previous_req)
        fail("cfg_ack still 1 a cycle after cfg_req fell");
    end
    previous_req = cfg_req;
    previous_ack = cfg_ack;
    if (armed && cfg_ack && (!rst_cfg_n || cfg_edges_since_rise <= 2) && cfg_edges_since_fall >= 2)
      fail("cfg_ack while the register port is in reset");
  end

  // Accesses that wait for clk_core or clk_adc
  function automatic bit needs_domain(bit we, logic [11:0] addr, logic [31:0] wdata);
    if (addr >= 12'h200 && addr < 12'h400) return 1'b1;
    if (addr >= 12'h001 && addr <= 12'h009) return we;
    if (addr == REG_STATUS) return !we || wdata[1:0] != 2'd0;
    if (addr >= REG_DROPS && addr <= 12'h015) return !we;
    return 1'b0;
  endfunction

  task automatic cfg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome);
    int wait_cycles;
    int ack_cycles;
    rdata   = 32'd0;
    outcome = ACCESS_TIMEOUT;
    if (host_busy) begin
      fail("script starts a register access while another is in progress");
      return;
    end
    host_busy      = 1'b1;
    cfg_reset_seen = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_NS);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    ack_cycles = 1;
    if (cfg_edges_since_rise < CFG_RELEASE_EDGE)
      ack_cycles = CFG_RELEASE_EDGE + 1 - cfg_edges_since_rise;

    wait_cycles = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_reset_seen) begin
        outcome = ACCESS_ABANDONED;
        break;
      end
      if (cfg_ack) begin
        ack_time = $realtime;
        rdata   = cfg_rdata;
        outcome = ACCESS_DONE;
        if (we && rdata != 32'd0)
          fail($sformatf("cfg_rdata %08h for the write of %03h", rdata, addr));
        if (!needs_domain(we, addr, wdata) && wait_cycles != ack_cycles)
          fail($sformatf("access to %03h needs no other domain but took %0d cycles, not %0d",
                         addr, wait_cycles + 1, ack_cycles + 1));
        break;
      end
      if (++wait_cycles > CFG_TIMEOUT) break;
    end

    #(DRIVE_NS);
    if (outcome == ACCESS_DONE && needs_domain(we, addr, wdata)
        && cfg_edges_since_rise <= FIRST_ACK_EDGE)
      fail($sformatf("access to %03h acknowledged at clk_cfg edge %0d after rst_cfg_n rose, before %0d",
                     addr, cfg_edges_since_rise - 1, FIRST_ACK_EDGE));
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = 12'd0;
    cfg_wdata = 32'd0;
    if (outcome == ACCESS_DONE) begin
      wait_cycles = 0;
      do begin
        @(posedge clk_cfg);
        if (++wait_cycles > CFG_TIMEOUT) begin
          fail($sformatf("cfg_ack stays 1 after the access to %03h", addr));
          break;
        end
      end while (cfg_ack && !cfg_reset_seen);
    end else if (outcome == ACCESS_TIMEOUT) begin
      fail($sformatf("no cfg_ack for the %s of %03h", we ? "write" : "read", addr));
    end

    // An abandoned table write may or may not have taken effect
    if (we && addr[11:9] == 3'b001) begin
      table_image[addr[8:0]] = wdata[15:0];
      table_known[addr[8:0]] = (outcome == ACCESS_DONE);
    end
    host_busy = 1'b0;
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int outcome;
    cfg_access(1'b1, addr, data, rdata, outcome);
    if (outcome == ACCESS_ABANDONED) fail($sformatf("write of %03h abandoned", addr));
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data);
    int outcome;
    cfg_access(1'b0, addr, 32'd0, data, outcome);
    if (outcome == ACCESS_ABANDONED) fail($sformatf("read of %03h abandoned", addr));
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic domain_edge(int domain);
    case (domain)
      DOMAIN_ADC:  @(posedge clk_adc);
      DOMAIN_CORE: @(posedge clk_core);
      default:     @(posedge clk_cfg);
    endcase
  endtask

  task automatic set_reset(int domain, logic value);
    case (domain)
      DOMAIN_ADC:  rst_adc_n  = value;
      DOMAIN_CORE: rst_core_n = value;
      default:     rst_cfg_n  = value;
    endcase
  endtask

  // A pulse is placed between clock edges. The call returns one edge after
  // the release, so that the next access reaches the port in the first
  // cycle after the internal reset ends, two edges after the release.
  task automatic reset_domain(int domain, int width_ps, int mode);
    if (mode == RESET_PULSE || mode == RESET_ASSERT) begin
      domain_edge(domain);
      #(DRIVE_NS + 0.5);
      set_reset(domain, 1'b0);
      if (mode == RESET_ASSERT) return;
      #(width_ps / 1000.0);
    end
    set_reset(domain, 1'b1);
    domain_edge(domain);
  endtask

  // ====================================================================
  // Reset on a table write
  // ====================================================================

  real core_rise_time;
  int  capture_outcome;
  int  capture_kept;
  int  capture_taken;

  always @(posedge clk_core) core_rise_time = $realtime;

  // The request starts a given number of clk_cfg cycles after an edge that
  // clk_cfg shares with clk_core. The internal reset, which asserts on a
  // clk_cfg edge, can then fall on the clk_core edge that takes the write.
  task automatic capture_attempt(logic [11:0] addr, logic [15:0] value, int delay_ps, int phase);
    logic [15:0] previous_entry;
    logic [31:0] rdata;
    real         edge_time;
    int          edges;

    if (addr[11:9] != 3'b001 || !table_known[addr[8:0]]) begin
      fail($sformatf("case resets a write of entry %03h, whose value it has not set", addr));
      return;
    end
    previous_entry = table_image[addr[8:0]];

    // Shared edge
    edges = 0;
    do begin
      @(posedge clk_cfg);
      edge_time = $realtime;
      #(DRIVE_NS / 2.0);
      if (++edges > 20) begin
        fail("no clk_cfg edge meets a clk_core edge");
        return;
      end
    end while (core_rise_time != edge_time);
    repeat (phase - 1) @(posedge clk_cfg);

    // Write and reset
    capture_outcome = ACCESS_NONE;
    fork
      begin
        logic [31:0] data;
        int outcome;
        cfg_access(1'b1, addr, {16'd0, value}, data, outcome);
        capture_outcome = outcome;
      end
    join_none
    wait (cfg_req);
    #(delay_ps / 1000.0);
    rst_cfg_n = 1'b0;
    #(CAPTURE_PULSE_NS);
    rst_cfg_n = 1'b1;
    wait (capture_outcome != ACCESS_NONE);
    domain_edge(DOMAIN_CFG);

    // The entry holds one of the two values, whole
    cfg_read(addr, rdata);
    if (rdata == {16'd0, value}) begin
      capture_taken++;
    end else if (rdata == {16'd0, previous_entry} && capture_outcome != ACCESS_DONE) begin
      capture_kept++;
    end else begin
      fail($sformatf("entry %03h reads %08h after a reset %0d ps into its write, old %04h, new %04h%s",
                     addr, rdata, delay_ps, previous_entry, value,
                     capture_outcome == ACCESS_DONE ? ", write acknowledged" : ""));
    end
    table_image[addr[8:0]] = rdata[15:0];
    table_known[addr[8:0]] = 1'b1;
    if (verbose)
      $display("%0.3f ns: entry %03h, phase %0d, reset %0d ps after the request, %s", $realtime,
               addr, phase, delay_ps, rdata[15:0] == value ? "new value" : "old value");
  endtask

  // ====================================================================
  // Script
  // ====================================================================

  function automatic void symbol_figure();
    longint total;
    int     count;
    total = 0;
    count = 0;
    for (int s = 1; s < symbol_count; s++) begin
      if (sym_kind(s) != 1 || sym_kind(s-1) != 1 || skip[s] || skip[s-1]) continue;
      if (sym_dropped(s) || sym_dropped(s-1)) continue;
      if (sym_frame(s) != sym_frame(s-1) || was_erased[s] || was_erased[s-1]) continue;
      total += first_beat_cycle[s] - first_beat_cycle[s-1];
      count++;
    end
    if (count > 0)
      $display("FIGURE symbol_cycles %0.2f", real'(total) / real'(count));
  endfunction

  task automatic drain(int timeout);
    longint limit;
    int     data_symbols;
    int     expected_symbols;
    int     dropped_symbols;
    wait (stream_cycle >= word_count);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    limit = core_cycle + timeout;
    forever begin
      @(posedge clk_core);
      advance();
      if (sym_ptr >= symbol_count) break;
      if (core_cycle > limit) begin
        fail($sformatf("%s not delivered %0d cycles after the stream ended (beat %0d of %0d)",
                       sym_name(sym_ptr), timeout, beat_in_sym, sym_beats(sym_ptr)));
        break;
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk_core);
    if (llr_valid) fail("llr_valid after the last expected beat");

    // One tw_strobe for every data symbol that the core keeps
    data_symbols     = 0;
    expected_symbols = 0;
    dropped_symbols  = 0;
    for (int s = 0; s < symbol_count; s++) begin
      if (sym_dropped(s)) dropped_symbols++;
      if (sym_kind(s) != 1 || sym_dropped(s) || sym_unchecked(s)) continue;
      data_symbols++;
      if (!skip[s]) expected_symbols++;
    end
    if (strobes < expected_symbols || strobes > data_symbols ||
        (core_resets == 0 && adc_resets == 0 && strobes != data_symbols))
      fail($sformatf("%0d tw_strobe pulses for %0d data symbols kept of %0d",
                     strobes, expected_symbols, data_symbols));
    $display("%s: %0d beats, %0d symbols, %0d erased, %0d dropped at the sample buffers",
             test_name, beats_seen, symbols_done, erased_total, dropped_symbols);
    $display("%s: %0d strobes checked, %0d not", test_name, strobes, unchecked_strobes);
  endtask

  task automatic run_script();
    logic [31:0] rdata;
    for (int pc = 2; pc < MAX_LINES; pc++) begin
      int op;
      int a;
      int b;
      int c;
      int d;
      op = int'(script_mem[5*pc]);
      a  = int'(script_mem[5*pc+1]);
      b  = int'(script_mem[5*pc+2]);
      c  = int'(script_mem[5*pc+3]);
      d  = int'(script_mem[5*pc+4]);
      case (op)
        OP_END: return;

        OP_WRITE: cfg_write(a[11:0], b);

        OP_READ: begin
          cfg_read(a[11:0], rdata);
          if ((rdata & c) != b)
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", a, rdata, b, c));
        end

        OP_START: begin
          streaming = 1'b1;
          $display("FIGURE stream_start_ns %0.1f", $realtime);
        end

        OP_AT: wait (stream_cycle >= a);

        // clk_cfg keeps its period and phase
        OP_CLOCKS: begin
          if (stream_cycle > d)
            fail($sformatf("clock change at stream cycle %0d, the case needs it by %0d",
                           stream_cycle, d));
          core_period = period_ns * (1.0 + real'(b) * 1.0e-6);
          adc_period  = period_ns * (1.0 + real'(a) * 1.0e-6);
          $display("%s: clk_adc %0.4f ns, clk_core %0.4f ns from stream cycle %0d",
                   test_name, adc_period, core_period, stream_cycle);
        end

        OP_RESET: reset_domain(a, b, c);

        OP_READY: begin
          ready_mode = a;
          ready_duty = b;
        end

        OP_DRAIN: drain(a);

        OP_POST: begin
          post_needs   = a >> 4;
          post_start   = $realtime;
          post_outcome = ACCESS_NONE;
          fork
            begin
              logic [31:0] data;
              int outcome;
              cfg_access(a[0], b[11:0], c, data, outcome);
              post_rdata   = data;
              post_outcome = outcome;
            end
          join_none
          wait (host_busy);
        end

        OP_JOIN: begin
          wait (post_outcome != ACCESS_NONE);
          if (post_outcome != a)
            fail($sformatf("background access %s, expected %s",
                           post_outcome == ACCESS_DONE ? "completed" :
                           post_outcome == ACCESS_ABANDONED ? "abandoned" : "timed out",
                           a == ACCESS_DONE ? "completion" : "abandonment"));
          else if (a == ACCESS_DONE && (post_rdata & c) != b)
            fail($sformatf("background read gives %08h, expected %08h under mask %08h",
                           post_rdata, b, c));
          else if (a == ACCESS_DONE && post_needs != 0) begin
            real domain_period;
            domain_period = post_needs == DOMAIN_ADC ? adc_period : core_period;
            if (rise_time[post_needs] < fall_time[post_needs] ||
                (rise_time[post_needs] > post_start &&
                 ack_time < rise_time[post_needs] + 2.0 * domain_period))
              fail($sformatf("access acknowledged at %0.3f ns, before domain %0d left reset",
                             ack_time, post_needs));
          end
        end

        OP_CYCLES: repeat (a) @(posedge clk_core);

        OP_DROPS: begin
          cfg_read(REG_DROPS, rdata);
          if (rdata != 32'(erased))
            fail($sformatf("DROPS reads %0d after %0d erased symbols", rdata, erased));
          if (erased < a)
            fail($sformatf("%0d symbols erased, the case needs at least %0d", erased, a));
          if (b != 0) begin
            cfg_read(REG_STATUS, rdata);
            if (rdata[0] != (erased > 0))
              fail($sformatf("STATUS.LLR_OVERFLOW %0d after %0d erased symbols", rdata[0], erased));
          end
        end

        OP_RANGE: begin
          cfg_read(a[11:0], rdata);
          if (rdata < b || rdata > c)
            fail($sformatf("register %03h reads %0d, expected %0d to %0d", a, rdata, b, c));
        end

        OP_TIMING: begin
          cfg_read(REG_TIMING, rdata);
          if (rdata != {16'd0, last_tw})
            fail($sformatf("TIMING reads %08h, last tw_word %04h", rdata, last_tw));
        end

        OP_SYMBOL: begin
          longint limit;
          limit = core_cycle + SYMBOL_TIMEOUT;
          while (sym_ptr <= a) begin
            @(posedge clk_core);
            if (core_cycle > limit) begin
              fail($sformatf("%s never delivered", sym_name(a)));
              break;
            end
          end
        end

        OP_CAPTURE: capture_attempt(a[11:0], b[15:0], c, d);

        OP_PILOTS: pilots_checked = (a == 0);

        OP_ENTRIES: begin
          int known;
          known = 0;
          for (int k = 0; k < TABLE_ENTRIES; k++) begin
            if (!table_known[k]) continue;
            known++;
            cfg_read(REG_BITLOAD + 12'(k), rdata);
            if (rdata != {16'd0, table_image[k]})
              fail($sformatf("entry %03h reads %08h, last written %04h",
                             REG_BITLOAD + 12'(k), rdata, table_image[k]));
          end
          if (known < a)
            fail($sformatf("%0d table entries known, the case needs %0d", known, a));

          // Both outcomes must occur, or the resets missed the capture
          if (capture_kept + capture_taken != b || (b > 0 && (capture_kept == 0 || capture_taken == 0)))
            fail($sformatf("%0d resets kept the old entry and %0d wrote the new one, of %0d",
                           capture_kept, capture_taken, b));
          $display("%s: %0d entries read back, %0d resets kept the old entry, %0d wrote the new one",
                   test_name, known, capture_kept, capture_taken);
        end

        default: begin
          fail($sformatf("unknown script operation %02h at line %0d", op, pc));
          return;
        end
      endcase
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  // Bench state at the start of a case
  function automatic void clear_state();
    armed        = 1'b0;
    streaming    = 1'b0;
    stream_cycle = 0;
    core_cycle   = 0;
    ready_mode   = READY_ON;
    ready_duty   = 256;
    ready_lfsr   = 16'hACE1;
    sym_ptr      = 0;
    beat_in_sym  = 0;
    erasing      = 1'b0;
    erased       = 0;
    erased_total = 0;
    beats_seen   = 0;
    symbols_done = 0;
    strobes      = 0;
    last_tw      = 16'd0;
    previous_tw  = 16'd0;
    tw_zero_due  = 1'b0;
    held         = 1'b0;
    held_data    = 60'd0;
    host_busy    = 1'b0;
    post_outcome = ACCESS_NONE;
    post_rdata   = 32'd0;
    post_needs   = 0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
    post_start   = 0.0;
    ack_time     = 0.0;
    core_rise_time  = -1.0;
    capture_outcome = ACCESS_NONE;
    capture_kept    = 0;
    capture_taken   = 0;
    pilots_checked    = 1'b1;
    unchecked_strobes = 0;
    for (int k = 0; k < TABLE_ENTRIES; k++) begin
      table_image[k] = 16'd0;
      table_known[k] = 1'b0;
    end
    for (int d = 1; d <= 3; d++) begin
      fall_time[d] = 0.0;
      rise_time[d] = 0.0;
    end
    core_pending = 1'b0;
    core_resets  = 0;
    adc_resets   = 0;
    core_edges_since_fall = 1000;
    core_edges_since_rise = 1000;
    cfg_edges_since_fall  = 1000;
    cfg_edges_since_rise  = 1000;
    cfg_reset_seen   = 1'b0;
    core_fall_stream = 0;
    adc_fall_stream  = 0;
    for (int s = 0; s < MAX_SYMBOLS; s++) begin
      skip[s]             = 1'b0;
      was_erased[s]       = 1'b0;
      first_beat_cycle[s] = 0;
    end
  endfunction

  // A run takes one case, or several separated by commas, each from a
  // reset of all three domains
  initial begin
    string  test_list;
    string  names [$];
    int     first;
    real    deadline;
    int     adc_ppm;
    int     core_ppm;

    errors    = 0;
    clocks_on = 1'b0;
    clear_state();

    rst_adc_n  = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    adc_valid  = 1'b0;
    adc_data   = 24'd0;
    llr_ready  = 1'b0;
    cfg_req    = 1'b0;
    cfg_we     = 1'b0;
    cfg_addr   = 12'd0;
    cfg_wdata  = 32'd0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 6'd0;

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("wl=%d", design_wl)) design_wl = 11;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/";

    first = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    end

    // Watchdog, armed anew for each case
    deadline = 0.0;
    fork
      forever begin
        #(1000.0);
        if (deadline > 0.0 && $realtime > deadline) begin
          fail($sformatf("watchdog at %0.0f ns", deadline));
          $finish;
        end
      end
    join_none

    foreach (names[i]) begin
      test_name = names[i];

      // Reset of all three domains between cases
      if (i > 0) begin
        armed = 1'b0;
        @(posedge clk_cfg);
        #(DRIVE_NS);
        rst_adc_n  = 1'b0;
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        clear_state();
      end
      load_case();

      // clk_core takes the given period, and the others keep their ratio to
      // it. clk_cfg keeps the phase that the first case of the run sets.
      adc_ppm     = int'(script_mem[6]);
      core_ppm    = int'(script_mem[7]);
      core_period = period_ns * (1.0 + real'(core_ppm) * 1.0e-6);
      adc_period  = period_ns * (1.0 + real'(adc_ppm) * 1.0e-6);
      cfg_period  = period_ns * 20.0 / 8.333;
      if (i == 0)
        cfg_delay = real'(script_mem[8]) / 1000.0;
      else if (real'(script_mem[8]) / 1000.0 != cfg_delay)
        fail("case sets a clk_cfg phase, so it must come first in its run");
      $display("%s: clk_adc %0.4f ns, clk_core %0.4f ns, clk_cfg %0.3f ns from %0.3f ns, %0d words, %0d beats",
               test_name, adc_period, core_period, cfg_period, cfg_delay, word_count, beat_count);
      clocks_on = 1'b1;
      deadline = $realtime + real'(word_count) * adc_period * 3.0 + 3.0e6;

      // Power-on reset
      repeat (8) @(posedge clk_cfg);
      #(DRIVE_NS);
      rst_adc_n  = 1'b1;
      rst_core_n = 1'b1;
      rst_cfg_n  = 1'b1;
      repeat (4) @(posedge clk_cfg);
      armed = 1'b1;

      run_script();
      if (test_name == "workload") symbol_figure();
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_list, errors);
    $finish;
  end

endmodule
