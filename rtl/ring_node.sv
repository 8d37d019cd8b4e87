// Register ring node of one channel. Every byte passes through one register
// stage, and the data bytes of a packet for this node are written into its
// registers or replaced by their contents on the way. Writes that start work
// (enable, plan switch, table commands) are checked here against BUSY and the
// channel state, then passed to the band-plan unit as requests. STAGING is the
// held data of a table command, so it ignores writes while BUSY. After a reset
// the node discards the ring until it has seen an idle cycle.

module ring_node #(
  parameter logic [3:0] NODE = 4'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        enable,
  output logic        source,
  output logic        loop,
  output logic [6:0]  plan_index,
  output logic [9:0]  pb_start,
  output logic [9:0]  pb_end,
  output logic        start_request,
  output logic        switch_request,
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [9:0]  table_address,
  output logic [63:0] staging,
  input  logic        plan_busy,
  input  logic        readback_load,
  input  logic [63:0] readback_word,
  input  logic [6:0]  active_plan,
  input  logic [63:0] active_word,
  input  logic        bb_running,
  input  logic        dsm_underflow,
  input  logic        bb_overflow,
  input  logic        dsm_status_request,
  input  logic [2:0]  dsm_status_report,
  output logic        dsm_status_ack
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_PLAN_INDEX = 8'h01;
  localparam logic [7:0] ADDR_PLAN_SWITCH = 8'h02;
  localparam logic [7:0] ADDR_STATUS_CLEAR = 8'h03;
  localparam logic [7:0] ADDR_PB_START_LO = 8'h04;
  localparam logic [7:0] ADDR_PB_START_HI = 8'h05;
  localparam logic [7:0] ADDR_PB_END_LO = 8'h06;
  localparam logic [7:0] ADDR_PB_END_HI = 8'h07;
  localparam logic [7:0] ADDR_TABLE_SEL = 8'h08;
  localparam logic [7:0] ADDR_TABLE_ADDR_LO = 8'h09;
  localparam logic [7:0] ADDR_TABLE_ADDR_HI = 8'h0A;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h0B;
  localparam logic [7:0] ADDR_STAGING = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_DROPPED_WRITES = 8'h21;
  localparam logic [7:0] ADDR_REFUSED_READS = 8'h22;
  localparam logic [7:0] ADDR_ACTIVE_PLAN = 8'h23;

  localparam logic [1:0] TABLE_BAND_PLAN = 2'd2;

  // Packet parser

  logic       seen_idle;
  logic       accept;
  logic       in_packet;
  logic       at_address;
  logic       data_active;
  logic       node_match;
  logic       read_packet;
  logic [2:0] remaining;
  logic [7:0] register_address;
  logic       data_byte;
  logic       write_strobe;
  logic       read_strobe;
  logic [7:0] read_value;

  assign accept = ring_in_valid && seen_idle;
  assign data_byte = accept && in_packet && !at_address && data_active;
  assign write_strobe = data_byte && !read_packet;
  assign read_strobe = data_byte && read_packet;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_idle <= 1'b0;
      in_packet <= 1'b0;
      at_address <= 1'b0;
      data_active <= 1'b0;
    end else begin
      if (!ring_in_valid)
        seen_idle <= 1'b1;
      in_packet <= accept;
      if (accept && !in_packet) begin
        at_address <= 1'b1;
        data_active <= 1'b0;
      end else if (accept && at_address) begin
        at_address <= 1'b0;
        data_active <= node_match;
      end else if (data_byte && remaining == 3'd0) begin
        data_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !in_packet) begin
      node_match <= ring_in[7:4] == NODE;
      read_packet <= ring_in[3];
      remaining <= ring_in[2:0];
    end else if (data_byte) begin
      remaining <= remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && at_address)
      register_address <= ring_in;
    else if (data_byte)
      register_address <= register_address + 8'd1;
  end

  // Ring output

  always_ff @(posedge clk) begin
    if (reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= accept;
  end

  always_ff @(posedge clk) begin
    if (reset || !accept)
      ring_out <= 8'd0;
    else if (read_strobe)
      ring_out <= read_value;
    else
      ring_out <= ring_in;
  end

  // Register writes

  logic       busy;
  logic       write_ctrl;
  logic       write_switch;
  logic       write_clear;
  logic       write_command;
  logic       write_staging;
  logic       staging_dropped;
  logic       command_write;
  logic       command_read;
  logic       command_valid;
  logic       command_dropped;
  logic       command_refused;
  logic       write_dropped;
  logic       status_clear;

  assign busy = hold || plan_busy || start_request || switch_request || table_request;

  assign write_ctrl = write_strobe && register_address == ADDR_CTRL;
  assign write_switch = write_strobe && register_address == ADDR_PLAN_SWITCH;
  assign write_clear = write_strobe && register_address == ADDR_STATUS_CLEAR;
  assign write_command = write_strobe && register_address == ADDR_TABLE_CMD;
  assign write_staging = write_strobe && register_address[7:3] == ADDR_STAGING[7:3];
  assign staging_dropped = write_staging && busy;

  assign command_write = ring_in == 8'd1;
  assign command_read = ring_in == 8'd2;
  assign command_valid = write_command && (command_write || command_read) && table_select != 2'd3;
  assign command_dropped = command_valid && (busy || (command_write && enable));
  assign command_refused = command_valid && !busy && command_read && enable && table_select != TABLE_BAND_PLAN;
  assign write_dropped = command_dropped || staging_dropped;
  assign status_clear = write_clear && ring_in[0];

  always_ff @(posedge clk) begin
    if (reset || hold)
      enable <= 1'b0;
    else if (write_ctrl && !busy)
      enable <= ring_in[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      source <= 1'b0;
      loop <= 1'b0;
      plan_index <= '0;
      pb_start <= '0;
      pb_end <= '0;
      table_select <= '0;
      table_address <= '0;
      staging <= '0;
    end else begin
      if (write_ctrl && !busy) begin
        source <= ring_in[1];
        loop <= ring_in[2];
      end
      if (write_strobe) begin
        case (register_address)
          ADDR_PLAN_INDEX:    plan_index <= ring_in[6:0];
          ADDR_PB_START_LO:   pb_start[7:0] <= ring_in;
          ADDR_PB_START_HI:   pb_start[9:8] <= ring_in[1:0];
          ADDR_PB_END_LO:     pb_end[7:0] <= ring_in;
          ADDR_PB_END_HI:     pb_end[9:8] <= ring_in[1:0];
          ADDR_TABLE_SEL:     table_select <= ring_in[1:0];
          ADDR_TABLE_ADDR_LO: table_address[7:0] <= ring_in;
          ADDR_TABLE_ADDR_HI: table_address[9:8] <= ring_in[1:0];
          default: begin
            // One compare per byte. A computed part-select start came out of
            // the netlist reader as an out-of-range select, which the
            // simulator zeroes.
            for (int k = 0; k < 8; k++)
              if (write_staging && !busy && register_address[2:0] == 3'(k))
                staging[8 * k +: 8] <= ring_in;
          end
        endcase
      end else if (table_request) begin
        table_address <= table_address + 10'd1;
      end
    end
  end

  // Requests, one cycle after the write
  // The table address steps in the cycle of the request, after the band-plan
  // unit has taken it. No register write can fall into that cycle, because
  // the byte after TABLE_CMD addresses an undefined register.

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      start_request <= 1'b0;
      switch_request <= 1'b0;
      table_request <= 1'b0;
    end else begin
      start_request <= write_ctrl && !busy && !enable && ring_in[0];
      switch_request <= write_switch && ring_in[0] && enable && !busy;
      table_request <= command_valid && !command_dropped && !command_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      table_write <= 1'b0;
    else if (command_valid)
      table_write <= command_write;
  end

  // Status from the fast domains
  // Errors that arrive after ENABLE has dropped are not recorded, because
  // stopping the two FIFO sides one after the other can look like one.

  logic       running_seen;
  logic       underflow_seen;
  logic       overflow_seen;
  logic       overflow_last;
  logic       dsm_status_seen;
  logic       overflow_event;
  logic       dsm_status_event;
  logic       underflow;
  logic       overflow;
  logic       gap;
  logic       overload;
  logic       readback_valid;
  logic [7:0] dropped_writes;
  logic [7:0] refused_reads;
  logic [63:0] readback;

  sync_2ff u_sync_running (
    .clk (clk),
    .d   (bb_running),
    .q   (running_seen)
  );

  sync_2ff u_sync_underflow (
    .clk (clk),
    .d   (dsm_underflow),
    .q   (underflow_seen)
  );

  sync_2ff u_sync_overflow (
    .clk (clk),
    .d   (bb_overflow),
    .q   (overflow_seen)
  );

  sync_2ff u_sync_dsm_status (
    .clk (clk),
    .d   (dsm_status_request),
    .q   (dsm_status_seen)
  );

  assign overflow_event = overflow_seen && !overflow_last;
  assign dsm_status_event = dsm_status_seen && !dsm_status_ack;

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      overflow_last <= 1'b0;
      dsm_status_ack <= 1'b0;
    end else begin
      overflow_last <= overflow_seen;
      dsm_status_ack <= dsm_status_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      underflow <= 1'b0;
      overflow <= 1'b0;
      gap <= 1'b0;
      overload <= 1'b0;
    end else begin
      underflow <= (underflow && !status_clear) || (dsm_status_event && enable && dsm_status_report[0]);
      gap <= (gap && !status_clear) || (dsm_status_event && enable && dsm_status_report[1]);
      overload <= (overload && !status_clear) || (dsm_status_event && enable && dsm_status_report[2]);
      overflow <= (overflow && !status_clear) || (overflow_event && enable);
    end
  end

  // Counters

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_writes <= '0;
      refused_reads <= '0;
    end else begin
      if (status_clear)
        dropped_writes <= {7'd0, write_dropped};
      else if (write_dropped && dropped_writes != 8'hFF)
        dropped_writes <= dropped_writes + 8'd1;
      if (status_clear)
        refused_reads <= {7'd0, command_refused};
      else if (command_refused && refused_reads != 8'hFF)
        refused_reads <= refused_reads + 8'd1;
    end
  end

  // Read-back word

  always_ff @(posedge clk) begin
    if (reset)
      readback_valid <= 1'b0;
    else if (command_refused || (table_request && !table_write))
      readback_valid <= 1'b0;
    else if (readback_load)
      readback_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      readback <= '0;
    else if (readback_load)
      readback <= readback_word;
  end

  // Register reads

  logic [7:0] status;

  assign status = {1'b0, busy, readback_valid, overload, gap, overflow, underflow,
                   enable && running_seen && !underflow_seen};

  always_comb begin
    case (register_address)
      ADDR_CTRL:           read_value = {5'd0, loop, source, enable};
      ADDR_PLAN_INDEX:     read_value = {1'b0, plan_index};
      ADDR_PB_START_LO:    read_value = pb_start[7:0];
      ADDR_PB_START_HI:    read_value = {6'd0, pb_start[9:8]};
      ADDR_PB_END_LO:      read_value = pb_end[7:0];
      ADDR_PB_END_HI:      read_value = {6'd0, pb_end[9:8]};
      ADDR_TABLE_SEL:      read_value = {6'd0, table_select};
      ADDR_TABLE_ADDR_LO:  read_value = table_address[7:0];
      ADDR_TABLE_ADDR_HI:  read_value = {6'd0, table_address[9:8]};
      ADDR_STATUS:         read_value = status;
      ADDR_DROPPED_WRITES: read_value = dropped_writes;
      ADDR_REFUSED_READS:  read_value = refused_reads;
      ADDR_ACTIVE_PLAN:    read_value = {1'b0, active_plan};
      default: begin
        case (register_address[7:3])
          5'b00010: read_value = staging[register_address[2:0] * 8 +: 8];
          5'b00011: read_value = readback[register_address[2:0] * 8 +: 8];
          5'b00101: read_value = active_word[register_address[2:0] * 8 +: 8];
          default:  read_value = 8'd0;
        endcase
      end
    endcase
  end

endmodule
