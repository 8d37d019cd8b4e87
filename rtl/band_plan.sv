// Band-plan unit of one channel on clk_ring. It holds the 128-word plan table,
// serves the ring node's requests one at a time and keeps the plan in force.
// A start or a switch reads the plan, makes it the active word and hands it to
// clk_bb, and playback and sine table commands go to clk_bb the same way. Each
// hand-over is held data behind a four-phase request, so a reset at either end
// can end a handshake but never start one.

module band_plan (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        start_request,
  input  logic        switch_request,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [1:0]  table_select,
  input  logic [9:0]  table_address,
  input  logic [63:0] table_data,
  input  logic [6:0]  plan_index,
  input  logic        source,
  input  logic        loop,
  input  logic [9:0]  pb_start,
  input  logic [9:0]  pb_end,
  output logic        busy,
  output logic [6:0]  active_plan,
  output logic [63:0] active_word,
  output logic        readback_load,
  output logic [63:0] readback_word,
  output logic        command_request,
  output logic [1:0]  command_kind,
  output logic        command_table,
  output logic [63:0] command_word,
  output logic [9:0]  command_address,
  output logic        command_source,
  output logic        command_loop,
  output logic [9:0]  command_pb_start,
  output logic [9:0]  command_pb_end,
  input  logic        command_ack,
  input  logic [63:0] command_readback
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_SWITCH = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_READ = 2'd3;

  localparam logic [1:0] TABLE_BAND_PLAN = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    PLAN_DATA,
    TABLE_DATA,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        plan_request;
  logic        own_table;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_rdata;
  logic        ack_seen;

  assign plan_request = start_request || switch_request;
  assign own_table = table_select == TABLE_BAND_PLAN;
  assign busy = state != IDLE;

  // Plan table
  // The ring node sends a request only while this unit is idle, one at a
  // time, so the single port needs no arbitration.

  assign ram_enable = plan_request || (table_request && own_table);
  assign ram_write = table_request && table_write;
  assign ram_address = plan_request ? plan_index : table_address[6:0];

  sram_128x64 u_plan_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (table_data),
    .read_data    (ram_rdata)
  );

  // Acknowledgement from clk_bb

  sync_2ff u_sync_command_ack (
    .clk (clk),
    .d   (command_ack),
    .q   (ack_seen)
  );

  // Request sequence

  always_ff @(posedge clk) begin
    if (reset || hold) begin
      state <= IDLE;
      command_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (plan_request) begin
            state <= PLAN_DATA;
          end else if (table_request && own_table && !table_write) begin
            state <= TABLE_DATA;
          end else if (table_request && !own_table) begin
            state <= WAIT_ACK;
            command_request <= 1'b1;
          end
        end
        PLAN_DATA: begin
          state <= WAIT_ACK;
          command_request <= 1'b1;
        end
        TABLE_DATA: begin
          state <= IDLE;
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= WAIT_RELEASE;
            command_request <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen)
            state <= IDLE;
        end
      endcase
    end
  end

  // Held data for clk_bb
  // These change only while no command is offered. A table write sends
  // STAGING itself, which the ring node holds while BUSY, and a plan sends
  // the active word, so neither needs a copy here.

  always_ff @(posedge clk) begin
    if (plan_request) begin
      command_kind <= start_request ? COMMAND_START : COMMAND_SWITCH;
    end else if (table_request && !own_table) begin
      command_kind <= table_write ? COMMAND_WRITE : COMMAND_READ;
      command_table <= table_select[0];
      command_address <= table_address;
    end
  end

  assign command_word = command_kind == COMMAND_WRITE ? table_data : active_word;

  always_ff @(posedge clk) begin
    if (start_request) begin
      command_source <= source;
      command_loop <= loop;
      command_pb_start <= pb_start;
      command_pb_end <= pb_end;
    end
  end

  // Plan in force
  // ACTIVE_PLAN is taken at the request and ACTIVE_WORD one cycle later, when
  // the table has answered. Both change inside the same BUSY period.

  always_ff @(posedge clk) begin
    if (reset)
      active_plan <= '0;
    else if (plan_request && !hold)
      active_plan <= plan_index;
  end

  always_ff @(posedge clk) begin
    if (reset)
      active_word <= '0;
    else if (state == PLAN_DATA)
      active_word <= ram_rdata;
  end

  // Read-back

  assign readback_load = state == TABLE_DATA || (state == WAIT_ACK && ack_seen && command_kind == COMMAND_READ);
  assign readback_word = state == TABLE_DATA ? ram_rdata : command_readback;

endmodule
