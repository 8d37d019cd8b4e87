// Runs the scoreboard model on a stimulus file and prints its pulse nibbles

module model_harness;
  import dtx_model_pkg::*;

  // Stimulus layout, one 64-bit word per line:
  // taps, sample count, start plan, switch count, (sample, plan) per switch,
  // 256 table rows, then {gap, I, Q} per sample
  localparam int WORDS = 8192;
  localparam real PLAN_OFFSETS [9] = '{-200e6, -100e6, -50e6, 0.0, 1e6, 50e6, 100e6, 150e6, 200e6};
  logic [63:0] stimulus [WORDS];

  initial begin
    string path;
    dtx_channel_model channel;
    dtx_channel_model twin;
    int taps;
    int count;
    int switches;
    int next_switch;
    int position;
    int switch_sample [$];
    logic [63:0] switch_word [$];
    logic [32:0] sample;
    string line;
    int twin_errors;
    int overload_run;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "no +stimulus=FILE given");
    $readmemh(path, stimulus);

    taps = int'(stimulus[0]);
    count = int'(stimulus[1]);
    channel = new(taps);
    if ($value$plusargs("overload_run=%d", overload_run))
      channel.overload_run = overload_run;
    switches = int'(stimulus[3]);
    position = 4;
    for (int k = 0; k < switches; k++) begin
      switch_sample.push_back(int'(stimulus[position]));
      switch_word.push_back(stimulus[position + 1]);
      position += 2;
    end
    for (int k = 0; k < 256; k++)
      channel.set_sine_row(k, stimulus[position + k][31:0]);
    position += 256;
    channel.start(stimulus[2]);

    // Push and pop interleaved, and fork a copy half way
    next_switch = 0;
    twin_errors = 0;
    line = "";
    for (int n = 0; n < count; n++) begin
      if (n == count / 2)
        twin = channel.copy();
      if (next_switch < switches && switch_sample[next_switch] == n) begin
        channel.switch_plan(switch_word[next_switch]);
        if (twin != null)
          twin.switch_plan(switch_word[next_switch]);
        next_switch++;
      end
      sample = stimulus[position + n][32:0];
      channel.push_sample(sample[31:16], sample[15:0], sample[32]);
      if (twin != null)
        twin.push_sample(sample[31:16], sample[15:0], sample[32]);
      while (channel.steps_popped() < channel.steps_ready()) begin
        logic [3:0] nibble;
        nibble = channel.pop_step();
        line = {line, $sformatf("%h", nibble)};
        if (line.len() == 64) begin
          $display("N %s", line);
          line = "";
        end
        if (twin != null && twin.pop_step() != nibble)
          twin_errors++;
      end
    end
    if (line.len() > 0)
      $display("N %s", line);
    // Helpers, checked against the Python ones
    for (int k = 0; k < 256; k++)
      $display("ROW %h", sine_row(k));
    foreach (PLAN_OFFSETS[k])
      $display("PLAN %h", make_plan(PLAN_OFFSETS[k], 301, 700));

    $display("STEPS %0d", channel.steps_ready());
    $display("OVERLOAD %0d", channel.overload_events);
    $display("COPY_ERRORS %0d", twin_errors);
    $finish;
  end

endmodule
