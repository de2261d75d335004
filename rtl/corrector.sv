module corrector
  import lesath_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ddc_valid,
  input  logic [11:0] ddc_i,
  input  logic [11:0] ddc_q,
  input  logic        loop_update,
  input  logic [31:0] loop_nco_freq,
  input  logic [31:0] loop_rs_step,
  output logic        fft_valid,
  output logic [13:0] fft_i,
  output logic [13:0] fft_q
);

  // ddc capture
  logic               sample_valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= ddc_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i <= ddc_i;
    sample_q <= ddc_q;
  end

  // slot sequence of each accepted sample
  logic [7:1] stage;
  logic [1:0] filled;
  logic [4:2] active;

  assign stage[1] = sample_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[7:2] <= '0;
      active <= '0;
      filled <= '0;
    end else begin
      stage[7:2] <= stage[6:1];
      active <= {active[3:2], stage[1] & (filled == 2'd3)};
      if (stage[1] && filled != 2'd3) begin
        filled <= filled + 2'd1;
      end
    end
  end

  // loop pair
  logic [31:0] loop_freq;
  logic [31:0] loop_step;
  logic [31:0] clamped_step;
  logic [31:0] slot_step;
  logic        loop_clk;
  logic        slot_clk;

  always_comb begin
    clamped_step = loop_rs_step;
    if (loop_rs_step < RESAMPLE_STEP_MIN) begin
      clamped_step = RESAMPLE_STEP_MIN;
    end
    if (loop_rs_step > RESAMPLE_STEP_MAX) begin
      clamped_step = RESAMPLE_STEP_MAX;
    end
  end

  clock_gate u_loop_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (loop_update),
    .test_enable (test_enable),
    .gclk        (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      loop_freq <= '0;
      loop_step <= RESAMPLE_ONE;
    end else begin
      loop_freq <= loop_nco_freq;
      loop_step <= clamped_step;
    end
  end

  // the nco takes loop_freq in a single cycle, so only the step is copied for the slot
  clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage[1]),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot_step <= RESAMPLE_ONE;
    end else begin
      slot_step <= loop_step;
    end
  end

  // nco and rotator
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic signed [13:0] rotated_i;
  logic signed [13:0] rotated_q;

  nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (stage[1]),
    .frequency   (loop_freq),
    .stage       (stage[5:2]),
    .sine        (sine),
    .cosine      (cosine)
  );

  rotator u_rotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .stage       (stage[3:1]),
    .in_i        (sample_i),
    .in_q        (sample_q),
    .sine        (sine),
    .cosine      (cosine),
    .out_i       (rotated_i),
    .out_q       (rotated_q)
  );

  // resampler
  logic [15:0]        emit_mu;
  logic [15:0]        sixth_mu;
  logic               emit_valid;
  logic               sixth_valid;
  logic               position_valid;
  logic [15:0]        mu;
  logic               interpolated_valid;
  logic signed [13:0] interpolated_i;
  logic signed [13:0] interpolated_q;

  farrow_control u_farrow_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .active         (active[4:2]),
    .step           (slot_step),
    .emit_mu        (emit_mu),
    .sixth_mu       (sixth_mu),
    .emit_valid     (emit_valid),
    .sixth_valid    (sixth_valid),
    .position_valid (position_valid),
    .mu             (mu)
  );

  farrow u_farrow (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .stage          (stage[7:4]),
    .newest_i       (rotated_i),
    .newest_q       (rotated_q),
    .emit_mu        (emit_mu),
    .sixth_mu       (sixth_mu),
    .emit_valid     (emit_valid),
    .sixth_valid    (sixth_valid),
    .position_valid (position_valid),
    .mu             (mu),
    .out_valid      (interpolated_valid),
    .out_i          (interpolated_i),
    .out_q          (interpolated_q)
  );

  // transport to the east edge and fft output
  logic        transport_valid;
  logic [13:0] transport_i;
  logic [13:0] transport_q;
  logic        output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      fft_valid <= 1'b0;
    end else begin
      transport_valid <= interpolated_valid;
      fft_valid <= transport_valid;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (interpolated_valid | transport_valid),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      transport_i <= '0;
      transport_q <= '0;
    end else begin
      transport_i <= interpolated_i;
      transport_q <= interpolated_q;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      fft_i <= '0;
      fft_q <= '0;
    end else begin
      fft_i <= transport_i;
      fft_q <= transport_q;
    end
  end

endmodule
