// Two-clock FIFO from clk_bb to clk_dsm, 32 words of 46 bits.
// The write side stores one word in every clk_bb cycle while wr_run is high.
// The read side waits until its view of the level reaches 16, then reads one
// word every second clk_dsm cycle. The 6-bit pointers cross as Gray codes,
// and a side that overflows or underflows stops until its run input falls.

module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_reset,
  input  logic        wr_run,
  input  logic [45:0] wr_word,
  input  logic        wr_clear_status,
  output logic        wr_overflow,
  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic        rd_run,
  output logic        rd_valid,
  output logic [45:0] rd_word,
  output logic        rd_started,
  input  logic        rd_clear_status,
  output logic        rd_underflow
);

  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // Each side also passes an active flag to the other, which falls at least
  // 1.7 ns before that side's pointer returns to zero. The other side sees the
  // flag fall first and ignores the pointer from then on, so a stop or a reset
  // on one side never looks like an overflow, an underflow or new words.

  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;
  logic       write_active;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic       read_active;
  logic       read_active_delayed;

  // Write side, clk_bb

  logic [5:0] read_gray_seen;
  logic [5:0] read_pointer_seen;
  logic       read_active_seen;
  logic       write_halted;
  logic       write_attempt;
  logic       full;
  logic       write_enable;

  sync_2ff #(.WIDTH(6)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_2ff u_sync_rd_active (
    .clk (wr_clk),
    .d   (read_active),
    .q   (read_active_seen)
  );

  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign full = (write_pointer[5] != read_pointer_seen[5]) && (write_pointer[4:0] == read_pointer_seen[4:0]);
  assign write_attempt = wr_run && !wr_reset && !write_halted;
  assign write_enable = write_attempt && !full;
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge wr_clk) begin
    write_active <= wr_run && !wr_reset;
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end else if (!write_active) begin
      write_pointer <= '0;
      write_gray <= '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!write_active)
      write_halted <= 1'b0;
    else if (write_attempt && full)
      write_halted <= 1'b1;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_reset)
      wr_overflow <= 1'b0;
    else if (write_attempt && full && read_active_seen)
      wr_overflow <= 1'b1;
    else if (wr_clear_status)
      wr_overflow <= 1'b0;
  end

  // Read side, clk_dsm

  logic [5:0] write_gray_seen;
  logic [5:0] write_pointer_seen;
  logic       write_active_seen;
  logic [5:0] level_seen;
  logic       read_started;
  logic       read_halted;
  logic       read_enable;
  logic       deciding;
  logic       underflow;

  sync_2ff #(.WIDTH(6)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  sync_2ff u_sync_wr_active (
    .clk (rd_clk),
    .d   (write_active),
    .q   (write_active_seen)
  );

  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign level_seen = write_pointer_seen - read_pointer;
  assign deciding = rd_run && !rd_reset && !read_enable && !read_halted && write_active_seen;
  assign underflow = deciding && read_started && level_seen == 6'd0;
  assign read_pointer_next = read_pointer + 6'd1;

  always_ff @(posedge rd_clk) begin
    read_active <= rd_run && !rd_reset;
    read_active_delayed <= read_active;
  end

  // A read cycle is always followed by a decision cycle, which either issues
  // the next read or, finding the FIFO empty, stops the side for good.
  always_ff @(posedge rd_clk) begin
    if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end else if (!read_active && !read_active_delayed) begin
      read_pointer <= '0;
      read_gray <= '0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset || !rd_run) begin
      read_started <= 1'b0;
      read_halted <= 1'b0;
      read_enable <= 1'b0;
    end else if (underflow) begin
      read_halted <= 1'b1;
      read_started <= 1'b0;
      read_enable <= 1'b0;
    end else if (deciding && (read_started || level_seen[5:4] != 2'b00)) begin
      read_started <= 1'b1;
      read_enable <= 1'b1;
    end else begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset || !rd_run)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_enable;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset)
      rd_underflow <= 1'b0;
    else if (underflow)
      rd_underflow <= 1'b1;
    else if (rd_clear_status)
      rd_underflow <= 1'b0;
  end

  assign rd_started = read_started;

  fifo_ram_32x46 u_fifo_ram (
    .write_clk     (wr_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    (wr_word),
    .read_clk      (rd_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[4:0]),
    .read_data     (rd_word)
  );

endmodule
