// Scan shift through all 16 chains, before and after one capture

`timescale 1ns/10fs

module scan_tb;

  `include "scan_chains.svh"

  // DSM_PERIOD, from the configuration's design.json
  `include "clock_periods.svh"

  localparam realtime BB_PERIOD = 2 * DSM_PERIOD;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  // Bits compared at the end of every chain after it has filled
  localparam int COMPARED = 48;
  localparam int ROUNDS = 4;

  logic        clk_bb = 1'b0;
  logic        clk_dsm = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_bb_n = 1'b0;
  logic        rst_dsm_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0]  pulse_a;
  logic [3:0]  pulse_b;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  rueda_dtx dut (
    .clk_bb         (clk_bb),
    .rst_bb_n       (rst_bb_n),
    .dfe_a_valid    (1'b0),
    .dfe_a_data     (32'd0),
    .dfe_b_valid    (1'b0),
    .dfe_b_data     (32'd0),
    .clk_dsm        (clk_dsm),
    .rst_dsm_n      (rst_dsm_n),
    .pulse_a        (pulse_a),
    .pulse_b        (pulse_b),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;

  initial begin
    #(0.3);
    forever #(DSM_PERIOD / 2) clk_dsm = ~clk_dsm;
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // One capture request: scan_en falls a period ahead of the pulse and rises
  // after both pulse pairs
  task automatic capture();
    #(SCAN_PERIOD / 4);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
    #(6 * SCAN_PERIOD);
    scan_en = 1'b1;
  endtask

  int max_length;
  int errors;
  int chain_errors [16];
  logic sent [16][$];

  // One flush: sample scan_out and drive scan_in while scan_clk is low, then
  // pulse. Before pulse t the last flop of a chain of length L holds the bit
  // sent before pulse t - L.
  task automatic flush(input string label);
    int cycles;
    int mismatches [16];
    logic expected;
    cycles = max_length + COMPARED;
    for (int chain = 0; chain < 16; chain++) begin
      sent[chain].delete();
      mismatches[chain] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < 16; chain++) begin
        if (t >= CHAIN_LENGTH[chain] && t < CHAIN_LENGTH[chain] + COMPARED) begin
          expected = sent[chain][t - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("%s: chain %0d gives %b for bit %0d, expected %b", label, chain, scan_out[chain],
                       t - CHAIN_LENGTH[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    for (int chain = 0; chain < 16; chain++) begin
      if (mismatches[chain] != 0) begin
        chain_errors[chain]++;
        errors++;
        $error("%s: chain %0d of %0d flops, %0d of %0d bits wrong", label, chain, CHAIN_LENGTH[chain],
               mismatches[chain], COMPARED);
      end
    end
  endtask

  initial begin
    errors = 0;
    max_length = 0;
    for (int chain = 0; chain < 16; chain++) begin
      chain_errors[chain] = 0;
      if (CHAIN_LENGTH[chain] > max_length)
        max_length = CHAIN_LENGTH[chain];
    end

    // Reset in func mode
    // scan_clk runs as well, because the capture request flop clears only on
    // scan_clk while test_mode is low.
    repeat (4) begin
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end
    rst_bb_n = 1'b1;
    rst_dsm_n = 1'b1;
    rst_ring_n = 1'b1;
    #(10 * RING_PERIOD);

    // shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    flush("shift");

    // A pulse lost after a capture shows as a wrong first bit at the end of
    // the chain, unless the captured value there happens to match it. We
    // capture and flush several times so such a loss cannot hide.
    for (int round = 0; round < ROUNDS; round++) begin
      capture();
      flush($sformatf("shift after capture %0d", round));
    end

    for (int chain = 0; chain < 16; chain++)
      $display("chain %2d: %5d flops, %s, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", chain_errors[chain] == 0 ? "ok" : "FAILED");
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL errors=%0d", errors);
    $finish;
  end

endmodule
