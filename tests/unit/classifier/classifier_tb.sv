module classifier_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cell_valid;
  logic        cell_symbol_start;
  logic [12:0] cell_index;
  logic [15:0] cell_i;
  logic [15:0] cell_q;
  logic [15:0] cell_coef_i;
  logic [15:0] cell_coef_q;
  logic        cfg_pending;
  logic        cfg_next_chan_enable;
  logic        cfg_chan_enable;
  logic        tmap_req;
  logic        tmap_we;
  logic [8:0]  tmap_addr;
  logic [63:0] tmap_wdata;
  logic        tmap_ack;
  logic [63:0] tmap_rdata;
  logic        cell_start;
  logic        cls_valid;
  logic        cls_symbol_start;
  logic [12:0] cls_index;
  logic [3:0]  cls_type;
  logic [15:0] cls_i;
  logic [15:0] cls_q;
  logic [15:0] cls_eq_i;
  logic [15:0] cls_eq_q;

  always #1 clk = ~clk;

  classifier dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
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

  string stimulus_name;
  string trace_name;
  int    stimulus;
  int    trace;
  int    cycle;
  int    fields;
  logic  [63:0] field [14];

  // register file stand-in: a pending enable takes effect after the
  // symbol's first cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_chan_enable <= 1'b0;
    end else if (cell_start && cfg_pending) begin
      cfg_chan_enable <= cfg_next_chan_enable;
    end
  end

  // outputs of a cycle are logged at its falling edge, before its inputs change
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no stimulus file");
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "no trace file");
    end
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    cycle = 0;
    forever begin
      @(negedge clk);
      if (cell_start) begin
        $fdisplay(trace, "S %0d", cycle);
      end
      if (cls_valid) begin
        $fdisplay(trace, "B %0d %0d %0d %0d %0d %0d %0d %0d", cycle, cls_symbol_start, cls_index, cls_type,
                  $signed(cls_i), $signed(cls_q), $signed(cls_eq_i), $signed(cls_eq_q));
      end
      if (tmap_ack) begin
        $fdisplay(trace, "A %0d %016h", cycle, tmap_rdata);
      end
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", field[0], field[1], field[2],
                       field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10],
                       field[11], field[12], field[13]);
      if (fields != 14) begin
        break;
      end
      rst_n = field[0][0];
      cell_valid = field[1][0];
      cell_symbol_start = field[2][0];
      cell_index = field[3][12:0];
      cell_i = field[4][15:0];
      cell_q = field[5][15:0];
      cell_coef_i = field[6][15:0];
      cell_coef_q = field[7][15:0];
      cfg_next_chan_enable = field[8][0];
      cfg_pending = field[13][0];
      tmap_req = field[9][0];
      tmap_we = field[10][0];
      tmap_addr = field[11][8:0];
      tmap_wdata = field[12];
      cycle++;
    end
    $fclose(trace);
    $finish;
  end

endmodule
