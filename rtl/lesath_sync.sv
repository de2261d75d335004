module lesath_sync
  import lesath_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  // ddc samples
  input  logic        ddc_valid,
  input  logic [11:0] ddc_i,
  input  logic [11:0] ddc_q,

  // corrected samples to the fft
  output logic        fft_valid,
  output logic [13:0] fft_i,
  output logic [13:0] fft_q,

  // fft cells and channel coefficients
  input  logic        cell_valid,
  input  logic        cell_symbol_start,
  input  logic [12:0] cell_index,
  input  logic [15:0] cell_i,
  input  logic [15:0] cell_q,
  input  logic [15:0] cell_coef_i,
  input  logic [15:0] cell_coef_q,

  // plc cells
  output logic        plc_valid,
  output logic        plc_frame_start,
  output logic [15:0] plc_i,
  output logic [15:0] plc_q,
  output logic        plc_lock,
  output logic [31:0] plc_timestamp,

  // ncp blocks
  output logic        ncp_valid,
  output logic [23:0] ncp_data,
  output logic        ncp_parity_ok,
  output logic [3:0]  ncp_block,

  // timestamp and instance id
  input  logic [31:0] ts_n,
  output logic [31:0] ts_s,
  input  logic [2:0]  id_n,
  output logic [2:0]  id_s,

  // apb request, north to south
  input  logic [7:0]  apb_psel_n,
  input  logic        apb_penable_n,
  input  logic        apb_pwrite_n,
  input  logic [11:0] apb_paddr_n,
  input  logic [31:0] apb_pwdata_n,
  input  logic [3:0]  apb_pstrb_n,
  input  logic [2:0]  apb_pprot_n,
  output logic [7:0]  apb_psel_s,
  output logic        apb_penable_s,
  output logic        apb_pwrite_s,
  output logic [11:0] apb_paddr_s,
  output logic [31:0] apb_pwdata_s,
  output logic [3:0]  apb_pstrb_s,
  output logic [2:0]  apb_pprot_s,

  // apb response, south to north
  input  logic [31:0] apb_prdata_s,
  input  logic        apb_pready_s,
  input  logic        apb_pslverr_s,
  output logic [31:0] apb_prdata_n,
  output logic        apb_pready_n,
  output logic        apb_pslverr_n,

  // scan
  input  logic [8:0]  scan_si_n,
  output logic [8:0]  scan_so_s,
  input  logic        scan_en_n,
  output logic        scan_en_s,
  input  logic        test_mode_n,
  output logic        test_mode_s
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode_n),
    .rst_n     (apb_rst_n)
  );

  // scan feedthroughs; the chains are stitched into scan_so_s after placement
  assign scan_en_s = scan_en_n;
  assign test_mode_s = test_mode_n;
  assign scan_so_s = '0;

  // timestamp and id, registered once at mid-height with no reset
  logic [31:0] ts_q;
  logic [2:0]  id_q;
  logic [31:0] local_time;

  always_ff @(posedge clk) begin
    ts_q <= ts_n;
    id_q <= id_n + 3'd1;
  end

  assign ts_s = ts_q;
  assign id_s = id_q;

  // the register holds id + 1, which cancels the stages above and this one
  assign local_time = ts_q + {29'd0, id_q};

  // settings, in clk, applied together at a symbol start
  logic         cfg_apply;
  logic         cfg_pending;
  logic         cfg_next_chan_enable;
  logic         cfg_chan_enable;
  logic         cfg_fft_mode;
  logic [1:0]   cfg_ncp_mod;
  logic [127:0] cfg_plc_pattern;
  logic [7:0]   cfg_plc_threshold;
  logic         cfg_loop_enable;
  logic [15:0]  cfg_freq_gain;
  logic [15:0]  cfg_time_gain;

  // type map access from the bridge
  logic         tmap_req;
  logic         tmap_we;
  logic [8:0]   tmap_addr;
  logic [63:0]  tmap_wdata;
  logic         tmap_ack;
  logic [63:0]  tmap_rdata;

  // status
  logic [15:0]  stat_ncp_overflow;
  logic [15:0]  stat_ncp_blocks;
  logic [15:0]  stat_symbols;
  logic [31:0]  stat_nco_freq;
  logic [31:0]  stat_rs_step;

  // classified cells
  logic         cell_start;
  logic         cls_valid;
  logic         cls_symbol_start;
  logic [12:0]  cls_index;
  logic [3:0]   cls_type;
  logic [15:0]  cls_i;
  logic [15:0]  cls_q;
  logic [15:0]  cls_eq_i;
  logic [15:0]  cls_eq_q;

  // pilot sums for spans 1, 4 and 16
  logic               pil_valid;
  logic [2:0]         pil_span_valid;
  logic [2:0][31:0]   pil_common_i;
  logic [2:0][31:0]   pil_common_q;
  logic [2:0][31:0]   pil_slope_i;
  logic [2:0][31:0]   pil_slope_q;
  logic [2:0][31:0]   pil_weight;
  logic [2:0][19:0]   pil_weight_sum;
  logic [2:0][7:0]    pil_count;
  logic [15:0]        pil_excess;

  // loop updates to the corrector
  logic         loop_update;
  logic [31:0]  loop_nco_freq;
  logic [31:0]  loop_rs_step;

  apb_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pclk              (pclk),
    .prst_n            (apb_rst_n),
    .test_enable       (scan_en_n),
    .id                (id_n),
    .apb_psel_n        (apb_psel_n),
    .apb_penable_n     (apb_penable_n),
    .apb_pwrite_n      (apb_pwrite_n),
    .apb_paddr_n       (apb_paddr_n),
    .apb_pwdata_n      (apb_pwdata_n),
    .apb_pstrb_n       (apb_pstrb_n),
    .apb_pprot_n       (apb_pprot_n),
    .apb_psel_s        (apb_psel_s),
    .apb_penable_s     (apb_penable_s),
    .apb_pwrite_s      (apb_pwrite_s),
    .apb_paddr_s       (apb_paddr_s),
    .apb_pwdata_s      (apb_pwdata_s),
    .apb_pstrb_s       (apb_pstrb_s),
    .apb_pprot_s       (apb_pprot_s),
    .apb_prdata_s      (apb_prdata_s),
    .apb_pready_s      (apb_pready_s),
    .apb_pslverr_s     (apb_pslverr_s),
    .apb_prdata_n      (apb_prdata_n),
    .apb_pready_n      (apb_pready_n),
    .apb_pslverr_n     (apb_pslverr_n),
    .symbol_start      (cell_start),
    .cfg_apply         (cfg_apply),
    .cfg_pending       (cfg_pending),
    .cfg_next_chan_enable (cfg_next_chan_enable),
    .cfg_chan_enable   (cfg_chan_enable),
    .cfg_fft_mode      (cfg_fft_mode),
    .cfg_ncp_mod       (cfg_ncp_mod),
    .cfg_plc_pattern   (cfg_plc_pattern),
    .cfg_plc_threshold (cfg_plc_threshold),
    .cfg_loop_enable   (cfg_loop_enable),
    .cfg_freq_gain     (cfg_freq_gain),
    .cfg_time_gain     (cfg_time_gain),
    .tmap_req          (tmap_req),
    .tmap_we           (tmap_we),
    .tmap_addr         (tmap_addr),
    .tmap_wdata        (tmap_wdata),
    .tmap_ack          (tmap_ack),
    .tmap_rdata        (tmap_rdata),
    .stat_ncp_overflow (stat_ncp_overflow),
    .stat_ncp_blocks   (stat_ncp_blocks),
    .stat_symbols      (stat_symbols),
    .stat_plc_lock     (plc_lock),
    .stat_nco_freq     (stat_nco_freq),
    .stat_rs_step      (stat_rs_step)
  );

  corrector u_corrector (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en_n),
    .ddc_valid     (ddc_valid),
    .ddc_i         (ddc_i),
    .ddc_q         (ddc_q),
    .loop_update   (loop_update),
    .loop_nco_freq (loop_nco_freq),
    .loop_rs_step  (loop_rs_step),
    .fft_valid     (fft_valid),
    .fft_i         (fft_i),
    .fft_q         (fft_q)
  );

  classifier u_classifier (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en_n),
    .cell_valid        (cell_valid),
    .cell_symbol_start (cell_symbol_start),
    .cell_index        (cell_index),
    .cell_i            (cell_i),
    .cell_q            (cell_q),
    .cell_coef_i       (cell_coef_i),
    .cell_coef_q       (cell_coef_q),
    .cfg_pending       (cfg_pending),
    .cfg_next_chan_enable (cfg_next_chan_enable),
    .cfg_chan_enable   (cfg_chan_enable),
    .tmap_req          (tmap_req),
    .tmap_we           (tmap_we),
    .tmap_addr         (tmap_addr),
    .tmap_wdata        (tmap_wdata),
    .tmap_ack          (tmap_ack),
    .tmap_rdata        (tmap_rdata),
    .cell_start        (cell_start),
    .cls_valid         (cls_valid),
    .cls_symbol_start  (cls_symbol_start),
    .cls_index         (cls_index),
    .cls_type          (cls_type),
    .cls_i             (cls_i),
    .cls_q             (cls_q),
    .cls_eq_i          (cls_eq_i),
    .cls_eq_q          (cls_eq_q)
  );

  pilot_engine u_pilot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en_n),
    .cfg_chan_enable  (cfg_chan_enable),
    .cfg_fft_mode     (cfg_fft_mode),
    .cls_valid        (cls_valid),
    .cls_symbol_start (cls_symbol_start),
    .cls_index        (cls_index),
    .cls_type         (cls_type),
    .cls_i            (cls_i),
    .cls_q            (cls_q),
    .pil_valid        (pil_valid),
    .pil_span_valid   (pil_span_valid),
    .pil_common_i     (pil_common_i),
    .pil_common_q     (pil_common_q),
    .pil_slope_i      (pil_slope_i),
    .pil_slope_q      (pil_slope_q),
    .pil_weight       (pil_weight),
    .pil_weight_sum   (pil_weight_sum),
    .pil_count        (pil_count),
    .stat_symbols     (stat_symbols),
    .stat_pilot_excess (pil_excess)
  );

  loop_controller u_loop (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en_n),
    .cfg_loop_enable (cfg_loop_enable),
    .cfg_freq_gain   (cfg_freq_gain),
    .cfg_time_gain   (cfg_time_gain),
    .pil_valid       (pil_valid),
    .pil_span_valid  (pil_span_valid),
    .pil_common_i    (pil_common_i),
    .pil_common_q    (pil_common_q),
    .pil_slope_i     (pil_slope_i),
    .pil_slope_q     (pil_slope_q),
    .pil_weight      (pil_weight),
    .pil_weight_sum  (pil_weight_sum),
    .pil_count       (pil_count),
    .loop_update     (loop_update),
    .loop_nco_freq   (loop_nco_freq),
    .loop_rs_step    (loop_rs_step),
    .stat_nco_freq   (stat_nco_freq),
    .stat_rs_step    (stat_rs_step)
  );

  plc_tracker u_plc (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en_n),
    .cfg_chan_enable   (cfg_chan_enable),
    .cfg_fft_mode      (cfg_fft_mode),
    .cfg_plc_pattern   (cfg_plc_pattern),
    .cfg_plc_threshold (cfg_plc_threshold),
    .local_time        (local_time),
    .cls_valid         (cls_valid),
    .cls_symbol_start  (cls_symbol_start),
    .cls_type          (cls_type),
    .cls_eq_i          (cls_eq_i),
    .cls_eq_q          (cls_eq_q),
    .plc_valid         (plc_valid),
    .plc_frame_start   (plc_frame_start),
    .plc_i             (plc_i),
    .plc_q             (plc_q),
    .plc_lock          (plc_lock),
    .plc_timestamp     (plc_timestamp)
  );

  ncp_decoder u_ncp (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en_n),
    .cfg_ncp_mod       (cfg_ncp_mod),
    .cls_valid         (cls_valid),
    .cls_symbol_start  (cls_symbol_start),
    .cls_type          (cls_type),
    .cls_eq_i          (cls_eq_i),
    .cls_eq_q          (cls_eq_q),
    .ncp_valid         (ncp_valid),
    .ncp_data          (ncp_data),
    .ncp_parity_ok     (ncp_parity_ok),
    .ncp_block         (ncp_block),
    .stat_ncp_overflow (stat_ncp_overflow),
    .stat_ncp_blocks   (stat_ncp_blocks)
  );

endmodule
