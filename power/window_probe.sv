// Streaming window of the workload run, as a second top beside the bench

module window_probe;
  timeunit 1ns;
  timeprecision 1ps;

  // Run flops of the two channels, by their RTL names or, in the routed
  // netlist, by their instance names. The netlist's flops drive QN only.
`ifdef WINDOW_NETLIST
  wire clock_a = rueda_dtx_tb.dut.\u_chan_a.u_bb_ctrl.run$_SDFFE_PP0P_ .CLK;
  wire clock_b = rueda_dtx_tb.dut.\u_chan_b.u_bb_ctrl.run$_SDFFE_PP0P_ .CLK;
  wire run_a = !rueda_dtx_tb.dut.\u_chan_a.u_bb_ctrl.run$_SDFFE_PP0P_ .QN;
  wire run_b = !rueda_dtx_tb.dut.\u_chan_b.u_bb_ctrl.run$_SDFFE_PP0P_ .QN;
`else
  wire clock_a = rueda_dtx_tb.dut.u_chan_a.u_bb_ctrl.clk;
  wire clock_b = rueda_dtx_tb.dut.u_chan_b.u_bb_ctrl.clk;
  wire run_a = rueda_dtx_tb.dut.u_chan_a.u_bb_ctrl.run;
  wire run_b = rueda_dtx_tb.dut.u_chan_b.u_bb_ctrl.run;
`endif

  realtime rise_ns [2] = '{-1.0, -1.0};
  realtime first_ns [2] = '{-1.0, -1.0};
  realtime last_ns [2] = '{-1.0, -1.0};
  realtime previous_ns [2] = '{-1.0, -1.0};
  int samples [2] = '{0, 0};
  int starts [2] = '{0, 0};
  bit running [2] = '{1'b0, 1'b0};
  logic held [2];

  // An edge with run high takes a DFE sample; run rose at the edge before
  // the first one. Run is read at the falling edge before, so that the value
  // is the one the rising edge samples, whichever way the flop is modelled.
  function automatic void take(int ch);
    if (held[ch] === 1'b1) begin
      if (samples[ch] == 0) begin
        first_ns[ch] = $realtime;
        rise_ns[ch] = previous_ns[ch];
      end
      if (!running[ch])
        starts[ch]++;
      last_ns[ch] = $realtime;
      samples[ch]++;
    end
    running[ch] = held[ch] === 1'b1;
    previous_ns[ch] = $realtime;
  endfunction

  always @(negedge clock_a)
    held[0] = run_a;

  always @(negedge clock_b)
    held[1] = run_b;

  always @(posedge clock_a)
    take(0);

  always @(posedge clock_b)
    take(1);

  final begin
    realtime from_ns;
    realtime to_ns;
    realtime end_ns;
    end_ns = $realtime;
    for (int ch = 0; ch < 2; ch++)
      $display("PROBE channel %s rise_ns=%0.3f first_ns=%0.3f last_ns=%0.3f samples=%0d starts=%0d",
               ch == 0 ? "A" : "B", rise_ns[ch], first_ns[ch], last_ns[ch], samples[ch], starts[ch]);
    $display("RUN end_ns=%0.3f length_ns=%0.3f", end_ns, end_ns);
    if (samples[0] == 0 || samples[1] == 0) begin
      $display("WINDOW MISSING: channel A took %0d samples, channel B %0d", samples[0], samples[1]);
    end else begin
      from_ns = first_ns[0] < first_ns[1] ? first_ns[0] : first_ns[1];
      to_ns = last_ns[0] > last_ns[1] ? last_ns[0] : last_ns[1];
      $display("WINDOW from_ns=%0.3f to_ns=%0.3f", from_ns, to_ns);
      $display("STREAM length_ns=%0.3f share_pct=%0.2f", to_ns - from_ns, 100.0 * (to_ns - from_ns) / end_ns);
    end
  end

endmodule
