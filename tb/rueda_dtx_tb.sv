// Rueda-DTX top-level testbench

module rueda_dtx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dtx_model_pkg::*;

  // Channel constants
  localparam int INTERP_TAPS = 23;
  localparam int HALFBAND_K = (INTERP_TAPS + 1) / 4;
  localparam int ALIGN_DELAY = 5;
  localparam int SOURCE_DFE = 0;
  localparam int SOURCE_PLAYBACK = 1;
  localparam int TABLE_PLAYBACK = 0;
  localparam int TABLE_SINE = 1;
  localparam int TABLE_PLAN = 2;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_PLAN_INDEX = 8'h01;
  localparam logic [7:0] REG_PLAN_SWITCH = 8'h02;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] REG_PB_START_LO = 8'h04;
  localparam logic [7:0] REG_TABLE_SEL = 8'h08;
  localparam logic [7:0] REG_TABLE_ADDR_LO = 8'h09;
  localparam logic [7:0] REG_TABLE_CMD = 8'h0B;
  localparam logic [7:0] REG_STAGING = 8'h10;
  localparam logic [7:0] REG_READBACK = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_DROPPED_WRITES = 8'h21;
  localparam logic [7:0] REG_REFUSED_READS = 8'h22;
  localparam logic [7:0] REG_ACTIVE_PLAN = 8'h23;
  localparam logic [7:0] REG_ACTIVE_WORD = 8'h28;

  // STATUS bits used by name. Status masks are written in binary, from [6] BUSY, READBACK_VALID,
  // OVERLOAD, GAP, OVERFLOW and UNDERFLOW down to [0] RUNNING.
  localparam int OVERLOAD = 4;
  localparam int READBACK_VALID = 5;
  localparam int BUSY = 6;

  // Band plans, the same in both channels
  localparam int PLAN_20 = 0;
  localparam int PLAN_100 = 1;
  localparam int PLAN_M150 = 2;
  localparam int PLAN_200 = 3;
  localparam int PLAN_0 = 4;
  localparam int PLAN_M200 = 5;
  localparam int PLAN_0_TURNED = 6;
  localparam int PLAN_0_HOT = 7;
  localparam int PLAN_100_TURNED = 8;
  localparam int PLAN_FAR_NOTCH = 9;
  localparam int PLAN_COUNT = 10;
  localparam int PLAN_LAST = 127;

  // Clocks in ps. clk_dsm takes its period from +period_ns, else 889 ps, and clk_bb runs at
  // exactly twice that period.
  localparam int DEFAULT_DSM_PERIOD_PS = 889;
  localparam int BB_OFFSET_PS = 300;
  localparam int RING_HALF_PS = 5000;
  localparam int SCAN_HALF_PS = 5000;

  // Scoreboard settings
  localparam int START_COMPARE_STEPS = 256;
  localparam int SWITCH_WINDOW = 240;
  localparam int SWITCH_TAIL_STEPS = 256;
  localparam int MIN_DECISION_STEPS = 64;
  localparam int START_TIMEOUT = 4000;
  localparam int STOP_TIMEOUT = 1500;
  localparam int DSM_RESET_EDGES = 3;
  localparam int WORKLOAD_SAMPLES = 20000;
  localparam int FAR_NOTCH_SWITCHES = 10;

  // Monitor states and queue markers
  localparam int MON_OFF = 0;
  localparam int MON_IDLE = 1;
  localparam int MON_ARMED = 2;
  localparam int MON_RUN = 3;
  localparam int MON_STOP = 4;
  localparam int MON_RESET = 5;
  localparam int MON_DSM_RESET = 6;
  localparam int MON_CAPTURE = 7;
  localparam int NIBBLE_UNKNOWN = 16;
  localparam int MARK_STOP = -1;
  localparam int MARK_RESET = -2;
  localparam int MARK_CAPTURE = -3;

  // Reset domains
  localparam int DOMAIN_BB = 0;
  localparam int DOMAIN_DSM = 1;
  localparam int DOMAIN_RING = 2;

  // DFE stimulus kinds
  localparam int DFE_IDLE = 0;
  localparam int DFE_FULL = 1;
  localparam int DFE_SMALL = 2;
  localparam int DFE_NEAR_DC = 3;
  localparam int DFE_GAPS = 4;
  localparam int DFE_HELD = 5;

  // Capture mode. Both pulse pairs of a request end within the pair window of its rising edge,
  // and the bench makes the next request as soon as that allows. The pair and settling windows
  // are counted in clk_dsm periods: 20 ns at 889 ps, about 22.5 cycles.
  localparam int CAPTURE_WINDOW_PS_AT_DEFAULT = 20000;
  localparam int CAPTURE_MAX_REQUESTS = 120;
  localparam int CAPTURE_MAX_EXTRA = 2;
  localparam int CAPTURE_TAKEN_SPAN = 2;
  localparam int CAPTURE_MIN_HELD = 8;
  localparam int CAPTURE_STATUS_POLLS = 12;
  localparam int CAPTURE_MUST_END = -1;

  // Ports
  logic clk_bb;
  logic clk_dsm;
  logic clk_ring;
  logic scan_clk;
  logic rst_bb_n;
  logic rst_dsm_n;
  logic rst_ring_n;
  logic dfe_a_valid;
  logic dfe_b_valid;
  logic [31:0] dfe_a_data;
  logic [31:0] dfe_b_data;
  wire [3:0] pulse_a;
  wire [3:0] pulse_b;
  logic [7:0] ring_in;
  logic ring_in_valid;
  wire [7:0] ring_out;
  wire ring_out_valid;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rueda_dtx dut (
    .clk_bb(clk_bb),
    .rst_bb_n(rst_bb_n),
    .dfe_a_valid(dfe_a_valid),
    .dfe_a_data(dfe_a_data),
    .dfe_b_valid(dfe_b_valid),
    .dfe_b_data(dfe_b_data),
    .clk_dsm(clk_dsm),
    .rst_dsm_n(rst_dsm_n),
    .pulse_a(pulse_a),
    .pulse_b(pulse_b),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pin requests
  // The bench class never writes a DUT input. Verilator does not wake the logic behind a pin
  // that a class method writes, so the class sets these requests and the process below drives them.
  logic [7:0] ring_in_request = 8'h00;
  logic ring_in_valid_request = 1'b0;
  logic rst_bb_n_request = 1'b0;
  logic rst_dsm_n_request = 1'b0;
  logic rst_ring_n_request = 1'b0;
  logic test_mode_request = 1'b0;
  logic scan_en_request = 1'b0;
  logic scan_clk_request = 1'b0;
  bit scan_clk_by_hand = 1'b0;
  event pins_requested;

  initial begin
    scan_in = '0;
    forever begin
      test_mode = test_mode_request;
      scan_en = scan_en_request;
      ring_in = ring_in_request;
      ring_in_valid = ring_in_valid_request;
      rst_bb_n = rst_bb_n_request;
      rst_dsm_n = rst_dsm_n_request;
      rst_ring_n = rst_ring_n_request;
      @(pins_requested);
    end
  end

  // Clocks
  // The slow stretches run clk_dsm at half its rate and clk_bb at two thirds of its rate.
  int dsm_period_ps = 0;
  int dsm_high_ps;
  int dsm_low_ps;
  int bb_half_ps;
  int dsm_slow_stretch_ps;
  int bb_slow_stretch_ps;
  int dsm_stretch_ps = 0;
  int bb_stretch_ps = 0;

  // Capture windows
  int capture_pairs_ps;
  int capture_settle_ps;
  int capture_pair_samples;

  int ring_edges = 0;

  // clk_dsm edges that have seen rst_dsm_n low since the last watched reset. The outputs must be
  // idle from the third. Counting edges rather than monitor steps keeps the count right when the
  // bench starts a watch at a falling clk_dsm edge, which the monitor may or may not have sampled.
  int dsm_reset_edges = 0;

  // Results
  int error_count = 0;
  int error_limit = 40;
  int check_count = 0;

  // Random numbers (xorshift, so that both simulators see the same stimulus)
  bit [31:0] random_state = 32'h2545_f491;

  // DFE sources
  int dfe_mode [2] = '{DFE_IDLE, DFE_IDLE};
  logic [32:0] dfe_history [2][$];
  logic [31:0] dfe_held [2];

  // Ring driver and monitor
  logic [7:0] ring_expected_bytes [$];
  int ring_expected_lengths [$];
  bit ring_expected_reads [$];
  logic [7:0] ring_reply_bytes [$];
  int ring_replies = 0;
  bit ring_monitor_on = 1'b0;
  bit ring_trace = 1'b0;
  realtime ring_ready_time = -1.0;

  // Band plans
  logic [63:0] plan_words [128];

  // Tables as the bench has loaded them
  logic [31:0] sine_table [2][256];
  logic [63:0] playback_table [2][1024];
  bit template_stale [2] = '{1'b1, 1'b1};
  int table_transfers [2] = '{0, 0};
  dtx_channel_model template_model [2];

  // Rows that plans at offset 0 read: row 0, and row 44 for PHASE 300
  int offset_zero_rows [$] = {0, 44};

  // Pulse monitors and scoreboards
  int monitor_state [2] = '{MON_OFF, MON_OFF};
  int monitor_timer [2] = '{0, 0};
  bit idle_reported [2] = '{1'b0, 1'b0};
  bit segment_open [2] = '{1'b0, 1'b0};
  int observed [2][$];
  int observed_base [2] = '{0, 0};
  int last_code [2] = '{0, 0};

  bit segment_pending [2] = '{1'b0, 1'b0};
  bit segment_busy [2] = '{1'b0, 1'b0};
  bit aligned [2] = '{1'b0, 1'b0};
  bit segment_failed [2] = '{1'b0, 1'b0};
  int steps_checked [2] = '{0, 0};
  int matched_steps [2] = '{0, 0};
  int segment_errors [2] = '{0, 0};
  int live_overloads [2] = '{0, 0};
  int segment_overloads [2] = '{0, 0};
  int segment_count [2] = '{0, 0};

  logic [63:0] segment_plan [2];
  int segment_source [2] = '{SOURCE_DFE, SOURCE_DFE};
  int start_cycle [2] = '{0, 0};
  int enable_cycle [2] = '{0, 0};
  int first_cycle [2] = '{0, 0};
  int playback_start [2] = '{0, 0};
  int playback_end [2] = '{0, 0};
  bit playback_loop [2] = '{1'b0, 1'b0};

  bit switch_pending [2] = '{1'b0, 1'b0};
  int switch_low [2] = '{0, 0};
  int switch_high [2] = '{0, 0};
  logic [63:0] switch_plan_word [2];
  int switch_count [2] = '{0, 0};

  // Channel control
  logic [7:0] ctrl_value [2] = '{8'h00, 8'h00};
  logic [7:0] plan_index_value [2] = '{8'h00, 8'h00};
  int settings_transfers [2] = '{0, 0};

  // Capture sessions: the scoreboard's model at the entry, the pulse words seen at every clk_dsm
  // falling edge, where each request began among them, and the DFE word held for each request
  dtx_channel_model handover_model [2];
  int handover_sample [2] = '{0, 0};
  int capture_last_func [2] = '{0, 0};
  int capture_trace [2][$];
  int capture_marks [2][$];
  logic [31:0] capture_held [2][$];
  int capture_cycle = 0;

  // Ring bytes in test mode, {valid, data}: waiting, driven with each request, seen after it
  logic [8:0] capture_ring_queue [$];
  logic [8:0] capture_ring_driven [$];
  logic [8:0] capture_ring_seen [$];

  // Reset of one domain in mid-traffic, with a status read and a table write right after it
  int reset_row = 16;

  // Run control
  localparam int WATCHDOG_RING_CYCLES = 100000;

  // Bench procedures, kept in a class so that every task is compiled once and not inlined at each call
  class dtx_bench;

    function void fail(string message);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      else if (error_count == error_limit + 1)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void check(bit condition, string message);
      check_count++;
      if (!condition)
        fail(message);
    endfunction

    function string channel_name(int ch);
      return ch == 0 ? "A" : "B";
    endfunction

    function bit [31:0] next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    // Uniform in [-limit, limit - 1]
    function logic [15:0] random_in(int limit);
      int value;
      value = int'(next_random() % 32'(2 * limit)) - limit;
      return 16'(value);
    endfunction

    // Each branch sets valid, because Verilator returned a wrong value when a default was set before the case
    function logic [32:0] dfe_stimulus(int mode);
      logic [15:0] i;
      logic [15:0] q;
      logic valid;
      int pick;
      case (mode)
        DFE_FULL: begin
          valid = 1'b1;
          i = random_in(28672);
          q = random_in(28672);
        end
        DFE_SMALL: begin
          valid = 1'b1;
          i = random_in(8192);
          q = random_in(8192);
        end
        DFE_NEAR_DC: begin
          valid = 1'b1;
          i = 16'(31744 + int'(next_random() % 32'd1024));
          q = 16'(31744 + int'(next_random() % 32'd1024));
        end
        DFE_GAPS: begin
          pick = int'(next_random() % 32'd3);
          valid = pick != 0;
          i = random_in(28672);
          q = random_in(28672);
        end
        default: begin
          valid = 1'b0;
          i = random_in(32768);
          q = random_in(32768);
        end
      endcase
      return {valid, i, q};
    endfunction

    // Channel B in the upper half
    function logic [65:0] next_dfe();
      logic [32:0] sample_a;
      logic [32:0] sample_b;
      sample_a = dfe_mode[0] == DFE_HELD ? {1'b1, dfe_held[0]} : dfe_stimulus(dfe_mode[0]);
      sample_b = dfe_mode[1] == DFE_HELD ? {1'b1, dfe_held[1]} : dfe_stimulus(dfe_mode[1]);
      dfe_history[0].push_back(sample_a);
      dfe_history[1].push_back(sample_b);
      return {sample_b, sample_a};
    endfunction

    function void drive_ring(logic [7:0] data, logic valid);
      ring_in_request = data;
      ring_in_valid_request = valid;
      ->pins_requested;
    endfunction

    function void drive_reset(int domain, logic level);
      case (domain)
        DOMAIN_BB: rst_bb_n_request = level;
        DOMAIN_DSM: rst_dsm_n_request = level;
        default: rst_ring_n_request = level;
      endcase
      ->pins_requested;
    endfunction

    function int bb_cycle();
      return dfe_history[0].size();
    endfunction

    function logic [7:0] ring_header(int node, bit read, int count);
      return {4'(node), read, 3'(count - 1)};
    endfunction

    function void ring_packet_done(logic [7:0] got [$]);
      logic [7:0] expected [$];
      int length;
      bit is_read;
      int count;
      if (ring_expected_lengths.size() == 0) begin
        fail($sformatf("ring_out: unexpected packet of %0d bytes starting %h", got.size(), got[0]));
        return;
      end
      length = ring_expected_lengths.pop_front();
      is_read = ring_expected_reads.pop_front();
      for (int k = 0; k < length; k++)
        expected.push_back(ring_expected_bytes.pop_front());
      count = is_read ? int'(expected[0][2:0]) + 1 : 0;
      if (got.size() != length)
        fail($sformatf("ring_out: packet with header %h left with %0d bytes, expected %0d", expected[0], got.size(), length));
      for (int k = 0; k < length && k < got.size(); k++) begin
        if (k >= 2 && k < 2 + count)
          continue;
        if (got[k] !== expected[k])
          fail($sformatf("ring_out: packet with header %h, byte %0d is %h, expected %h", expected[0], k, got[k], expected[k]));
      end
      if (is_read) begin
        for (int k = 2; k < 2 + count; k++)
          ring_reply_bytes.push_back(k < got.size() ? got[k] : 8'hxx);
        ring_replies++;
      end
    endfunction

    task ring_wait(int cycles);
      repeat (cycles) @(negedge clk_ring);
      ring_ready_time = $realtime;
    endtask

    task ring_align();
      if ($realtime != ring_ready_time)
        ring_wait(1);
    endtask

    // One packet and an idle cycle, with ring_in changed at the falling edge
    task ring_send(logic [7:0] packet [$], bit is_read, bit expect_output);
      ring_align();
      if (expect_output) begin
        foreach (packet[k])
          ring_expected_bytes.push_back(packet[k]);
        ring_expected_lengths.push_back(packet.size());
        ring_expected_reads.push_back(is_read && packet[0][7:4] < 2);
      end
      foreach (packet[k]) begin
        drive_ring(packet[k], 1'b1);
        @(negedge clk_ring);
      end
      drive_ring(8'h00, 1'b0);
      ring_wait(1);
    endtask

    task write_regs(int node, logic [7:0] address, logic [7:0] values [$]);
      logic [7:0] packet [$];
      packet.push_back(ring_header(node, 1'b0, values.size()));
      packet.push_back(address);
      foreach (values[k])
        packet.push_back(values[k]);
      ring_send(packet, 1'b0, 1'b1);
    endtask

    task write_reg(int node, logic [7:0] address, logic [7:0] value);
      write_regs(node, address, '{value});
    endtask

    task read_regs(int node, logic [7:0] address, int count, output logic [7:0] values [$]);
      logic [7:0] packet [$];
      int waited;
      packet.push_back(ring_header(node, 1'b1, count));
      packet.push_back(address);
      repeat (count)
        packet.push_back(8'hA5);
      ring_send(packet, 1'b1, 1'b1);
      waited = 0;
      while (ring_replies == 0 && waited < 40) begin
        ring_wait(1);
        waited++;
      end
      values.delete();
      if (ring_replies == 0) begin
        fail($sformatf("no reply to a read of node %0d address %h", node, address));
        repeat (count)
          values.push_back(8'hxx);
        return;
      end
      ring_replies--;
      repeat (count)
        values.push_back(ring_reply_bytes.pop_front());
    endtask

    task read_reg(int node, logic [7:0] address, output logic [7:0] value);
      logic [7:0] values [$];
      read_regs(node, address, 1, values);
      value = values[0];
    endtask

    task read_word(int node, logic [7:0] address, output logic [63:0] word);
      logic [7:0] values [$];
      read_regs(node, address, 8, values);
      for (int k = 0; k < 8; k++)
        word[8 * k +: 8] = values[k];
    endtask

    function void word_bytes(logic [63:0] word, int count, output logic [7:0] values [$]);
      values.delete();
      for (int k = 0; k < count; k++)
        values.push_back(word[8 * k +: 8]);
    endfunction

    // Status helpers
    task read_status(int ch, output logic [7:0] status);
      read_reg(ch, REG_STATUS, status);
    endtask

    task expect_status(int ch, logic [7:0] mask, logic [7:0] value, string context_text);
      logic [7:0] status;
      read_status(ch, status);
      check((status & mask) === value,
            $sformatf("channel %s %s: STATUS = %b, expected %b under mask %b", channel_name(ch), context_text, status, value, mask));
    endtask

    task expect_reg(int ch, logic [7:0] address, logic [7:0] value, string context_text);
      logic [7:0] got;
      read_reg(ch, address, got);
      check(got === value,
            $sformatf("channel %s %s: register %h = %h, expected %h", channel_name(ch), context_text, address, got, value));
    endtask

    task wait_not_busy(int ch);
      logic [7:0] status;
      for (int poll = 0; poll < 200; poll++) begin
        read_status(ch, status);
        if (status[BUSY] === 1'b0)
          return;
      end
      fail($sformatf("channel %s: STATUS.BUSY did not clear", channel_name(ch)));
    endtask

    function void define_plans();
      for (int k = 0; k < 128; k++)
        plan_words[k] = make_plan(-60.0e6, 3 * k, 256 + k);
      plan_words[PLAN_20] = make_plan(20.0e6, 900, 512);
      plan_words[PLAN_100] = make_plan(100.0e6, 0, 512);
      plan_words[PLAN_M150] = make_plan(-150.0e6, 77, 512);
      plan_words[PLAN_200] = make_plan(200.0e6, 0, 512);
      plan_words[PLAN_0] = make_plan(0.0, 0, 512);
      plan_words[PLAN_M200] = make_plan(-200.0e6, 515, 480);
      plan_words[PLAN_0_TURNED] = make_plan(0.0, 300, 600);
      plan_words[PLAN_0_HOT] = make_plan(0.0, 0, 1023);
      plan_words[PLAN_100_TURNED] = make_plan(100.0e6, 200, 700);
      plan_words[PLAN_FAR_NOTCH] = {24'd0, 10'd0, 10'd512, 20'h7FFFF};
      plan_words[PLAN_LAST] = make_plan(-100.0e6, 1023, 256);
    endfunction

    // The node applies TABLE_CMD after the select and address bytes of the same packet
    task table_command(int ch, int table_id, int address, int command);
      write_regs(ch, REG_TABLE_SEL, '{8'(table_id), address[7:0], 8'(address[9:8]), 8'(command)});
    endtask

    // The node drops STAGING writes while BUSY, so we wait for the last command to end unless
    // the write is meant to meet BUSY
    task table_write(int ch, int table_id, int address, logic [63:0] word, bit settle = 1'b1);
      logic [7:0] values [$];
      if (settle)
        wait_not_busy(ch);
      word_bytes(word, 8, values);
      write_regs(ch, REG_STAGING, values);
      table_command(ch, table_id, address, 1);
    endtask

    task table_read(int ch, int table_id, int address, output logic [63:0] word, output logic valid);
      logic [7:0] status;
      table_command(ch, table_id, address, 2);
      wait_not_busy(ch);
      read_word(ch, REG_READBACK, word);
      read_status(ch, status);
      valid = status[READBACK_VALID];
    endtask

    task expect_no_drops(string context_text);
      for (int ch = 0; ch < 2; ch++)
        expect_reg(ch, REG_DROPPED_WRITES, 8'h00, context_text);
    endtask

    task load_plans();
      for (int k = 0; k < PLAN_COUNT; k++) begin
        for (int ch = 0; ch < 2; ch++)
          table_write(ch, TABLE_PLAN, k, plan_words[k]);
      end
      for (int ch = 0; ch < 2; ch++)
        table_write(ch, TABLE_PLAN, PLAN_LAST, plan_words[PLAN_LAST]);
      expect_no_drops("after the band-plan load");
    endtask

    // Sine rows for both channels, interleaved so that each node has time to finish a command
    task load_sine_rows(int rows [$]);
      logic [7:0] values [$];
      for (int ch = 0; ch < 2; ch++) begin
        wait_not_busy(ch);
        write_regs(ch, REG_STAGING + 8'd4, '{8'h00, 8'h00, 8'h00, 8'h00});
      end
      foreach (rows[r]) begin
        for (int ch = 0; ch < 2; ch++) begin
          word_bytes({32'h0, sine_row(rows[r])}, 4, values);
          wait_not_busy(ch);
          write_regs(ch, REG_STAGING, values);
          if (r == 0 || rows[r] != rows[r - 1] + 1)
            table_command(ch, TABLE_SINE, rows[r], 1);
          else
            write_reg(ch, REG_TABLE_CMD, 8'h01);
          sine_table[ch][rows[r] % 256] = sine_row(rows[r]);
          table_transfers[ch]++;
          template_stale[ch] = 1'b1;
        end
      end
      expect_no_drops("after the sine-table load");
    endtask

    task load_full_sine();
      int rows [$];
      for (int k = 0; k < 256; k++)
        rows.push_back(k);
      load_sine_rows(rows);
    endtask

    task write_sine_row(int ch, int row, logic [31:0] value, bit settle = 1'b1);
      table_write(ch, TABLE_SINE, row, {32'h0, value}, settle);
      sine_table[ch][row % 256] = value;
      table_transfers[ch]++;
      template_stale[ch] = 1'b1;
    endtask

    task load_playback(int ch, int first_word, int words);
      logic [63:0] word;
      for (int k = 0; k < words; k++) begin
        word = {random_in(28672), random_in(28672), random_in(28672), random_in(28672)};
        table_write(ch, TABLE_PLAYBACK, (first_word + k) % 1024, word);
        playback_table[ch][(first_word + k) % 1024] = word;
        table_transfers[ch]++;
      end
    endtask

    function void refresh_template(int ch);
      if (!template_stale[ch])
        return;
      template_model[ch] = new(INTERP_TAPS);
      for (int k = 0; k < 256; k++)
        template_model[ch].set_sine_row(k, sine_table[ch][k]);
      template_stale[ch] = 1'b0;
    endfunction

    function void end_segment_stream(int ch, int marker);
      if (segment_open[ch]) begin
        observed[ch].push_back(marker);
        segment_open[ch] = 1'b0;
      end
    endfunction

    function void monitor_step(int ch, logic [3:0] value);
      int code;
      code = $isunknown(value) ? NIBBLE_UNKNOWN : int'(value);
      last_code[ch] = code;
      case (monitor_state[ch])
        MON_IDLE: begin
          if (code != 0 && !idle_reported[ch])
            fail($sformatf("pulse_%s = %b while the channel is stopped", channel_name(ch), value));
          idle_reported[ch] = code != 0;
        end
        MON_ARMED: begin
          monitor_timer[ch]++;
          if (code == NIBBLE_UNKNOWN) begin
            fail($sformatf("pulse_%s is unknown after enable", channel_name(ch)));
          end else if (code != 0) begin
            first_cycle[ch] = bb_cycle();
            observed[ch].delete();
            observed_base[ch] = 0;
            observed[ch].push_back(code);
            segment_open[ch] = 1'b1;
            segment_pending[ch] = 1'b1;
            monitor_state[ch] = MON_RUN;
          end else if (monitor_timer[ch] > START_TIMEOUT) begin
            fail($sformatf("channel %s: no pulses within %0d clk_dsm cycles of the enable", channel_name(ch), START_TIMEOUT));
            monitor_state[ch] = MON_IDLE;
          end
        end
        MON_RUN: begin
          observed[ch].push_back(code);
        end
        MON_STOP: begin
          monitor_timer[ch]++;
          if (code == 0) begin
            end_segment_stream(ch, MARK_STOP);
            monitor_state[ch] = MON_IDLE;
          end else if (monitor_timer[ch] > STOP_TIMEOUT) begin
            fail($sformatf("channel %s: pulses did not stop within %0d clk_dsm cycles", channel_name(ch), STOP_TIMEOUT));
            end_segment_stream(ch, MARK_STOP);
            monitor_state[ch] = MON_IDLE;
          end else if (segment_open[ch]) begin
            observed[ch].push_back(code);
          end
        end
        MON_RESET: begin
          monitor_timer[ch]++;
          if (code == 0) begin
            monitor_state[ch] = MON_IDLE;
          end else if (monitor_timer[ch] > STOP_TIMEOUT) begin
            fail($sformatf("channel %s: pulses did not stop within %0d clk_dsm cycles of a reset", channel_name(ch), STOP_TIMEOUT));
            monitor_state[ch] = MON_IDLE;
          end
        end
        MON_DSM_RESET: begin
          if (dsm_reset_edges >= DSM_RESET_EDGES && code != 0)
            fail($sformatf("pulse_%s = %b during rst_dsm_n", channel_name(ch), value));
        end
        MON_CAPTURE: begin
          capture_trace[ch].push_back(code);
        end
        default: ;
      endcase
    endfunction

    function bit is_marker(int value);
      return value < 0;
    endfunction

    task get_observed(int ch, int step, output int value);
      int index;
      int size;
      index = step - observed_base[ch];
      forever begin
        size = observed[ch].size();
        if (size > index) begin
          value = observed[ch][index];
          return;
        end
        if (size > 0 && is_marker(observed[ch][size - 1])) begin
          value = observed[ch][size - 1];
          return;
        end
        @(negedge clk_dsm);
      end
    endtask

    task get_sample(int ch, int offset, int n, output logic [15:0] i, output logic [15:0] q, output bit gap);
      logic [32:0] entry;
      logic [63:0] word;
      int words;
      int position;
      if (segment_source[ch] == SOURCE_PLAYBACK) begin
        words = ((playback_end[ch] - playback_start[ch]) & 1023) + 1;
        if (!playback_loop[ch] && n >= 2 * words) begin
          i = '0;
          q = '0;
          gap = 1'b1;
          return;
        end
        position = n % (2 * words);
        word = playback_table[ch][(playback_start[ch] + position / 2) % 1024];
        entry = {1'b1, position % 2 == 1 ? word[63:32] : word[31:0]};
      end else begin
        while (dfe_history[ch].size() <= offset + n)
          @(posedge clk_bb);
        entry = dfe_history[ch][offset + n];
      end
      gap = !entry[32];
      i = gap ? 16'h0 : entry[31:16];
      q = gap ? 16'h0 : entry[15:0];
    endtask

    task push_source(int ch, dtx_channel_model model, int offset, int n);
      logic [15:0] i;
      logic [15:0] q;
      bit gap;
      get_sample(ch, offset, n, i, q, gap);
      model.push_sample(i, q, gap);
    endtask

    // Compares steps [from_step, to_step) and returns the number that matched before the first miss
    task try_compare(int ch, dtx_channel_model model, int offset, inout int next_sample,
                     input int from_step, input int to_step, input int switch_at, input logic [63:0] new_plan,
                     output int good, output bit ended, output int bad_step,
                     output logic [3:0] bad_expected, output int bad_got);
      int value;
      logic [3:0] expected;
      good = 0;
      ended = 1'b0;
      bad_step = -1;
      bad_expected = 'x;
      bad_got = 0;
      for (int s = from_step; s < to_step; s++) begin
        while (model.steps_ready() <= s) begin
          if (next_sample == switch_at)
            model.switch_plan(new_plan);
          push_source(ch, model, offset, next_sample);
          next_sample++;
        end
        get_observed(ch, s, value);
        if (is_marker(value)) begin
          ended = 1'b1;
          return;
        end
        expected = model.pop_step();
        if (value != int'(expected) || $isunknown(expected)) begin
          bad_step = s;
          bad_expected = expected;
          bad_got = value;
          return;
        end
        good++;
      end
    endtask

    function string nibble_text(int value);
      if (value == NIBBLE_UNKNOWN)
        return "xxxx";
      return $sformatf("%4b", 4'(value));
    endfunction

    function void drop_observed(int ch, int steps);
      repeat (steps) begin
        void'(observed[ch].pop_front());
        observed_base[ch]++;
      end
    endfunction

    task drain_segment(int ch);
      int value;
      segment_failed[ch] = segment_errors[ch] > 0;
      forever begin
        while (observed[ch].size() == 0)
          @(negedge clk_dsm);
        value = observed[ch].pop_front();
        observed_base[ch]++;
        if (is_marker(value))
          return;
      end
    endtask

    // Sample 0 is one of the DFE samples driven between the enable and the first pulse
    task find_start(int ch, dtx_channel_model base, output dtx_channel_model chosen,
                    output int next_sample, output bit ok, output bit ended_early);
      dtx_channel_model trial;
      int n;
      int good;
      bit ended;
      int bad_step;
      logic [3:0] bad_expected;
      int bad_got;
      int fits;
      int best_good;
      int best_offset;
      int best_step;
      logic [3:0] best_expected;
      int best_got;
      int decided;
      fits = 0;
      best_good = -1;
      best_offset = 0;
      best_step = 0;
      best_expected = '0;
      best_got = 0;
      decided = START_COMPARE_STEPS;
      ok = 1'b0;
      ended_early = 1'b0;
      next_sample = 0;
      chosen = null;
      for (int offset = enable_cycle[ch]; offset <= first_cycle[ch]; offset++) begin
        trial = base.copy();
        n = 0;
        try_compare(ch, trial, offset, n, 0, START_COMPARE_STEPS, -1, '0, good, ended, bad_step, bad_expected, bad_got);
        if (ended)
          decided = good < decided ? good : decided;
        if (bad_step < 0) begin
          fits++;
          if (fits == 1) begin
            chosen = trial;
            next_sample = n;
            start_cycle[ch] = offset;
          end
        end else if (good > best_good) begin
          best_good = good;
          best_offset = offset;
          best_step = bad_step;
          best_expected = bad_expected;
          best_got = bad_got;
        end
      end
      if (fits == 0) begin
        fail($sformatf("channel %s: no start sample among clk_bb cycles %0d to %0d fits the pulses; best (cycle %0d) misses at step %0d: expected %4b got %s",
                       channel_name(ch), enable_cycle[ch], first_cycle[ch], best_offset, best_step, best_expected, nibble_text(best_got)));
        return;
      end
      if (decided < MIN_DECISION_STEPS) begin
        fail($sformatf("channel %s: pulses stopped after %0d steps, too few to find the start sample", channel_name(ch), decided));
        return;
      end
      if (fits > 1) begin
        fail($sformatf("channel %s: %0d start samples fit the first %0d steps", channel_name(ch), fits, decided));
        return;
      end
      ok = 1'b1;
      ended_early = decided < START_COMPARE_STEPS;
      $display("INFO channel %s start %0d: sample 0 at clk_bb cycle %0d (%0d after the enable), first pulse at cycle %0d",
               channel_name(ch), segment_count[ch], start_cycle[ch], start_cycle[ch] - enable_cycle[ch], first_cycle[ch]);
    endtask

    // The switch sample t is searched in a window after the PLAN_SWITCH write
    task find_switch(int ch, inout dtx_channel_model model, inout int next_sample, inout int step, output bit ok);
      dtx_channel_model trial;
      dtx_channel_model chosen;
      int n;
      int chosen_next;
      int chosen_t;
      int low;
      int end_step;
      int good;
      bit ended;
      int bad_step;
      logic [3:0] bad_expected;
      int bad_got;
      int fits;
      int best_good;
      int best_t;
      int best_step;
      logic [3:0] best_expected;
      int best_got;
      bit short_stream;
      low = switch_low[ch] > next_sample ? switch_low[ch] : next_sample;
      end_step = 2 * switch_high[ch] + 2 * (ALIGN_DELAY + HALFBAND_K) + SWITCH_TAIL_STEPS;
      if (end_step < step + SWITCH_TAIL_STEPS)
        end_step = step + SWITCH_TAIL_STEPS;
      fits = 0;
      best_good = -1;
      best_t = 0;
      best_step = 0;
      best_expected = '0;
      best_got = 0;
      short_stream = 1'b0;
      chosen = null;
      chosen_next = next_sample;
      chosen_t = -1;
      ok = 1'b0;
      for (int t = low; t <= switch_high[ch]; t++) begin
        trial = model.copy();
        n = next_sample;
        try_compare(ch, trial, start_cycle[ch], n, step, end_step, t, switch_plan_word[ch], good, ended, bad_step, bad_expected, bad_got);
        if (ended)
          short_stream = 1'b1;
        if (bad_step < 0) begin
          fits++;
          if (fits == 1) begin
            chosen = trial;
            chosen_next = n;
            chosen_t = t;
          end
        end else if (good > best_good) begin
          best_good = good;
          best_t = t;
          best_step = bad_step;
          best_expected = bad_expected;
          best_got = bad_got;
        end
      end
      switch_pending[ch] = 1'b0;
      if (short_stream) begin
        fail($sformatf("channel %s: pulses stopped before the plan switch could be placed", channel_name(ch)));
        return;
      end
      if (fits == 0) begin
        fail($sformatf("channel %s: no switch sample among %0d to %0d fits the pulses; best (t = %0d) misses at step %0d: expected %4b got %s",
                       channel_name(ch), low, switch_high[ch], best_t, best_step, best_expected, nibble_text(best_got)));
        return;
      end
      if (fits > 1) begin
        fail($sformatf("channel %s: %0d switch samples fit the pulses", channel_name(ch), fits));
        return;
      end
      model = chosen;
      next_sample = chosen_next;
      drop_observed(ch, end_step - step);
      step = end_step;
      steps_checked[ch] = step;
      switch_count[ch]++;
      ok = 1'b1;
      $display("INFO channel %s plan switch %0d: new plan from sample %0d (%0d after the request)",
               channel_name(ch), switch_count[ch], chosen_t, chosen_t - switch_low[ch]);
    endtask

    task check_segment(int ch);
      dtx_channel_model base;
      dtx_channel_model model;
      int next_sample;
      int step;
      int value;
      logic [3:0] expected;
      bit ok;
      bit ended_early;
      aligned[ch] = 1'b0;
      segment_failed[ch] = 1'b0;
      steps_checked[ch] = 0;
      matched_steps[ch] = 0;
      segment_errors[ch] = 0;
      live_overloads[ch] = 0;
      switch_count[ch] = 0;
      base = template_model[ch].copy();
      base.start(segment_plan[ch]);
      next_sample = 0;
      step = 0;
      if (segment_source[ch] == SOURCE_PLAYBACK) begin
        model = base;
      end else begin
        find_start(ch, base, model, next_sample, ok, ended_early);
        if (!ok) begin
          segment_errors[ch]++;
          drain_segment(ch);
          return;
        end
        if (ended_early) begin
          steps_checked[ch] = START_COMPARE_STEPS;
          matched_steps[ch] = START_COMPARE_STEPS;
          segment_overloads[ch] = model.overload_events;
          drain_segment(ch);
          return;
        end
        drop_observed(ch, START_COMPARE_STEPS);
        step = START_COMPARE_STEPS;
        steps_checked[ch] = step;
      end
      aligned[ch] = 1'b1;
      forever begin
        while (model.steps_ready() <= step) begin
          if (switch_pending[ch] && next_sample >= switch_low[ch]) begin
            find_switch(ch, model, next_sample, step, ok);
            if (!ok) begin
              segment_errors[ch]++;
              matched_steps[ch] = step;
              drain_segment(ch);
              return;
            end
          end else begin
            push_source(ch, model, start_cycle[ch], next_sample);
            next_sample++;
          end
        end
        get_observed(ch, step, value);
        if (is_marker(value)) begin
          handover_model[ch] = model;
          handover_sample[ch] = next_sample;
          break;
        end
        expected = model.pop_step();
        live_overloads[ch] = model.overload_events;
        if (value != int'(expected)) begin
          if (segment_errors[ch] == 0)
            matched_steps[ch] = step;
          segment_errors[ch]++;
          fail($sformatf("channel %s step %0d: expected %4b got %s", channel_name(ch), step, expected, nibble_text(value)));
          if (segment_errors[ch] >= 4) begin
            fail($sformatf("channel %s: stopped comparing this start after %0d mismatches", channel_name(ch), segment_errors[ch]));
            drain_segment(ch);
            segment_overloads[ch] = model.overload_events;
            return;
          end
        end
        drop_observed(ch, 1);
        step++;
        steps_checked[ch] = step;
      end
      if (segment_errors[ch] == 0)
        matched_steps[ch] = step;
      segment_overloads[ch] = model.overload_events;
      drain_segment(ch);
    endtask

    task scoreboard(int ch);
      forever begin
        while (!segment_pending[ch])
          @(negedge clk_dsm);
        segment_pending[ch] = 1'b0;
        segment_busy[ch] = 1'b1;
        check_segment(ch);
        segment_busy[ch] = 1'b0;
      end
    endtask

    task wait_channel_idle(int ch);
      int waited;
      waited = 0;
      while ((monitor_state[ch] != MON_IDLE || segment_busy[ch] || segment_pending[ch]) && waited < 2000) begin
        ring_wait(1);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("channel %s: scoreboard did not finish", channel_name(ch)));
    endtask

    task start_channel(int ch, int plan_index, int source, bit loop = 1'b0, int first_word = 0, int last_word = 0);
      wait_channel_idle(ch);
      wait_not_busy(ch);
      refresh_template(ch);
      if (source == SOURCE_PLAYBACK)
        write_regs(ch, REG_PLAN_INDEX, '{8'(plan_index), 8'h00, 8'h00, first_word[7:0], 8'(first_word[9:8]), last_word[7:0], 8'(last_word[9:8])});
      else
        write_reg(ch, REG_PLAN_INDEX, 8'(plan_index));
      plan_index_value[ch] = 8'(plan_index);
      segment_plan[ch] = plan_words[plan_index];
      segment_source[ch] = source;
      playback_start[ch] = first_word;
      playback_end[ch] = last_word;
      playback_loop[ch] = loop;
      segment_count[ch]++;
      ctrl_value[ch] = {5'b0, loop, source == SOURCE_PLAYBACK, 1'b1};
      ring_align();
      enable_cycle[ch] = bb_cycle();
      monitor_timer[ch] = 0;
      monitor_state[ch] = MON_ARMED;
      write_reg(ch, REG_CTRL, ctrl_value[ch]);
      settings_transfers[ch]++;
    endtask

    task stop_channel(int ch);
      wait_not_busy(ch);
      ctrl_value[ch][0] = 1'b0;
      if (monitor_state[ch] == MON_RUN || monitor_state[ch] == MON_ARMED) begin
        monitor_timer[ch] = 0;
        monitor_state[ch] = MON_STOP;
      end
      write_reg(ch, REG_CTRL, ctrl_value[ch]);
    endtask

    task stop_both();
      stop_channel(0);
      stop_channel(1);
      wait_channel_idle(0);
      wait_channel_idle(1);
    endtask

    task wait_steps(int ch, int steps);
      int waited;
      waited = 0;
      while (steps_checked[ch] < steps && waited < steps / 5 + 2000) begin
        if (monitor_state[ch] != MON_ARMED && monitor_state[ch] != MON_RUN && !segment_busy[ch] && !segment_pending[ch])
          break;
        if (segment_failed[ch])
          break;
        ring_wait(1);
        waited++;
      end
      if (steps_checked[ch] < steps)
        fail($sformatf("channel %s: only %0d of %0d steps were checked", channel_name(ch), steps_checked[ch], steps));
    endtask

    task wait_both(int steps);
      wait_steps(0, steps);
      wait_steps(1, steps);
    endtask

    // Requests a switch to PLAN_INDEX and arms the scoreboard's search for the switch sample
    task switch_plan(int ch, int plan_index);
      wait_not_busy(ch);
      ring_align();
      if (!aligned[ch])
        fail($sformatf("channel %s: plan switch requested before the start was found", channel_name(ch)));
      switch_plan_word[ch] = plan_words[plan_index];
      switch_low[ch] = bb_cycle() - start_cycle[ch] - 2;
      switch_high[ch] = switch_low[ch] + SWITCH_WINDOW;
      switch_pending[ch] = 1'b1;
      plan_index_value[ch] = 8'(plan_index);
      write_regs(ch, REG_PLAN_INDEX, '{8'(plan_index), 8'h01});
      settings_transfers[ch]++;
    endtask

    task wait_switch(int ch, int count, int extra_steps);
      int waited;
      waited = 0;
      while (switch_count[ch] < count && segment_busy[ch] && !segment_failed[ch] && waited < 4000) begin
        ring_wait(1);
        waited++;
      end
      if (switch_count[ch] < count)
        fail($sformatf("channel %s: plan switch %0d was not placed", channel_name(ch), count));
      wait_steps(ch, steps_checked[ch] + extra_steps);
    endtask

    task expect_active_plan(int ch, int plan_index, string context_text);
      logic [63:0] word;
      expect_reg(ch, REG_ACTIVE_PLAN, 8'(plan_index), context_text);
      read_word(ch, REG_ACTIVE_WORD, word);
      check(word === plan_words[plan_index],
            $sformatf("channel %s %s: ACTIVE_WORD = %h, expected %h", channel_name(ch), context_text, word, plan_words[plan_index]));
    endtask

    task expect_overload_status(int ch, string context_text);
      logic [7:0] status;
      read_status(ch, status);
      check(status[OVERLOAD] === (segment_overloads[ch] > 0),
            $sformatf("channel %s %s: STATUS.OVERLOAD = %b, the model counted %0d overload clears",
                      channel_name(ch), context_text, status[OVERLOAD], segment_overloads[ch]));
    endtask

    task clear_status(int ch);
      write_reg(ch, REG_STATUS_CLEAR, 8'h01);
    endtask

    // Resets
    task watch_reset(int domain);
      for (int ch = 0; ch < 2; ch++) begin
        if (monitor_state[ch] == MON_OFF)
          continue;
        end_segment_stream(ch, MARK_RESET);
        monitor_timer[ch] = 0;
        if (domain == DOMAIN_DSM) begin
          monitor_state[ch] = MON_DSM_RESET;
          dsm_reset_edges = 0;
        end else if (monitor_state[ch] != MON_IDLE) begin
          monitor_state[ch] = MON_RESET;
        end
        ctrl_value[ch][0] = 1'b0;
        settings_transfers[ch] = 0;
        table_transfers[ch] = 0;
        switch_pending[ch] = 1'b0;
      end
    endtask

    // With ring_first set, a fast reset ends just after a clk_ring falling edge, so that the next
    // packet is on ring_in at the first clk_ring edge after the release
    task pulse_reset(int domain, int cycles, bit ring_first = 1'b0);
      watch_reset(domain);
      case (domain)
        DOMAIN_BB: begin
          @(negedge clk_bb);
          drive_reset(DOMAIN_BB, 1'b0);
          repeat (cycles) @(negedge clk_bb);
          if (ring_first) begin
            @(negedge clk_ring);
            @(negedge clk_bb);
          end
          drive_reset(DOMAIN_BB, 1'b1);
        end
        DOMAIN_DSM: begin
          @(negedge clk_dsm);
          drive_reset(DOMAIN_DSM, 1'b0);
          repeat (cycles) @(negedge clk_dsm);
          if (ring_first) begin
            @(negedge clk_ring);
            @(negedge clk_dsm);
          end
          drive_reset(DOMAIN_DSM, 1'b1);
        end
        default: begin
          ring_align();
          drive_reset(DOMAIN_RING, 1'b0);
          ring_wait(cycles);
          drive_reset(DOMAIN_RING, 1'b1);
          ctrl_value[0] = 8'h00;
          ctrl_value[1] = 8'h00;
          plan_index_value[0] = 8'h00;
          plan_index_value[1] = 8'h00;
        end
      endcase
    endtask

    task release_dsm_watch();
      for (int ch = 0; ch < 2; ch++)
        if (monitor_state[ch] == MON_DSM_RESET)
          monitor_state[ch] = MON_IDLE;
    endtask

    task power_on_reset();
      drive_reset(DOMAIN_BB, 1'b0);
      drive_reset(DOMAIN_DSM, 1'b0);
      drive_reset(DOMAIN_RING, 1'b0);
      drive_ring(8'h00, 1'b0);
      ring_wait(4);
      ring_monitor_on = 1'b1;
      monitor_state[0] = MON_IDLE;
      monitor_state[1] = MON_IDLE;
      ring_wait(2);
      drive_reset(DOMAIN_DSM, 1'b1);
      drive_reset(DOMAIN_BB, 1'b1);
      drive_reset(DOMAIN_RING, 1'b1);
      ring_wait(3);
      wait_not_busy(0);
      wait_not_busy(1);
    endtask

    // Workload: both channels from the DFE inputs for 20,000 samples and more
    task test_workload();
      int target;
      int figure;
      int samples;
      int matched;
      load_plans();
      load_full_sine();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      start_channel(0, PLAN_100, SOURCE_DFE);
      start_channel(1, PLAN_M150, SOURCE_DFE);
      wait_both(2000);
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0100_1111, 8'b0000_0001, "in the workload");
      target = 2 * (WORKLOAD_SAMPLES + ALIGN_DELAY + HALFBAND_K + 2);
      wait_both(target);
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0100_1111, 8'b0000_0001, "at the end of the workload");
      stop_both();
      figure = 1000;
      for (int ch = 0; ch < 2; ch++) begin
        expect_overload_status(ch, "after the workload");
        expect_status(ch, 8'b0000_0001, 8'b0000_0000, "after the workload");
        matched = segment_errors[ch] == 0 ? steps_checked[ch] : matched_steps[ch];
        samples = matched / 2 - ALIGN_DELAY - HALFBAND_K;
        if (samples > WORKLOAD_SAMPLES)
          samples = WORKLOAD_SAMPLES;
        if (samples < 0)
          samples = 0;
        $display("INFO channel %s: %0d steps checked, %0d of %0d samples matched, %0d overload clears",
                 channel_name(ch), steps_checked[ch], samples, WORKLOAD_SAMPLES, segment_overloads[ch]);
        if (1000 * samples / WORKLOAD_SAMPLES < figure)
          figure = 1000 * samples / WORKLOAD_SAMPLES;
      end
      $display("FIGURE samples_per_kcycle %0d", figure);
    endtask

    // Playback once across the end of the table, looped, and a one-word window
    task test_playback();
      load_plans();
      load_full_sine();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      load_playback(0, 1021, 6);
      load_playback(1, 5, 8);
      start_channel(0, PLAN_100, SOURCE_PLAYBACK, 1'b0, 1021, 2);
      start_channel(1, PLAN_M150, SOURCE_PLAYBACK, 1'b1, 5, 12);
      wait_both(800);
      expect_status(0, 8'b0000_1111, 8'b0000_1001, "while playing once");
      expect_status(1, 8'b0000_1111, 8'b0000_0001, "while looping");
      stop_both();
      clear_status(0);
      clear_status(1);
      expect_status(0, 8'b0000_1110, 8'b0000_0000, "after STATUS_CLEAR");
      load_playback(0, 300, 1);
      load_playback(1, 1023, 1);
      start_channel(0, PLAN_M200, SOURCE_PLAYBACK, 1'b1, 300, 300);
      start_channel(1, PLAN_200, SOURCE_PLAYBACK, 1'b0, 1023, 1023);
      wait_both(400);
      expect_status(0, 8'b0000_1111, 8'b0000_0001, "while looping one word");
      expect_status(1, 8'b0000_1111, 8'b0000_1001, "after one word");
      stop_both();
    endtask

    // Plan switches against traffic
    task test_plan_switch();
      logic [63:0] word;
      load_plans();
      load_full_sine();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      write_regs(0, REG_PLAN_INDEX, '{8'(PLAN_M200), 8'h01});
      ring_wait(20);
      expect_reg(0, REG_ACTIVE_PLAN, 8'h00, "after PLAN_SWITCH to a disabled channel");
      read_word(0, REG_ACTIVE_WORD, word);
      check(word === 64'h0, $sformatf("channel A: ACTIVE_WORD = %h after PLAN_SWITCH to a disabled channel", word));
      start_channel(0, PLAN_100, SOURCE_DFE);
      start_channel(1, PLAN_100, SOURCE_DFE);
      wait_both(400);
      expect_active_plan(0, PLAN_100, "after the enable");
      expect_active_plan(1, PLAN_100, "after the enable");
      switch_plan(0, PLAN_200);
      switch_plan(1, PLAN_0);
      wait_switch(0, 1, 300);
      wait_switch(1, 1, 300);
      expect_active_plan(0, PLAN_200, "after the first switch");
      expect_active_plan(1, PLAN_0, "after the first switch");
      switch_plan(0, PLAN_M150);
      switch_plan(1, PLAN_100_TURNED);
      wait_switch(0, 2, 300);
      wait_switch(1, 2, 300);
      expect_active_plan(0, PLAN_M150, "after the second switch");
      expect_active_plan(1, PLAN_100_TURNED, "after the second switch");
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0100_1111, 8'b0000_0001, "after the switches");
      stop_both();
    endtask

    // Offsets 0 and +-200 MHz
    task test_offsets();
      int plans_a [3] = '{PLAN_0, PLAN_M200, PLAN_200};
      int plans_b [3] = '{PLAN_200, PLAN_0_TURNED, PLAN_M200};
      load_plans();
      load_full_sine();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      for (int k = 0; k < 3; k++) begin
        start_channel(0, plans_a[k], SOURCE_DFE);
        start_channel(1, plans_b[k], SOURCE_DFE);
        wait_both(600);
        stop_both();
      end
    endtask

    // Modulator overload: a near-full-scale DC input at almost twice unity gain
    task test_overload();
      int overloads_at_clear;
      int waited;
      load_plans();
      load_sine_rows(offset_zero_rows);
      dfe_mode[0] = DFE_NEAR_DC;
      dfe_mode[1] = DFE_SMALL;
      start_channel(0, PLAN_0_HOT, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(1500);
      check(live_overloads[0] > 0, "channel A: the stimulus did not overload the model");
      expect_status(0, 8'b0001_0001, 8'b0001_0001, "while overloaded");
      clear_status(0);
      overloads_at_clear = live_overloads[0];
      waited = 0;
      while (live_overloads[0] < overloads_at_clear + 2 && waited < 200) begin
        ring_wait(1);
        waited++;
      end
      ring_wait(10);
      expect_status(0, 8'b0001_0000, 8'b0001_0000, "after STATUS_CLEAR with overloads going on");
      stop_both();
      for (int ch = 0; ch < 2; ch++)
        expect_overload_status(ch, "after the overload run");
      clear_status(0);
      ring_wait(10);
      expect_status(0, 8'b0001_0000, 8'b0000_0000, "after STATUS_CLEAR of a stopped channel");

      // The second stage never overloads at the block's own offsets, so we switch the notch between
      // DC and the top of the coefficient range (a near +2) under full-scale input
      clear_status(1);
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0, SOURCE_DFE);
      wait_both(400);
      for (int k = 0; k < FAR_NOTCH_SWITCHES; k++) begin
        for (int ch = 0; ch < 2; ch++)
          switch_plan(ch, k % 2 == 0 ? PLAN_FAR_NOTCH : PLAN_0);
        for (int ch = 0; ch < 2; ch++)
          wait_switch(ch, k + 1, 100);
      end
      for (int ch = 0; ch < 2; ch++)
        check(live_overloads[ch] > 0, $sformatf("channel %s: the notch switches did not overload the model", channel_name(ch)));
      stop_both();
      for (int ch = 0; ch < 2; ch++)
        expect_overload_status(ch, "after the notch switches");
    endtask

    task traffic_for_reset(bit odd);
      int extra;
      for (int ch = 0; ch < 2; ch++) begin
        extra = (table_transfers[ch] % 2 == 1) == odd ? 2 : 1;
        for (int k = 0; k < extra; k++)
          write_sine_row(ch, 40 + k, sine_table[ch][40 + k]);
      end
      start_channel(0, PLAN_100, SOURCE_DFE);
      start_channel(1, PLAN_M150, SOURCE_DFE);
      wait_both(300);
      if (!odd) begin
        switch_plan(0, PLAN_200);
        switch_plan(1, PLAN_0_TURNED);
        wait_switch(0, 1, 100);
        wait_switch(1, 1, 100);
      end
      $display("INFO before the reset: settings transfers %0d and %0d, table transfers %0d and %0d",
               settings_transfers[0], settings_transfers[1], table_transfers[0], table_transfers[1]);
      wait_both(steps_checked[0] + 137);
    endtask

    task first_cycle_accesses(int domain, bit table_first, output logic [31:0] new_value);
      logic [7:0] status;
      logic [7:0] values [$];
      logic [7:0] packet [$];
      reset_row++;
      new_value = sine_table[0][reset_row] ^ 32'h0003_0005;
      if (domain == DOMAIN_RING) begin
        packet = table_first ? '{ring_header(0, 1'b0, 4), REG_STAGING, 8'h11, 8'h22, 8'h33, 8'h44}
                             : '{ring_header(0, 1'b1, 1), REG_STATUS, 8'hA5};
        ring_send(packet, 1'b0, 1'b0);
        ring_wait(3);
        for (int ch = 0; ch < 2; ch++) begin
          read_regs(ch, REG_CTRL, 8, values);
          foreach (values[k])
            check(values[k] === 8'h00, $sformatf("channel %s after rst_ring_n: register %h = %h, expected 00", channel_name(ch), 8'(k), values[k]));
          read_regs(ch, REG_TABLE_SEL, 8, values);
          foreach (values[k])
            check(values[k] === 8'h00, $sformatf("channel %s after rst_ring_n: register %h = %h, expected 00", channel_name(ch), 8'(8 + k), values[k]));
          read_regs(ch, REG_STAGING, 8, values);
          foreach (values[k])
            check(values[k] === 8'h00, $sformatf("channel %s after rst_ring_n: STAGING byte %0d = %h, expected 00", channel_name(ch), k, values[k]));
          read_regs(ch, REG_DROPPED_WRITES, 3, values);
          foreach (values[k])
            check(values[k] === 8'h00, $sformatf("channel %s after rst_ring_n: register %h = %h, expected 00", channel_name(ch), 8'(8'h21 + k), values[k]));
        end
        read_status(0, status);
        write_sine_row(0, reset_row, new_value, 1'b0);
      end else begin
        if (table_first) begin
          write_sine_row(0, reset_row, new_value, 1'b0);
          read_status(0, status);
        end else begin
          read_status(0, status);
          write_sine_row(0, reset_row, new_value, 1'b0);
        end
        $display("INFO STATUS of channel A in the first ring cycles after the reset: %b", status);
      end
    endtask

    // The table write is eight STAGING bytes and then the command. Each of the nine either landed
    // or was dropped and counted, and the dropped ones are consecutive because BUSY rose and fell once.
    task check_reset_table_write(logic [31:0] new_value, logic [7:0] dropped_before, logic [31:0] old_value,
                                 logic [31:0] old_staging);
      logic [7:0] dropped;
      logic [63:0] word;
      logic valid;
      logic [31:0] expected;
      int drops;
      int fits;
      int first_fit;
      int last_fit;
      wait_not_busy(0);
      read_reg(0, REG_DROPPED_WRITES, dropped);
      table_read(0, TABLE_SINE, reset_row, word, valid);
      check(valid === 1'b1, "channel A: sine read after a reset was not accepted");
      fits = 0;
      first_fit = 0;
      last_fit = 0;
      for (int first = 0; first <= 9; first++) begin
        for (int last = first; last <= 9; last++) begin
          drops = last - first;
          if (first <= 8 && last > 8) begin
            expected = old_value;
          end else begin
            for (int k = 0; k < 4; k++)
              expected[8 * k +: 8] = k >= first && k < last ? old_staging[8 * k +: 8] : new_value[8 * k +: 8];
          end
          if (word[31:0] === expected && dropped === dropped_before + 8'(drops)) begin
            fits++;
            first_fit = first;
            last_fit = last;
          end
        end
      end
      if (fits == 0) begin
        fail($sformatf("channel A: table write after a reset: row %0d = %h (written %h, old %h, STAGING before %h), DROPPED_WRITES %h -> %h",
                       reset_row, word[31:0], new_value, old_value, old_staging, dropped_before, dropped));
        return;
      end
      if (first_fit == last_fit) begin
        $display("INFO the table write after the reset was accepted");
      end else if (last_fit == 9) begin
        $display("INFO the table write after the reset was dropped and counted, with %0d STAGING bytes", 8 - first_fit);
        sine_table[0][reset_row] = old_value;
        table_transfers[0]--;
        template_stale[0] = 1'b1;
      end else begin
        $display("INFO the table write after the reset was accepted, with STAGING bytes %0d to %0d dropped and counted", first_fit, last_fit - 1);
        sine_table[0][reset_row] = word[31:0];
        template_stale[0] = 1'b1;
      end
    endtask

    task reset_case(int domain, bit odd, bit table_first);
      logic [31:0] new_value;
      logic [31:0] old_value;
      logic [63:0] old_staging;
      logic [7:0] dropped_before;
      string name;
      name = domain == DOMAIN_BB ? "rst_bb_n" : domain == DOMAIN_DSM ? "rst_dsm_n" : "rst_ring_n";
      if (odd)
        $display("INFO %s in mid-traffic after odd transfer counts", name);
      else
        $display("INFO %s in mid-traffic after even transfer counts", name);
      write_regs(0, REG_PB_START_LO, '{8'h5A, 8'h01, 8'hC3, 8'h02});
      write_regs(1, REG_PB_START_LO, '{8'h3C, 8'h03, 8'h81, 8'h00});
      traffic_for_reset(odd);
      dropped_before = 8'h00;
      old_staging = 64'h0;
      if (domain != DOMAIN_RING) begin
        read_reg(0, REG_DROPPED_WRITES, dropped_before);
        read_word(0, REG_STAGING, old_staging);
      end
      pulse_reset(domain, domain == DOMAIN_BB ? 6 : domain == DOMAIN_DSM ? 10 : 3, 1'b1);
      if (domain != DOMAIN_RING)
        ring_ready_time = $realtime;
      old_value = sine_table[0][reset_row + 1];
      first_cycle_accesses(domain, table_first, new_value);
      release_dsm_watch();
      wait_not_busy(0);
      wait_not_busy(1);
      for (int ch = 0; ch < 2; ch++) begin
        wait_channel_idle(ch);
        expect_status(ch, 8'b0100_0001, 8'b0000_0000, {"after ", name});
      end
      expect_reg(0, REG_CTRL, 8'h00, {"after ", name});
      expect_reg(1, REG_CTRL, 8'h00, {"after ", name});
      if (domain != DOMAIN_RING) begin
        expect_reg(0, REG_PB_START_LO, 8'h5A, {"after ", name});
        expect_reg(1, REG_PB_START_LO + 8'd2, 8'h81, {"after ", name});
        expect_reg(0, REG_PLAN_INDEX, plan_index_value[0], {"after ", name});
        expect_reg(1, REG_PLAN_INDEX, plan_index_value[1], {"after ", name});
      end
      check_reset_table_write(new_value, dropped_before, old_value, old_staging[31:0]);
      clear_status(0);
      clear_status(1);
    endtask

    // A reset of 8 clk_dsm cycles, or 4 clk_bb cycles, that falls between two clk_ring edges
    task short_reset(int domain);
      int edges;
      string name;
      name = domain == DOMAIN_DSM ? "rst_dsm_n" : "rst_bb_n";
      $display("INFO short %s between two clk_ring edges", name);
      start_channel(0, PLAN_100, SOURCE_DFE);
      start_channel(1, PLAN_M150, SOURCE_DFE);
      wait_both(400);
      @(posedge clk_ring);
      #0.5ns;
      edges = ring_edges;
      pulse_reset(domain, domain == DOMAIN_DSM ? 8 : 4);
      check(ring_edges == edges, "the short reset spans a clk_ring edge");
      ring_wait(2);
      release_dsm_watch();
      wait_not_busy(0);
      wait_not_busy(1);
      ring_wait(60);
      for (int ch = 0; ch < 2; ch++) begin
        wait_channel_idle(ch);
        expect_reg(ch, REG_CTRL, 8'h00, "after a short reset");
        expect_status(ch, 8'b0100_0001, 8'b0000_0000, "after a short reset");
      end
      clear_status(0);
      clear_status(1);
    endtask

    task test_resets();
      load_plans();
      load_full_sine();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      reset_case(DOMAIN_BB, 1'b1, 1'b0);
      reset_case(DOMAIN_DSM, 1'b0, 1'b1);
      reset_case(DOMAIN_RING, 1'b1, 1'b0);
      reset_case(DOMAIN_BB, 1'b0, 1'b1);
      reset_case(DOMAIN_DSM, 1'b1, 1'b0);
      reset_case(DOMAIN_RING, 1'b0, 1'b1);
      short_reset(DOMAIN_DSM);
      short_reset(DOMAIN_BB);
      start_channel(0, PLAN_100, SOURCE_DFE);
      start_channel(1, PLAN_M150, SOURCE_DFE);
      wait_both(400);
      stop_both();
    endtask

    // rst_ring_n released inside a packet at every byte position
    task check_ring_registers_clear(string context_text);
      logic [7:0] values [$];
      for (int ch = 0; ch < 2; ch++) begin
        read_regs(ch, REG_CTRL, 8, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s %s: register %h = %h, expected 00", channel_name(ch), context_text, 8'(k), values[k]));
        read_regs(ch, REG_TABLE_SEL, 8, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s %s: register %h = %h, expected 00", channel_name(ch), context_text, 8'(8 + k), values[k]));
        read_regs(ch, REG_STAGING, 8, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s %s: STAGING byte %0d = %h, expected 00", channel_name(ch), context_text, k, values[k]));
      end
    endtask

    task test_ring();
      logic [7:0] packet [$];
      logic [7:0] values [$];
      int node;
      for (int position = 0; position <= 10; position++) begin
        node = position % 2;
        write_regs(0, REG_PLAN_INDEX, '{8'h33, 8'h00, 8'h00, 8'h12, 8'h02});
        write_regs(1, REG_STAGING, '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
        write_reg(1, REG_TABLE_SEL, 8'h02);
        // Data bytes that read as headers to either node if parsing began in the middle
        packet = '{ring_header(node, 1'b0, 8), REG_STAGING, 8'h11, 8'h01, 8'h25, 8'h03, 8'h01, 8'h04, 8'h6A, 8'h02};
        ring_align();
        drive_reset(DOMAIN_RING, 1'b0);
        ring_wait(3);
        foreach (packet[k]) begin
          if (k == position)
            drive_reset(DOMAIN_RING, 1'b1);
          drive_ring(packet[k], 1'b1);
          @(negedge clk_ring);
        end
        drive_ring(8'h00, 1'b0);
        drive_reset(DOMAIN_RING, 1'b1);
        ring_wait(4);
        check_ring_registers_clear($sformatf("after rst_ring_n released at byte %0d", position));
      end
      wait_not_busy(0);
      wait_not_busy(1);

      // Bytes beyond the count pass unchanged and have no effect
      ring_send('{ring_header(0, 1'b0, 1), REG_PLAN_INDEX, 8'h12, 8'h00, 8'h01, 8'h56}, 1'b0, 1'b1);
      read_regs(0, REG_PLAN_INDEX, 4, values);
      check(values[0] === 8'h12 && values[3] === 8'h00, $sformatf("bytes beyond the count took effect: %p", values));
      ring_send('{ring_header(1, 1'b1, 1), REG_PLAN_INDEX, 8'hA5, 8'h77, 8'h88}, 1'b1, 1'b1);
      while (ring_replies == 0)
        ring_wait(1);
      ring_replies--;
      check(ring_reply_bytes.pop_front() === 8'h00, "channel B PLAN_INDEX is not 00");

      // Packets for other nodes pass both nodes unchanged
      ring_send('{ring_header(5, 1'b0, 2), REG_PLAN_INDEX, 8'h44, 8'h01}, 1'b0, 1'b1);
      ring_send('{ring_header(2, 1'b1, 3), REG_CTRL, 8'h5A, 8'h5A, 8'h5A}, 1'b1, 1'b1);
      expect_reg(0, REG_PLAN_INDEX, 8'h12, "after a packet for node 5");
      expect_reg(1, REG_PLAN_INDEX, 8'h00, "after a packet for node 5");

      // Commands and undefined addresses read 0, and undefined writes have no effect
      for (int ch = 0; ch < 2; ch++) begin
        write_regs(ch, 8'h0C, '{8'hFF, 8'hFF, 8'hFF, 8'hFF});
        write_regs(ch, 8'h30, '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF});
        read_regs(ch, 8'h0B, 5, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s: register %h reads %h, expected 00", channel_name(ch), 8'(8'h0B + k), values[k]));
        read_regs(ch, 8'h24, 4, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s: register %h reads %h, expected 00", channel_name(ch), 8'(8'h24 + k), values[k]));
        read_regs(ch, 8'h30, 8, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s: register %h reads %h, expected 00", channel_name(ch), 8'(8'h30 + k), values[k]));
        read_regs(ch, REG_PLAN_SWITCH, 2, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s: command register %h reads %h", channel_name(ch), 8'(2 + k), values[k]));
      end

      // Read-write registers hold what was written
      write_regs(1, REG_CTRL, '{8'h06, 8'h7F, 8'h00, 8'h00, 8'hFF, 8'h03, 8'h00, 8'h02});
      read_regs(1, REG_CTRL, 8, values);
      check(values[0] === 8'h06 && values[1] === 8'h7F && values[4] === 8'hFF && values[5][1:0] === 2'b11 && values[7][1:0] === 2'b10,
            $sformatf("channel B settings read back as %p", values));
      write_regs(1, REG_TABLE_SEL, '{8'h01, 8'hFE, 8'h02});
      read_regs(1, REG_TABLE_SEL, 3, values);
      check(values[0][1:0] === 2'b01 && values[1] === 8'hFE && values[2][1:0] === 2'b10,
            $sformatf("channel B table select and address read back as %p", values));
      write_regs(0, REG_STAGING, '{8'h10, 8'h32, 8'h54, 8'h76, 8'h98, 8'hBA, 8'hDC, 8'hFE});
      read_regs(0, REG_STAGING, 8, values);
      check(values[0] === 8'h10 && values[7] === 8'hFE, $sformatf("channel A STAGING read back as %p", values));
    endtask

    // FIFO underflow and overflow, by stretching one clock for a while
    task test_fifo();
      load_plans();
      load_sine_rows(offset_zero_rows);
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(300);

      // clk_bb at two thirds of its rate drains the FIFO
      for (int ch = 0; ch < 2; ch++) begin
        monitor_timer[ch] = 0;
        monitor_state[ch] = MON_STOP;
      end
      bb_stretch_ps = bb_slow_stretch_ps;
      repeat (150) @(posedge clk_bb);
      bb_stretch_ps = 0;
      wait_channel_idle(0);
      wait_channel_idle(1);
      // The write side goes on after the read side stops, so OVERFLOW may follow
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0000_0011, 8'b0000_0010, "after clk_bb ran slow");
      ring_wait(50);
      for (int ch = 0; ch < 2; ch++) begin
        expect_status(ch, 8'b0000_0011, 8'b0000_0010, "50 clk_ring cycles after the underflow");
        clear_status(ch);
        expect_status(ch, 8'b0000_0111, 8'b0000_0000, "after STATUS_CLEAR of the underflow");
        write_reg(ch, REG_CTRL, ctrl_value[ch]);
      end
      ring_wait(50);
      for (int ch = 0; ch < 2; ch++) begin
        expect_status(ch, 8'b0000_0001, 8'b0000_0000, "after ENABLE was written again without a disable");
        stop_channel(ch);
      end
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(300);

      // clk_dsm at half its rate fills the FIFO
      for (int ch = 0; ch < 2; ch++) begin
        monitor_timer[ch] = 0;
        monitor_state[ch] = MON_STOP;
      end
      dsm_stretch_ps = dsm_slow_stretch_ps;
      repeat (150) @(posedge clk_bb);
      dsm_stretch_ps = 0;
      wait_channel_idle(0);
      wait_channel_idle(1);
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0000_0101, 8'b0000_0100, "after clk_dsm ran slow");
      ring_wait(50);
      for (int ch = 0; ch < 2; ch++) begin
        expect_status(ch, 8'b0000_0101, 8'b0000_0100, "50 clk_ring cycles after the overflow");
        clear_status(ch);
        expect_status(ch, 8'b0000_0111, 8'b0000_0000, "after STATUS_CLEAR of the overflow");
        stop_channel(ch);
      end
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(300);
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0000_0111, 8'b0000_0001, "after the re-enable");
      stop_both();
    endtask

    // Table loads with read-back, refusals while enabled and status clear against new errors
    task test_tables();
      int addresses [8] = '{0, 255, 256, 511, 512, 767, 768, 1023};
      int sine_rows [$] = {0, 1, 2, 254, 255};
      logic [63:0] word;
      logic [63:0] readback;
      logic [63:0] written;
      logic valid;
      logic [7:0] values [$];
      load_plans();

      // Playback words across all four SRAMs
      for (int ch = 0; ch < 2; ch++) begin
        foreach (addresses[k])
          load_playback(ch, addresses[k], 1);
      end
      for (int ch = 0; ch < 2; ch++) begin
        foreach (addresses[k]) begin
          table_read(ch, TABLE_PLAYBACK, addresses[k], word, valid);
          check(valid === 1'b1 && word === playback_table[ch][addresses[k]],
                $sformatf("channel %s playback word %0d reads %h valid %b, expected %h", channel_name(ch), addresses[k], word, valid, playback_table[ch][addresses[k]]));
        end
      end

      // Sine rows, with the address bits above [7:0] ignored
      load_sine_rows(sine_rows);
      write_sine_row(0, 'h305, sine_row(5));
      write_sine_row(1, 'h305, sine_row(5));
      for (int ch = 0; ch < 2; ch++) begin
        foreach (sine_rows[k]) begin
          table_read(ch, TABLE_SINE, sine_rows[k], word, valid);
          check(valid === 1'b1 && word[31:0] === sine_row(sine_rows[k]),
                $sformatf("channel %s sine row %0d reads %h valid %b", channel_name(ch), sine_rows[k], word, valid));
        end
        table_read(ch, TABLE_SINE, 'h005, word, valid);
        check(valid === 1'b1 && word[31:0] === sine_row(5), $sformatf("channel %s sine row 5 reads %h", channel_name(ch), word));
        table_read(ch, TABLE_SINE, 'h2FF, word, valid);
        check(valid === 1'b1 && word[31:0] === sine_row(255), $sformatf("channel %s sine row 255 reads %h", channel_name(ch), word));
      end

      // Band plans, with the address bits above [6:0] ignored
      for (int ch = 0; ch < 2; ch++) begin
        table_read(ch, TABLE_PLAN, 'h3FF, word, valid);
        check(valid === 1'b1 && word === plan_words[PLAN_LAST], $sformatf("channel %s plan 127 reads %h", channel_name(ch), word));
        table_read(ch, TABLE_PLAN, 'h081, word, valid);
        check(valid === 1'b1 && word === plan_words[1], $sformatf("channel %s plan 1 reads %h", channel_name(ch), word));
      end

      // The address counts up after each command
      table_command(1, TABLE_SINE, 'h0FE, 2);
      wait_not_busy(1);
      write_reg(1, REG_TABLE_CMD, 8'h02);
      wait_not_busy(1);
      read_word(1, REG_READBACK, word);
      check(word[31:0] === sine_row(255), $sformatf("channel B second read from row 254 on gives %h", word));
      write_reg(1, REG_TABLE_CMD, 8'h02);
      wait_not_busy(1);
      read_word(1, REG_READBACK, word);
      check(word[31:0] === sine_row(0), $sformatf("channel B third read from row 254 on gives %h", word));
      read_regs(1, REG_TABLE_ADDR_LO, 2, values);
      check(values[0] === 8'h01 && values[1][1:0] === 2'b01, $sformatf("channel B TABLE_ADDR after three reads from 0FE is %p", values));

      // Refusals while a channel runs
      dfe_mode[0] = DFE_FULL;
      table_read(0, TABLE_PLAYBACK, 255, readback, valid);
      start_channel(0, PLAN_0, SOURCE_DFE);
      wait_steps(0, 300);
      clear_status(0);
      written = 64'h0123_4567_89AB_CDEF;
      table_write(0, TABLE_PLAYBACK, 0, written);
      wait_not_busy(0);
      expect_reg(0, REG_DROPPED_WRITES, 8'h01, "after a table write to the enabled channel");
      table_command(0, TABLE_SINE, 1, 2);
      wait_not_busy(0);
      expect_status(0, 8'b0010_0000, 8'b0000_0000, "after a refused sine read");
      expect_reg(0, REG_REFUSED_READS, 8'h01, "after a refused sine read");
      read_word(0, REG_READBACK, word);
      check(word === readback, $sformatf("channel A READBACK changed to %h on a refused read", word));
      table_read(0, TABLE_PLAN, PLAN_M150, word, valid);
      check(valid === 1'b1 && word === plan_words[PLAN_M150], $sformatf("channel A band-plan read while running gives %h valid %b", word, valid));
      table_write(1, TABLE_PLAYBACK, 0, written);
      wait_not_busy(1);
      expect_reg(1, REG_DROPPED_WRITES, 8'h00, "after a table write to the disabled channel");
      dfe_mode[1] = DFE_FULL;
      start_channel(1, PLAN_0, SOURCE_DFE);
      wait_steps(1, 300);
      table_command(1, TABLE_PLAYBACK, 2, 2);
      wait_not_busy(1);
      expect_status(1, 8'b0010_0000, 8'b0000_0000, "after a refused playback read");
      expect_reg(1, REG_REFUSED_READS, 8'h01, "after a refused playback read");

      // STATUS_CLEAR against gaps that keep coming, then against none
      dfe_mode[0] = DFE_GAPS;
      wait_steps(0, steps_checked[0] + 200);
      expect_status(0, 8'b0000_1001, 8'b0000_1001, "with gaps");
      clear_status(0);
      ring_wait(2);
      expect_status(0, 8'b0000_1000, 8'b0000_1000, "after STATUS_CLEAR with gaps going on");
      read_regs(0, REG_DROPPED_WRITES, 2, values);
      check(values[0] === 8'h00 && values[1] === 8'h00, $sformatf("channel A counters after STATUS_CLEAR: %p", values));
      write_reg(0, REG_TABLE_CMD, 8'h01);
      expect_reg(0, REG_DROPPED_WRITES, 8'h01, "after a drop that follows STATUS_CLEAR");
      dfe_mode[0] = DFE_FULL;
      wait_steps(0, steps_checked[0] + 200);
      clear_status(0);
      ring_wait(2);
      expect_status(0, 8'b0000_1001, 8'b0000_0001, "after STATUS_CLEAR without gaps");

      // Both counters saturate at 255
      repeat (260)
        write_reg(0, REG_TABLE_CMD, 8'h01);
      expect_reg(0, REG_DROPPED_WRITES, 8'hFF, "after 260 dropped writes");
      write_reg(0, REG_TABLE_SEL, 8'(TABLE_SINE));
      repeat (260)
        write_reg(0, REG_TABLE_CMD, 8'h02);
      expect_reg(0, REG_REFUSED_READS, 8'hFF, "after 260 refused reads");

      // Gap flags still in the alignment stage at a stop must not reach the next start
      dfe_mode[0] = DFE_IDLE;
      dfe_mode[1] = DFE_IDLE;
      for (int ch = 0; ch < 2; ch++)
        wait_steps(ch, steps_checked[ch] + 100);
      stop_both();
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      for (int ch = 0; ch < 2; ch++) begin
        clear_status(ch);
        start_channel(ch, PLAN_0, SOURCE_DFE);
      end
      wait_both(300);
      for (int ch = 0; ch < 2; ch++)
        expect_status(ch, 8'b0000_1001, 8'b0000_0001, "after a start that followed gaps");
      stop_both();

      // The dropped write left A's table alone, and B took the same write
      table_read(0, TABLE_PLAYBACK, 0, word, valid);
      check(valid === 1'b1 && word === playback_table[0][0], $sformatf("channel A playback word 0 reads %h after a dropped write", word));
      table_read(1, TABLE_PLAYBACK, 0, word, valid);
      check(valid === 1'b1 && word === written, $sformatf("channel B playback word 0 reads %h, expected %h", word, written));
      expect_status(0, 8'b0010_0000, 8'b0010_0000, "after an accepted read");
    endtask

    // Capture mode
    function void drive_mode(logic mode, logic enable);
      test_mode_request = mode;
      scan_en_request = enable;
      ->pins_requested;
    endfunction

    function void drive_scan_clk(logic level);
      scan_clk_request = level;
      ->pins_requested;
    endfunction

    // The free-running scan_clk ends its period low and then waits for pulses by hand
    task hold_scan_clk();
      scan_clk_request = 1'b0;
      scan_clk_by_hand = 1'b1;
      #(capture_pairs_ps * 1ps);
    endtask

    task free_scan_clk();
      scan_clk_by_hand = 1'b0;
      ->pins_requested;
    endtask

    // The running channels hand their models over at the marker, so that every pulse word seen in
    // test mode is judged against the steps that follow. test_mode changes while clk_ring is low,
    // because the ring clock mux has no glitch guard.
    task enter_capture();
      hold_scan_clk();
      @(negedge clk_ring);
      for (int ch = 0; ch < 2; ch++) begin
        handover_model[ch] = null;
        capture_last_func[ch] = last_code[ch];
        end_segment_stream(ch, MARK_CAPTURE);
        monitor_state[ch] = MON_CAPTURE;
        capture_trace[ch].delete();
        capture_marks[ch].delete();
        capture_held[ch].delete();
      end
      capture_cycle = bb_cycle();
      capture_ring_queue.delete();
      capture_ring_driven.delete();
      capture_ring_seen.delete();
      ring_monitor_on = 1'b0;
      drive_mode(1'b1, 1'b0);

      // A spell of shift with scan_clk quiet, so that no clock may reach the fast domains
      #(capture_settle_ps * 1ps);
      drive_mode(1'b1, 1'b1);
      #(capture_settle_ps * 1ps);
      drive_mode(1'b1, 1'b0);
      #(2 * SCAN_HALF_PS * 1ps);
    endtask

    task leave_capture();
      @(negedge clk_ring);
      for (int ch = 0; ch < 2; ch++)
        monitor_state[ch] = MON_OFF;
      drive_mode(1'b0, 1'b0);
      #(capture_settle_ps * 1ps);
      free_scan_clk();
    endtask

    // One request with a new DFE word on each channel and the next ring byte, both set 1 ns or
    // more before the pulse, which comes at a random phase of clk_bb. The clk_bb pair comes at
    // least two clk_bb cycles after the pulse, when the new DFE word is on the pins.
    task capture_request();
      logic [8:0] ring_byte;
      int phase_ps;
      for (int ch = 0; ch < 2; ch++) begin
        dfe_held[ch] = {random_in(28672), random_in(28672)};
        dfe_mode[ch] = DFE_HELD;
        capture_held[ch].push_back(dfe_held[ch]);
      end
      ring_byte = capture_ring_queue.size() > 0 ? capture_ring_queue.pop_front() : 9'h000;
      capture_ring_driven.push_back(ring_byte);
      drive_ring(ring_byte[7:0], ring_byte[8]);
      phase_ps = 1000 + int'(next_random() % 32'(2 * bb_half_ps));
      #(phase_ps * 1ps);
      for (int ch = 0; ch < 2; ch++)
        capture_marks[ch].push_back(capture_trace[ch].size());
      drive_scan_clk(1'b1);
      #(SCAN_HALF_PS * 1ps);
      drive_scan_clk(1'b0);
      #((capture_pairs_ps - SCAN_HALF_PS) * 1ps);
      capture_ring_seen.push_back({ring_out_valid, ring_out});
    endtask

    function bit capture_window_quiet(int ch);
      int first;
      first = capture_marks[ch].size() > 0 ? capture_marks[ch][capture_marks[ch].size() - 1] : 0;
      for (int k = first; k < capture_trace[ch].size(); k++)
        if (capture_trace[ch][k] != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    // A register read in test mode. Each byte goes with one request, and node B passes it on
    // after the next one, so the reply must start exactly one request after the header went in.
    task capture_read(int node, logic [7:0] address, int count, output logic [7:0] values [$]);
      logic [7:0] packet [$];
      logic [8:0] got;
      int first;
      packet.push_back(ring_header(node, 1'b1, count));
      packet.push_back(address);
      repeat (count)
        packet.push_back(8'hA5);
      first = capture_ring_driven.size() + capture_ring_queue.size();
      foreach (packet[k])
        capture_ring_queue.push_back({1'b1, packet[k]});
      capture_ring_queue.push_back(9'h000);
      while (capture_ring_seen.size() < first + packet.size() + 2)
        capture_request();
      values.delete();
      check(capture_ring_seen[first][8] === 1'b0,
            $sformatf("ring_out_valid is %b after the request that carried the header of a read of node %0d address %h",
                      capture_ring_seen[first][8], node, address));
      for (int k = 0; k <= packet.size(); k++) begin
        got = capture_ring_seen[first + k + 1];
        if (k == packet.size()) begin
          check(got[8] === 1'b0, $sformatf("ring_out_valid stays high after a read of node %0d address %h in test mode", node, address));
        end else if (k < 2) begin
          check(got === {1'b1, packet[k]},
                $sformatf("ring byte %0d of a read of node %0d address %h in test mode: %b %h, expected 1 %h", k, node, address, got[8], got[7:0], packet[k]));
        end else begin
          check(got[8] === 1'b1, $sformatf("ring byte %0d of a read of node %0d address %h in test mode is not valid", k, node, address));
          values.push_back(got[7:0]);
        end
      end
    endtask

    // A register write in test mode, one byte per request
    task capture_write(int node, logic [7:0] address, logic [7:0] values [$]);
      capture_ring_queue.push_back({1'b1, ring_header(node, 1'b0, values.size())});
      capture_ring_queue.push_back({1'b1, address});
      foreach (values[k])
        capture_ring_queue.push_back({1'b1, values[k]});
      capture_ring_queue.push_back(9'h000);
      while (capture_ring_queue.size() > 0)
        capture_request();
    endtask

    task capture_expect_status(int ch, logic [7:0] mask, logic [7:0] value, string context_text);
      logic [7:0] values [$];
      for (int poll = 0; poll < CAPTURE_STATUS_POLLS; poll++) begin
        capture_read(ch, REG_STATUS, 1, values);
        if ((values[0] & mask) === value)
          return;
      end
      fail($sformatf("channel %s %s: STATUS = %b after %0d reads, expected %b under mask %b",
                     channel_name(ch), context_text, values[0], CAPTURE_STATUS_POLLS, value, mask));
    endtask

    // Sample n of the session is the n-th sample taken since the start: DFE history up to the
    // last one taken in func mode, then each request's held word twice
    task capture_feed(int ch, dtx_channel_model model, int taken, inout int pushed, inout bit short_of_words);
      logic [15:0] i;
      logic [15:0] q;
      bit gap;
      int request;
      if (pushed < taken) begin
        get_sample(ch, start_cycle[ch], pushed, i, q, gap);
      end else begin
        request = (pushed - taken) / 2;
        gap = 1'b0;
        if (request < capture_held[ch].size()) begin
          {i, q} = capture_held[ch][request];
        end else begin
          {i, q} = '0;
          short_of_words = 1'b1;
        end
      end
      model.push_sample(i, q, gap);
      pushed++;
    endtask

    function string window_text(int window [$]);
      string text;
      int run;
      text = "";
      run = 0;
      foreach (window[k]) begin
        run++;
        if (k + 1 == window.size() || window[k + 1] != window[k]) begin
          text = {text, $sformatf(" %s", nibble_text(window[k]))};
          if (run > 1)
            text = {text, $sformatf("x%0d", run)};
          run = 0;
        end
      end
      return text;
    endfunction

    // The old word, then the first step for exactly one clk_dsm cycle, then the second, which must
    // show within the pair window of the request
    function bit window_fits(int window [$], int previous, int first, int second);
      bit fits;
      for (int split = 1; split + 1 < window.size() && split < capture_pair_samples; split++) begin
        fits = 1'b1;
        foreach (window[k]) begin
          if (window[k] != (k < split ? previous : k == split ? first : second)) begin
            fits = 1'b0;
            break;
          end
        end
        if (fits)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Replays a session on a copy of the handed-over model, with `extra` steps made after
    // test_mode rose and `taken` samples written before the clk_bb gate closed. The stream may end
    // in 0000 from the first or the second pulse of a request, and stays 0000 after that. From
    // request free_from on, if given, the words are not compared and the stream only has to end.
    task capture_fit(int ch, int extra, int taken, int free_from, output int matched, output int end_request,
                     output int end_pulse, output int held_words, output string message);
      dtx_channel_model model;
      int pushed;
      int previous;
      int first;
      int last;
      int last_live;
      int window [$];
      int expected_1;
      int expected_2;
      bit ended;
      bit short_of_words;
      model = handover_model[ch].copy();
      pushed = handover_sample[ch];
      matched = -1;
      end_request = -1;
      end_pulse = 0;
      held_words = 0;
      message = "";
      short_of_words = 1'b0;
      previous = capture_last_func[ch];

      // Steps made after test_mode rose, before the clk_dsm gate closed
      last = capture_marks[ch].size() > 0 ? capture_marks[ch][0] : capture_trace[ch].size();
      if (extra > last) begin
        message = "fewer samples before the first request than steps";
        return;
      end
      for (int k = 0; k < last; k++) begin
        if (k < extra) begin
          while (model.steps_ready() <= model.steps_popped())
            capture_feed(ch, model, taken, pushed, short_of_words);
          previous = int'(model.pop_step());
        end
        if (capture_trace[ch][k] != previous) begin
          message = $sformatf("pulse_%s is %s at clk_dsm cycle %0d after test_mode rose, expected %s",
                              channel_name(ch), nibble_text(capture_trace[ch][k]), k, nibble_text(previous));
          return;
        end
      end

      matched = 0;
      ended = 1'b0;
      for (int request = 0; request < capture_marks[ch].size(); request++) begin
        first = capture_marks[ch][request];
        last = request + 1 < capture_marks[ch].size() ? capture_marks[ch][request + 1] : capture_trace[ch].size();
        window.delete();
        for (int k = first; k < last; k++)
          window.push_back(capture_trace[ch][k]);

        // The request of the last word that is not 0000 ends the stream
        if (!ended && free_from >= 0 && request >= free_from) begin
          last_live = first - 1;
          for (int k = first; k < capture_trace[ch].size(); k++)
            if (capture_trace[ch][k] != 0)
              last_live = k;
          end_request = request;
          while (end_request + 1 < capture_marks[ch].size() && capture_marks[ch][end_request + 1] <= last_live + 1)
            end_request++;
          if (last_live + 1 >= capture_trace[ch].size())
            end_request = -1;
          matched = capture_marks[ch].size();
          break;
        end
        if (ended) begin
          foreach (window[k]) begin
            if (window[k] != 0) begin
              message = $sformatf("request %0d: pulse_%s went%s after the stream had ended", request, channel_name(ch), window_text(window));
              return;
            end
          end
          matched++;
          continue;
        end
        while (model.steps_ready() < model.steps_popped() + 2)
          capture_feed(ch, model, taken, pushed, short_of_words);
        expected_1 = int'(model.pop_step());
        expected_2 = int'(model.pop_step());
        if (short_of_words) begin
          message = "the model ran out of held DFE words";
          return;
        end
        if (window_fits(window, previous, expected_1, expected_2)) begin
          previous = expected_2;
        end else if (window_fits(window, previous, 0, 0)) begin
          ended = 1'b1;
          end_request = request;
          end_pulse = 1;
        end else if (window_fits(window, previous, expected_1, 0)) begin
          ended = 1'b1;
          end_request = request;
          end_pulse = 2;
        end else begin
          message = $sformatf("request %0d: pulse_%s went%s, expected %s then %s for one clk_dsm cycle each after %s",
                              request, channel_name(ch), window_text(window), nibble_text(expected_1),
                              nibble_text(expected_2), nibble_text(previous));
          return;
        end
        matched++;
      end
      held_words = (model.steps_popped() - 2) / 2 - taken + 1;
      if (held_words < 0)
        held_words = 0;
    endtask

    // Searches the steps made after test_mode rose and the samples taken before the gate closed.
    // Exactly one step count must fit; the sample count must be unique whenever held words were
    // compared. The stream must end at end_at, or at some request for CAPTURE_MUST_END. With
    // free_from given it must end at a request from free_from to end_by.
    task check_capture_session(int ch, int end_at, int min_held, string context_text, int free_from = -1,
                               int end_by = -1);
      int centre;
      int fits;
      int fit_extra;
      int fit_taken;
      int fit_end;
      int fit_pulse;
      int fit_held;
      int extras;
      int matched;
      int end_request;
      int end_pulse;
      int held_words;
      string message;
      int best_matched;
      string best_message;
      if (handover_model[ch] == null || segment_busy[ch]) begin
        fail($sformatf("channel %s %s: the scoreboard handed over no running channel", channel_name(ch), context_text));
        return;
      end
      centre = capture_cycle - start_cycle[ch];
      fits = 0;
      extras = 0;
      best_matched = -1;
      best_message = "";
      fit_extra = -1;
      fit_taken = 0;
      fit_end = -1;
      fit_pulse = 0;
      fit_held = 0;
      for (int extra = 0; extra <= CAPTURE_MAX_EXTRA; extra++) begin
        bit extra_fits;
        extra_fits = 1'b0;
        for (int taken = centre - CAPTURE_TAKEN_SPAN; taken <= centre + CAPTURE_TAKEN_SPAN; taken++) begin
          if (taken < handover_sample[ch])
            continue;
          capture_fit(ch, extra, taken, free_from, matched, end_request, end_pulse, held_words, message);
          if (message == "") begin
            fits++;
            extra_fits = 1'b1;
            if (fits == 1) begin
              fit_extra = extra;
              fit_taken = taken;
              fit_end = end_request;
              fit_pulse = end_pulse;
              fit_held = held_words;
            end
          end else if (matched > best_matched) begin
            best_matched = matched;
            best_message = message;
          end
        end
        if (extra_fits)
          extras++;
      end
      if (fits == 0) begin
        fail($sformatf("channel %s %s: no count of steps and samples at the entry fits; best: %s", channel_name(ch), context_text, best_message));
        return;
      end
      if (extras > 1) begin
        fail($sformatf("channel %s %s: %0d step counts at the entry fit the pulses", channel_name(ch), context_text, extras));
        return;
      end
      if (fits > 1 && min_held > 0) begin
        fail($sformatf("channel %s %s: %0d sample counts at the entry fit the pulses", channel_name(ch), context_text, fits));
        return;
      end
      check(fit_held >= min_held,
            $sformatf("channel %s %s: only %0d held DFE words reached the compared steps, %0d needed", channel_name(ch), context_text, fit_held, min_held));
      if (end_at == CAPTURE_MUST_END)
        check(fit_end >= 0, $sformatf("channel %s %s: the pulse stream did not end", channel_name(ch), context_text));
      else
        check(fit_end == end_at && fit_pulse == 1,
              $sformatf("channel %s %s: the pulse stream ended at request %0d, pulse %0d; expected request %0d, pulse 1",
                        channel_name(ch), context_text, fit_end, fit_pulse, end_at));
      if (free_from >= 0 && fit_end >= 0)
        check(fit_end >= free_from && fit_end <= end_by,
              $sformatf("channel %s %s: the pulse stream ended at request %0d, expected from request %0d to %0d",
                        channel_name(ch), context_text, fit_end, free_from, end_by));
      $display("INFO channel %s %s: %0d requests, %0d steps after test_mode rose, %s, %0d held words compared, end at request %0d pulse %0d",
               channel_name(ch), context_text, capture_marks[ch].size(), fit_extra,
               fits > 1 ? "samples taken before it not seen" : $sformatf("%0d samples taken before it (%0d from its clk_bb cycle)", fit_taken, fit_taken - centre),
               fit_held, fit_end, fit_pulse);
    endtask

    // One domain's reset taken in test mode while both channels run. rst_dsm_n is held over three
    // requests and rst_ring_n over two. rst_bb_n is held until STATUS has shown BUSY and an ENABLE
    // write has been ignored. The hub has disabled both channels by then, so the pulses must have
    // stopped before its release.
    task capture_reset(int domain);
      logic [7:0] values [$];
      logic [7:0] settings [2][$];
      logic [7:0] expected;
      string name;
      string context_text;
      int reset_request;
      int end_by;
      name = domain == DOMAIN_BB ? "rst_bb_n" : domain == DOMAIN_DSM ? "rst_dsm_n" : "rst_ring_n";
      context_text = {"after ", name, " in test mode"};
      write_regs(0, REG_PB_START_LO, '{8'h5A, 8'h01, 8'hC3, 8'h02});
      write_regs(1, REG_PB_START_LO, '{8'h3C, 8'h03, 8'h81, 8'h00});
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(600);
      for (int ch = 0; ch < 2; ch++)
        read_regs(ch, REG_CTRL, 8, settings[ch]);

      enter_capture();
      capture_read(0, REG_ACTIVE_PLAN, 1, values);
      check(values[0] === 8'(PLAN_0), $sformatf("channel A ACTIVE_PLAN reads %h in test mode", values[0]));
      reset_request = capture_marks[0].size();
      drive_reset(domain, 1'b0);
      case (domain)
        DOMAIN_DSM:
          repeat (3)
            capture_request();
        DOMAIN_RING:
          repeat (2)
            capture_request();
        default: begin
          capture_request();
          for (int ch = 0; ch < 2; ch++) begin
            capture_expect_status(ch, 8'b0100_0001, 8'b0100_0000, "while rst_bb_n is held in test mode");
            capture_read(ch, REG_CTRL, 1, values);
            check(values[0] === 8'h00, $sformatf("channel %s CTRL reads %h while rst_bb_n is held in test mode", channel_name(ch), values[0]));
          end
          capture_write(0, REG_CTRL, '{8'h01});
          capture_read(0, REG_CTRL, 1, values);
          check(values[0] === 8'h00, $sformatf("channel A CTRL reads %h after an ENABLE write while BUSY in test mode", values[0]));
        end
      endcase
      end_by = capture_marks[0].size() - 1;
      drive_reset(domain, 1'b1);

      // The nodes take a ring reset at the next two requests and then wait for an idle cycle.
      // ENABLE is cleared at the first of them, so the pulses have stopped by the end of the first read.
      if (domain == DOMAIN_RING) begin
        repeat (3)
          capture_request();
        capture_read(0, REG_PLAN_INDEX, 1, values);
        check(values[0] === 8'h00, $sformatf("channel A PLAN_INDEX reads %h %s", values[0], context_text));
        end_by = capture_marks[0].size() - 1;
      end

      for (int ch = 0; ch < 2; ch++)
        capture_expect_status(ch, 8'b0100_0001, 8'b0000_0000, context_text);
      for (int ch = 0; ch < 2; ch++) begin
        capture_read(ch, REG_CTRL, 8, values);
        foreach (values[k]) begin
          expected = domain == DOMAIN_RING ? 8'h00 : k == 0 ? settings[ch][k] & 8'hFE : settings[ch][k];
          check(values[k] === expected, $sformatf("channel %s %s: register %h = %h, expected %h",
                                                  channel_name(ch), context_text, 8'(k), values[k], expected));
        end
      end
      leave_capture();
      for (int ch = 0; ch < 2; ch++) begin
        if (domain == DOMAIN_DSM)
          check_capture_session(ch, reset_request + 1, 0, {"in the session with ", name});
        else
          check_capture_session(ch, CAPTURE_MUST_END, 0, {"in the session with ", name}, reset_request, end_by);
      end
      reset_after_test({context_text, " and the resets that follow"});
    endtask

    // After test mode the block is used again only after all three resets and a table load
    task reset_after_test(string context_text);
      logic [7:0] values [$];
      logic [63:0] word;
      power_on_reset();
      for (int ch = 0; ch < 2; ch++) begin
        ctrl_value[ch] = 8'h00;
        plan_index_value[ch] = 8'h00;
        dfe_mode[ch] = DFE_FULL;
      end
      check_ring_registers_clear(context_text);
      for (int ch = 0; ch < 2; ch++) begin
        read_regs(ch, REG_STATUS, 4, values);
        foreach (values[k])
          check(values[k] === 8'h00, $sformatf("channel %s %s: register %h = %h, expected 00", channel_name(ch), context_text, 8'(REG_STATUS + k), values[k]));
        read_word(ch, REG_READBACK, word);
        check(word === 64'h0, $sformatf("channel %s %s: READBACK = %h", channel_name(ch), context_text, word));
        read_word(ch, REG_ACTIVE_WORD, word);
        check(word === 64'h0, $sformatf("channel %s %s: ACTIVE_WORD = %h", channel_name(ch), context_text, word));
      end
      load_plans();
      load_sine_rows(offset_zero_rows);
    endtask

    // Capture requests from running channels, a reset in test mode, and the way back
    task test_capture();
      logic [7:0] values [$];
      int quiet;
      load_plans();
      load_sine_rows(offset_zero_rows);
      dfe_mode[0] = DFE_FULL;
      dfe_mode[1] = DFE_FULL;
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(600);

      // Requests until both channels have filled their FIFOs, which gain one word per request,
      // and then read them dry
      enter_capture();
      capture_read(0, REG_PLAN_INDEX, 1, values);
      check(values[0] === 8'(PLAN_0), $sformatf("channel A PLAN_INDEX reads %h in test mode", values[0]));
      capture_read(1, REG_PLAN_INDEX, 1, values);
      check(values[0] === 8'(PLAN_0_TURNED), $sformatf("channel B PLAN_INDEX reads %h in test mode", values[0]));
      quiet = 0;
      while (quiet < 3 && capture_marks[0].size() < CAPTURE_MAX_REQUESTS) begin
        capture_request();
        quiet = capture_window_quiet(0) && capture_window_quiet(1) ? quiet + 1 : 0;
      end
      for (int ch = 0; ch < 2; ch++)
        capture_expect_status(ch, 8'b0100_0111, 8'b0000_0110, "after its FIFO ran full and then dry in test mode");
      leave_capture();
      for (int ch = 0; ch < 2; ch++)
        check_capture_session(ch, CAPTURE_MUST_END, CAPTURE_MIN_HELD, "in the first capture session");

      reset_after_test("after the resets that follow test mode");

      // Each domain's reset alone in test mode, each session followed by the resets of a scan test
      capture_reset(DOMAIN_DSM);
      capture_reset(DOMAIN_BB);
      capture_reset(DOMAIN_RING);
      start_channel(0, PLAN_0, SOURCE_DFE);
      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
      wait_both(600);
      stop_both();
    endtask

    task finish_run();
      for (int ch = 0; ch < 2; ch++) begin
        if (segment_busy[ch] || segment_pending[ch])
          fail($sformatf("channel %s: scoreboard still busy at the end", channel_name(ch)));
      end
      ring_wait(4);
      if (ring_expected_lengths.size() != 0)
        fail($sformatf("%0d ring packets never left the ring", ring_expected_lengths.size()));
      $display("INFO %0d checks, %0d errors, %0d and %0d steps in the last starts, %0.1f us simulated",
               check_count, error_count, steps_checked[0], steps_checked[1], $realtime / 1000.0);
      if (error_count == 0 && check_count > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

  dtx_bench bench = new;

  // Clock generators
  // The period is rounded to the 1 ps step, and with an odd period the high phase is the shorter.
  initial begin
    real period_ns;
    clk_dsm = 1'b0;
    clk_bb = 1'b0;
    dsm_period_ps = DEFAULT_DSM_PERIOD_PS;
    if ($value$plusargs("period_ns=%f", period_ns))
      dsm_period_ps = int'(period_ns * 1000.0);
    if (dsm_period_ps < 100 || dsm_period_ps > 10000) begin
      $display("BENCH FAIL");
      $fatal(1, "clk_dsm period of %0d ps from +period_ns is out of range", dsm_period_ps);
    end
    dsm_high_ps = dsm_period_ps / 2;
    dsm_low_ps = dsm_period_ps - dsm_high_ps;
    bb_half_ps = dsm_period_ps;
    dsm_slow_stretch_ps = dsm_high_ps;
    bb_slow_stretch_ps = (bb_half_ps + 1) / 2;
    capture_pairs_ps = (CAPTURE_WINDOW_PS_AT_DEFAULT * dsm_period_ps + DEFAULT_DSM_PERIOD_PS / 2)
                       / DEFAULT_DSM_PERIOD_PS;
    capture_settle_ps = capture_pairs_ps;
    capture_pair_samples = capture_pairs_ps / dsm_period_ps;
    $display("INFO clk_dsm %0d ps (high %0d ps), clk_bb %0d ps, capture window %0d ps", dsm_period_ps,
             dsm_high_ps, 2 * bb_half_ps, capture_pairs_ps);
    fork
      forever begin
        #((dsm_low_ps + dsm_stretch_ps) * 1ps);
        clk_dsm = 1'b1;
        #((dsm_high_ps + dsm_stretch_ps) * 1ps);
        clk_dsm = 1'b0;
      end
      begin
        #(BB_OFFSET_PS * 1ps);
        forever begin
          clk_bb = 1'b1;
          #((bb_half_ps + bb_stretch_ps) * 1ps);
          clk_bb = 1'b0;
          #((bb_half_ps + bb_stretch_ps) * 1ps);
        end
      end
    join_none
  end

  initial begin
    clk_ring = 1'b0;
    #1ns;
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF_PS * 1ps);
      clk_ring = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  end

  always @(posedge clk_ring)
    ring_edges++;

  always @(posedge clk_dsm)
    if (rst_dsm_n === 1'b0)
      dsm_reset_edges++;

  // scan_clk runs free unless the bench is making capture requests
  initial begin
    scan_clk = 1'b0;
    #2.5ns;
    forever begin
      if (scan_clk_by_hand) begin
        scan_clk = scan_clk_request;
        @(pins_requested);
      end else begin
        scan_clk = 1'b1;
        #(SCAN_HALF_PS * 1ps);
        scan_clk = 1'b0;
        #(SCAN_HALF_PS * 1ps);
      end
    end
  end

  // Data is driven 200 ps after clk_bb, inside the 50 ps to 710 ps window
  initial begin
    logic [65:0] samples;
    dfe_a_valid = 1'b0;
    dfe_b_valid = 1'b0;
    dfe_a_data = '0;
    dfe_b_data = '0;
    forever begin
      @(posedge clk_bb);
      #200ps;
      samples = bench.next_dfe();
      dfe_a_valid = samples[32];
      dfe_a_data = samples[31:0];
      dfe_b_valid = samples[65];
      dfe_b_data = samples[64:33];
    end
  end

  // ring_out is sampled at the falling edge, half a period after the node registers it
  initial begin
    logic [7:0] current [$];
    forever begin
      @(negedge clk_ring);
      if (ring_trace)
        $display("TRACE %0.3f ns ring_in %b %h ring_out %b %h rst_ring_n %b", $realtime, ring_in_valid, ring_in, ring_out_valid, ring_out, rst_ring_n);
      if (ring_monitor_on) begin
        if (ring_out_valid === 1'b1) begin
          if ($isunknown(ring_out))
            bench.fail("ring_out is unknown while ring_out_valid is high");
          current.push_back(ring_out);
        end else begin
          if (ring_out_valid !== 1'b0)
            bench.fail("ring_out_valid is unknown");
          if (current.size() > 0) begin
            bench.ring_packet_done(current);
            current.delete();
          end
        end
      end
    end
  end

  // Pulses are sampled at the falling edge of clk_dsm
  initial begin
    forever begin
      @(negedge clk_dsm);
      bench.monitor_step(0, pulse_a);
      bench.monitor_step(1, pulse_b);
    end
  end

  // Scoreboards
  initial begin
    fork
      bench.scoreboard(0);
      bench.scoreboard(1);
    join_none
  end

  // Test sequence
  initial begin
    string test_name;
    int seed;
    bench.define_plans();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    ring_trace = $test$plusargs("ring_trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545_f491;
    fork
      begin
        repeat (WATCHDOG_RING_CYCLES) @(posedge clk_ring);
        bench.fail($sformatf("watchdog: test %s still running after %0d clk_ring cycles", test_name,
                             WATCHDOG_RING_CYCLES));
        bench.finish_run();
      end
    join_none
    bench.power_on_reset();
    case (test_name)
      "workload": bench.test_workload();
      "playback": bench.test_playback();
      "plan_switch": bench.test_plan_switch();
      "offsets": bench.test_offsets();
      "overload": bench.test_overload();
      "resets": bench.test_resets();
      "ring": bench.test_ring();
      "fifo": bench.test_fifo();
      "tables": bench.test_tables();
      "capture": bench.test_capture();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
