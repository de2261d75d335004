module nco
  import lesath_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               advance,
  input  logic [31:0]        frequency,
  input  logic [4:1]         stage,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  logic phase_clk;
  logic lookup_clk;
  logic product_clk;
  logic hold_clk;
  logic quadrant_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (phase_clk)
  );

  clock_gate u_lookup_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[1]),
    .test_enable (test_enable),
    .gclk        (lookup_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[2] | stage[3]),
    .test_enable (test_enable),
    .gclk        (product_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[3]),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  clock_gate u_quadrant_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[4]),
    .test_enable (test_enable),
    .gclk        (quadrant_clk)
  );

  // phase of the next sample
  logic [31:0] phase;

  logic [31:0] next_phase;

  corrector_adder u_phase_adder (
    .left  (phase),
    .right (frequency),
    .sum   (next_phase)
  );

  always_ff @(posedge phase_clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= next_phase;
    end
  end

  // table lookup and offset from the interval centre
  logic [14:0]        sine_entry;
  logic [14:0]        cosine_entry;
  logic signed [13:0] offset;
  logic signed [29:0] offset_scaled;
  logic signed [13:0] delta;

  nco_table u_sine_table (
    .index (phase[29:22]),
    .value (sine_entry)
  );

  nco_table u_cosine_table (
    .index (~phase[29:22]),
    .value (cosine_entry)
  );

  assign offset = signed'({~phase[21], phase[20:8]});
  assign offset_scaled = 30'(offset) * 30'(NCO_RADIANS) + 30'sd16384;
  assign delta = offset_scaled[28:15];

  logic [14:0]        lookup_sine;
  logic [14:0]        lookup_cosine;
  logic signed [13:0] lookup_delta;
  logic [1:0]         lookup_quadrant;

  always_ff @(posedge lookup_clk) begin
    lookup_sine <= sine_entry;
    lookup_cosine <= cosine_entry;
    lookup_delta <= delta;
    lookup_quadrant <= phase[31:30];
  end

  // One set of correction products serves both outputs, the sine output's value in the first
  // cycle and the cosine output's in the next. The quadrant picks the table value, and its sign
  // is taken into the multiplicand and the addend, so the sum comes out already negated.
  logic               cosine_term;
  logic               negate;
  logic               flip;
  logic [14:0]        table_value;
  logic [14:0]        table_base;
  logic signed [13:0] factor;
  logic signed [16:0] addend;

  always_comb begin
    if (stage[3]) begin
      cosine_term = ~lookup_quadrant[0];
      negate = lookup_quadrant[1] ^ lookup_quadrant[0];
      flip = ~lookup_quadrant[1];
    end else begin
      cosine_term = lookup_quadrant[0];
      negate = lookup_quadrant[1];
      flip = lookup_quadrant[1] ^ lookup_quadrant[0];
    end
    table_value = cosine_term ? lookup_sine : lookup_cosine;
    table_base = cosine_term ? lookup_cosine : lookup_sine;
    factor = flip ? -lookup_delta : lookup_delta;
    addend = negate ? -17'(table_base) : 17'(table_base);
  end

  logic signed [17:0] quarter [4];

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    corrector_multiplier #(.WIDTH(14)) u_multiplier (
      .multiplicand (factor),
      .multiplier   (4'({1'b0, table_value} >> (4 * k))),
      .product      (quarter[k])
    );
  end

  logic signed [17:0] part [4];
  logic signed [16:0] product_addend;
  logic               product_negate;

  always_ff @(posedge product_clk) begin
    part <= quarter;
    product_addend <= addend;
    product_negate <= negate;
  end

  // a negated value is rounded as -floor(x) = floor(2^21 - 1 - x), so its constant is one less
  logic signed [37:0] value_sum;
  logic signed [15:0] hold;

  assign value_sum = (38'(product_addend) <<< 21) + combine(part) + (product_negate ? 38'sd1048575 : 38'sd1048576);

  always_ff @(posedge hold_clk) begin
    hold <= value_sum[36:21];
  end

  always_ff @(posedge quadrant_clk) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= NCO_COSINE_ZERO;
    end else begin
      sine <= hold;
      cosine <= value_sum[36:21];
    end
  end

  function automatic logic signed [37:0] combine(input logic signed [17:0] part [4]);
    return (38'(part[3]) <<< 12) + (38'(part[2]) <<< 8) + (38'(part[1]) <<< 4) + 38'(part[0]);
  endfunction

endmodule
