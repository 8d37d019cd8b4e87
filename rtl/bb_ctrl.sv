// Channel control on clk_bb. For a start or a plan switch it forms the notch
// coefficients A and A2, hands them to clk_dsm and, once they are taken,
// applies FCW, PHASE and GAIN from the next sample on with a new plan tag. A
// table command drives the playback or sine table port. Commands and
// coefficients cross as held data behind four-phase requests.

module bb_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        enable,
  input  logic        command_request,
  input  logic [1:0]  command_kind,
  input  logic        command_table,
  input  logic [63:0] command_word,
  input  logic [9:0]  command_address,
  input  logic        command_source,
  input  logic        command_loop,
  input  logic [9:0]  command_pb_start,
  input  logic [9:0]  command_pb_end,
  output logic        command_ack,
  output logic [63:0] command_readback,
  output logic        load_request,
  output logic        load_start,
  output logic [13:0] load_a,
  output logic [14:0] load_a2,
  input  logic        load_ack,
  output logic        running,
  output logic        dfe_run,
  output logic        playback_load,
  output logic        playback_run,
  output logic [9:0]  playback_start,
  output logic [9:0]  playback_end,
  output logic        playback_loop,
  input  logic [15:0] dfe_i,
  input  logic [15:0] dfe_q,
  input  logic        dfe_gap,
  input  logic [15:0] playback_i,
  input  logic [15:0] playback_q,
  input  logic        playback_gap,
  output logic        playback_table_write,
  output logic        playback_table_read,
  output logic        sine_table_write,
  output logic        sine_table_read,
  output logic [9:0]  table_address,
  output logic [63:0] table_wdata,
  input  logic [63:0] playback_table_rdata,
  input  logic        playback_table_rvalid,
  input  logic [31:0] sine_table_rdata,
  input  logic        sine_table_rvalid,
  output logic        nco_run,
  output logic        nco_start,
  output logic [23:0] fcw,
  output logic [9:0]  phase,
  output logic        sample_valid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_gap,
  output logic        sample_tag,
  output logic [9:0]  gain,
  output logic        align_clear,
  input  logic        align_valid,
  output logic        fifo_run,
  input  logic        fifo_overflow,
  output logic        fifo_clear_status
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_SWITCH = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_READ = 2'd3;

  typedef enum logic [3:0] {
    IDLE,
    TABLE_ACCESS,
    TABLE_WAIT,
    PLAN_A,
    PLAN_SQUARE,
    PLAN_A2,
    OFFER,
    SETTLE,
    RELEASE
  } state_t;

  state_t      state;
  logic        enable_seen;
  logic        command_seen;
  logic        load_ack_seen;
  logic [1:0]  kind;
  logic        table_is_sine;
  logic [63:0] word;
  logic        source;
  logic        run;
  logic        apply;
  logic [2:0]  settle_count;

  // Crossings in

  sync_2ff u_sync_enable (
    .clk (clk),
    .d   (enable),
    .q   (enable_seen)
  );

  sync_2ff u_sync_command (
    .clk (clk),
    .d   (command_request),
    .q   (command_seen)
  );

  sync_2ff u_sync_load_ack (
    .clk (clk),
    .d   (load_ack),
    .q   (load_ack_seen)
  );

  // Command sequence

  assign apply = (state == OFFER && load_ack_seen && kind == COMMAND_SWITCH)
              || (state == SETTLE && settle_count == 3'd7);

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      state <= IDLE;
      command_ack <= 1'b0;
      load_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (command_seen) begin
            if (command_kind == COMMAND_START || command_kind == COMMAND_SWITCH)
              state <= PLAN_A;
            else
              state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          if (kind == COMMAND_READ) begin
            state <= TABLE_WAIT;
          end else begin
            state <= RELEASE;
            command_ack <= 1'b1;
          end
        end
        TABLE_WAIT: begin
          if (playback_table_rvalid || sine_table_rvalid) begin
            state <= RELEASE;
            command_ack <= 1'b1;
          end
        end
        PLAN_A: begin
          state <= PLAN_SQUARE;
        end
        PLAN_SQUARE: begin
          state <= PLAN_A2;
        end
        PLAN_A2: begin
          if (!load_ack_seen) begin
            state <= OFFER;
            load_request <= 1'b1;
          end
        end
        OFFER: begin
          if (load_ack_seen) begin
            load_request <= 1'b0;
            if (kind == COMMAND_START) begin
              state <= SETTLE;
            end else begin
              state <= RELEASE;
              command_ack <= 1'b1;
            end
          end
        end
        SETTLE: begin
          if (settle_count == 3'd7) begin
            state <= RELEASE;
            command_ack <= 1'b1;
          end
        end
        default: begin
          if (!command_seen) begin
            state <= IDLE;
            command_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held command copy
  // It drives the table ports of the playback and sine SRAMs, so it is reset
  // to keep their pins known from power-up.

  always_ff @(posedge clk) begin
    if (reset) begin
      kind <= COMMAND_START;
      table_is_sine <= 1'b0;
      word <= '0;
      table_address <= '0;
    end else if (state == IDLE && command_seen) begin
      kind <= command_kind;
      table_is_sine <= command_table;
      word <= command_word;
      table_address <= command_address;
    end
  end

  assign table_wdata = word;

  // Settings copy, taken at a start

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      source <= 1'b0;
      playback_loop <= 1'b0;
      playback_start <= '0;
      playback_end <= '0;
    end else if (state == IDLE && command_seen && command_kind == COMMAND_START) begin
      source <= command_source;
      playback_loop <= command_loop;
      playback_start <= command_pb_start;
      playback_end <= command_pb_end;
    end
  end

  // Playback needs its load at least eight cycles before run rises

  assign playback_load = state == PLAN_A && kind == COMMAND_START;

  always_ff @(posedge clk) begin
    if (reset)
      settle_count <= 3'd7;
    else if (playback_load)
      settle_count <= 3'd0;
    else if (settle_count != 3'd7)
      settle_count <= settle_count + 3'd1;
  end

  // Notch coefficients, A = sat_14((a + 32) >>> 6) and A2 = (A A + 2048) >>> 12
  // (a + 32) >>> 6 lies in -8192 to 8192, so only 8192 needs clamping. Only
  // bits 26 to 11 of A A reach A2, and rounding them again by one place gives
  // the same result as adding 2048 to the whole product.

  logic signed [20:0] notch_rounded;
  logic signed [14:0] notch_shifted;
  logic signed [27:0] notch_product;
  logic        [15:0] square_upper;

  assign notch_rounded = 21'(signed'(word[19:0])) + 21'sd32;
  assign notch_shifted = notch_rounded[20:6];
  assign notch_product = signed'(load_a) * signed'(load_a);

  always_ff @(posedge clk) begin
    if (state == PLAN_A) begin
      if (notch_shifted > 15'sd8191)
        load_a <= 14'h1FFF;
      else
        load_a <= notch_shifted[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == PLAN_SQUARE)
      square_upper <= notch_product[26:11];
  end

  always_ff @(posedge clk) begin
    if (state == PLAN_A2) begin
      load_a2 <= 15'((17'(square_upper) + 17'd1) >> 1);
      load_start <= kind == COMMAND_START;
    end
  end

  // Table port

  logic table_access;

  assign table_access = state == TABLE_ACCESS;
  assign playback_table_write = table_access && kind == COMMAND_WRITE && !table_is_sine;
  assign playback_table_read = table_access && kind == COMMAND_READ && !table_is_sine;
  assign sine_table_write = table_access && kind == COMMAND_WRITE && table_is_sine;
  assign sine_table_read = table_access && kind == COMMAND_READ && table_is_sine;

  always_ff @(posedge clk) begin
    if (playback_table_rvalid)
      command_readback <= playback_table_rdata;
    else if (sine_table_rvalid)
      command_readback <= {32'd0, sine_table_rdata};
  end

  // Plan in force and run
  // FCW, PHASE, GAIN and the tag change together, so the first sample that
  // meets the new values at the NCO and the mixer also carries the new tag.

  logic tag;
  logic first_sample;

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      fcw <= '0;
      phase <= '0;
      gain <= '0;
      tag <= 1'b0;
    end else if (apply) begin
      fcw <= word[63:40];
      phase <= word[39:30];
      gain <= word[29:20];
      tag <= kind == COMMAND_SWITCH && !tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || hold || !enable_seen)
      run <= 1'b0;
    else if (apply && kind == COMMAND_START)
      run <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      sample_valid <= 1'b0;
      first_sample <= 1'b0;
    end else begin
      sample_valid <= run;
      first_sample <= run && !sample_valid;
    end
  end

  // Source mux and sample to the mixer
  // Both sources show sample 0 in the cycle after run rises, so the mux needs
  // no delay.

  assign dfe_run = run && !source;
  assign playback_run = run && source;
  assign sample_i = source ? playback_i : dfe_i;
  assign sample_q = source ? playback_q : dfe_q;
  assign sample_gap = source ? playback_gap : dfe_gap;
  assign sample_tag = tag;
  assign nco_run = sample_valid;
  assign nco_start = first_sample;

  // Alignment history and FIFO write side

  assign align_clear = !run;
  assign fifo_run = align_valid && run;
  assign fifo_clear_status = !run;

  // Status to the ring domain

  always_ff @(posedge clk) begin
    if (reset || hold)
      running <= 1'b0;
    else
      running <= fifo_run && !fifo_overflow;
  end

endmodule
