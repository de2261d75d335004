`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // both clocks shift at 100 MHz, in phase
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE_AHEAD = 1.0;
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  // shift mode
  logic [8:0] scan_si_n = '0;
  logic [8:0] scan_so_s;
  logic       scan_en_n = 1'b1;
  logic       test_mode_n = 1'b1;

  lesath_sync dut (
    .clk               (clk),
    .pclk              (pclk),
    .rst_n             (1'b1),
    .presetn           (1'b1),
    .ddc_valid         (1'b0),
    .ddc_i             (12'd0),
    .ddc_q             (12'd0),
    .fft_valid         (),
    .fft_i             (),
    .fft_q             (),
    .cell_valid        (1'b0),
    .cell_symbol_start (1'b0),
    .cell_index        (13'd0),
    .cell_i            (16'd0),
    .cell_q            (16'd0),
    .cell_coef_i       (16'd0),
    .cell_coef_q       (16'd0),
    .plc_valid         (),
    .plc_frame_start   (),
    .plc_i             (),
    .plc_q             (),
    .plc_lock          (),
    .plc_timestamp     (),
    .ncp_valid         (),
    .ncp_data          (),
    .ncp_parity_ok     (),
    .ncp_block         (),
    .ts_n              (32'd0),
    .ts_s              (),
    .id_n              (3'd0),
    .id_s              (),
    .apb_psel_n        (8'd0),
    .apb_penable_n     (1'b0),
    .apb_pwrite_n      (1'b0),
    .apb_paddr_n       (12'd0),
    .apb_pwdata_n      (32'd0),
    .apb_pstrb_n       (4'd0),
    .apb_pprot_n       (3'd0),
    .apb_psel_s        (),
    .apb_penable_s     (),
    .apb_pwrite_s      (),
    .apb_paddr_s       (),
    .apb_pwdata_s      (),
    .apb_pstrb_s       (),
    .apb_pprot_s       (),
    .apb_prdata_s      (32'd0),
    .apb_pready_s      (1'b1),
    .apb_pslverr_s     (1'b0),
    .apb_prdata_n      (),
    .apb_pready_n      (),
    .apb_pslverr_n     (),
    .scan_si_n         (scan_si_n),
    .scan_so_s         (scan_so_s),
    .scan_en_n         (scan_en_n),
    .scan_en_s         (),
    .test_mode_n       (test_mode_n),
    .test_mode_s       ()
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [31:0] sequence_state [CHAINS];

  int length [CHAINS];
  bit inverting [CHAINS];
  bit match;
  int passed;

  // shift
  // every chain gets its own sequence, so that two chains crossed or shorted
  // cannot pass for each other
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = (32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1))) | 32'd1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_si_n[chain] = sequence_state[chain][0];
        sequence_state[chain] = (sequence_state[chain] >> 1) ^ (sequence_state[chain][0] ? TAPS : 32'd0);
      end
      sent[cycle] = scan_si_n;
      #(HALF_PERIOD - SAMPLE_AHEAD);
      received[cycle] = scan_so_s;
      #(SAMPLE_AHEAD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // the delay and polarity under which the output repeats the input for at
    // least a third of the run, which is the longest chain in the netlist
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 0; delay <= CYCLES - CYCLES / 3 && length[chain] < 0; delay++) begin
        for (int flip = 0; flip < 2 && length[chain] < 0; flip++) begin
          match = 1'b1;
          for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
            match = received[cycle][chain] == (sent[cycle - delay][chain] ^ flip[0]);
          end
          if (match) begin
            length[chain] = delay;
            inverting[chain] = flip[0];
          end
        end
      end

      if (length[chain] < 0) begin
        $display("chain %0d  length none  netlist %0d  inverting -  netlist %0d  FAIL",
                 chain, NETLIST_LENGTH[chain], NETLIST_INVERTING[chain]);
      end else if (length[chain] == NETLIST_LENGTH[chain] && inverting[chain] == NETLIST_INVERTING[chain]) begin
        $display("chain %0d  length %0d  netlist %0d  inverting %0d  netlist %0d  pass",
                 chain, length[chain], NETLIST_LENGTH[chain], inverting[chain], NETLIST_INVERTING[chain]);
        passed++;
      end else begin
        $display("chain %0d  length %0d  netlist %0d  inverting %0d  netlist %0d  FAIL",
                 chain, length[chain], NETLIST_LENGTH[chain], inverting[chain], NETLIST_INVERTING[chain]);
      end
    end

    $display("%0d of %0d chains return the pattern after %0d shift cycles", passed, CHAINS, CYCLES);
    if (passed != CHAINS) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
