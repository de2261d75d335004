module pilot_engine
  import lesath_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              cfg_chan_enable,
  input  logic              cfg_fft_mode,
  input  logic              cls_valid,
  input  logic              cls_symbol_start,
  input  logic [12:0]       cls_index,
  input  logic [3:0]        cls_type,
  input  logic [15:0]       cls_i,
  input  logic [15:0]       cls_q,
  output logic              pil_valid,
  output logic [2:0]        pil_span_valid,
  output logic [2:0][31:0]  pil_common_i,
  output logic [2:0][31:0]  pil_common_q,
  output logic [2:0][31:0]  pil_slope_i,
  output logic [2:0][31:0]  pil_slope_q,
  output logic [2:0][31:0]  pil_weight,
  output logic [2:0][19:0]  pil_weight_sum,
  output logic [2:0][7:0]   pil_count,
  output logic [15:0]       stat_symbols,
  output logic [15:0]       stat_pilot_excess
);

  // cell capture
  logic        in_valid;
  logic        in_start;
  logic        in_pilot;
  logic [12:0] in_index;
  logic [31:0] in_value;
  logic        capture_clk;

  clock_gate u_capture_gate (.clk(clk), .rst_n(rst_n), .enable(cls_valid), .test_enable(test_enable), .gclk(capture_clk));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cls_valid;
    end
  end

  always_ff @(posedge capture_clk) begin
    in_start <= cls_symbol_start;
    in_pilot <= (cls_type == TYPE_CONT_PILOT);
    in_index <= cls_index;
    in_value <= {cls_i, cls_q};
  end

  // symbol control
  logic        open;
  logic [3:0]  slot;
  logic [7:0]  pilot_count;
  logic        mode;
  logic        was_off;
  logic        emit_pending;
  logic        beat_start;
  logic        beat_pilot;
  logic        beat_excess;
  logic        clear;
  logic [7:0]  number;

  assign beat_start = in_valid & in_start;
  assign number = beat_start ? 8'd0 : pilot_count;
  assign beat_pilot = in_valid & in_pilot & (open | beat_start) & ~number[7];
  assign beat_excess = in_valid & in_pilot & (open | beat_start) & number[7];

  // any disabled cycle since the last symbol start, or a new fft mode, empties the store
  assign clear = was_off | (cfg_fft_mode != mode);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      slot <= '0;
      pilot_count <= '0;
      mode <= FFT_4K;
      was_off <= 1'b1;
      emit_pending <= 1'b0;
      stat_pilot_excess <= '0;
    end else begin
      if (beat_start) begin
        open <= 1'b1;
        slot <= slot + 4'd1;
        mode <= cfg_fft_mode;
        was_off <= ~cfg_chan_enable;
        emit_pending <= open & ~was_off;
      end else begin
        was_off <= was_off | ~cfg_chan_enable;
      end

      if (beat_pilot) begin
        pilot_count <= number + 8'd1;
      end else if (beat_start) begin
        pilot_count <= '0;
      end

      if (beat_excess && stat_pilot_excess != 16'hffff) begin
        stat_pilot_excess <= stat_pilot_excess + 16'd1;
      end
    end
  end

  // pilots stored per slot, zero for a slot not written since the last clear
  logic [15:0][7:0] slot_count;
  logic             count_clk;

  clock_gate u_count_gate (.clk(clk), .rst_n(rst_n), .enable(beat_start), .test_enable(test_enable), .gclk(count_clk));

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (clear) begin
      slot_count <= '0;
    end else if (open) begin
      slot_count[slot] <= pilot_count;
    end
  end

  // schedule tokens
  logic [4:1] pilot_token;
  logic       start_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_token <= '0;
      start_token <= 1'b0;
    end else begin
      pilot_token <= {pilot_token[3:1], beat_pilot};
      start_token <= beat_start;
    end
  end

  // history counts of the open symbol
  logic [2:0][7:0] history_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_count <= '0;
    end else if (start_token) begin
      history_count[0] <= slot_count[slot - 4'd1];
      history_count[1] <= slot_count[slot - 4'd4];
      history_count[2] <= slot_count[slot];
    end
  end

  // staging word
  logic [3:0][31:0] staging;
  logic             staging_clk;

  clock_gate u_staging_gate (.clk(clk), .rst_n(rst_n), .enable(beat_pilot), .test_enable(test_enable), .gclk(staging_clk));

  always_ff @(posedge staging_clk) begin
    staging[number[1:0]] <= in_value;
  end

  // pilot number of the pilot in flight
  logic [6:0] current_number;

  always_ff @(posedge clk) begin
    if (beat_pilot) begin
      current_number <= number[6:0];
    end
  end

  // store access: a flush in the cycle after a symbol start, three reads for each pilot, then its word write
  logic             write_full;
  logic             write_flush;
  logic             store_write;
  logic [3:0]       write_slot;
  logic [4:0]       write_word;
  logic [127:0]     write_data;
  logic             store_read;
  logic [3:0]       read_slot;
  logic [8:0]       store_address;
  logic [1:0]       macro_read;
  logic [1:0]       macro_write;
  logic [1:0][127:0] macro_data;
  logic             read_macro;
  logic [127:0]     read_data;

  assign write_full = pilot_token[4] & (current_number[1:0] == 2'd3);
  assign write_flush = beat_start & open & (pilot_count[1:0] != 2'd0);
  assign store_write = write_full | write_flush;
  assign write_slot = slot;
  assign write_word = write_flush ? pilot_count[6:2] : current_number[6:2];
  assign write_data = {write_full ? in_value : staging[3], staging[2], staging[1], staging[0]};

  always_comb begin
    store_read = 1'b1;
    read_slot = slot;
    if (pilot_token[1]) begin
      read_slot = slot - 4'd1;
    end else if (pilot_token[2]) begin
      read_slot = slot - 4'd4;
    end else if (pilot_token[3]) begin
      read_slot = slot;
    end else begin
      store_read = 1'b0;
    end
  end

  assign store_address = store_write ? {write_slot, write_word} : {read_slot, current_number[6:2]};
  assign macro_read[0] = store_read & ~store_address[8];
  assign macro_read[1] = store_read & store_address[8];
  assign macro_write[0] = store_write & ~store_address[8];
  assign macro_write[1] = store_write & store_address[8];

  sram_256x128 u_store_low (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (macro_read[0]),
    .write (macro_write[0]),
    .addr  (store_address[7:0]),
    .wdata (write_data),
    .rdata (macro_data[0])
  );

  sram_256x128 u_store_high (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (macro_read[1]),
    .write (macro_write[1]),
    .addr  (store_address[7:0]),
    .wdata (write_data),
    .rdata (macro_data[1])
  );

  always_ff @(posedge clk) begin
    if (store_read) begin
      read_macro <= store_address[8];
    end
  end

  assign read_data = macro_data[read_macro];

  // pilot weight, the subcarrier index less the fft centre
  logic [12:0]        centre;
  logic signed [12:0] weight;

  assign centre = (mode == FFT_8K) ? 13'd4096 : 13'd2048;
  assign weight = $signed(in_index - centre);

  // issue each product from the read data, and the close marker one cycle after a symbol start
  logic               issue;
  logic [1:0]         issue_span;
  logic [31:0]        issue_word;
  logic               issue_add;
  logic               p1_valid;
  logic [4:0]         p1_tag;
  logic               p1_clk;
  logic signed [15:0] p1_current_i;
  logic signed [15:0] p1_current_q;
  logic signed [15:0] p1_history_i;
  logic signed [15:0] p1_history_q;
  logic signed [12:0] p1_weight;

  always_comb begin
    issue = 1'b1;
    issue_span = 2'd0;
    if (pilot_token[2]) begin
      issue_span = 2'd0;
    end else if (pilot_token[3]) begin
      issue_span = 2'd1;
    end else if (pilot_token[4]) begin
      issue_span = 2'd2;
    end else begin
      issue = 1'b0;
    end
  end

  assign issue_word = read_data[32 * current_number[1:0] +: 32];
  assign issue_add = {1'b0, current_number} < history_count[issue_span];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_tag <= '0;
    end else begin
      p1_valid <= issue | start_token;
      p1_tag <= {start_token & emit_pending, start_token, issue & issue_add, issue_span};
    end
  end

  clock_gate u_issue_gate (.clk(clk), .rst_n(rst_n), .enable(issue), .test_enable(test_enable), .gclk(p1_clk));

  always_ff @(posedge p1_clk) begin
    p1_current_i <= in_value[31:16];
    p1_current_q <= in_value[15:0];
    p1_history_i <= issue_word[31:16];
    p1_history_q <= issue_word[15:0];
    p1_weight <= weight;
  end

  // products
  logic               sum_valid;
  logic [4:0]         sum_tag;
  logic signed [24:0] sum_common_i;
  logic signed [24:0] sum_common_q;
  logic signed [24:0] sum_slope_i;
  logic signed [24:0] sum_slope_q;
  logic signed [12:0] sum_weight;
  logic [24:0]        sum_square;

  pilot_product u_product (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (p1_valid),
    .in_tag        (p1_tag),
    .current_i     (p1_current_i),
    .current_q     (p1_current_q),
    .history_i     (p1_history_i),
    .history_q     (p1_history_q),
    .weight        (p1_weight),
    .out_valid     (sum_valid),
    .out_tag       (sum_tag),
    .common_i      (sum_common_i),
    .common_q      (sum_common_q),
    .slope_i       (sum_slope_i),
    .slope_q       (sum_slope_q),
    .out_weight    (sum_weight),
    .weight_square (sum_square)
  );

  // per-span sums
  logic               marker;
  logic               emit;
  logic [2:0][31:0]   common_i;
  logic [2:0][31:0]   common_q;
  logic [2:0][31:0]   slope_i;
  logic [2:0][31:0]   slope_q;
  logic [2:0][31:0]   weight_square;
  logic [2:0][19:0]   weight_sum;
  logic [2:0][7:0]    count;

  assign marker = sum_valid & sum_tag[3];
  assign emit = sum_valid & sum_tag[4];

  // One set of adders serves the three spans, whose products leave the pipeline in separate
  // cycles. A 32-bit sum adds its low half in the product's cycle and its high half, with the
  // carry, in the next one, alongside the next span's low half. A close comes at least two cycles
  // after a product, so it finds every high half added.
  logic        clear_sums;
  logic        add_low;
  logic [1:0]  sum_span;
  logic [16:0] low_common_i;
  logic [16:0] low_common_q;
  logic [16:0] low_slope_i;
  logic [16:0] low_slope_q;
  logic [16:0] low_square;
  logic [19:0] next_weight;
  logic [7:0]  next_count;

  assign clear_sums = !rst_n || marker;
  assign add_low = sum_valid & sum_tag[2];
  assign sum_span = sum_tag[1:0];

  assign low_common_i = {1'b0, common_i[sum_span][15:0]} + {1'b0, sum_common_i[15:0]};
  assign low_common_q = {1'b0, common_q[sum_span][15:0]} + {1'b0, sum_common_q[15:0]};
  assign low_slope_i = {1'b0, slope_i[sum_span][15:0]} + {1'b0, sum_slope_i[15:0]};
  assign low_slope_q = {1'b0, slope_q[sum_span][15:0]} + {1'b0, sum_slope_q[15:0]};
  assign low_square = {1'b0, weight_square[sum_span][15:0]} + {1'b0, sum_square[15:0]};
  assign next_weight = weight_sum[sum_span] + 20'(sum_weight);
  assign next_count = count[sum_span] + 8'd1;

  // upper bits of the product and the carries, for the high halves in the next cycle
  logic        add_high;
  logic [1:0]  high_span;
  logic [4:0]  high_carry;
  logic [8:0]  high_common_i;
  logic [8:0]  high_common_q;
  logic [8:0]  high_slope_i;
  logic [8:0]  high_slope_q;
  logic [8:0]  high_square;
  logic        high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_high <= 1'b0;
    end else begin
      add_high <= add_low;
    end
  end

  clock_gate u_high_gate (.clk(clk), .rst_n(rst_n), .enable(add_low), .test_enable(test_enable), .gclk(high_clk));

  always_ff @(posedge high_clk) begin
    high_span <= sum_span;
    high_carry <= {low_square[16], low_slope_q[16], low_slope_i[16], low_common_q[16], low_common_i[16]};
    high_common_i <= sum_common_i[24:16];
    high_common_q <= sum_common_q[24:16];
    high_slope_i <= sum_slope_i[24:16];
    high_slope_q <= sum_slope_q[24:16];
    high_square <= sum_square[24:16];
  end

  logic [15:0] next_high_common_i;
  logic [15:0] next_high_common_q;
  logic [15:0] next_high_slope_i;
  logic [15:0] next_high_slope_q;
  logic [15:0] next_high_square;

  assign next_high_common_i = common_i[high_span][31:16] + {{7{high_common_i[8]}}, high_common_i} + {15'd0, high_carry[0]};
  assign next_high_common_q = common_q[high_span][31:16] + {{7{high_common_q[8]}}, high_common_q} + {15'd0, high_carry[1]};
  assign next_high_slope_i = slope_i[high_span][31:16] + {{7{high_slope_i[8]}}, high_slope_i} + {15'd0, high_carry[2]};
  assign next_high_slope_q = slope_q[high_span][31:16] + {{7{high_slope_q[8]}}, high_slope_q} + {15'd0, high_carry[3]};
  assign next_high_square = weight_square[high_span][31:16] + {7'd0, high_square} + {15'd0, high_carry[4]};

  for (genvar s = 0; s < 3; s++) begin : g_sum
    logic        add;
    logic        add_upper;
    logic [15:0] span_common_i_low;
    logic [15:0] span_common_q_low;
    logic [15:0] span_slope_i_low;
    logic [15:0] span_slope_q_low;
    logic [15:0] span_square_low;
    logic [15:0] span_common_i_high;
    logic [15:0] span_common_q_high;
    logic [15:0] span_slope_i_high;
    logic [15:0] span_slope_q_high;
    logic [15:0] span_square_high;
    logic [19:0] span_weight;
    logic [7:0]  span_count;
    logic        low_clk;
    logic        upper_clk;

    assign add = add_low & (sum_span == 2'(s));
    assign add_upper = add_high & (high_span == 2'(s));

    clock_gate u_sum_gate (.clk(clk), .rst_n(rst_n), .enable(add | marker), .test_enable(test_enable), .gclk(low_clk));
    clock_gate u_upper_gate (.clk(clk), .rst_n(rst_n), .enable(add_upper | marker), .test_enable(test_enable), .gclk(upper_clk));

    always_ff @(posedge low_clk) begin
      if (clear_sums) begin
        span_common_i_low <= '0;
        span_common_q_low <= '0;
        span_slope_i_low <= '0;
        span_slope_q_low <= '0;
        span_square_low <= '0;
        span_weight <= '0;
        span_count <= '0;
      end else begin
        span_common_i_low <= low_common_i[15:0];
        span_common_q_low <= low_common_q[15:0];
        span_slope_i_low <= low_slope_i[15:0];
        span_slope_q_low <= low_slope_q[15:0];
        span_square_low <= low_square[15:0];
        span_weight <= next_weight;
        span_count <= next_count;
      end
    end

    always_ff @(posedge upper_clk) begin
      if (clear_sums) begin
        span_common_i_high <= '0;
        span_common_q_high <= '0;
        span_slope_i_high <= '0;
        span_slope_q_high <= '0;
        span_square_high <= '0;
      end else begin
        span_common_i_high <= next_high_common_i;
        span_common_q_high <= next_high_common_q;
        span_slope_i_high <= next_high_slope_i;
        span_slope_q_high <= next_high_slope_q;
        span_square_high <= next_high_square;
      end
    end

    assign common_i[s] = {span_common_i_high, span_common_i_low};
    assign common_q[s] = {span_common_q_high, span_common_q_low};
    assign slope_i[s] = {span_slope_i_high, span_slope_i_low};
    assign slope_q[s] = {span_slope_q_high, span_slope_q_low};
    assign weight_square[s] = {span_square_high, span_square_low};
    assign weight_sum[s] = span_weight;
    assign count[s] = span_count;
  end

  // outputs, held until the next closed symbol
  logic output_clk;

  clock_gate u_output_gate (.clk(clk), .rst_n(rst_n), .enable(emit), .test_enable(test_enable), .gclk(output_clk));

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      pil_span_valid <= '0;
      pil_common_i <= '0;
      pil_common_q <= '0;
      pil_slope_i <= '0;
      pil_slope_q <= '0;
      pil_weight <= '0;
      pil_weight_sum <= '0;
      pil_count <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        pil_span_valid[s] <= (count[s] != 8'd0);
      end
      pil_common_i <= common_i;
      pil_common_q <= common_q;
      pil_slope_i <= slope_i;
      pil_slope_q <= slope_q;
      pil_weight <= weight_square;
      pil_weight_sum <= weight_sum;
      pil_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pil_valid <= 1'b0;
      stat_symbols <= '0;
    end else begin
      pil_valid <= emit;
      if (emit) begin
        stat_symbols <= stat_symbols + 16'd1;
      end
    end
  end

endmodule
