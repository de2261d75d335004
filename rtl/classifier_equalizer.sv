module classifier_equalizer
  import lesath_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               load,
  input  logic               accept,
  input  logic signed [15:0] cell_i,
  input  logic signed [15:0] cell_q,
  input  logic signed [15:0] coef_i,
  input  logic signed [15:0] coef_q,
  output logic signed [15:0] eq_i,
  output logic signed [15:0] eq_q
);

  // four multipliers serve two passes, ac and bd in the load cycle and ad and bc in the accept
  // cycle, because the captured cell holds for five cycles and the classifier swaps the two
  // coefficients in place after the load cycle
  // byte halves of the coefficient, the low byte unsigned
  logic signed [7:0] i_coef_high;
  logic signed [7:0] q_coef_high;
  logic signed [8:0] i_coef_low;
  logic signed [8:0] q_coef_low;

  assign i_coef_high = coef_i[15:8];
  assign q_coef_high = coef_q[15:8];
  assign i_coef_low = {1'b0, coef_i[7:0]};
  assign q_coef_low = {1'b0, coef_q[7:0]};

  // partial products
  logic signed [23:0] i_high_next;
  logic signed [23:0] i_low_next;
  logic signed [23:0] q_high_next;
  logic signed [23:0] q_low_next;

  assign i_high_next = cell_i * i_coef_high;
  assign i_low_next = cell_i * i_coef_low;
  assign q_high_next = cell_q * q_coef_high;
  assign q_low_next = cell_q * q_coef_low;

  logic              partial_clk;
  logic signed [23:0] i_high;
  logic signed [23:0] i_low;
  logic signed [23:0] q_high;
  logic signed [23:0] q_low;

  clock_gate u_partial_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load | accept),
    .test_enable (test_enable),
    .gclk        (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    i_high <= i_high_next;
    i_low <= i_low_next;
    q_high <= q_high_next;
    q_low <= q_low_next;
  end

  // one sum serves both passes, ac - bd in the accept cycle and ad + bc in the cycle after.
  // the q parts are negated as inverted parts plus a constant, so all five operands meet in one
  // carry-save tree ahead of a single carry chain
  localparam logic signed [32:0] HALF = 33'sd1 <<< (CLS_EQ_SHIFT - 1);
  localparam logic signed [32:0] NEGATE = 33'sd257;

  logic signed [32:0] negate_mask;
  logic signed [32:0] sum;

  assign negate_mask = {33{accept}};
  assign sum = {i_high[23], i_high, 8'd0} + {{9{i_low[23]}}, i_low}
             + {({q_high[23], q_high} ^ negate_mask[24:0]), 8'd0}
             + ({{9{q_low[23]}}, q_low} ^ negate_mask)
             + (accept ? HALF + NEGATE : HALF);

  // shift and saturate
  logic signed [15:0] narrow;

  always_comb begin
    if (sum[32:29] != {4{sum[29]}}) begin
      narrow = sum[32] ? 16'sh8000 : 16'sh7fff;
    end else begin
      narrow = sum[29:14];
    end
  end

  assign eq_q = narrow;

  // real part held from the accept cycle
  logic real_clk;

  clock_gate u_real_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (real_clk)
  );

  always_ff @(posedge real_clk) begin
    eq_i <= narrow;
  end

endmodule
