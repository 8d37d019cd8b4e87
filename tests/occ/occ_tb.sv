// Clock controllers of the routed netlist in func, shift and capture

`timescale 1ns/10fs

module occ_tb;

  // DSM_PERIOD, from the configuration's design.json
  `include "clock_periods.svh"

  localparam realtime BB_PERIOD = 2 * DSM_PERIOD;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime MAX_LAG = 3.0;
  localparam int REQUESTS = 8;

  // Request times step through one clk_bb period in uneven steps
  // The step is 0.2777 ns at a clk_bb period of 1.7778 ns and keeps that share
  // of the period.
  localparam realtime REQUEST_STEP = BB_PERIOD * 2777 / 17778;

  localparam logic [1:0] FOLLOW_NONE = 2'd0;
  localparam logic [1:0] FOLLOW_FUNCTIONAL = 2'd1;
  localparam logic [1:0] FOLLOW_SCAN = 2'd2;

  localparam logic [2:0] STAGE_FUNC = 3'd0;
  localparam logic [2:0] STAGE_ENTRY = 3'd1;
  localparam logic [2:0] STAGE_SHIFT = 3'd2;
  localparam logic [2:0] STAGE_TO_CAPTURE = 3'd3;
  localparam logic [2:0] STAGE_TO_SHIFT = 3'd4;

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
  logic [2:0]  stage = STAGE_FUNC;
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

  // Probes: each controller's output gate and five register clock pins of its tree
  `include "occ_probes.svh"
  `include "occ_expect.svh"

  // Checks at the end of each window, run in every probe's monitor
  event    window_end;
  event    capture_end;
  event    report_now;
  string   window_name;
  int      request_index;
  int      probe_errors[PROBES];
  int      probe_pairs[PROBES];
  realtime first_rise[PROBES];
  realtime last_fall[PROBES];

  for (genvar i = 0; i < PROBES; i++) begin : g_probe
    occ_monitor #(
      .NAME                (PROBE_NAME[i]),
      .KIND                (PROBE_KIND[i]),
      .CORNER              (CORNER),
      .PERIOD              (PROBE_DSM[i] ? DSM_PERIOD : BB_PERIOD),
      .SCAN_PERIOD         (SCAN_PERIOD),
      .MIN_HIGH            (MIN_HIGH),
      .MIN_LOW             (MIN_LOW),
      .MAX_LAG             (MAX_LAG),
      .FUNCTIONAL_RISE_LAG (FUNCTIONAL_RISE_LAG[i]),
      .FUNCTIONAL_FALL_LAG (FUNCTIONAL_FALL_LAG[i]),
      .SCAN_RISE_LAG       (SCAN_RISE_LAG[i]),
      .SCAN_FALL_LAG       (SCAN_FALL_LAG[i])
    ) monitor (
      .probe            (probe[i]),
      .functional_clock (PROBE_DSM[i] ? clk_dsm : clk_bb),
      .scan_clock       (scan_clk),
      .follow           (follow),
      .armed            (armed),
      .capture_window   (capture_window),
      .stage            (stage)
    );

    always @(window_end)
      monitor.check_following(window_name);

    always @(capture_end) begin
      monitor.check_capture(request_index);
      first_rise[i] = monitor.first_rise;
      last_fall[i] = monitor.last_fall;
    end

    always @(report_now) begin
      monitor.report(REQUESTS);
      probe_errors[i] = monitor.errors;
      probe_pairs[i] = monitor.pairs;
    end
  end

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

  // The last probe edges of a window come up to MAX_LAG after its last source edge
  task automatic end_window(input string window);
    follow = FOLLOW_NONE;
    #(MAX_LAG);
    window_name = window;
    ->window_end;
    #(0.001);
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

    // func: every probe follows its functional clock
    armed = 1'b1;
    stage = STAGE_FUNC;
    follow = FOLLOW_FUNCTIONAL;
    #(20 * RING_PERIOD);
    stage = STAGE_ENTRY;
    end_window("func");

    // func to shift
    // test_mode rises first, while clk_ring is low, so each clock gate closes
    // at its latch, and scan_en follows a scan_clk period later while scan_clk
    // is low. The moment of the switch moves with the clk_dsm phase setting,
    // so the runs enter test mode at different points of the clk_bb cycle.
    @(negedge clk_ring);
    #(1.37 * dsm_phase);
    test_mode = 1'b1;
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    follow = FOLLOW_SCAN;
    shift(2);
    #(SCAN_PERIOD / 4);
    end_window("the first shift pulses");

    // shift: every probe follows scan_clk
    stage = STAGE_SHIFT;
    follow = FOLLOW_SCAN;
    shift(4);

    for (int request = 0; request < REQUESTS; request++) begin
      #(SCAN_PERIOD / 4);
      end_window($sformatf("shift before capture %0d", request));

      // capture: scan_en falls a period ahead of the request pulse
      stage = STAGE_TO_CAPTURE;
      scan_en = 1'b0;
      capture_window = 1'b1;
      #(SCAN_PERIOD + request * REQUEST_STEP);
      scan_pulse();
      #(6 * SCAN_PERIOD);
      capture_window = 1'b0;
      request_index = request;
      ->capture_end;
      #(0.001);
      if (first_rise[DSM_OUTPUT] <= last_fall[BB_OUTPUT]) begin
        errors++;
        $error("capture %0d: the clk_dsm pair starts at %0.1f ps, before the clk_bb pair ends at %0.1f ps", request,
               1000.0 * first_rise[DSM_OUTPUT], 1000.0 * last_fall[BB_OUTPUT]);
      end

      // capture to shift, judged up to the end of the first shift pulse
      // The stage moves on once the probes have seen that pulse end.
      stage = STAGE_TO_SHIFT;
      scan_en = 1'b1;
      follow = FOLLOW_SCAN;
      shift(1);
      fork
        #(MAX_LAG) stage = STAGE_SHIFT;
      join_none
      shift(2);
    end
    #(SCAN_PERIOD / 4);
    end_window("shift after the last capture");

    ->report_now;
    #(0.001);
    for (int i = 0; i < PROBES; i++) begin
      errors += probe_errors[i];
      if (probe_pairs[i] != REQUESTS)
        errors++;
    end
    if (errors == 0)
      $display("OCC PASS %s dsm_phase_ps=%0d", CORNER, phase_ps);
    else
      $display("OCC FAIL %s dsm_phase_ps=%0d errors=%0d", CORNER, phase_ps, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
