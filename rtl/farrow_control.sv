module farrow_control
  import lesath_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [4:2]  active,
  input  logic [31:0] step,
  output logic [15:0] emit_mu,
  output logic [15:0] sixth_mu,
  output logic        emit_valid,
  output logic        sixth_valid,
  output logic        position_valid,
  output logic [15:0] mu
);

  logic accumulator_clk;
  logic emit_clk;
  logic sixth_clk;
  logic position_clk;

  // output times are kept relative to the earlier tap of the current interval
  logic [31:0] accumulator;
  logic        in_interval;
  logic        emit;

  assign in_interval = accumulator[31:30] == 2'b00;
  assign emit = (active[2] | active[3]) & in_interval;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (|active),
    .test_enable (test_enable),
    .gclk        (accumulator_clk)
  );

  logic [31:0] increment;
  logic [31:0] next_accumulator;

  assign increment = active[4] ? -RESAMPLE_ONE : step;

  corrector_adder u_accumulator_adder (
    .left  (accumulator),
    .right (increment),
    .sum   (next_accumulator)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (active[4] || in_interval) begin
      accumulator <= next_accumulator;
    end
  end

  // position rounded to 16 bits
  logic [16:0] rounded;

  assign rounded = {1'b0, accumulator[29:14]} + {16'd0, accumulator[13]};

  clock_gate u_emit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (emit),
    .test_enable (test_enable),
    .gclk        (emit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      sixth_valid <= 1'b0;
      position_valid <= 1'b0;
    end else begin
      emit_valid <= emit;
      sixth_valid <= emit_valid;
      position_valid <= sixth_valid;
    end
  end

  always_ff @(posedge emit_clk) begin
    emit_mu <= rounded[16] ? 16'hFFFF : rounded[15:0];
  end

  // mu / 6 is made in the farrow's cubic step multipliers
  clock_gate u_sixth_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (emit_valid),
    .test_enable (test_enable),
    .gclk        (sixth_clk)
  );

  always_ff @(posedge sixth_clk) begin
    sixth_mu <= emit_mu;
  end

  clock_gate u_position_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sixth_valid),
    .test_enable (test_enable),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    mu <= sixth_mu;
  end

endmodule
