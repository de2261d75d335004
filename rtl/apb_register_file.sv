module apb_register_file
  import lesath_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_word,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         core_acknowledge,
  output logic         core_idle,
  output logic         core_up,
  output logic [31:0]  core_read_data,
  output logic         core_error,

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

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_EXECUTE = 2'd1;
  localparam logic [1:0] STATE_TYPE_MAP = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  // request into clk
  logic request_sync;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // core_up stays low for 64 cycles after reset, more than six pclk periods, so the bridge
  // always sees a core reset and refuses an access made in the first three pclk cycles after it
  logic [5:0] hold_count;
  logic       hold_done;

  assign hold_done = &hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  // a request still high after reset predates it, so it is left to the bridge to withdraw
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (hold_done && !request_sync) begin
      core_up <= 1'b1;
    end
  end

  // access sequence
  logic [1:0] state;
  logic       take;
  logic       type_map_start;
  logic       type_map_done;
  logic       answer;

  assign take = core_up & (state == STATE_IDLE) & request_sync;
  assign type_map_done = (state == STATE_TYPE_MAP) & tmap_ack;
  assign answer = ((state == STATE_EXECUTE) & ~type_map_start) | type_map_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      core_acknowledge <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      core_idle <= core_up & (state == STATE_IDLE) & ~request_sync;
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (type_map_start) begin
            state <= STATE_TYPE_MAP;
          end else begin
            state <= STATE_DONE;
            core_acknowledge <= 1'b1;
          end
        end
        STATE_TYPE_MAP: begin
          if (tmap_ack) begin
            state <= STATE_DONE;
            core_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // captured request words
  logic        words_clk;
  logic        write;
  logic [9:0]  word;
  logic [31:0] data;
  logic [3:0]  strobe;

  clock_gate u_words_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (words_clk)
  );

  always_ff @(posedge words_clk) begin
    write <= request_write;
    word <= request_word;
    data <= request_data;
    strobe <= request_strobe;
  end

  // settings written by software
  logic         shadow_chan_enable;
  logic         shadow_loop_enable;
  logic         shadow_fft_mode;
  logic [1:0]   shadow_ncp_mod;
  logic [7:0]   shadow_plc_threshold;
  logic [31:0]  shadow_loop_gain;
  logic [127:0] shadow_plc_pattern;
  logic [8:0]   type_map_address;
  logic [31:0]  type_map_low;
  logic [31:0]  type_map_high;
  logic         pending;
  logic         core_reset_seen;

  // address decode
  logic [11:0] address;
  logic        hit_id;
  logic        hit_control;
  logic        hit_commit;
  logic        hit_mode;
  logic        hit_threshold;
  logic        hit_loop_gain;
  logic [3:0]  hit_pattern;
  logic        hit_status;
  logic        hit_ncp_count;
  logic        hit_symbols;
  logic        hit_nco_freq;
  logic        hit_rs_step;
  logic        hit_type_map_address;
  logic        hit_type_map_low;
  logic        hit_type_map_high;
  logic        hit_type_map_control;
  logic        mapped;

  assign address = {word, 2'b00};
  assign hit_id = address == REG_ID;
  assign hit_control = address == REG_CONTROL;
  assign hit_commit = address == REG_COMMIT;
  assign hit_mode = address == REG_MODE;
  assign hit_threshold = address == REG_PLC_THRESHOLD;
  assign hit_loop_gain = address == REG_LOOP_GAIN;
  assign hit_pattern[0] = address == REG_PLC_PATTERN0;
  assign hit_pattern[1] = address == REG_PLC_PATTERN1;
  assign hit_pattern[2] = address == REG_PLC_PATTERN2;
  assign hit_pattern[3] = address == REG_PLC_PATTERN3;
  assign hit_status = address == REG_STATUS;
  assign hit_ncp_count = address == REG_NCP_COUNT;
  assign hit_symbols = address == REG_SYMBOLS;
  assign hit_nco_freq = address == REG_NCO_FREQ;
  assign hit_rs_step = address == REG_RS_STEP;
  assign hit_type_map_address = address == REG_TMAP_ADDR;
  assign hit_type_map_low = address == REG_TMAP_DATA_LOW;
  assign hit_type_map_high = address == REG_TMAP_DATA_HIGH;
  assign hit_type_map_control = address == REG_TMAP_CONTROL;

  assign mapped = hit_id | hit_control | hit_commit | hit_mode | hit_threshold | hit_loop_gain
                | (|hit_pattern) | hit_status | hit_ncp_count | hit_symbols | hit_nco_freq
                | hit_rs_step | hit_type_map_address | hit_type_map_low | hit_type_map_high
                | hit_type_map_control;

  // type map operations
  logic write_operation;
  logic read_operation;
  logic type_map_allowed;
  logic type_map_refused;

  assign write_operation = write & hit_type_map_control & strobe[0] & data[0];
  assign read_operation = write & hit_type_map_control & strobe[0] & data[1];

  // the classifier must never serve a lookup and an access together
  assign type_map_allowed = ~cfg_chan_enable & ~(pending & shadow_chan_enable);

  assign type_map_start = (state == STATE_EXECUTE) & (write_operation ^ read_operation)
                        & type_map_allowed;
  assign type_map_refused = (write_operation & read_operation)
                          | ((write_operation | read_operation) & ~type_map_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tmap_req <= 1'b0;
      tmap_we <= 1'b0;
    end else begin
      tmap_req <= type_map_start;
      if (type_map_start) begin
        tmap_we <= write_operation;
      end
    end
  end

  assign tmap_addr = type_map_address;
  assign tmap_wdata = {type_map_high, type_map_low};

  // read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = {DEVICE_CODE, DEVICE_VERSION, 8'(CNU_COUNT)};
    end
    if (hit_control) begin
      read_value[1:0] = {shadow_loop_enable, shadow_chan_enable};
    end
    if (hit_commit) begin
      read_value[0] = pending;
    end
    if (hit_mode) begin
      read_value[5:4] = shadow_ncp_mod;
      read_value[0] = shadow_fft_mode;
    end
    if (hit_threshold) begin
      read_value[7:0] = shadow_plc_threshold;
    end
    if (hit_loop_gain) begin
      read_value = shadow_loop_gain;
    end
    for (int i = 0; i < 4; i++) begin
      if (hit_pattern[i]) begin
        read_value = shadow_plc_pattern[32*i +: 32];
      end
    end
    if (hit_status) begin
      read_value[8] = core_reset_seen;
      read_value[3:0] = {stat_plc_lock, pending, cfg_loop_enable, cfg_chan_enable};
    end
    if (hit_ncp_count) begin
      read_value = {stat_ncp_overflow, stat_ncp_blocks};
    end
    if (hit_symbols) begin
      read_value[15:0] = stat_symbols;
    end
    if (hit_nco_freq) begin
      read_value = stat_nco_freq;
    end
    if (hit_rs_step) begin
      read_value = stat_rs_step;
    end
    if (hit_type_map_address) begin
      read_value[8:0] = type_map_address;
    end
    if (hit_type_map_low) begin
      read_value = type_map_low;
    end
    if (hit_type_map_high) begin
      read_value = type_map_high;
    end
  end

  // response words
  logic response_clk;
  logic refused;

  assign refused = ~mapped | type_map_refused;

  clock_gate u_response_gate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (answer),
    .test_enable (test_enable),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (type_map_done || write || refused) begin
      core_read_data <= '0;
    end else begin
      core_read_data <= read_value;
    end
    core_error <= ~type_map_done & refused;
  end

  // register writes
  logic file_clk;
  logic file_write;

  assign file_write = (state == STATE_EXECUTE) & write;

  clock_gate u_file_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (file_write | type_map_done),
    .test_enable (test_enable),
    .gclk        (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (!rst_n) begin
      shadow_chan_enable <= 1'b0;
      shadow_loop_enable <= 1'b0;
      shadow_fft_mode <= 1'b0;
      shadow_ncp_mod <= '0;
      shadow_plc_threshold <= '0;
      shadow_loop_gain <= '0;
      shadow_plc_pattern <= '0;
      type_map_address <= '0;
      type_map_low <= '0;
      type_map_high <= '0;
    end else if (type_map_done) begin
      type_map_address <= type_map_address + 9'd1;
      if (!tmap_we) begin
        type_map_low <= tmap_rdata[31:0];
        type_map_high <= tmap_rdata[63:32];
      end
    end else if (file_write) begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          if (hit_loop_gain) begin
            shadow_loop_gain[8*i +: 8] <= data[8*i +: 8];
          end
          for (int n = 0; n < 4; n++) begin
            if (hit_pattern[n]) begin
              shadow_plc_pattern[32*n + 8*i +: 8] <= data[8*i +: 8];
            end
          end
          if (hit_type_map_low) begin
            type_map_low[8*i +: 8] <= data[8*i +: 8];
          end
          if (hit_type_map_high) begin
            type_map_high[8*i +: 8] <= data[8*i +: 8];
          end
        end
      end
      if (strobe[0]) begin
        if (hit_control) begin
          {shadow_loop_enable, shadow_chan_enable} <= data[1:0];
        end
        if (hit_mode) begin
          shadow_ncp_mod <= data[5:4];
          shadow_fft_mode <= data[0];
        end
        if (hit_threshold) begin
          shadow_plc_threshold <= data[7:0];
        end
        if (hit_type_map_address) begin
          type_map_address[7:0] <= data[7:0];
        end
      end
      if (strobe[1] && hit_type_map_address) begin
        type_map_address[8] <= data[8];
      end
    end
  end


  // commit and status flags
  logic commit;
  logic apply;
  logic clear_reset_seen;

  assign commit = file_write & hit_commit & strobe[0] & data[0];
  assign clear_reset_seen = file_write & hit_status & strobe[1] & data[8];
  assign apply = symbol_start & pending;
  assign cfg_pending = pending;
  assign cfg_next_chan_enable = shadow_chan_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      cfg_apply <= 1'b0;
      core_reset_seen <= 1'b1;
    end else begin
      pending <= (pending & ~apply) | commit;
      cfg_apply <= apply;
      if (clear_reset_seen) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

  // active settings
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (apply),
    .test_enable (test_enable),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      cfg_chan_enable <= 1'b0;
      cfg_loop_enable <= 1'b0;
      cfg_fft_mode <= 1'b0;
      cfg_ncp_mod <= '0;
      cfg_plc_threshold <= '0;
      cfg_freq_gain <= '0;
      cfg_time_gain <= '0;
      cfg_plc_pattern <= '0;
    end else begin
      cfg_chan_enable <= shadow_chan_enable;
      cfg_loop_enable <= shadow_loop_enable;
      cfg_fft_mode <= shadow_fft_mode;
      cfg_ncp_mod <= shadow_ncp_mod;
      cfg_plc_threshold <= shadow_plc_threshold;
      cfg_freq_gain <= shadow_loop_gain[15:0];
      cfg_time_gain <= shadow_loop_gain[31:16];
      cfg_plc_pattern <= shadow_plc_pattern;
    end
  end

endmodule
