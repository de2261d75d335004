module apb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         test_enable,
  input  logic [2:0]   id,

  input  logic [7:0]   apb_psel_n,
  input  logic         apb_penable_n,
  input  logic         apb_pwrite_n,
  input  logic [11:0]  apb_paddr_n,
  input  logic [31:0]  apb_pwdata_n,
  input  logic [3:0]   apb_pstrb_n,
  input  logic [2:0]   apb_pprot_n,
  output logic [7:0]   apb_psel_s,
  output logic         apb_penable_s,
  output logic         apb_pwrite_s,
  output logic [11:0]  apb_paddr_s,
  output logic [31:0]  apb_pwdata_s,
  output logic [3:0]   apb_pstrb_s,
  output logic [2:0]   apb_pprot_s,

  input  logic [31:0]  apb_prdata_s,
  input  logic         apb_pready_s,
  input  logic         apb_pslverr_s,
  output logic [31:0]  apb_prdata_n,
  output logic         apb_pready_n,
  output logic         apb_pslverr_n,

  input  logic         symbol_start,
  output logic         cfg_apply,
  output logic         cfg_pending,
  output logic         cfg_next_chan_enable,
  output logic         cfg_chan_enable,
  output logic         cfg_fft_mode,
  output logic [1:0]   cfg_ncp_mod,
  output logic [127:0] cfg_plc_pattern,
  output logic [7:0]   cfg_plc_threshold,
  output logic         cfg_loop_enable,
  output logic [15:0]  cfg_freq_gain,
  output logic [15:0]  cfg_time_gain,

  output logic         tmap_req,
  output logic         tmap_we,
  output logic [8:0]   tmap_addr,
  output logic [63:0]  tmap_wdata,
  input  logic         tmap_ack,
  input  logic [63:0]  tmap_rdata,

  input  logic [15:0]  stat_ncp_overflow,
  input  logic [15:0]  stat_ncp_blocks,
  input  logic [15:0]  stat_symbols,
  input  logic         stat_plc_lock,
  input  logic [31:0]  stat_nco_freq,
  input  logic [31:0]  stat_rs_step
);

  // handshake between the domains
  logic        request;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        core_acknowledge;
  logic        core_idle;
  logic        core_up;
  logic [31:0] core_read_data;
  logic        core_error;

  apb_slave u_slave (
    .pclk             (pclk),
    .prst_n           (prst_n),
    .test_enable      (test_enable),
    .id               (id),
    .apb_psel_n       (apb_psel_n),
    .apb_penable_n    (apb_penable_n),
    .apb_pwrite_n     (apb_pwrite_n),
    .apb_paddr_n      (apb_paddr_n),
    .apb_pwdata_n     (apb_pwdata_n),
    .apb_pstrb_n      (apb_pstrb_n),
    .apb_pprot_n      (apb_pprot_n),
    .apb_psel_s       (apb_psel_s),
    .apb_penable_s    (apb_penable_s),
    .apb_pwrite_s     (apb_pwrite_s),
    .apb_paddr_s      (apb_paddr_s),
    .apb_pwdata_s     (apb_pwdata_s),
    .apb_pstrb_s      (apb_pstrb_s),
    .apb_pprot_s      (apb_pprot_s),
    .apb_prdata_s     (apb_prdata_s),
    .apb_pready_s     (apb_pready_s),
    .apb_pslverr_s    (apb_pslverr_s),
    .apb_prdata_n     (apb_prdata_n),
    .apb_pready_n     (apb_pready_n),
    .apb_pslverr_n    (apb_pslverr_n),
    .request          (request),
    .request_write    (request_write),
    .request_word     (request_word),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .core_acknowledge (core_acknowledge),
    .core_idle        (core_idle),
    .core_up          (core_up),
    .core_read_data   (core_read_data),
    .core_error       (core_error)
  );

  apb_register_file u_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .request           (request),
    .request_write     (request_write),
    .request_word      (request_word),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .core_acknowledge  (core_acknowledge),
    .core_idle         (core_idle),
    .core_up           (core_up),
    .core_read_data    (core_read_data),
    .core_error        (core_error),
    .symbol_start      (symbol_start),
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
    .stat_plc_lock     (stat_plc_lock),
    .stat_nco_freq     (stat_nco_freq),
    .stat_rs_step      (stat_rs_step)
  );

endmodule
