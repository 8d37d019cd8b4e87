// One transmit channel, from the ring node and the sources to the pulse outputs

module dtx_channel #(
  parameter int INTERP_TAPS = 23,
  parameter logic [3:0] NODE = 4'd0
) (
  input  logic        clk_bb,
  input  logic        clk_dsm,
  input  logic        clk_ring,
  input  logic        reset_bb,
  input  logic        reset_dsm,
  input  logic        reset_ring,
  input  logic        hold_bb,
  input  logic        hold_dsm,
  input  logic        hold_ring,
  input  logic        dfe_valid,
  input  logic [31:0] dfe_data,
  output logic [3:0]  pulse,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid
);

  // Cycles from u at dsm_bp4 to its level
  localparam int BP4_LATENCY = 5;

  // Ring node and band plan, clk_ring

  logic        enable;
  logic        source;
  logic        loop;
  logic [6:0]  plan_index;
  logic [9:0]  pb_start;
  logic [9:0]  pb_end;
  logic        start_request;
  logic        switch_request;
  logic        table_request;
  logic        table_write;
  logic [1:0]  table_select;
  logic [9:0]  table_address;
  logic [63:0] staging;
  logic        plan_busy;
  logic        readback_load;
  logic [63:0] readback_word;
  logic [6:0]  active_plan;
  logic [63:0] active_word;
  logic        command_request;
  logic [1:0]  command_kind;
  logic        command_table;
  logic [63:0] command_word;
  logic [9:0]  command_address;
  logic        command_source;
  logic        command_loop;
  logic [9:0]  command_pb_start;
  logic [9:0]  command_pb_end;
  logic        command_ack;
  logic [63:0] command_readback;
  logic        bb_running;
  logic        status_request;
  logic [2:0]  status_report;
  logic        status_ack;
  logic        fifo_overflow;
  logic        fifo_underflow;

  ring_node #(
    .NODE (NODE)
  ) u_node (
    .clk                (clk_ring),
    .reset              (reset_ring),
    .hold               (hold_ring),
    .ring_in            (ring_in),
    .ring_in_valid      (ring_in_valid),
    .ring_out           (ring_out),
    .ring_out_valid     (ring_out_valid),
    .enable             (enable),
    .source             (source),
    .loop               (loop),
    .plan_index         (plan_index),
    .pb_start           (pb_start),
    .pb_end             (pb_end),
    .start_request      (start_request),
    .switch_request     (switch_request),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_address      (table_address),
    .staging            (staging),
    .plan_busy          (plan_busy),
    .readback_load      (readback_load),
    .readback_word      (readback_word),
    .active_plan        (active_plan),
    .active_word        (active_word),
    .bb_running         (bb_running),
    .dsm_underflow      (fifo_underflow),
    .bb_overflow        (fifo_overflow),
    .dsm_status_request (status_request),
    .dsm_status_report  (status_report),
    .dsm_status_ack     (status_ack)
  );

  band_plan u_plan (
    .clk              (clk_ring),
    .reset            (reset_ring),
    .hold             (hold_ring),
    .start_request    (start_request),
    .switch_request   (switch_request),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_data       (staging),
    .plan_index       (plan_index),
    .source           (source),
    .loop             (loop),
    .pb_start         (pb_start),
    .pb_end           (pb_end),
    .busy             (plan_busy),
    .active_plan      (active_plan),
    .active_word      (active_word),
    .readback_load    (readback_load),
    .readback_word    (readback_word),
    .command_request  (command_request),
    .command_kind     (command_kind),
    .command_table    (command_table),
    .command_word     (command_word),
    .command_address  (command_address),
    .command_source   (command_source),
    .command_loop     (command_loop),
    .command_pb_start (command_pb_start),
    .command_pb_end   (command_pb_end),
    .command_ack      (command_ack),
    .command_readback (command_readback)
  );

  // Sources, clk_bb

  logic        dfe_run;
  logic        playback_load;
  logic        playback_run;
  logic [9:0]  playback_start;
  logic [9:0]  playback_end;
  logic        playback_loop;
  logic [15:0] dfe_i;
  logic [15:0] dfe_q;
  logic        dfe_gap;
  logic [15:0] playback_i;
  logic [15:0] playback_q;
  logic        playback_gap;
  logic        playback_table_write;
  logic        playback_table_read;
  logic [63:0] playback_table_rdata;
  logic        playback_table_rvalid;
  logic [9:0]  bb_table_address;
  logic [63:0] bb_table_wdata;
  logic        playback_reset;

  dfe_input u_dfe (
    .clk        (clk_bb),
    .reset      (reset_bb),
    .dfe_valid  (dfe_valid),
    .dfe_data   (dfe_data),
    .run        (dfe_run),
    .sample_i   (dfe_i),
    .sample_q   (dfe_q),
    .sample_gap (dfe_gap)
  );

  // Playback stays armed from its load until run rises, and refuses table
  // access while armed. A start cut short by the reset hub must not leave it
  // so, hence the hold on its reset.
  assign playback_reset = reset_bb || hold_bb;

  playback u_playback (
    .clk           (clk_bb),
    .reset         (playback_reset),
    .load          (playback_load),
    .run           (playback_run),
    .start_word    (playback_start),
    .end_word      (playback_end),
    .loop          (playback_loop),
    .table_write   (playback_table_write),
    .table_read    (playback_table_read),
    .table_address (bb_table_address),
    .table_wdata   (bb_table_wdata),
    .table_rdata   (playback_table_rdata),
    .table_rvalid  (playback_table_rvalid),
    .sample_i      (playback_i),
    .sample_q      (playback_q),
    .sample_gap    (playback_gap)
  );

  // NCO and mixer, clk_bb

  logic        nco_run;
  logic        nco_start;
  logic [23:0] fcw;
  logic [9:0]  phase;
  logic        sine_table_write;
  logic        sine_table_read;
  logic [31:0] sine_table_rdata;
  logic        sine_table_rvalid;
  logic [16:0] cos_value;
  logic [16:0] sin_value;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        sample_gap;
  logic        sample_tag;
  logic [9:0]  gain;
  logic        mixed_valid;
  logic [21:0] mixed_i;
  logic [21:0] mixed_q;
  logic        mixed_gap;
  logic        mixed_tag;

  nco u_nco (
    .clk           (clk_bb),
    .reset         (reset_bb),
    .run           (nco_run),
    .start         (nco_start),
    .fcw           (fcw),
    .phase         (phase),
    .table_write   (sine_table_write),
    .table_read    (sine_table_read),
    .table_address (bb_table_address[7:0]),
    .table_wdata   (bb_table_wdata[31:0]),
    .table_rdata   (sine_table_rdata),
    .table_rvalid  (sine_table_rvalid),
    .cos_out       (cos_value),
    .sin_out       (sin_value)
  );

  cmixer u_mixer (
    .clk       (clk_bb),
    .reset     (reset_bb),
    .in_valid  (sample_valid),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .in_gap    (sample_gap),
    .in_tag    (sample_tag),
    .gain      (gain),
    .cos_in    (cos_value),
    .sin_in    (sin_value),
    .out_valid (mixed_valid),
    .out_i     (mixed_i),
    .out_q     (mixed_q),
    .out_gap   (mixed_gap),
    .out_tag   (mixed_tag)
  );

  // Alignment, clk_bb

  logic        align_clear;
  logic        align_valid;
  logic [21:0] align_i;
  logic [21:0] align_q;
  logic        align_gap;
  logic        align_tag;

  iq_align u_align (
    .clk       (clk_bb),
    .reset     (reset_bb),
    .clear     (align_clear),
    .in_valid  (mixed_valid),
    .in_i      (mixed_i),
    .in_q      (mixed_q),
    .in_gap    (mixed_gap),
    .in_tag    (mixed_tag),
    .out_valid (align_valid),
    .out_i     (align_i),
    .out_q     (align_q),
    .out_gap   (align_gap),
    .out_tag   (align_tag)
  );

  // Channel control, clk_bb

  logic        load_request;
  logic        load_start;
  logic [13:0] load_a;
  logic [14:0] load_a2;
  logic        load_ack;
  logic        fifo_write_run;
  logic        fifo_write_clear;

  bb_ctrl u_bb_ctrl (
    .clk                   (clk_bb),
    .reset                 (reset_bb),
    .hold                  (hold_bb),
    .enable                (enable),
    .command_request       (command_request),
    .command_kind          (command_kind),
    .command_table         (command_table),
    .command_word          (command_word),
    .command_address       (command_address),
    .command_source        (command_source),
    .command_loop          (command_loop),
    .command_pb_start      (command_pb_start),
    .command_pb_end        (command_pb_end),
    .command_ack           (command_ack),
    .command_readback      (command_readback),
    .load_request          (load_request),
    .load_start            (load_start),
    .load_a                (load_a),
    .load_a2               (load_a2),
    .load_ack              (load_ack),
    .running               (bb_running),
    .dfe_run               (dfe_run),
    .playback_load         (playback_load),
    .playback_run          (playback_run),
    .playback_start        (playback_start),
    .playback_end          (playback_end),
    .playback_loop         (playback_loop),
    .dfe_i                 (dfe_i),
    .dfe_q                 (dfe_q),
    .dfe_gap               (dfe_gap),
    .playback_i            (playback_i),
    .playback_q            (playback_q),
    .playback_gap          (playback_gap),
    .playback_table_write  (playback_table_write),
    .playback_table_read   (playback_table_read),
    .sine_table_write      (sine_table_write),
    .sine_table_read       (sine_table_read),
    .table_address         (bb_table_address),
    .table_wdata           (bb_table_wdata),
    .playback_table_rdata  (playback_table_rdata),
    .playback_table_rvalid (playback_table_rvalid),
    .sine_table_rdata      (sine_table_rdata),
    .sine_table_rvalid     (sine_table_rvalid),
    .nco_run               (nco_run),
    .nco_start             (nco_start),
    .fcw                   (fcw),
    .phase                 (phase),
    .sample_valid          (sample_valid),
    .sample_i              (sample_i),
    .sample_q              (sample_q),
    .sample_gap            (sample_gap),
    .sample_tag            (sample_tag),
    .gain                  (gain),
    .align_clear           (align_clear),
    .align_valid           (align_valid),
    .fifo_run              (fifo_write_run),
    .fifo_overflow         (fifo_overflow),
    .fifo_clear_status     (fifo_write_clear)
  );

  // FIFO, clk_bb to clk_dsm

  logic        dsm_run;
  logic        fifo_valid;
  logic [45:0] fifo_word;
  logic        fifo_read_clear;

  cdc_fifo u_fifo (
    .wr_clk          (clk_bb),
    .wr_reset        (reset_bb),
    .wr_run          (fifo_write_run),
    .wr_word         ({align_gap, align_tag, align_i, align_q}),
    .wr_clear_status (fifo_write_clear),
    .wr_overflow     (fifo_overflow),
    .rd_clk          (clk_dsm),
    .rd_reset        (reset_dsm),
    .rd_run          (dsm_run),
    .rd_valid        (fifo_valid),
    .rd_word         (fifo_word),
    .rd_started      (),
    .rd_clear_status (fifo_read_clear),
    .rd_underflow    (fifo_underflow)
  );

  // Interpolator, clk_dsm

  logic        interp_valid;
  logic [21:0] interp_i;
  logic [21:0] interp_q;
  logic        interp_tag;

  hb_interp #(
    .TAPS (INTERP_TAPS)
  ) u_interp (
    .clk       (clk_dsm),
    .reset     (reset_dsm),
    .clear     (!dsm_run),
    .in_valid  (fifo_valid),
    .in_i      (fifo_word[43:22]),
    .in_q      (fifo_word[21:0]),
    .in_tag    (fifo_word[44]),
    .out_valid (interp_valid),
    .out_i     (interp_i),
    .out_q     (interp_q),
    .out_tag   (interp_tag),
    .out_phase ()
  );

  // Channel control, clk_dsm

  logic [13:0] stage1_a;
  logic [14:0] stage1_a2;
  logic [13:0] stage2_a;
  logic [14:0] stage2_a2;
  logic [3:0]  overload;

  dsm_ctrl #(
    .LEVEL_DELAY (BP4_LATENCY)
  ) u_dsm_ctrl (
    .clk               (clk_dsm),
    .reset             (reset_dsm),
    .hold              (hold_dsm),
    .enable            (enable),
    .load_request      (load_request),
    .load_start        (load_start),
    .load_a            (load_a),
    .load_a2           (load_a2),
    .load_ack          (load_ack),
    .run               (dsm_run),
    .fifo_clear_status (fifo_read_clear),
    .fifo_valid        (fifo_valid),
    .fifo_gap          (fifo_word[45]),
    .fifo_underflow    (fifo_underflow),
    .interp_valid      (interp_valid),
    .interp_tag        (interp_tag),
    .stage1_a          (stage1_a),
    .stage1_a2         (stage1_a2),
    .stage2_a          (stage2_a),
    .stage2_a2         (stage2_a2),
    .overload          (overload),
    .status_request    (status_request),
    .status_report     (status_report),
    .status_ack        (status_ack)
  );

  // Modulators, clk_dsm
  // u = z >>> 8 is the top 14 bits of the interpolator output.

  logic       level_valid_i;
  logic       level_valid_q;
  logic [2:0] level_i;
  logic [2:0] level_q;
  logic       bit_valid_i;
  logic       bit_valid_q;
  logic       bit_i;
  logic       bit_q;

  dsm_bp4 u_dsm4_i (
    .clk            (clk_dsm),
    .reset          (reset_dsm),
    .clear          (!dsm_run),
    .in_valid       (interp_valid),
    .u              (interp_i[21:8]),
    .coef_a         (stage1_a),
    .coef_a2        (stage1_a2),
    .out_valid      (level_valid_i),
    .level          (level_i),
    .overload_clear (overload[0])
  );

  dsm_bp4 u_dsm4_q (
    .clk            (clk_dsm),
    .reset          (reset_dsm),
    .clear          (!dsm_run),
    .in_valid       (interp_valid),
    .u              (interp_q[21:8]),
    .coef_a         (stage1_a),
    .coef_a2        (stage1_a2),
    .out_valid      (level_valid_q),
    .level          (level_q),
    .overload_clear (overload[1])
  );

  dsm_bp2 u_dsm2_i (
    .clk            (clk_dsm),
    .reset          (reset_dsm),
    .clear          (!dsm_run),
    .in_valid       (level_valid_i),
    .level          (level_i),
    .coef_a         (stage2_a),
    .coef_a2        (stage2_a2),
    .out_valid      (bit_valid_i),
    .pulse_bit      (bit_i),
    .overload_clear (overload[2])
  );

  dsm_bp2 u_dsm2_q (
    .clk            (clk_dsm),
    .reset          (reset_dsm),
    .clear          (!dsm_run),
    .in_valid       (level_valid_q),
    .level          (level_q),
    .coef_a         (stage2_a),
    .coef_a2        (stage2_a2),
    .out_valid      (bit_valid_q),
    .pulse_bit      (bit_q),
    .overload_clear (overload[3])
  );

  // Output register, clk_dsm

  qr_mixer u_out (
    .clk      (clk_dsm),
    .reset    (reset_dsm),
    .enable   (dsm_run),
    .in_valid (bit_valid_i && bit_valid_q),
    .bit_i    (bit_i),
    .bit_q    (bit_q),
    .pulse    (pulse)
  );

endmodule
