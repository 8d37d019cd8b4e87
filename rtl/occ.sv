// On-chip clock controller of one fast domain. In func mode the functional
// clock passes through an open clock gate, in shift scan_clk passes, and in
// capture each request opens the gate for exactly two functional cycles. The
// first controller (clk_bb) takes its request from scan_clk and hands a done
// toggle to the second (clk_dsm), so the two pairs come in turn.

module occ #(
  parameter bit FIRST = 1'b0
) (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic request,
  output logic done,
  output logic clk_out
);

  // Capture request

  logic request_toggle;

  // The request flop clears only on scan_clk while test_mode is low. Any value
  // it starts with works, because the controller reacts to a change.
  if (FIRST) begin : g_scan_request
    logic capture_request;

    always_ff @(posedge scan_clk) begin
      if (!test_mode)
        capture_request <= 1'b0;
      else if (!scan_en)
        capture_request <= !capture_request;
    end

    assign request_toggle = capture_request;
  end else begin : g_chained_request
    assign request_toggle = request;
  end

  logic request_seen;
  logic request_last;

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // Two-cycle window
  // The gate latches its enable while clk is low, so a count that stays
  // non-zero for two cycles passes the two rising edges that follow it.

  logic [1:0] pulse_count;

  always_ff @(posedge clk) begin
    request_last <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (!test_mode)
      pulse_count <= 2'd0;
    else if (pulse_count != 2'd0)
      pulse_count <= pulse_count - 2'd1;
    else if (request_seen != request_last)
      pulse_count <= 2'd2;
  end

  // Done toggle for the next controller

  if (FIRST) begin : g_done
    always_ff @(posedge clk) begin
      if (!test_mode)
        done <= 1'b0;
      else if (pulse_count == 2'd1)
        done <= !done;
    end
  end else begin : g_no_done
    assign done = 1'b0;
  end

  // Clock gate
  // The test enable is tied low. With scan_en on it the gate would be open at
  // the fall of scan_en, and a high phase of clk could pass as a runt.

  logic gate_enable;
  logic clk_gated;

  assign gate_enable = !test_mode || pulse_count != 2'd0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_gated)
  );

  // Output gate

  logic scan_en_latched;
  logic functional_side;
  logic scan_side;

  clock_latch u_scan_en_latch (
    .clk (scan_clk),
    .d   (scan_en),
    .q   (scan_en_latched)
  );

  assign functional_side = !(test_mode && scan_en);
  assign scan_side = test_mode && scan_en && scan_en_latched;

  clock_and_or u_clock_out (
    .a1  (clk_gated),
    .a2  (functional_side),
    .b1  (scan_clk),
    .b2  (scan_side),
    .out (clk_out)
  );

endmodule
