module farrow
  import lesath_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [7:4]         stage,
  input  logic signed [13:0] newest_i,
  input  logic signed [13:0] newest_q,
  input  logic [15:0]        emit_mu,
  input  logic [15:0]        sixth_mu,
  input  logic               emit_valid,
  input  logic               sixth_valid,
  input  logic               position_valid,
  input  logic [15:0]        mu,
  output logic               out_valid,
  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q
);

  // 43691 read as a signed word is -21845, so mu * 43691 = mu * 2^16 + mu * SIXTH_SIGNED
  localparam logic signed [15:0] SIXTH_SIGNED = FARROW_SIXTH;
  localparam logic [15:0] SIXTH_REST = 16'd21845;

  // one token per output through the cubic, square and linear steps
  logic cubic_product_valid;
  logic cubic_sum_valid;
  logic square_product_valid;
  logic square_sum_valid;
  logic linear_product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cubic_product_valid <= 1'b0;
      cubic_sum_valid <= 1'b0;
      square_product_valid <= 1'b0;
      square_sum_valid <= 1'b0;
      linear_product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      cubic_product_valid <= position_valid;
      cubic_sum_valid <= cubic_product_valid;
      square_product_valid <= cubic_sum_valid;
      square_sum_valid <= square_product_valid;
      linear_product_valid <= square_sum_valid;
      out_valid <= linear_product_valid;
    end
  end

  // Each rail has two multiplier groups, each followed by its adder one cycle later. Counted
  // from the ddc strobe at T, group a takes mu / 6 of both outputs (T + 3, T + 4, rail 0 only)
  // and the cubic step (T + 5, T + 6). Group b takes the constant product of the linear
  // coefficient (T + 6), the square step (T + 7, T + 8) and the linear step (T + 9, T + 10).
  // Neither group spans 5 cycles, so a sample 5 or more cycles later never meets them.
  logic tap_clk;
  logic difference_clk;
  logic linear_clk;
  logic sixth_clk;
  logic a_part_clk;
  logic b_part_clk;
  logic cubic_product_clk;
  logic cubic_sum_clk;
  logic square_product_clk;
  logic square_sum_clk;
  logic out_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[4]),
    .test_enable (test_enable),
    .gclk        (tap_clk)
  );

  clock_gate u_difference_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[5]),
    .test_enable (test_enable),
    .gclk        (difference_clk)
  );

  clock_gate u_linear_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[7]),
    .test_enable (test_enable),
    .gclk        (linear_clk)
  );

  clock_gate u_sixth_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sixth_valid),
    .test_enable (test_enable),
    .gclk        (sixth_clk)
  );

  clock_gate u_a_part_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (emit_valid | position_valid),
    .test_enable (test_enable),
    .gclk        (a_part_clk)
  );

  clock_gate u_b_part_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[6] | cubic_sum_valid | square_sum_valid),
    .test_enable (test_enable),
    .gclk        (b_part_clk)
  );

  clock_gate u_cubic_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (position_valid),
    .test_enable (test_enable),
    .gclk        (cubic_product_clk)
  );

  clock_gate u_cubic_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cubic_product_valid),
    .test_enable (test_enable),
    .gclk        (cubic_sum_clk)
  );

  clock_gate u_square_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cubic_sum_valid),
    .test_enable (test_enable),
    .gclk        (square_product_clk)
  );

  clock_gate u_square_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (square_product_valid),
    .test_enable (test_enable),
    .gclk        (square_sum_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (linear_product_valid),
    .test_enable (test_enable),
    .gclk        (out_clk)
  );

  // mu travels with its token
  logic [15:0] cubic_product_mu;
  logic [15:0] cubic_sum_mu;
  logic [15:0] square_product_mu;
  logic [15:0] square_sum_mu;

  always_ff @(posedge cubic_product_clk) begin
    cubic_product_mu <= mu;
  end

  always_ff @(posedge cubic_sum_clk) begin
    cubic_sum_mu <= cubic_product_mu;
  end

  always_ff @(posedge square_product_clk) begin
    square_product_mu <= cubic_sum_mu;
  end

  always_ff @(posedge square_sum_clk) begin
    square_sum_mu <= square_product_mu;
  end

  // mu / 6 from rail 0's group a
  logic signed [32:0] a_sum [2];
  logic [15:0]        mu_sixth;

  always_ff @(posedge sixth_clk) begin
    mu_sixth <= a_sum[0][31:16];
  end

  logic signed [13:0] newest [2];
  logic signed [13:0] result [2];

  assign newest[0] = newest_i;
  assign newest[1] = newest_q;
  assign out_i = result[0];
  assign out_q = result[1];

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail

    // delay line and basis filters, loaded once per input sample
    logic signed [13:0] second;
    logic signed [13:0] first;
    logic signed [13:0] earlier;
    logic signed [17:0] cubic_sum;
    logic signed [15:0] cubic;
    logic signed [15:0] square;
    logic signed [14:0] slope;
    logic signed [13:0] centre;

    assign cubic_sum = 18'sd3 * (18'(first) - 18'(second)) + 18'(newest[rail]) - 18'(earlier) + 18'sd1;

    always_ff @(posedge tap_clk) begin
      second <= newest[rail];
      first <= second;
      earlier <= first;
      cubic <= cubic_sum[16:1];
      square <= 16'(earlier) + 16'(second) - (16'(first) <<< 1);
      slope <= 15'(second) - 15'(earlier);
      centre <= first;
    end

    // the linear coefficient is (slope - cubic) * 2^16 + cubic * 21845, which is slope * 2^16 - cubic * 43691
    logic signed [16:0] difference;

    always_ff @(posedge difference_clk) begin
      difference <= 17'(slope) - 17'(cubic);
    end

    // group a, mu / 6 in rail 0 and cubic * mu / 6
    logic signed [15:0] a_multiplicand;
    logic [15:0]        a_multiplier;
    logic signed [19:0] a_quarter [4];
    logic signed [19:0] a_part [4];

    always_comb begin
      a_multiplicand = cubic;
      a_multiplier = mu_sixth;
      if (rail == 0 && emit_valid) begin
        a_multiplicand = SIXTH_SIGNED;
        a_multiplier = emit_mu;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_a
      corrector_multiplier u_multiplier (
        .multiplicand (a_multiplicand),
        .multiplier   (a_multiplier[4*k +: 4]),
        .product      (a_quarter[k])
      );
    end

    always_ff @(posedge a_part_clk) begin
      a_part <= a_quarter;
    end

    // mu * 2^16 - mu * 21845, and inner = square + cubic * mu / 6
    logic signed [32:0] a_addend;
    logic signed [32:0] a_round;
    logic signed [15:0] inner;

    always_comb begin
      a_addend = 33'(square) <<< 16;
      a_round = 33'sd65536;
      if (rail == 0 && sixth_valid) begin
        a_addend = 33'({1'b0, sixth_mu}) <<< 16;
        a_round = 33'sd32768;
      end
    end

    assign a_sum[rail] = a_addend + combine(a_part) + a_round;

    always_ff @(posedge cubic_sum_clk) begin
      inner <= a_sum[rail][32:17];
    end

    // group b, cubic * 21845, inner * mu and middle * mu
    logic signed [15:0] b_multiplicand;
    logic [15:0]        b_multiplier;
    logic signed [19:0] b_quarter [4];
    logic signed [19:0] b_part [4];
    logic signed [15:0] middle;

    always_comb begin
      b_multiplicand = middle;
      b_multiplier = square_sum_mu;
      if (stage[6]) begin
        b_multiplicand = cubic;
        b_multiplier = SIXTH_REST;
      end else if (cubic_sum_valid) begin
        b_multiplicand = inner;
        b_multiplier = cubic_sum_mu;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_b
      corrector_multiplier u_multiplier (
        .multiplicand (b_multiplicand),
        .multiplier   (b_multiplier[4*k +: 4]),
        .product      (b_quarter[k])
      );
    end

    always_ff @(posedge b_part_clk) begin
      b_part <= b_quarter;
    end

    // linear coefficient, middle = linear + inner * mu, then centre tap + middle * mu
    logic signed [32:0] b_addend;
    logic signed [32:0] b_round;
    logic signed [32:0] b_sum;
    logic signed [18:0] linear;
    logic signed [13:0] base;

    always_comb begin
      b_addend = 33'(base) <<< 16;
      b_round = 33'sd32768;
      if (stage[7]) begin
        b_addend = 33'(difference) <<< 16;
        b_round = 33'sd8192;
      end else if (square_product_valid) begin
        b_addend = 33'(linear) <<< 13;
      end
    end

    assign b_sum = b_addend + combine(b_part) + b_round;

    always_ff @(posedge linear_clk) begin
      linear <= b_sum[32:14];
      base <= centre;
    end

    always_ff @(posedge square_sum_clk) begin
      middle <= b_sum[31:16];
    end

    always_ff @(posedge out_clk) begin
      result[rail] <= saturate(b_sum[32:16]);
    end

  end

  function automatic logic signed [32:0] combine(input logic signed [19:0] part [4]);
    return (33'(part[3]) <<< 12) + (33'(part[2]) <<< 8) + (33'(part[1]) <<< 4) + 33'(part[0]);
  endfunction

  function automatic logic signed [13:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end
    if (value < -17'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
