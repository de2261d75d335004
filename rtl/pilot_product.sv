module pilot_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [4:0]         in_tag,
  input  logic signed [15:0] current_i,
  input  logic signed [15:0] current_q,
  input  logic signed [15:0] history_i,
  input  logic signed [15:0] history_q,
  input  logic signed [12:0] weight,
  output logic               out_valid,
  output logic [4:0]         out_tag,
  output logic signed [24:0] common_i,
  output logic signed [24:0] common_q,
  output logic signed [24:0] slope_i,
  output logic signed [24:0] slope_q,
  output logic signed [12:0] out_weight,
  output logic [24:0]        weight_square
);

  // valid and tag chain
  localparam int STAGES = 8;

  logic [STAGES:1]      valid;
  logic [STAGES:1][4:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tag <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], in_valid};
      tag <= {tag[STAGES-1:1], in_tag};
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag = tag[STAGES];

  logic [STAGES:1] stage_clk;
  logic [STAGES:1] stage_enable;

  assign stage_enable = {valid[STAGES-1:1], in_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_gate
    logic gated;

    clock_gate u_gate (.clk(clk), .rst_n(rst_n), .enable(stage_enable[k]), .test_enable(test_enable), .gclk(gated));

    assign stage_clk[k] = gated;
  end

  // The weight is taken once, as a pilot's span 2 product enters, and held through the weighted
  // products of its three spans, because the next pilot's products may enter meanwhile.
  logic [5:0]         span_last;
  logic signed [12:0] pilot_weight;
  logic               pilot_clk;

  assign span_last[0] = in_valid & (in_tag[1:0] == 2'd2);

  for (genvar k = 1; k <= 5; k++) begin : g_last
    assign span_last[k] = valid[k] & (tag[k][1:0] == 2'd2);
  end

  clock_gate u_pilot_gate (.clk(clk), .rst_n(rst_n), .enable(span_last[0]), .test_enable(test_enable), .gclk(pilot_clk));

  always_ff @(posedge pilot_clk) begin
    pilot_weight <= weight;
  end

  // weight square by 4-bit digits, the sign first, with the digit, its product and the running
  // sum in successive stages
  logic               square_clk;
  logic               hold_clk;
  logic signed [4:0]  square_digit;
  logic signed [17:0] square_term;
  logic signed [26:0] square_partial;
  logic signed [26:0] square_sum;

  assign square_sum = (square_partial <<< 4) + 27'(square_term);

  clock_gate u_square_gate (.clk(clk), .rst_n(rst_n), .enable(|span_last[4:0]), .test_enable(test_enable), .gclk(square_clk));

  always_ff @(posedge square_clk) begin
    if (span_last[0]) begin
      square_digit <= {5{weight[12]}};
    end else if (span_last[1]) begin
      square_digit <= {1'b0, pilot_weight[11:8]};
    end else if (span_last[2]) begin
      square_digit <= {1'b0, pilot_weight[7:4]};
    end else begin
      square_digit <= {1'b0, pilot_weight[3:0]};
    end
    square_term <= pilot_weight * square_digit;
    square_partial <= span_last[2] ? 27'(square_term) : square_sum;
  end

  // square and weight for the pilot's three span sums
  clock_gate u_hold_gate (.clk(clk), .rst_n(rst_n), .enable(span_last[5]), .test_enable(test_enable), .gclk(hold_clk));

  always_ff @(posedge hold_clk) begin
    weight_square <= square_sum[24:0];
    out_weight <= pilot_weight;
  end

  // partial products by 4-bit digits of the multiplier, the top digit signed
  logic signed [3:0][20:0] ii_part;
  logic signed [3:0][20:0] qq_part;
  logic signed [3:0][20:0] qi_part;
  logic signed [3:0][20:0] iq_part;

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 4; k++) begin
      ii_part[k] <= current_i * digit(history_i, k);
      qq_part[k] <= current_q * digit(history_q, k);
      qi_part[k] <= current_q * digit(history_i, k);
      iq_part[k] <= current_i * digit(history_q, k);
    end
  end

  // digit pairs, with the rounding half of the 8-bit narrowing added to ii and qi
  logic signed [1:0][25:0] ii_pair;
  logic signed [1:0][25:0] qq_pair;
  logic signed [1:0][25:0] qi_pair;
  logic signed [1:0][25:0] iq_pair;

  always_ff @(posedge stage_clk[2]) begin
    ii_pair[0] <= pair_low(ii_part) + 26'sd128;
    qq_pair[0] <= pair_low(qq_part);
    qi_pair[0] <= pair_low(qi_part) + 26'sd128;
    iq_pair[0] <= pair_low(iq_part);
    ii_pair[1] <= pair_high(ii_part);
    qq_pair[1] <= pair_high(qq_part);
    qi_pair[1] <= pair_high(qi_part);
    iq_pair[1] <= pair_high(iq_part);
  end

  // whole real products
  logic signed [31:0] ii;
  logic signed [31:0] qq;
  logic signed [31:0] qi;
  logic signed [31:0] iq;

  always_ff @(posedge stage_clk[3]) begin
    ii <= join_pair(ii_pair);
    qq <= join_pair(qq_pair);
    qi <= join_pair(qi_pair);
    iq <= join_pair(iq_pair);
  end

  // complex product narrowed by 8 bits, which never saturates because 25 bits hold every sum
  logic signed [32:0] real_sum;
  logic signed [32:0] imag_sum;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;

  assign real_sum = 33'(ii) + 33'(qq);
  assign imag_sum = 33'(qi) - 33'(iq);

  always_ff @(posedge stage_clk[4]) begin
    product_i <= real_sum[32:8];
    product_q <= imag_sum[32:8];
  end

  // weighted partial products by 5-bit digits of the product, the top digit signed
  logic signed [4:0][18:0] weighted_i_part;
  logic signed [4:0][18:0] weighted_q_part;
  logic signed [24:0]      product_i_5;
  logic signed [24:0]      product_q_5;

  always_ff @(posedge stage_clk[5]) begin
    for (int k = 0; k < 4; k++) begin
      weighted_i_part[k] <= pilot_weight * $signed({1'b0, product_i[5 * k +: 5]});
      weighted_q_part[k] <= pilot_weight * $signed({1'b0, product_q[5 * k +: 5]});
    end
    weighted_i_part[4] <= pilot_weight * $signed(product_i[24:20]);
    weighted_q_part[4] <= pilot_weight * $signed(product_q[24:20]);
    product_i_5 <= product_i;
    product_q_5 <= product_q;
  end

  // digit pairs, with the rounding half of the 12-bit narrowing
  logic signed [2:0][24:0] weighted_i_pair;
  logic signed [2:0][24:0] weighted_q_pair;
  logic signed [24:0]      product_i_6;
  logic signed [24:0]      product_q_6;

  always_ff @(posedge stage_clk[6]) begin
    weighted_i_pair <= weighted_pairs(weighted_i_part);
    weighted_q_pair <= weighted_pairs(weighted_q_part);
    product_i_6 <= product_i_5;
    product_q_6 <= product_q_5;
  end

  // lower 20 bits of the weighted product
  logic signed [35:0] weighted_i_low;
  logic signed [35:0] weighted_q_low;
  logic signed [18:0] weighted_i_top;
  logic signed [18:0] weighted_q_top;
  logic signed [24:0] product_i_7;
  logic signed [24:0] product_q_7;

  always_ff @(posedge stage_clk[7]) begin
    weighted_i_low <= 36'($signed(weighted_i_pair[0])) + (36'($signed(weighted_i_pair[1])) <<< 10);
    weighted_q_low <= 36'($signed(weighted_q_pair[0])) + (36'($signed(weighted_q_pair[1])) <<< 10);
    weighted_i_top <= weighted_i_pair[2][18:0];
    weighted_q_top <= weighted_q_pair[2][18:0];
    product_i_7 <= product_i_6;
    product_q_7 <= product_q_6;
  end

  // weighted product, narrowed by 12 bits
  logic signed [38:0] weighted_i;
  logic signed [38:0] weighted_q;

  assign weighted_i = 39'(weighted_i_low) + (39'(weighted_i_top) <<< 20);
  assign weighted_q = 39'(weighted_q_low) + (39'(weighted_q_top) <<< 20);

  always_ff @(posedge stage_clk[8]) begin
    slope_i <= narrow_25($signed(weighted_i[38:12]));
    slope_q <= narrow_25($signed(weighted_q[38:12]));
    common_i <= product_i_7;
    common_q <= product_q_7;
  end

  function automatic logic signed [25:0] pair_low(input logic signed [3:0][20:0] part);
    pair_low = 26'($signed(part[0])) + (26'($signed(part[1])) <<< 4);
  endfunction

  function automatic logic signed [25:0] pair_high(input logic signed [3:0][20:0] part);
    pair_high = 26'($signed(part[2])) + (26'($signed(part[3])) <<< 4);
  endfunction

  function automatic logic signed [31:0] join_pair(input logic signed [1:0][25:0] pair);
    join_pair = 32'($signed(pair[0])) + (32'($signed(pair[1])) <<< 8);
  endfunction

  function automatic logic signed [2:0][24:0] weighted_pairs(input logic signed [4:0][18:0] part);
    weighted_pairs[0] = 25'($signed(part[0])) + (25'($signed(part[1])) <<< 5) + 25'sd2048;
    weighted_pairs[1] = 25'($signed(part[2])) + (25'($signed(part[3])) <<< 5);
    weighted_pairs[2] = 25'($signed(part[4]));
  endfunction

  function automatic logic signed [4:0] digit(input logic [15:0] value, input int k);
    if (k == 3) begin
      digit = $signed({value[15], value[15:12]});
    end else begin
      digit = $signed({1'b0, value[4 * k +: 4]});
    end
  endfunction

  function automatic logic signed [24:0] narrow_25(input logic signed [26:0] value);
    if (value > 27'sd16777215) begin
      narrow_25 = 25'sd16777215;
    end else if (value < -27'sd16777216) begin
      narrow_25 = -25'sd16777216;
    end else begin
      narrow_25 = value[24:0];
    end
  endfunction

endmodule
