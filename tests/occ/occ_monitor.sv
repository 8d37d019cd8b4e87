// Pulse checker for one clock probe

`timescale 1ns/10fs

module occ_monitor #(
  parameter string   NAME = "clk",
  parameter string   KIND = "output",
  parameter string   CORNER = "unit",
  parameter realtime PERIOD = 1.0,
  parameter realtime SCAN_PERIOD = 10.0,
  parameter realtime MIN_HIGH = 0.0,
  parameter realtime MIN_LOW = 0.0,
  parameter realtime FULL_SHARE = 0.45,
  parameter realtime MAX_LAG = 3.0,
  parameter realtime FUNCTIONAL_RISE_LAG = -1.0,
  parameter realtime FUNCTIONAL_FALL_LAG = -1.0,
  parameter realtime SCAN_RISE_LAG = -1.0,
  parameter realtime SCAN_FALL_LAG = -1.0
) (
  input logic       probe,
  input logic       functional_clock,
  input logic       scan_clock,
  input logic [1:0] follow,
  input logic       armed,
  input logic       capture_window,
  input logic [2:0] stage
);

  localparam logic [1:0] FOLLOW_NONE = 2'd0;
  localparam logic [1:0] FOLLOW_FUNCTIONAL = 2'd1;
  localparam logic [1:0] FOLLOW_SCAN = 2'd2;

  localparam int STAGES = 5;
  localparam string STAGE_NAME[STAGES] = '{"func", "func-shift", "shift", "shift-capture", "capture-shift"};

  // The SDF's delays are summed to 1 fs, and the simulator keeps 10 fs
  localparam realtime LAG_TOLERANCE = 0.001;
  localparam realtime SPACING_TOLERANCE = 0.005;

  typedef struct {
    realtime    at;
    logic       value;
    logic [1:0] source;
  } source_edge_t;

  int           errors;
  int           followed_edges;
  int           pairs;
  int           lag_checks;
  realtime      shortest_high[STAGES];
  realtime      shortest_low[STAGES];
  realtime      last_edge;
  logic         last_edge_followed;
  logic [1:0]   last_source;
  realtime      follow_start;
  realtime      first_rise;
  realtime      last_fall;
  realtime      rises[$];
  realtime      falls[$];
  source_edge_t pending[$];

  initial begin
    errors = 0;
    followed_edges = 0;
    pairs = 0;
    lag_checks = 0;
    last_edge = 0.0;
    last_edge_followed = 1'b0;
    last_source = FOLLOW_NONE;
    follow_start = 0.0;
    for (int i = 0; i < STAGES; i++) begin
      shortest_high[i] = 1.0e9;
      shortest_low[i] = 1.0e9;
    end
  end

  function automatic real ps(input realtime value);
    return 1000.0 * value;
  endfunction

  function automatic realtime expected_lag(input logic [1:0] source, input logic value);
    if (source == FOLLOW_FUNCTIONAL)
      return value ? FUNCTIONAL_RISE_LAG : FUNCTIONAL_FALL_LAG;
    return value ? SCAN_RISE_LAG : SCAN_FALL_LAG;
  endfunction

  // Source edges in a window
  always @(follow)
    if (follow != FOLLOW_NONE)
      follow_start = $realtime;

  always @(functional_clock)
    if (armed && follow == FOLLOW_FUNCTIONAL) begin
      followed_edges++;
      pending.push_back('{$realtime, functional_clock, FOLLOW_FUNCTIONAL});
    end

  always @(scan_clock)
    if (armed && follow == FOLLOW_SCAN) begin
      followed_edges++;
      pending.push_back('{$realtime, scan_clock, FOLLOW_SCAN});
    end

  // Every probe edge: phase, runt, lag behind its source edge
  always @(probe) begin
    realtime phase;
    logic followed;
    phase = $realtime - last_edge;
    followed = 1'b0;
    if (armed) begin
      if ($isunknown(probe)) begin
        errors++;
        $error("%s: probe is %b at %0.1f ps", NAME, probe, ps($realtime));
      end else begin
        if (probe) begin
          if (phase < shortest_low[stage])
            shortest_low[stage] = phase;
          if (phase < MIN_LOW) begin
            errors++;
            $error("%s: runt, low phase of %0.1f ps ends at %0.1f ps (%s)", NAME, ps(phase), ps($realtime),
                   STAGE_NAME[stage]);
          end
        end else begin
          if (phase < shortest_high[stage])
            shortest_high[stage] = phase;
          if (phase < MIN_HIGH) begin
            errors++;
            $error("%s: runt, high phase of %0.1f ps ends at %0.1f ps (%s)", NAME, ps(phase), ps($realtime),
                   STAGE_NAME[stage]);
          end
        end
      end

      if (pending.size() > 0) begin
        source_edge_t source;
        realtime lag;
        realtime expected;
        source = pending.pop_front();
        lag = $realtime - source.at;
        expected = expected_lag(source.source, source.value);
        followed = 1'b1;
        if (probe !== source.value) begin
          errors++;
          $error("%s: probe goes to %b at %0.1f ps after the source clock went to %b", NAME, probe,
                 ps($realtime), source.value);
        end else if (lag > MAX_LAG) begin
          errors++;
          $error("%s: edge at %0.1f ps comes %0.1f ps after its source edge", NAME, ps($realtime), ps(lag));
        end else if (expected >= 0.0) begin
          lag_checks++;
          if (lag - expected > LAG_TOLERANCE || expected - lag > LAG_TOLERANCE) begin
            errors++;
            $error("%s: %s edge %0.3f ps behind its source, the SDF gives %0.3f ps", NAME,
                   probe ? "rising" : "falling", ps(lag), ps(expected));
          end
        end
        // A phase between two followed edges is full
        if (last_edge_followed && last_source == source.source &&
            phase < FULL_SHARE * (source.source == FOLLOW_SCAN ? SCAN_PERIOD : PERIOD)) begin
          errors++;
          $error("%s: %s phase of %0.1f ps while following the %s clock", NAME, probe ? "low" : "high",
                 ps(phase), source.source == FOLLOW_SCAN ? "scan" : "functional");
        end
        last_source = source.source;
      end else if (follow != FOLLOW_NONE && $realtime - follow_start > MAX_LAG) begin
        errors++;
        $error("%s: edge at %0.1f ps without a source edge", NAME, ps($realtime));
      end
    end
    last_edge = $realtime;
    last_edge_followed = followed;
  end

  // Every edge of the followed clock gave one probe edge
  task automatic check_following(input string window);
    if (followed_edges == 0 || pending.size() != 0) begin
      errors++;
      $error("%s: %0d of %0d source edges reached the probe in %s", NAME, followed_edges - pending.size(),
             followed_edges, window);
    end
    followed_edges = 0;
    pending.delete();
  endtask

  // Pulses of one capture
  always @(posedge probe)
    if (capture_window)
      rises.push_back($realtime);

  always @(negedge probe)
    if (capture_window)
      falls.push_back($realtime);

  // Exactly two full pulses, one functional period apart
  task automatic check_capture(input int request);
    if (rises.size() != 2 || falls.size() != 2) begin
      errors++;
      $error("%s: capture %0d gave %0d rising and %0d falling edges, expected 2 and 2", NAME, request,
             rises.size(), falls.size());
    end else if (!(rises[0] < falls[0] && falls[0] < rises[1] && rises[1] < falls[1])) begin
      errors++;
      $error("%s: capture %0d edges out of order", NAME, request);
    end else begin
      realtime full;
      full = FULL_SHARE * PERIOD;
      if (falls[0] - rises[0] < full || falls[1] - rises[1] < full || rises[1] - falls[0] < full) begin
        errors++;
        $error("%s: capture %0d pulses are high %0.1f and %0.1f ps with %0.1f ps low between, at least %0.1f needed",
               NAME, request, ps(falls[0] - rises[0]), ps(falls[1] - rises[1]), ps(rises[1] - falls[0]), ps(full));
      end else if (rises[1] - rises[0] < PERIOD - SPACING_TOLERANCE ||
                   rises[1] - rises[0] > PERIOD + SPACING_TOLERANCE) begin
        errors++;
        $error("%s: capture %0d pulses are %0.1f ps apart, expected %0.1f", NAME, request,
               ps(rises[1] - rises[0]), ps(PERIOD));
      end else begin
        pairs++;
      end
    end
    first_rise = (rises.size() > 0) ? rises[0] : 0.0;
    last_fall = (falls.size() > 0) ? falls[falls.size() - 1] : 0.0;
    rises.delete();
    falls.delete();
  endtask

  // Shortest phases by stage, one line each
  task automatic report(input int requests);
    $display("PROBE %s %s %s: %0d of %0d captures with two full pulses, %0d lags as in the SDF, %0d errors",
             CORNER, NAME, KIND, pairs, requests, lag_checks, errors);
    for (int i = 0; i < STAGES; i++)
      if (shortest_high[i] < 1.0e9 || shortest_low[i] < 1.0e9)
        $display("PHASES %s %s %s %s high %0.1f low %0.1f", CORNER, NAME, KIND, STAGE_NAME[i],
                 shortest_high[i] < 1.0e9 ? ps(shortest_high[i]) : -1.0,
                 shortest_low[i] < 1.0e9 ? ps(shortest_low[i]) : -1.0);
  endtask

endmodule
