module classifier
  import lesath_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cell_valid,
  input  logic        cell_symbol_start,
  input  logic [12:0] cell_index,
  input  logic [15:0] cell_i,
  input  logic [15:0] cell_q,
  input  logic [15:0] cell_coef_i,
  input  logic [15:0] cell_coef_q,

  input  logic        cfg_pending,
  input  logic        cfg_next_chan_enable,
  input  logic        cfg_chan_enable,

  input  logic        tmap_req,
  input  logic        tmap_we,
  input  logic [8:0]  tmap_addr,
  input  logic [63:0] tmap_wdata,
  output logic        tmap_ack,
  output logic [63:0] tmap_rdata,

  output logic        cell_start,
  output logic        cls_valid,
  output logic        cls_symbol_start,
  output logic [12:0] cls_index,
  output logic [3:0]  cls_type,
  output logic [15:0] cls_i,
  output logic [15:0] cls_q,
  output logic [15:0] cls_eq_i,
  output logic [15:0] cls_eq_q
);

  // port capture
  logic        valid_1;
  logic        start_1;
  logic        capture_clk;
  logic [12:0] index_1;
  logic [15:0] i_1;
  logic [15:0] q_1;
  logic [15:0] coef_i_1;
  logic [15:0] coef_q_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      start_1 <= 1'b0;
    end else begin
      valid_1 <= cell_valid;
      start_1 <= cell_symbol_start;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cell_valid),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  // cells come at least 5 cycles apart, so later stages read these in place
  always_ff @(posedge capture_clk) begin
    index_1 <= cell_index;
    i_1 <= cell_i;
    q_1 <= cell_q;
  end

  // the coefficients swap places in the cycle after capture, so that the
  // equalizer's second pass multiplies by them without a select ahead of
  // its multipliers
  logic coef_clk;

  clock_gate u_coef_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cell_valid | valid_1),
    .test_enable (test_enable),
    .gclk        (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_i_1 <= valid_1 ? coef_q_1 : cell_coef_i;
    coef_q_1 <= valid_1 ? coef_i_1 : cell_coef_q;
  end

  assign cell_start = valid_1 & start_1;

  // enable judged one stage after capture
  // the lookup flag is registered from the enable that the register file
  // holds in the next cycle, so the far register file's output does not
  // lead the equalizer's sum. A first cell of a symbol with a commit pending
  // applies the shadow value at this edge.
  logic start_2;
  logic chan_enable_next;
  logic lookup;
  logic accept_3;
  logic start_3;

  assign chan_enable_next = (start_1 & cfg_pending) ? cfg_next_chan_enable : cfg_chan_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_2 <= 1'b0;
      lookup <= 1'b0;
      accept_3 <= 1'b0;
      start_3 <= 1'b0;
    end else begin
      start_2 <= start_1;
      lookup <= valid_1 & chan_enable_next;
      accept_3 <= lookup;
      start_3 <= start_2;
    end
  end

  // type map access, held until a cycle without a lookup
  logic       request_clk;
  logic       request_pending;
  logic       request_we;
  logic [8:0] request_addr;
  logic [63:0] request_wdata;
  logic       access;
  logic       access_read_done;
  logic       access_done;

  clock_gate u_request_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (tmap_req),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_we <= tmap_we;
    request_addr <= tmap_addr;
    request_wdata <= tmap_wdata;
  end

  assign access = request_pending & ~lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      access_done <= 1'b0;
      access_read_done <= 1'b0;
      tmap_ack <= 1'b0;
    end else begin
      request_pending <= tmap_req | (request_pending & lookup);
      access_done <= access;
      access_read_done <= access & ~request_we;
      tmap_ack <= access_done;
    end
  end

  // type map macros, word address bit 8 selects the macro
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [7:0]  bank_addr;
  logic [63:0] bank_rdata [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = (lookup & (index_1[12] == bank[0])) | (access & ~request_we & (request_addr[8] == bank[0]));
      bank_write[bank] = access & request_we & (request_addr[8] == bank[0]);
    end
    bank_addr = lookup ? index_1[11:4] : request_addr[7:0];
  end

  sram_256x64 u_map_low (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (bank_read[0]),
    .write (bank_write[0]),
    .addr  (bank_addr),
    .wdata (request_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_map_high (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (bank_read[1]),
    .write (bank_write[1]),
    .addr  (bank_addr),
    .wdata (request_wdata),
    .rdata (bank_rdata[1])
  );

  // read back
  logic       readback_clk;

  clock_gate u_readback_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (access_read_done),
    .test_enable (test_enable),
    .gclk        (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    tmap_rdata <= bank_rdata[request_addr[8]];
  end

  // equalizer
  logic [15:0] eq_i;
  logic [15:0] eq_q;

  classifier_equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .load        (valid_1),
    .accept      (lookup),
    .cell_i      (i_1),
    .cell_q      (q_1),
    .coef_i      (coef_i_1),
    .coef_q      (coef_q_1),
    .eq_i        (eq_i),
    .eq_q        (eq_q)
  );

  // type select and beat
  logic [63:0] map_word;
  logic [3:0]  cell_type;
  logic        beat_clk;

  assign map_word = bank_rdata[index_1[12]];
  assign cell_type = map_word[4 * index_1[3:0] +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
      cls_symbol_start <= 1'b0;
    end else begin
      cls_valid <= accept_3;
      cls_symbol_start <= accept_3 & start_3;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept_3),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    cls_index <= index_1;
    cls_type <= cell_type;
    cls_i <= i_1;
    cls_q <= q_1;
    cls_eq_i <= eq_i;
    cls_eq_q <= eq_q;
  end

endmodule
