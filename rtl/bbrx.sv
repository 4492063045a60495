// ======================================================================
// bbrx.sv : Newbridge-BBRX receive baseband top level
// ======================================================================

`ifndef BBRX_WL
`define BBRX_WL 11
`endif

module bbrx #(
  parameter int WL = `BBRX_WL
) (
  // west edge
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [23:0] adc_data,
  input  logic        adc_valid,

  // east edge
  output logic [59:0] llr_data,
  output logic        llr_valid,
  input  logic        llr_ready,

  // north edge, core clock and timing word
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [15:0] tw_word,
  output logic        tw_strobe,

  // north edge, register port
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  // north edge, test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================

  logic adc_rst_n;
  logic core_rst_n;
  logic cfg_rst_n;

  reset_sync u_rst_adc (
    .clk       (clk_adc),
    .rst_pin_n (rst_adc_n),
    .test_mode (test_mode),
    .rst_n     (adc_rst_n)
  );

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_rst_cfg (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 6'd0;

  // ====================================================================
  // Settings and status
  // ====================================================================

  logic        adc_rx_enable;
  logic [7:0]  adc_det_threshold;
  logic [7:0]  adc_det_floor;
  logic [7:0]  adc_frame_len;
  logic [15:0] adc_frame_count;
  logic [15:0] adc_slip_count;
  logic        adc_overflow_event;

  logic [4:0]  core_window;
  logic [7:0]  core_clip;
  logic [15:0] core_noise_floor;
  logic        core_track_enable;
  logic [15:0] core_loop_gains;
  logic        core_dd_enable;
  logic [3:0]  core_dd_step;
  logic [1:0]  core_profile;
  logic [3:0]  core_llr_shift;
  logic        core_overflow_event;
  logic [15:0] core_drop_count;
  logic [15:0] core_phase;

  logic        table_req;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [15:0] table_wdata;
  logic        table_done;
  logic [15:0] table_rdata;

  // ====================================================================
  // Sample buffers
  // ====================================================================

  logic [1:0]  smp_we;
  logic [7:0]  smp_waddr;
  logic [31:0] smp_wdata;
  logic [1:0]  smp_re;
  logic [7:0]  smp_raddr;
  logic [31:0] smp_rdata0;
  logic [31:0] smp_rdata1;

  sram_2p_256x32 u_smp_buf0 (
    .clk_a   (clk_adc),
    .we_a    (smp_we[0]),
    .re_a    (1'b0),
    .addr_a  (smp_waddr),
    .wdata_a (smp_wdata),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (smp_re[0]),
    .addr_b  (smp_raddr),
    .wdata_b (32'd0),
    .rdata_b (smp_rdata0)
  );

  sram_2p_256x32 u_smp_buf1 (
    .clk_a   (clk_adc),
    .we_a    (smp_we[1]),
    .re_a    (1'b0),
    .addr_a  (smp_waddr),
    .wdata_a (smp_wdata),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (smp_re[1]),
    .addr_b  (smp_raddr),
    .wdata_b (32'd0),
    .rdata_b (smp_rdata1)
  );

  // ====================================================================
  // Front end and hand-over
  // ====================================================================

  logic        adc_sym_done;
  logic        adc_sym_slot;
  logic [9:0]  adc_sym_tag;
  logic [1:0]  adc_slot_free;
  logic        adc_slip_valid;
  logic        adc_slip_dir;
  logic [7:0]  adc_slip_target;
  logic        adc_slip_frame;

  logic        core_sym_start;
  logic        core_sym_slot;
  logic [9:0]  core_sym_tag;
  logic        core_release;
  logic        core_release_slot;
  logic        core_slip_req;
  logic        core_slip_dir;
  logic [7:0]  core_slip_target;
  logic        core_slip_frame;

  adc_front u_adc_front (
    .clk            (clk_adc),
    .rst_n          (adc_rst_n),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .rx_enable      (adc_rx_enable),
    .det_threshold  (adc_det_threshold),
    .det_floor      (adc_det_floor),
    .frame_len      (adc_frame_len),
    .slip_valid     (adc_slip_valid),
    .slip_dir       (adc_slip_dir),
    .slip_target    (adc_slip_target),
    .slip_frame     (adc_slip_frame),
    .buf_we         (smp_we),
    .buf_addr       (smp_waddr),
    .buf_wdata      (smp_wdata),
    .slot_free      (adc_slot_free),
    .sym_done       (adc_sym_done),
    .sym_slot       (adc_sym_slot),
    .sym_tag        (adc_sym_tag),
    .frame_count    (adc_frame_count),
    .slip_count     (adc_slip_count),
    .overflow_event (adc_overflow_event)
  );

  smp_cdc u_smp_cdc (
    .clk_adc          (clk_adc),
    .adc_rst_n        (adc_rst_n),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .adc_sym_done     (adc_sym_done),
    .adc_sym_slot     (adc_sym_slot),
    .adc_sym_tag      (adc_sym_tag),
    .adc_slot_free    (adc_slot_free),
    .adc_slip_valid   (adc_slip_valid),
    .adc_slip_dir     (adc_slip_dir),
    .adc_slip_target  (adc_slip_target),
    .adc_slip_frame   (adc_slip_frame),
    .core_sym_start   (core_sym_start),
    .core_sym_slot    (core_sym_slot),
    .core_sym_tag     (core_sym_tag),
    .core_release     (core_release),
    .core_release_slot(core_release_slot),
    .core_slip_req    (core_slip_req),
    .core_slip_dir    (core_slip_dir),
    .core_slip_target (core_slip_target),
    .core_slip_frame  (core_slip_frame)
  );

  // ====================================================================
  // Transform
  // ====================================================================

  logic              dl_we;
  logic              dl_re;
  logic [5:0]        dl_addr;
  logic [63:0]       dl_wdata;
  logic [63:0]       dl_rdata;

  logic              fft_valid;
  logic              fft_first;
  logic              fft_last;
  logic [6:0]        fft_index;
  logic signed [WL-1:0] fft_re;
  logic signed [WL-1:0] fft_im;
  logic [9:0]        fft_tag;

  sram_1p_64x64 u_fft_dl (
    .clk   (clk_core),
    .we    (dl_we),
    .re    (dl_re),
    .addr  (dl_addr),
    .wdata (dl_wdata),
    .rdata (dl_rdata)
  );

  fft128 #(.WL(WL)) u_fft128 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sym_start    (core_sym_start),
    .sym_slot     (core_sym_slot),
    .sym_tag      (core_sym_tag),
    .window       (core_window),
    .buf_re       (smp_re),
    .buf_addr     (smp_raddr),
    .buf_rdata0   (smp_rdata0),
    .buf_rdata1   (smp_rdata1),
    .release_slot_valid (core_release),
    .release_slot (core_release_slot),
    .dl_we        (dl_we),
    .dl_re        (dl_re),
    .dl_addr      (dl_addr),
    .dl_wdata     (dl_wdata),
    .dl_rdata     (dl_rdata),
    .out_valid    (fft_valid),
    .out_first    (fft_first),
    .out_last     (fft_last),
    .out_index    (fft_index),
    .out_re       (fft_re),
    .out_im       (fft_im),
    .out_tag      (fft_tag)
  );

  // ====================================================================
  // Hermitian split and reorder
  // ====================================================================

  logic        split_we;
  logic [7:0]  split_waddr;
  logic [31:0] split_wdata;
  logic        split_re;
  logic [7:0]  split_raddr;
  logic [31:0] split_rdata;

  logic        reorder_we;
  logic [7:0]  reorder_waddr;
  logic [31:0] reorder_wdata;
  logic        reorder_re;
  logic [7:0]  reorder_raddr;
  logic [31:0] reorder_rdata;

  logic              bin_valid;
  logic              bin_first;
  logic              bin_last;
  logic [6:0]        bin_index;
  logic signed [WL-1:0] bin_re;
  logic signed [WL-1:0] bin_im;
  logic [9:0]        bin_tag;

  logic        ready_valid;
  logic        ready_half;
  logic [9:0]  ready_tag;

  sram_2p_256x32 u_split_buf (
    .clk_a   (clk_core),
    .we_a    (split_we),
    .re_a    (1'b0),
    .addr_a  (split_waddr),
    .wdata_a (split_wdata),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (split_re),
    .addr_b  (split_raddr),
    .wdata_b (32'd0),
    .rdata_b (split_rdata)
  );

  sram_2p_256x32 u_reorder_buf (
    .clk_a   (clk_core),
    .we_a    (reorder_we),
    .re_a    (1'b0),
    .addr_a  (reorder_waddr),
    .wdata_a (reorder_wdata),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (reorder_re),
    .addr_b  (reorder_raddr),
    .wdata_b (32'd0),
    .rdata_b (reorder_rdata)
  );

  rfft_split #(.WL(WL)) u_rfft_split (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid      (fft_valid),
    .in_first      (fft_first),
    .in_last       (fft_last),
    .in_index      (fft_index),
    .in_re         (fft_re),
    .in_im         (fft_im),
    .in_tag        (fft_tag),
    .split_we      (split_we),
    .split_waddr   (split_waddr),
    .split_wdata   (split_wdata),
    .split_re      (split_re),
    .split_raddr   (split_raddr),
    .split_rdata   (split_rdata),
    .reorder_we    (reorder_we),
    .reorder_waddr (reorder_waddr),
    .reorder_wdata (reorder_wdata),
    .bin_valid     (bin_valid),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .bin_re        (bin_re),
    .bin_im        (bin_im),
    .bin_tag       (bin_tag),
    .ready_valid   (ready_valid),
    .ready_half    (ready_half),
    .ready_tag     (ready_tag)
  );

  // ====================================================================
  // Estimation and tracking
  // ====================================================================

  logic        weight_wa_we;
  logic [7:0]  weight_wa_addr;
  logic [31:0] weight_wa_wdata;
  logic        weight_rb_re;
  logic [7:0]  weight_rb_addr;
  logic [31:0] weight_rb_rdata;

  logic        active_bank;
  logic        dd_we;
  logic [7:0]  dd_addr;
  logic [31:0] dd_wdata;

  logic        eq_sym_start;
  logic [9:0]  eq_sym_tag;

  logic        rot_valid;
  logic [15:0] rot_phase;
  logic [15:0] rot_slope;
  logic [7:0]  rot_source;

  sram_2p_256x32 u_weights (
    .clk_a   (clk_core),
    .we_a    (weight_wa_we),
    .re_a    (1'b0),
    .addr_a  (weight_wa_addr),
    .wdata_a (weight_wa_wdata),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (weight_rb_re),
    .addr_b  (weight_rb_addr),
    .wdata_b (32'd0),
    .rdata_b (weight_rb_rdata)
  );

  // The macro does not arbitrate a read and a write of one address
  weight_port_collision : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(weight_wa_we && weight_rb_re && weight_wa_addr == weight_rb_addr))
    else $error("weight address %h read and written in one cycle", weight_wa_addr);

  chan_est #(.WL(WL)) u_chan_est (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_tag      (bin_tag),
    .window       (core_window),
    .clip         (core_clip),
    .noise_floor  (core_noise_floor),
    .eq_sym_start (eq_sym_start),
    .eq_sym_tag   (eq_sym_tag),
    .active_bank  (active_bank),
    .dd_we        (dd_we),
    .dd_addr      (dd_addr),
    .dd_wdata     (dd_wdata),
    .weight_we    (weight_wa_we),
    .weight_addr  (weight_wa_addr),
    .weight_wdata (weight_wa_wdata)
  );

  pilot_track #(.WL(WL)) u_pilot_track (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .bin_valid    (bin_valid),
    .bin_first    (bin_first),
    .bin_last     (bin_last),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_tag      (bin_tag),
    .track_enable (core_track_enable),
    .loop_gains   (core_loop_gains),
    .rot_valid    (rot_valid),
    .rot_phase    (rot_phase),
    .rot_slope    (rot_slope),
    .rot_source   (rot_source),
    .tw_word      (tw_word),
    .tw_strobe    (tw_strobe),
    .slip_req     (core_slip_req),
    .slip_dir     (core_slip_dir),
    .slip_target  (core_slip_target),
    .slip_frame   (core_slip_frame),
    .phase_status (core_phase)
  );

  // ====================================================================
  // Equalizer, demapper and weight update
  // ====================================================================

  logic              eq_valid;
  logic              eq_first;
  logic              eq_last;
  logic [6:0]        eq_bin;
  logic signed [WL-1:0] eq_re;
  logic signed [WL-1:0] eq_im;
  logic signed [WL-1:0] eq_yrot_re;
  logic signed [WL-1:0] eq_yrot_im;
  logic [31:0]       eq_weight;
  logic              eq_bank;
  logic [9:0]        eq_tag;

  equalizer #(.WL(WL)) u_equalizer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ready_valid   (ready_valid),
    .ready_half    (ready_half),
    .ready_tag     (ready_tag),
    .reorder_re    (reorder_re),
    .reorder_raddr (reorder_raddr),
    .reorder_rdata (reorder_rdata),
    .weight_re     (weight_rb_re),
    .weight_raddr  (weight_rb_addr),
    .weight_rdata  (weight_rb_rdata),
    .active_bank   (active_bank),
    .rot_valid     (rot_valid),
    .rot_phase     (rot_phase),
    .rot_slope     (rot_slope),
    .rot_source    (rot_source),
    .sym_start     (eq_sym_start),
    .sym_tag       (eq_sym_tag),
    .out_valid     (eq_valid),
    .out_first     (eq_first),
    .out_last      (eq_last),
    .out_bin       (eq_bin),
    .out_re        (eq_re),
    .out_im        (eq_im),
    .out_yrot_re   (eq_yrot_re),
    .out_yrot_im   (eq_yrot_im),
    .out_weight    (eq_weight),
    .out_bank      (eq_bank),
    .out_tag       (eq_tag)
  );

  logic              bitload_we;
  logic              bitload_re;
  logic [8:0]        bitload_addr;
  logic [15:0]       bitload_wdata;
  logic [15:0]       bitload_rdata;

  logic              dm_valid;
  logic              dm_first;
  logic              dm_last;
  logic              dm_drop;
  logic [6:0]        dm_bin;
  logic [3:0]        dm_bits;
  logic [49:0]       dm_llr;
  logic [9:0]        dm_tag;
  logic              llr_slot_free;

  logic              dd_valid;
  logic [6:0]        dd_bin;
  logic [3:0]        dd_bits;
  logic [11:0]       dd_gain;
  logic signed [WL-1:0] dd_re;
  logic signed [WL-1:0] dd_im;
  logic signed [WL-1:0] dd_yrot_re;
  logic signed [WL-1:0] dd_yrot_im;
  logic [31:0]       dd_weight;
  logic              dd_bank;

  sram_1p_512x16 u_bitload (
    .clk   (clk_core),
    .we    (bitload_we),
    .re    (bitload_re),
    .addr  (bitload_addr),
    .wdata (bitload_wdata),
    .rdata (bitload_rdata)
  );

  demapper #(.WL(WL)) u_demapper (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .in_valid     (eq_valid),
    .in_first     (eq_first),
    .in_last      (eq_last),
    .in_bin       (eq_bin),
    .in_re        (eq_re),
    .in_im        (eq_im),
    .in_yrot_re   (eq_yrot_re),
    .in_yrot_im   (eq_yrot_im),
    .in_weight    (eq_weight),
    .in_bank      (eq_bank),
    .in_tag       (eq_tag),
    .profile      (core_profile),
    .llr_shift    (core_llr_shift),
    .table_req    (table_req),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .bitload_we   (bitload_we),
    .bitload_re   (bitload_re),
    .bitload_addr (bitload_addr),
    .bitload_wdata(bitload_wdata),
    .bitload_rdata(bitload_rdata),
    .slot_free    (llr_slot_free),
    .out_valid    (dm_valid),
    .out_first    (dm_first),
    .out_last     (dm_last),
    .out_drop     (dm_drop),
    .out_bin      (dm_bin),
    .out_bits     (dm_bits),
    .out_llr      (dm_llr),
    .out_tag      (dm_tag),
    .dd_valid     (dd_valid),
    .dd_bin       (dd_bin),
    .dd_bits      (dd_bits),
    .dd_gain      (dd_gain),
    .dd_re        (dd_re),
    .dd_im        (dd_im),
    .dd_yrot_re   (dd_yrot_re),
    .dd_yrot_im   (dd_yrot_im),
    .dd_weight    (dd_weight),
    .dd_bank      (dd_bank),
    .overflow_event (core_overflow_event),
    .drop_count   (core_drop_count)
  );

  dd_update #(.WL(WL)) u_dd_update (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dd_enable    (core_dd_enable),
    .step         (core_dd_step),
    .in_valid     (dd_valid),
    .in_bin       (dd_bin),
    .in_bits      (dd_bits),
    .in_gain      (dd_gain),
    .in_re        (dd_re),
    .in_im        (dd_im),
    .in_yrot_re   (dd_yrot_re),
    .in_yrot_im   (dd_yrot_im),
    .in_weight    (dd_weight),
    .in_bank      (dd_bank),
    .write_valid  (dd_we),
    .write_addr   (dd_addr),
    .write_data   (dd_wdata)
  );

  // ====================================================================
  // LLR buffer and output
  // ====================================================================

  logic        llr_we;
  logic [8:0]  llr_waddr;
  logic [63:0] llr_wdata;
  logic        llr_re;
  logic [8:0]  llr_raddr;
  logic [63:0] llr_rdata;

  sram_2p_512x32 u_llr_lo (
    .clk_a   (clk_core),
    .we_a    (llr_we),
    .re_a    (1'b0),
    .addr_a  (llr_waddr),
    .wdata_a (llr_wdata[31:0]),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (llr_re),
    .addr_b  (llr_raddr),
    .wdata_b (32'd0),
    .rdata_b (llr_rdata[31:0])
  );

  sram_2p_512x32 u_llr_hi (
    .clk_a   (clk_core),
    .we_a    (llr_we),
    .re_a    (1'b0),
    .addr_a  (llr_waddr),
    .wdata_a (llr_wdata[63:32]),
    .rdata_a (),
    .clk_b   (clk_core),
    .we_b    (1'b0),
    .re_b    (llr_re),
    .addr_b  (llr_raddr),
    .wdata_b (32'd0),
    .rdata_b (llr_rdata[63:32])
  );

  llr_out u_llr_out (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (dm_valid),
    .in_first   (dm_first),
    .in_last    (dm_last),
    .in_drop    (dm_drop),
    .in_bin     (dm_bin),
    .in_bits    (dm_bits),
    .in_llr     (dm_llr),
    .in_tag     (dm_tag),
    .slot_free  (llr_slot_free),
    .buf_we     (llr_we),
    .buf_waddr  (llr_waddr),
    .buf_wdata  (llr_wdata),
    .buf_re     (llr_re),
    .buf_raddr  (llr_raddr),
    .buf_rdata  (llr_rdata),
    .llr_data   (llr_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready)
  );

  // ====================================================================
  // Register port
  // ====================================================================

  reg_port u_reg_port (
    .clk_cfg            (clk_cfg),
    .cfg_rst_n          (cfg_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .clk_adc            (clk_adc),
    .adc_rst_n          (adc_rst_n),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_ack            (cfg_ack),
    .adc_rx_enable      (adc_rx_enable),
    .adc_det_threshold  (adc_det_threshold),
    .adc_det_floor      (adc_det_floor),
    .adc_frame_len      (adc_frame_len),
    .adc_frame_count    (adc_frame_count),
    .adc_slip_count     (adc_slip_count),
    .adc_overflow_event (adc_overflow_event),
    .core_window        (core_window),
    .core_clip          (core_clip),
    .core_noise_floor   (core_noise_floor),
    .core_track_enable  (core_track_enable),
    .core_loop_gains    (core_loop_gains),
    .core_dd_enable     (core_dd_enable),
    .core_dd_step       (core_dd_step),
    .core_profile       (core_profile),
    .core_llr_shift     (core_llr_shift),
    .core_overflow_event(core_overflow_event),
    .core_drop_count    (core_drop_count),
    .core_phase         (core_phase),
    .core_tw_word       (tw_word),
    .table_req          (table_req),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_done         (table_done),
    .table_rdata        (table_rdata)
  );

endmodule
