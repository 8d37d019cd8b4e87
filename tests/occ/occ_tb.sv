// Clock controllers of the netlist in func, shift and capture

`timescale 1ns/10fs

`include "occ_probes.svh"

module occ_tb;

  localparam realtime BB_PERIOD = 1.7778;
  localparam realtime DSM_PERIOD = BB_PERIOD / 2;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam int REQUESTS = 8;

  // Request times step through one clk_bb period in uneven steps
  localparam realtime REQUEST_STEP = 0.2777;

  localparam logic [1:0] FOLLOW_NONE = 2'd0;
  localparam logic [1:0] FOLLOW_FUNCTIONAL = 2'd1;
  localparam logic [1:0] FOLLOW_SCAN = 2'd2;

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

  logic [1:0]  follow = FOLLOW_NONE;
  logic        armed = 1'b0;
  logic        capture_window = 1'b0;
  realtime     dsm_phase;
  int          phase_ps;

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

  wire bb_clock = `OCC_BB_CLOCK;
  wire dsm_clock = `OCC_DSM_CLOCK;

  occ_monitor #(.NAME("clk_bb_int"), .PERIOD(BB_PERIOD)) bb_monitor (
    .clock_out        (bb_clock),
    .functional_clock (clk_bb),
    .scan_clock       (scan_clk),
    .follow           (follow),
    .armed            (armed),
    .capture_window   (capture_window)
  );

  occ_monitor #(.NAME("clk_dsm_int"), .PERIOD(DSM_PERIOD)) dsm_monitor (
    .clock_out        (dsm_clock),
    .functional_clock (clk_dsm),
    .scan_clock       (scan_clk),
    .follow           (follow),
    .armed            (armed),
    .capture_window   (capture_window)
  );

  // Functional clocks
  // clk_dsm is locked to clk_bb at 2:1 with the phase given by +dsm_phase_ps.
  initial begin
    if (!$value$plusargs("dsm_phase_ps=%d", phase_ps))
      phase_ps = 0;
    dsm_phase = phase_ps / 1000.0;
  end

  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;

  initial begin
    #(dsm_phase);
    forever #(DSM_PERIOD / 2) clk_dsm = ~clk_dsm;
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // One scan_clk period, pulse in the second half
  task automatic scan_pulse();
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  task automatic shift(input int pulses);
    for (int i = 0; i < pulses; i++) begin
      scan_in = 16'($urandom);
      scan_pulse();
    end
  endtask

  int errors;

  initial begin
    errors = 0;

    // Reset in func mode
    // scan_clk runs as well, because the capture request flop clears only on
    // scan_clk while test_mode is low.
    repeat (4) scan_pulse();
    rst_bb_n = 1'b1;
    rst_dsm_n = 1'b1;
    rst_ring_n = 1'b1;
    #(10 * RING_PERIOD);

    // func: both outputs follow their functional clocks
    armed = 1'b1;
    follow = FOLLOW_FUNCTIONAL;
    #(20 * RING_PERIOD);
    follow = FOLLOW_NONE;
    bb_monitor.check_following("func");
    dsm_monitor.check_following("func");
    #(RING_PERIOD);

    // Into shift, as a tester starts; this switch is not judged
    armed = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift(4);

    // shift: both outputs follow scan_clk
    armed = 1'b1;
    follow = FOLLOW_SCAN;
    shift(4);

    for (int request = 0; request < REQUESTS; request++) begin
      #(SCAN_PERIOD / 4);
      follow = FOLLOW_NONE;
      bb_monitor.check_following($sformatf("shift before capture %0d", request));
      dsm_monitor.check_following($sformatf("shift before capture %0d", request));

      // capture: scan_en falls a period ahead of the request pulse
      scan_en = 1'b0;
      capture_window = 1'b1;
      #(SCAN_PERIOD + request * REQUEST_STEP);
      scan_pulse();
      #(6 * SCAN_PERIOD);
      capture_window = 1'b0;
      bb_monitor.check_capture(request);
      dsm_monitor.check_capture(request);
      if (dsm_monitor.first_rise <= bb_monitor.last_fall) begin
        errors++;
        $error("capture %0d: the clk_dsm pair starts at %0t, before the clk_bb pair ends at %0t", request,
               dsm_monitor.first_rise, bb_monitor.last_fall);
      end

      // Back to shift, checking the first pulse after the capture
      scan_en = 1'b1;
      follow = FOLLOW_SCAN;
      shift(3);
    end
    #(SCAN_PERIOD / 4);
    follow = FOLLOW_NONE;
    bb_monitor.check_following("shift after the last capture");
    dsm_monitor.check_following("shift after the last capture");

    errors += bb_monitor.errors + dsm_monitor.errors;
    $display("clk_bb_int: %0d of %0d captures with two pulses, shortest phase %0.1f ps", bb_monitor.pairs,
             REQUESTS, 1000.0 * bb_monitor.shortest_phase);
    $display("clk_dsm_int: %0d of %0d captures with two pulses, shortest phase %0.1f ps", dsm_monitor.pairs,
             REQUESTS, 1000.0 * dsm_monitor.shortest_phase);
    if (errors == 0 && bb_monitor.pairs == REQUESTS && dsm_monitor.pairs == REQUESTS)
      $display("OCC PASS dsm_phase_ps=%0d", phase_ps);
    else
      $display("OCC FAIL dsm_phase_ps=%0d errors=%0d", phase_ps, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
