// Channel control on clk_dsm. It loads the coefficient sets from clk_bb (both
// sets at a start, the pending set at a switch) and gives the modulators the
// set in force for each step. The pending set takes over at the first
// interpolator output with a new plan tag, which is step 2 (t + K), and reaches
// the second stage LEVEL_DELAY cycles later with that step's level.

module dsm_ctrl #(
  parameter int LEVEL_DELAY = 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        enable,
  input  logic        load_request,
  input  logic        load_start,
  input  logic [13:0] load_a,
  input  logic [14:0] load_a2,
  output logic        load_ack,
  output logic        run,
  output logic        fifo_clear_status,
  input  logic        fifo_valid,
  input  logic        fifo_gap,
  input  logic        fifo_underflow,
  input  logic        interp_valid,
  input  logic        interp_tag,
  output logic [13:0] stage1_a,
  output logic [14:0] stage1_a2,
  output logic [13:0] stage2_a,
  output logic [14:0] stage2_a2,
  input  logic [3:0]  overload,
  output logic        status_request,
  output logic [2:0]  status_report,
  input  logic        status_ack
);

  logic enable_seen;
  logic load_seen;
  logic status_ack_seen;

  // Crossings in

  sync_2ff u_sync_enable (
    .clk (clk),
    .d   (enable),
    .q   (enable_seen)
  );

  sync_2ff u_sync_load (
    .clk (clk),
    .d   (load_request),
    .q   (load_seen)
  );

  sync_2ff u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // Run

  always_ff @(posedge clk) begin
    if (reset || hold)
      run <= 1'b0;
    else
      run <= enable_seen;
  end

  assign fifo_clear_status = !run;

  // Coefficient sets, {A2, A}
  // A new pending set waits until the last switch has reached both stages, so
  // that a quick second switch cannot replace the set the first one is still
  // waiting for. clk_bb keeps the old tag until this load is acknowledged.

  logic [28:0] active;
  logic [28:0] pending;
  logic [28:0] stage2_active;
  logic        outstanding;
  logic        reading;
  logic        load_accept;
  logic        tag;
  logic        switch_now;
  logic        switch_late;
  logic [LEVEL_DELAY-1:0] switch_delay;

  assign reading = run && !fifo_underflow;
  assign load_accept = load_seen && !load_ack && !(outstanding && reading);
  assign switch_now = interp_valid && interp_tag != tag;
  assign switch_late = switch_delay[LEVEL_DELAY-1];

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      load_ack <= 1'b0;
      outstanding <= 1'b0;
      active <= '0;
      pending <= '0;
      stage2_active <= '0;
    end else begin
      if (load_accept) begin
        load_ack <= 1'b1;
        pending <= {load_a2, load_a};
      end else if (!load_seen) begin
        load_ack <= 1'b0;
      end
      if (load_accept && !load_start)
        outstanding <= 1'b1;
      else if (switch_late || !reading)
        outstanding <= 1'b0;
      if (load_accept && load_start)
        active <= {load_a2, load_a};
      else if (switch_now)
        active <= pending;
      if (load_accept && load_start)
        stage2_active <= {load_a2, load_a};
      else if (switch_late)
        stage2_active <= pending;
    end
  end

  // Tag in force and the switch step

  always_ff @(posedge clk) begin
    if (reset || hold || !run) begin
      tag <= 1'b0;
      switch_delay <= '0;
    end else begin
      if (switch_now)
        tag <= interp_tag;
      switch_delay <= LEVEL_DELAY'({switch_delay, switch_now});
    end
  end

  assign {stage1_a2, stage1_a} = switch_now ? pending : active;
  assign {stage2_a2, stage2_a} = switch_late ? pending : stage2_active;

  // Status to the ring domain: {overload, gap, underflow}

  logic       underflow_last;
  logic [2:0] events;
  logic [2:0] status_pending;

  assign events = run ? {|overload, fifo_valid && fifo_gap, fifo_underflow && !underflow_last} : 3'd0;

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      underflow_last <= 1'b0;
      status_pending <= '0;
      status_request <= 1'b0;
      status_report <= '0;
    end else begin
      underflow_last <= fifo_underflow;
      if (!status_request && !status_ack_seen && status_pending != 3'd0) begin
        status_request <= 1'b1;
        status_report <= status_pending;
        status_pending <= events;
      end else begin
        status_pending <= status_pending | events;
        if (status_request && status_ack_seen)
          status_request <= 1'b0;
      end
    end
  end

endmodule
