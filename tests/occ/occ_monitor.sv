// Pulse checker for one clock controller output

`timescale 1ns/10fs

module occ_monitor #(
  parameter string   NAME   = "clk",
  parameter realtime PERIOD = 1.0
) (
  input logic       clock_out,
  input logic       functional_clock,
  input logic       scan_clock,
  input logic [1:0] follow,
  input logic       armed,
  input logic       capture_window
);

  localparam logic [1:0] FOLLOW_NONE = 2'd0;
  localparam logic [1:0] FOLLOW_FUNCTIONAL = 2'd1;
  localparam logic [1:0] FOLLOW_SCAN = 2'd2;

  // An output edge must come this soon after the edge of the clock it follows
  localparam realtime LAG = 0.020;
  localparam realtime WIDTH_TOLERANCE = 0.005;
  localparam realtime RUNT = 0.45 * PERIOD;

  int      errors;
  int      followed_edges;
  int      output_edges_following;
  int      pairs;
  realtime shortest_phase;
  realtime last_output_edge;
  realtime last_source_edge;
  realtime first_rise;
  realtime last_fall;
  realtime rises[$];
  realtime falls[$];

  initial begin
    errors = 0;
    followed_edges = 0;
    output_edges_following = 0;
    pairs = 0;
    shortest_phase = 1.0e9;
    last_output_edge = 0.0;
    last_source_edge = 0.0;
  end

  // Phases and unknown values
  always @(clock_out) begin
    if (armed) begin
      if ($isunknown(clock_out)) begin
        errors++;
        $error("%s: output is %b at %0t", NAME, clock_out, $realtime);
      end else begin
        if ($realtime - last_output_edge < shortest_phase)
          shortest_phase = $realtime - last_output_edge;
        if ($realtime - last_output_edge < RUNT) begin
          errors++;
          $error("%s: runt, %s phase of %0.1f ps ends at %0t", NAME, clock_out ? "low" : "high",
                 1000.0 * ($realtime - last_output_edge), $realtime);
        end
      end
      if (follow != FOLLOW_NONE) begin
        output_edges_following++;
        if ($realtime - last_source_edge > LAG) begin
          errors++;
          $error("%s: edge at %0t without a %s clock edge", NAME, $realtime,
                 follow == FOLLOW_SCAN ? "scan" : "functional");
        end
      end
    end
    last_output_edge = $realtime;
  end

  // Following the selected clock
  always @(functional_clock) begin
    if (armed && follow == FOLLOW_FUNCTIONAL) begin
      followed_edges++;
      last_source_edge = $realtime;
      #(LAG);
      if (armed && follow == FOLLOW_FUNCTIONAL && clock_out !== functional_clock) begin
        errors++;
        $error("%s: output %b does not follow the functional clock at %0t", NAME, clock_out, $realtime);
      end
    end
  end

  always @(scan_clock) begin
    if (armed && follow == FOLLOW_SCAN) begin
      followed_edges++;
      last_source_edge = $realtime;
      #(LAG);
      if (armed && follow == FOLLOW_SCAN && clock_out !== scan_clock) begin
        errors++;
        $error("%s: output %b does not follow scan_clk at %0t", NAME, clock_out, $realtime);
      end
    end
  end

  // Every edge of the followed clock gives exactly one output edge
  task automatic check_following(input string window);
    if (followed_edges == 0 || output_edges_following != followed_edges) begin
      errors++;
      $error("%s: %0d output edges for %0d clock edges in %s", NAME, output_edges_following,
             followed_edges, window);
    end
    followed_edges = 0;
    output_edges_following = 0;
  endtask

  // Pulses of one capture
  always @(posedge clock_out)
    if (capture_window)
      rises.push_back($realtime);

  always @(negedge clock_out)
    if (capture_window)
      falls.push_back($realtime);

  // Exactly two full pulses at the functional period
  task automatic check_capture(input int request);
    if (rises.size() != 2 || falls.size() != 2) begin
      errors++;
      $error("%s: capture %0d gave %0d rising and %0d falling edges, expected 2 and 2", NAME, request,
             rises.size(), falls.size());
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (falls[i] < rises[i] || falls[i] - rises[i] < PERIOD / 2 - WIDTH_TOLERANCE ||
            falls[i] - rises[i] > PERIOD / 2 + WIDTH_TOLERANCE) begin
          errors++;
          $error("%s: capture %0d pulse %0d is %0.1f ps wide, expected %0.1f", NAME, request, i,
                 1000.0 * (falls[i] - rises[i]), 500.0 * PERIOD);
        end
      end
      if (rises[1] - rises[0] < PERIOD - WIDTH_TOLERANCE || rises[1] - rises[0] > PERIOD + WIDTH_TOLERANCE) begin
        errors++;
        $error("%s: capture %0d pulses are %0.1f ps apart, expected %0.1f", NAME, request,
               1000.0 * (rises[1] - rises[0]), 1000.0 * PERIOD);
      end else begin
        pairs++;
      end
    end
    first_rise = (rises.size() > 0) ? rises[0] : 0.0;
    last_fall = (falls.size() > 0) ? falls[falls.size() - 1] : 0.0;
    rises.delete();
    falls.delete();
  endtask

endmodule
