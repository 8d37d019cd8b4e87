// Clock gate activity of every gate in each state of the block, from its ports

`timescale 1ns/10fs

module gating_tb;

  // DSM_PERIOD, from the configuration's design.json
  `include "clock_periods.svh"

  localparam realtime BB_PERIOD = 2 * DSM_PERIOD;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime SCAN_PERIOD = 10.0;

  // Window lengths
  localparam realtime COUNT_WINDOW = 1000.0;
  localparam realtime SETTLE_TIME = 300.0;
  localparam realtime RESET_LENGTH = 400.0;
  localparam realtime RESET_SETTLE = 100.0;
  localparam realtime AFTER_RESET_WINDOW = 500.0;
  localparam realtime CAPTURE_PAIRS = 20.0;
  localparam int CAPTURE_REQUESTS = 6;
  localparam int SHIFT_PULSES = 8;
  localparam realtime TIME_LIMIT = 100000.0;

  // Datapath gate tail, in cycles
  localparam int DATAPATH_TAIL = 15;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_PLAN_INDEX = 8'h01;
  localparam logic [7:0] REG_PB_START_LO = 8'h04;
  localparam logic [7:0] REG_TABLE_SEL = 8'h08;
  localparam logic [7:0] REG_STAGING = 8'h10;
  localparam logic [7:0] REG_READBACK = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_DROPPED_WRITES = 8'h21;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BUSY = 6;
  localparam logic [7:0] CTRL_DFE = 8'h01;
  localparam logic [7:0] CTRL_PLAYBACK_LOOP = 8'h07;
  localparam int TABLE_PLAYBACK = 0;
  localparam int TABLE_SINE = 1;
  localparam int TABLE_PLAN = 2;

  // Table contents
  // FCW and PHASE are 0 in both plans, so the NCO reads sine row 0 only and
  // every word that the streams read has been loaded.
  localparam logic [63:0] PLAN_START = {24'd0, 10'd0, 10'd256, 20'hC0000};
  localparam logic [63:0] PLAN_SWITCHED = {24'd0, 10'd0, 10'd300, 20'hD0000};
  localparam int PLAN_TABLE_INDEX = 5;
  localparam logic [63:0] PLAN_TABLE_WORD = 64'h0123_4567_89AB_CDEF;
  localparam logic [31:0] SINE_ROW_0 = {16'h0000, 16'h7FFF};

  // Playback windows of four words across a bank boundary, banks 0 and 1 in
  // channel A and banks 2 and 3 in channel B, and the word of the table state
  localparam int PLAYBACK_FIRST [2] = '{254, 766};
  localparam int PLAYBACK_LAST [2] = '{257, 769};
  localparam int PLAYBACK_TABLE_WORD [2] = '{256, 768};

  // Domains
  localparam int BB = 0;
  localparam int DSM = 1;
  localparam int RING = 2;
  localparam string DOMAIN_NAME [3] = '{"clk_bb", "clk_dsm", "clk_ring"};

  // States
  localparam int S_DFE = 0;
  localparam int S_SWITCH = 1;
  localparam int S_DISABLED = 2;
  localparam int S_TABLES = 3;
  localparam int S_PLAYBACK = 4;
  localparam int S_RESET_BB = 5;
  localparam int S_AFTER_BB = 6;
  localparam int S_RESET_DSM = 7;
  localparam int S_AFTER_DSM = 8;
  localparam int S_RESET_RING = 9;
  localparam int S_AFTER_RING = 10;
  localparam int S_CAPTURE = 11;
  localparam int S_SHIFT = 12;
  localparam int STATES = 13;
  localparam int NO_STATE = -1;
  localparam string STATE_NAME [STATES] = '{"dfe_stream", "plan_switch", "disabled", "tables", "playback_stream",
                                            "reset_bb", "after_reset_bb", "reset_dsm", "after_reset_dsm",
                                            "reset_ring", "after_reset_ring", "capture", "shift"};
  localparam string STATE_LABEL [STATES] = '{"dfe", "switch", "disabled", "tables", "playback", "rst_bb", "after_bb",
                                             "rst_dsm", "after_dsm", "rst_ring", "after_ring", "capture", "shift"};

  // Gate kinds
  // A macro gate follows its macro's enable pin. A register gate opens for
  // its own events and while its domain is in reset or held. A datapath gate
  // opens while its unit is active and for DATAPATH_TAIL cycles after.
  localparam int MACRO = 0;
  localparam int REGISTER = 1;
  localparam int BB_DATAPATH = 2;
  localparam int PLAYBACK_DATAPATH = 3;
  localparam int DSM_DATAPATH = 4;

  // Expected counts
  localparam int R_ZERO = 0;
  localparam int R_ALL = 1;
  localparam int R_HALF = 2;
  localparam int R_QUARTER = 3;
  localparam int R_COUNT = 4;
  localparam int R_MODEL = 5;

  typedef struct {
    int code;
    int count;
  } rule_t;

  // Gates of one channel
  localparam int UNITS = 28;
  localparam string UNIT_NAME [UNITS] = '{
    "u_playback.u_gate_ram0", "u_playback.u_gate_ram1", "u_playback.u_gate_ram2", "u_playback.u_gate_ram3",
    "u_nco.u_gate_ram", "u_fifo.u_gate_write", "u_fifo.u_gate_read", "u_plan.u_gate_ram",
    "u_bb_ctrl.u_gate_command", "u_bb_ctrl.u_gate_settings", "u_bb_ctrl.u_gate_plan", "u_bb_ctrl.u_gate_square",
    "u_playback.u_gate_window", "u_playback.u_gate_wdata", "u_nco.u_gate_wdata",
    "u_dsm_ctrl.u_gate_coefficients", "u_node.u_gate_readback",
    "u_playback.u_gate_datapath", "u_dfe.u_gate_datapath", "u_nco.u_gate_datapath", "u_mixer.u_gate_datapath",
    "u_align.u_gate_datapath", "u_dsm_ctrl.u_gate_datapath", "u_mixer.u_gate_delay",
    "u_align.u_gate_history_early", "u_align.u_gate_history_late", "u_align.u_gate_delay", "u_align.u_gate_sums"};
  localparam int UNIT_DOMAIN [UNITS] = '{BB, BB, BB, BB, BB, BB, DSM, RING, BB, BB, BB, BB, BB, BB, BB, DSM, RING,
                                         BB, BB, BB, BB, BB, DSM, BB, BB, BB, BB, BB};
  localparam int UNIT_KIND [UNITS] = '{MACRO, MACRO, MACRO, MACRO, MACRO, MACRO, MACRO, MACRO,
                                       REGISTER, REGISTER, REGISTER, REGISTER, REGISTER, REGISTER, REGISTER,
                                       REGISTER, REGISTER, PLAYBACK_DATAPATH, BB_DATAPATH, BB_DATAPATH,
                                       BB_DATAPATH, BB_DATAPATH, DSM_DATAPATH, BB_DATAPATH, BB_DATAPATH,
                                       BB_DATAPATH, BB_DATAPATH, BB_DATAPATH};

  // Ports

  logic        clk_bb = 1'b0;
  logic        clk_dsm = 1'b0;
  logic        clk_ring = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_bb_n = 1'b0;
  logic        rst_dsm_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        dfe_a_valid = 1'b0;
  logic [31:0] dfe_a_data = '0;
  logic        dfe_b_valid = 1'b0;
  logic [31:0] dfe_b_data = '0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [3:0]  pulse_a;
  wire  [3:0]  pulse_b;
  wire  [7:0]  ring_out;
  wire         ring_out_valid;
  wire  [15:0] scan_out;

  rueda_dtx dut (
    .clk_bb         (clk_bb),
    .rst_bb_n       (rst_bb_n),
    .dfe_a_valid    (dfe_a_valid),
    .dfe_a_data     (dfe_a_data),
    .dfe_b_valid    (dfe_b_valid),
    .dfe_b_data     (dfe_b_data),
    .clk_dsm        (clk_dsm),
    .rst_dsm_n      (rst_dsm_n),
    .pulse_a        (pulse_a),
    .pulse_b        (pulse_b),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Probes
  // GATES, GATE_NAME and the wires below come from the run's preparation,
  // with the names of the RTL or of the flat netlist: gate_clk, gate_gclk,
  // macro_enable and macro_clk per gate, domain_reset and domain_hold per
  // domain, and bb_run, bb_source and dsm_run per channel with the four
  // bb_ctrl state bits of each in bb_state.
  `include "gating_probes.svh"

  // Clocks

  always #(BB_PERIOD / 2) clk_bb = ~clk_bb;

  initial begin
    #(0.3);
    forever #(DSM_PERIOD / 2) clk_dsm = ~clk_dsm;
  end

  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // DFE traffic, small samples with a gap now and then
  always @(posedge clk_bb) begin
    if (!test_mode) begin
      dfe_a_valid <= ($urandom % 16) != 0;
      dfe_a_data <= {4'($urandom), 12'd0, 4'($urandom), 12'd0};
      dfe_b_valid <= ($urandom % 16) != 0;
      dfe_b_data <= {4'($urandom), 12'd0, 4'($urandom), 12'd0};
    end
  end

  // Results

  int errors = 0;
  int state = NO_STATE;
  bit reached [STATES];
  bit edge_check = 1'b0;
  int root_count [GATES][STATES];
  int gated_count [GATES][STATES];
  int model_count [GATES][STATES];
  int edges_checked [GATES];
  int edge_misses [GATES];
  int macro_clock_misses [GATES];
  int extra_edges [GATES];
  int unknown_clocks [GATES];
  int gate_unit [GATES];
  int gate_channel [GATES];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic bit domain_active(int domain);
    return domain_reset[domain] !== 1'b0 || domain_hold[domain] !== 1'b0;
  endfunction

  // Activity of a gate's unit at an edge of its clock, unknown counted as active
  function automatic bit unit_active(int gate);
    int ch = gate_channel[gate];
    bit busy = bb_state[4 * ch +: 4] !== 4'd0;
    case (UNIT_KIND[gate_unit[gate]])
      REGISTER: return domain_active(UNIT_DOMAIN[gate_unit[gate]]);
      BB_DATAPATH: return bb_run[ch] !== 1'b0 || busy || domain_active(BB);
      PLAYBACK_DATAPATH: return (bb_run[ch] !== 1'b0 && bb_source[ch] !== 1'b0) || busy || domain_active(BB);
      DSM_DATAPATH: return dsm_run[ch] !== 1'b0 || domain_active(DSM);
      default: return 1'b0;
    endcase
  endfunction

  // Counters and the edge check, one set per gate
  // The state of each root edge is taken at that edge, and the gated and
  // macro edges that follow it are counted into it when the root clock falls,
  // so that a window that opens or closes between a root edge and its gated
  // edge cannot split them. At that fall the gated clock must have risen once
  // if the macro's enable pin or scan_en was high at the root edge, and never
  // otherwise.
  for (genvar k = 0; k < GATES; k++) begin : g_gate
    int   edge_state = NO_STATE;
    bit   checking = 1'b0;
    logic enable_at_edge;
    int   tail = 0;
    int   gated_rises = 0;
    int   gated_last = 0;
    int   macro_rises = 0;
    int   macro_last = 0;

    always @(posedge gate_clk[k]) begin
      edge_state = state;
      checking = edge_check;
      enable_at_edge = scan_en === 1'b1 ? 1'b1 : macro_enable[k];
      if (edge_state != NO_STATE) begin
        root_count[k][edge_state]++;
        if (unit_active(k) || tail != 0)
          model_count[k][edge_state]++;
      end
      if (unit_active(k))
        tail = UNIT_KIND[gate_unit[k]] == REGISTER ? 0 : DATAPATH_TAIL;
      else if (tail != 0)
        tail--;
    end

    always @(posedge gate_gclk[k]) begin
      if (gate_gclk[k] === 1'b1)
        gated_rises++;
    end

    always @(posedge macro_clk[k]) begin
      if (macro_clk[k] === 1'b1)
        macro_rises++;
    end

    always @(gate_gclk[k]) begin
      if (edge_check && gate_gclk[k] !== 1'b0 && gate_gclk[k] !== 1'b1) begin
        if (unknown_clocks[k] == 0)
          fail($sformatf("%s: gated clock unknown", GATE_NAME[k]));
        unknown_clocks[k]++;
      end
    end

    always @(negedge gate_clk[k]) begin
      int rises;
      rises = gated_rises - gated_last;
      gated_last = gated_rises;
      if (edge_state != NO_STATE)
        gated_count[k][edge_state] += rises;
      if (checking && rises > 1) begin
        if (extra_edges[k] == 0)
          fail($sformatf("%s: %0d gated edges for one root edge", GATE_NAME[k], rises));
        extra_edges[k]++;
      end
      if (checking && GATE_MACRO[k]) begin
        edges_checked[k]++;
        if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1 || rises != int'(enable_at_edge)) begin
          if (edge_misses[k] == 0)
            $display("EDGE %s %s: %0d gated edges with the macro's enable pin %b at %0.3f ns",
                     GATE_NAME[k], edge_state == NO_STATE ? "-" : STATE_NAME[edge_state], rises,
                     enable_at_edge, $realtime);
          edge_misses[k]++;
        end
        if (macro_rises - macro_last != rises) begin
          if (macro_clock_misses[k] == 0)
            fail($sformatf("%s: %0d edges at the macro's clock pin against %0d gated edges", GATE_NAME[k],
                           macro_rises - macro_last, rises));
          macro_clock_misses[k]++;
        end
      end
      macro_last = macro_rises;
    end
  end

  // Expected count of one gate in one state

  function automatic bit bank_in_window(int ch, int bank);
    for (int word = PLAYBACK_FIRST[ch]; word <= PLAYBACK_LAST[ch]; word++)
      if (word / 256 == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic rule_t expected(int gate, int st);
    string unit = UNIT_NAME[gate_unit[gate]];
    int ch = gate_channel[gate];
    bit streaming = st == S_DFE || st == S_SWITCH || st == S_PLAYBACK || st == S_CAPTURE;
    rule_t rule;
    rule.code = R_MODEL;
    rule.count = 0;
    if (st == S_SHIFT) begin
      rule.code = R_ALL;
      return rule;
    end
    case (unit)
      "u_playback.u_gate_ram0", "u_playback.u_gate_ram1", "u_playback.u_gate_ram2", "u_playback.u_gate_ram3": begin
        int bank;
        bank = unit.substr(unit.len() - 1, unit.len() - 1).atoi();
        rule.code = R_ZERO;
        if (st == S_TABLES) begin
          rule.code = R_COUNT;
          rule.count = PLAYBACK_TABLE_WORD[ch] / 256 == bank ? 2 : 0;
        end else if (st == S_PLAYBACK && bank_in_window(ch, bank)) begin
          rule.code = R_QUARTER;
        end
      end
      "u_nco.u_gate_ram": begin
        rule.code = streaming ? R_ALL : st == S_TABLES ? R_COUNT : R_ZERO;
        rule.count = 2;
      end
      "u_fifo.u_gate_write":
        rule.code = streaming ? R_ALL : R_ZERO;
      "u_fifo.u_gate_read":
        rule.code = streaming ? R_HALF : R_ZERO;
      "u_plan.u_gate_ram": begin
        rule.code = st == S_SWITCH || st == S_TABLES ? R_COUNT : R_ZERO;
        rule.count = st == S_SWITCH ? 1 : 2;
      end
      "u_bb_ctrl.u_gate_command", "u_bb_ctrl.u_gate_settings":
        rule.count = st == S_SWITCH ? 1 : st == S_TABLES ? 4 : 0;
      "u_bb_ctrl.u_gate_plan", "u_bb_ctrl.u_gate_square":
        rule.count = st == S_SWITCH ? 1 : 0;
      "u_playback.u_gate_window":
        rule.code = st == S_PLAYBACK ? R_ALL : R_MODEL;
      "u_playback.u_gate_wdata", "u_nco.u_gate_wdata":
        rule.count = st == S_TABLES ? 1 : 0;
      "u_dsm_ctrl.u_gate_coefficients":
        rule.count = st == S_SWITCH ? 3 : 0;
      "u_node.u_gate_readback":
        rule.count = st == S_TABLES ? 3 : 0;
      default: ;
    endcase
    return rule;
  endfunction

  function automatic bit meets(rule_t rule, int gated, int root, int model);
    case (rule.code)
      R_ZERO: return gated == 0;
      R_ALL: return gated == root;
      R_HALF: return 2 * gated >= root - 1 && 2 * gated <= root + 1;
      R_QUARTER: return 4 * gated >= root - 4 && 4 * gated <= root + 4;
      R_COUNT: return gated == rule.count;
      default: return gated == model + rule.count;
    endcase
  endfunction

  function automatic string rule_text(rule_t rule, int root, int model);
    case (rule.code)
      R_ZERO: return "0";
      R_ALL: return $sformatf("all %0d", root);
      R_HALF: return $sformatf("half of %0d", root);
      R_QUARTER: return $sformatf("a quarter of %0d", root);
      R_COUNT: return $sformatf("%0d", rule.count);
      default: return $sformatf("%0d (%0d in reset, hold or activity, %0d events)", model + rule.count, model,
                                rule.count);
    endcase
  endfunction

  // Ring driver and monitor
  // Bytes change at the falling edge of clk_ring, and ring_out is sampled
  // there too, one packet at a time.

  logic [7:0] ring_bytes [$];
  logic [7:0] ring_packet [$];
  int ring_packets = 0;

  always @(negedge clk_ring) begin
    if (!test_mode) begin
      if (ring_out_valid === 1'b1) begin
        ring_bytes.push_back(ring_out);
      end else if (ring_bytes.size() > 0) begin
        ring_packet = ring_bytes;
        ring_bytes.delete();
        ring_packets++;
      end
    end
  end

  task automatic ring_send(logic [7:0] packet [$]);
    @(negedge clk_ring);
    foreach (packet[k]) begin
      ring_in <= packet[k];
      ring_in_valid <= 1'b1;
      @(negedge clk_ring);
    end
    ring_in <= 8'h00;
    ring_in_valid <= 1'b0;
    repeat (3) @(negedge clk_ring);
  endtask

  task automatic write_regs(int node, logic [7:0] address, logic [7:0] values [$]);
    logic [7:0] packet [$];
    packet = '{{4'(node), 1'b0, 3'(values.size() - 1)}, address};
    foreach (values[k])
      packet.push_back(values[k]);
    ring_send(packet);
  endtask

  task automatic read_regs(int node, logic [7:0] address, int count, output logic [7:0] values [$]);
    logic [7:0] packet [$];
    int seen;
    int waited;
    packet = '{{4'(node), 1'b1, 3'(count - 1)}, address};
    repeat (count)
      packet.push_back(8'hA5);
    seen = ring_packets;
    ring_send(packet);
    waited = 0;
    while (ring_packets == seen && waited < 20) begin
      @(negedge clk_ring);
      waited++;
    end
    values.delete();
    if (ring_packets == seen || ring_packet.size() != packet.size() || ring_packet[0] !== packet[0]) begin
      fail($sformatf("no answer to a read of node %0d at %h", node, address));
      repeat (count)
        values.push_back(8'hxx);
      return;
    end
    for (int k = 0; k < count; k++)
      values.push_back(ring_packet[2 + k]);
  endtask

  task automatic read_status(int node, output logic [7:0] status);
    logic [7:0] values [$];
    read_regs(node, REG_STATUS, 1, values);
    status = values[0];
  endtask

  task automatic wait_not_busy(int node);
    logic [7:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(node, status);
      if (status[STATUS_BUSY] === 1'b0)
        return;
    end
    fail($sformatf("node %0d: STATUS.BUSY did not clear", node));
  endtask

  task automatic wait_running(int node);
    logic [7:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(node, status);
      if (status[STATUS_BUSY] === 1'b0 && status[STATUS_RUNNING] === 1'b1)
        return;
    end
    fail($sformatf("node %0d: channel did not start", node));
  endtask

  // Table access

  task automatic table_command(int node, int table_id, int address, int command);
    write_regs(node, REG_TABLE_SEL, '{8'(table_id), address[7:0], 8'(address[9:8]), 8'(command)});
  endtask

  task automatic table_write(int node, int table_id, int address, logic [63:0] word);
    logic [7:0] values [$];
    wait_not_busy(node);
    for (int k = 0; k < 8; k++)
      values.push_back(word[8 * k +: 8]);
    write_regs(node, REG_STAGING, values);
    table_command(node, table_id, address, 1);
    wait_not_busy(node);
  endtask

  task automatic table_read(int node, int table_id, int address, logic [63:0] word);
    logic [7:0] values [$];
    logic [63:0] got;
    wait_not_busy(node);
    table_command(node, table_id, address, 2);
    wait_not_busy(node);
    read_regs(node, REG_READBACK, 8, values);
    for (int k = 0; k < 8; k++)
      got[8 * k +: 8] = values[k];
    if (got !== word)
      fail($sformatf("node %0d: table %0d word %0d reads back %h, written %h", node, table_id, address, got, word));
  endtask

  function automatic logic [63:0] playback_word(int ch, int word);
    return {4'd0, 12'(word), 4'd1, 12'(ch), 4'd2, 12'(word), 4'd3, 12'(ch)};
  endfunction

  // Windows

  task automatic open_state(int st);
    state = st;
    reached[st] = 1'b1;
  endtask

  task automatic close_state();
    state = NO_STATE;
  endtask

  task automatic count_state(int st, realtime length);
    open_state(st);
    #(length);
    close_state();
  endtask

  task automatic start_channels(logic [7:0] ctrl);
    for (int node = 0; node < 2; node++) begin
      wait_not_busy(node);
      write_regs(node, REG_CTRL, '{ctrl});
    end
    for (int node = 0; node < 2; node++)
      wait_running(node);
    #(SETTLE_TIME);
  endtask

  task automatic stop_channels();
    for (int node = 0; node < 2; node++)
      write_regs(node, REG_CTRL, '{8'h00});
    for (int node = 0; node < 2; node++)
      wait_not_busy(node);
    #(SETTLE_TIME);
  endtask

  // One domain's reset alone, in the middle of streaming, and the first
  // cycles after it
  task automatic reset_alone(int domain, int reset_state);
    @(negedge clk_ring);
    case (domain)
      BB: rst_bb_n = 1'b0;
      DSM: rst_dsm_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(RESET_SETTLE);
    count_state(reset_state, RESET_LENGTH - RESET_SETTLE);
    rst_bb_n = 1'b1;
    rst_dsm_n = 1'b1;
    rst_ring_n = 1'b1;
    count_state(reset_state + 1, AFTER_RESET_WINDOW);
    for (int node = 0; node < 2; node++)
      wait_not_busy(node);
  endtask

  // Capture requests and shift pulses
  // test_mode rises while clk_ring, scan_clk and scan_en are low, with
  // scan_clk held low from a period before. Each request is one scan_clk
  // pulse, and the next waits until both pulse pairs have ended. scan_en
  // rises only after the last pairs and changes only while scan_clk is low.
  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  task automatic capture_and_shift();
    #(SCAN_PERIOD);
    @(negedge clk_ring);
    #(1.0);
    test_mode = 1'b1;
    #(2 * SCAN_PERIOD);
    open_state(S_CAPTURE);
    repeat (CAPTURE_REQUESTS) begin
      scan_pulse();
      #(CAPTURE_PAIRS);
    end
    close_state();
    #(SCAN_PERIOD / 4);
    scan_en = 1'b1;
    #(SCAN_PERIOD / 4);
    open_state(S_SHIFT);
    repeat (SHIFT_PULSES) begin
      scan_pulse();
      #(SCAN_PERIOD / 2);
    end
    close_state();
    #(SCAN_PERIOD / 4);
    scan_en = 1'b0;
  endtask

  // Root edges that a capture request and a shift pulse give each domain
  function automatic int root_due(int domain, int st);
    if (st == S_CAPTURE)
      return domain == RING ? CAPTURE_REQUESTS : 2 * CAPTURE_REQUESTS;
    if (st == S_SHIFT)
      return SHIFT_PULSES;
    return -1;
  endfunction

  // Report

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  task automatic report();
    int misses = 0;
    int edge_faults = 0;
    int checked = 0;
    int root_misses = 0;
    string line;

    line = pad("gate", 40);
    for (int st = 0; st < STATES; st++)
      line = {line, pad("", 11 - STATE_LABEL[st].len()), STATE_LABEL[st]};
    $display("%s", line);
    for (int domain = 0; domain < 3; domain++) begin
      for (int k = 0; k < GATES; k++) begin
        if (UNIT_DOMAIN[gate_unit[k]] == domain) begin
          line = pad({"root ", DOMAIN_NAME[domain]}, 40);
          for (int st = 0; st < STATES; st++)
            line = {line, $sformatf("%10d ", root_count[k][st])};
          $display("%s", line);
          break;
        end
      end
    end
    for (int k = 0; k < GATES; k++) begin
      line = pad(GATE_NAME[k], 40);
      for (int st = 0; st < STATES; st++) begin
        rule_t rule = expected(k, st);
        bit good = meets(rule, gated_count[k][st], root_count[k][st], model_count[k][st]);
        line = {line, $sformatf("%10d%s", gated_count[k][st], good ? " " : "*")};
      end
      $display("%s", line);
    end

    for (int k = 0; k < GATES; k++) begin
      for (int st = 0; st < STATES; st++) begin
        rule_t rule = expected(k, st);
        int due = root_due(UNIT_DOMAIN[gate_unit[k]], st);
        if (!meets(rule, gated_count[k][st], root_count[k][st], model_count[k][st])) begin
          $display("MISS %s %s: %0d gated edges of %0d, expected %s", GATE_NAME[k], STATE_NAME[st],
                   gated_count[k][st], root_count[k][st], rule_text(rule, root_count[k][st], model_count[k][st]));
          misses++;
        end
        if (root_count[k][st] == 0 || (due >= 0 && root_count[k][st] != due)) begin
          $display("ROOT %s %s: %0d root edges, expected %s", GATE_NAME[k], STATE_NAME[st], root_count[k][st],
                   due >= 0 ? $sformatf("%0d", due) : "some");
          root_misses++;
        end
      end
      if (GATE_MACRO[k]) begin
        checked += edges_checked[k];
        if (edge_misses[k] != 0) begin
          $display("EDGE %s: %0d of %0d edges disagree with the macro's enable pin", GATE_NAME[k], edge_misses[k],
                   edges_checked[k]);
          edge_faults++;
        end else if (edges_checked[k] == 0) begin
          $display("EDGE %s: no edge checked", GATE_NAME[k]);
          edge_faults++;
        end
      end
    end
    for (int st = 0; st < STATES; st++)
      if (!reached[st])
        fail($sformatf("state %s not reached", STATE_NAME[st]));

    $display("%0d gates, %0d states, %0d macro edges checked, %0d misses, %0d edge faults, %0d root faults, %s",
             GATES, STATES, checked, misses, edge_faults, root_misses,
             $sformatf("%0d errors, %0.1f us", errors, $realtime / 1000.0));
    if (misses == 0 && edge_faults == 0 && root_misses == 0 && errors == 0)
      $display("GATING PASS");
    else
      $error("GATING FAIL");
  endtask

  // Gate table
  // Each probed gate must be one of the units above in channel A or B, and
  // every unit must be probed in both channels.
  function automatic void map_gates();
    int found [2][UNITS];
    for (int k = 0; k < GATES; k++) begin
      string name = GATE_NAME[k];
      gate_unit[k] = -1;
      gate_channel[k] = name.substr(0, 8) == "u_chan_b." ? 1 : 0;
      for (int u = 0; u < UNITS; u++)
        if (name.substr(9, name.len() - 1) == UNIT_NAME[u])
          gate_unit[k] = u;
      if (gate_unit[k] < 0 || name.substr(0, 6) != "u_chan_") begin
        $fatal(1, "probed gate %s is not in the table", name);
      end
      found[gate_channel[k]][gate_unit[k]]++;
    end
    for (int ch = 0; ch < 2; ch++)
      for (int u = 0; u < UNITS; u++)
        if (found[ch][u] != 1)
          $fatal(1, "gate u_chan_%s.%s probed %0d times", ch ? "b" : "a", UNIT_NAME[u], found[ch][u]);
  endfunction

  initial begin
    #(TIME_LIMIT);
    fail($sformatf("time limit of %0.0f ns reached in state %s", TIME_LIMIT,
                   state == NO_STATE ? "-" : STATE_NAME[state]));
    report();
    $finish;
  end

  initial begin
    logic [7:0] values [$];
    map_gates();

    // Reset in func mode
    // scan_clk pulses as well, because the capture request flop clears only
    // on scan_clk while test_mode is low.
    repeat (4) begin
      #(SCAN_PERIOD / 2);
      scan_pulse();
    end
    #(10 * RING_PERIOD);
    @(negedge clk_ring);
    rst_bb_n = 1'b1;
    rst_dsm_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    for (int node = 0; node < 2; node++)
      wait_not_busy(node);
    edge_check = 1'b1;

    // Tables that the streams read
    for (int node = 0; node < 2; node++) begin
      table_write(node, TABLE_PLAN, 0, PLAN_START);
      table_write(node, TABLE_PLAN, 1, PLAN_SWITCHED);
      table_write(node, TABLE_SINE, 0, {32'd0, SINE_ROW_0});
      for (int word = PLAYBACK_FIRST[node]; word <= PLAYBACK_LAST[node]; word++)
        table_write(node, TABLE_PLAYBACK, word, playback_word(node, word));
    end

    // DFE streaming
    start_channels(CTRL_DFE);
    count_state(S_DFE, COUNT_WINDOW);

    // Plan switch while streaming
    // The window runs until the new plan has reached the second modulator
    // stage, well after BUSY clears.
    open_state(S_SWITCH);
    for (int node = 0; node < 2; node++)
      write_regs(node, REG_PLAN_INDEX, '{8'd1, 8'd1});
    for (int node = 0; node < 2; node++)
      wait_not_busy(node);
    #(SETTLE_TIME);
    close_state();

    // Channels disabled
    stop_channels();
    count_state(S_DISABLED, COUNT_WINDOW);

    // Table writes and reads with the channels off
    open_state(S_TABLES);
    for (int node = 0; node < 2; node++) begin
      table_write(node, TABLE_SINE, 0, {32'd0, SINE_ROW_0});
      table_read(node, TABLE_SINE, 0, {32'd0, SINE_ROW_0});
      table_write(node, TABLE_PLAYBACK, PLAYBACK_TABLE_WORD[node], playback_word(node, PLAYBACK_TABLE_WORD[node]));
      table_read(node, TABLE_PLAYBACK, PLAYBACK_TABLE_WORD[node], playback_word(node, PLAYBACK_TABLE_WORD[node]));
      table_write(node, TABLE_PLAN, PLAN_TABLE_INDEX, PLAN_TABLE_WORD);
      table_read(node, TABLE_PLAN, PLAN_TABLE_INDEX, PLAN_TABLE_WORD);
    end
    #(SETTLE_TIME);
    close_state();
    for (int node = 0; node < 2; node++) begin
      read_regs(node, REG_DROPPED_WRITES, 1, values);
      if (values[0] !== 8'd0)
        fail($sformatf("node %0d: DROPPED_WRITES reads %h", node, values[0]));
    end

    // Playback streaming
    for (int node = 0; node < 2; node++)
      write_regs(node, REG_PB_START_LO, '{PLAYBACK_FIRST[node][7:0], 8'(PLAYBACK_FIRST[node][9:8]),
                                          PLAYBACK_LAST[node][7:0], 8'(PLAYBACK_LAST[node][9:8])});
    start_channels(CTRL_PLAYBACK_LOOP);
    count_state(S_PLAYBACK, COUNT_WINDOW);

    // Each domain's reset alone in the middle of a stream
    reset_alone(BB, S_RESET_BB);
    start_channels(CTRL_DFE);
    reset_alone(DSM, S_RESET_DSM);
    start_channels(CTRL_DFE);
    reset_alone(RING, S_RESET_RING);

    // Capture and shift, with both channels streaming
    start_channels(CTRL_DFE);
    capture_and_shift();

    report();
    $finish;
  end

endmodule
