// Playback source. The table is 1,024 words of two samples each, spread
// over four SRAMs by the upper two address bits. A load latches the window
// and keeps the first word on the SRAM outputs until run rises. While running
// one word is read every second cycle, its first sample goes straight to the
// output register and its second sample waits one cycle in a holding register,
// so sample n shows on the outputs in the cycle after the n-th cycle with run.

module playback (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic        run,
  input  logic [9:0]  start_word,
  input  logic [9:0]  end_word,
  input  logic        loop,
  input  logic        table_write,
  input  logic        table_read,
  input  logic [9:0]  table_address,
  input  logic [63:0] table_wdata,
  output logic [63:0] table_rdata,
  output logic        table_rvalid,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_gap
);

  function automatic logic [3:0] bank_decode(logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // Window and word sequence

  logic [9:0] start_setting;
  logic [9:0] end_setting;
  logic       loop_setting;
  logic       armed;
  logic       phase;
  logic [9:0] word_address;
  logic       word_present;
  logic [9:0] next_address;
  logic       next_present;

  assign next_address = (word_address == end_setting) ? start_setting : word_address + 10'd1;
  assign next_present = word_present && (loop_setting || word_address != end_setting);

  always_ff @(posedge clk) begin
    if (load) begin
      start_setting <= start_word;
      end_setting <= end_word;
      loop_setting <= loop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      word_present <= 1'b0;
    end else if (load) begin
      armed <= 1'b1;
      word_present <= 1'b1;
    end else if (run) begin
      armed <= 1'b0;
      if (!phase)
        word_present <= next_present;
    end else if (table_write || table_read) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load)
      word_address <= start_word;
    else if (run && !phase)
      word_address <= next_address;
  end

  always_ff @(posedge clk) begin
    if (reset || !run)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // SRAM access
  // While armed the first word is read in every cycle, so it is on the SRAM
  // outputs in the cycle run rises, whenever that is. A table command ends
  // the armed state, because it means that the start was abandoned.

  logic [3:0]  bank_enable;
  logic        ram_write;
  logic [7:0]  ram_row;
  logic [1:0]  ram_bank;
  logic [63:0] ram_wdata;
  logic [1:0]  read_bank;
  logic        table_pending;
  logic [63:0] bank_rdata [4];
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      ram_write <= 1'b0;
      table_pending <= 1'b0;
      table_rvalid <= 1'b0;
    end else begin
      table_rvalid <= table_pending;
      if (run) begin
        bank_enable <= (!phase && next_present) ? bank_decode(next_address[9:8]) : 4'b0000;
        ram_write <= 1'b0;
        table_pending <= 1'b0;
      end else if (table_write || table_read) begin
        bank_enable <= bank_decode(table_address[9:8]);
        ram_write <= table_write;
        table_pending <= table_read;
      end else if (armed) begin
        bank_enable <= bank_decode(word_address[9:8]);
        ram_write <= 1'b0;
        table_pending <= 1'b0;
      end else begin
        bank_enable <= 4'b0000;
        ram_write <= 1'b0;
        table_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      ram_row <= next_address[7:0];
      ram_bank <= next_address[9:8];
    end else if (armed && !table_write && !table_read) begin
      ram_row <= word_address[7:0];
      ram_bank <= word_address[9:8];
    end else begin
      ram_row <= table_address[7:0];
      ram_bank <= table_address[9:8];
    end
    read_bank <= ram_bank;
  end

  always_ff @(posedge clk) begin
    if (table_write)
      ram_wdata <= table_wdata;
  end

  sram_256x64 u_play_ram0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (ram_write),
    .address      (ram_row),
    .write_data   (ram_wdata),
    .read_data    (bank_rdata[0])
  );

  sram_256x64 u_play_ram1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (ram_write),
    .address      (ram_row),
    .write_data   (ram_wdata),
    .read_data    (bank_rdata[1])
  );

  sram_256x64 u_play_ram2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (ram_write),
    .address      (ram_row),
    .write_data   (ram_wdata),
    .read_data    (bank_rdata[2])
  );

  sram_256x64 u_play_ram3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (ram_write),
    .address      (ram_row),
    .write_data   (ram_wdata),
    .read_data    (bank_rdata[3])
  );

  assign word_data = bank_rdata[read_bank];
  assign table_rdata = word_data;

  // Sample output

  logic [31:0] held_half;
  logic        held_present;

  always_ff @(posedge clk) begin
    if (run && !phase) begin
      held_half <= word_data[63:32];
      held_present <= word_present;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !run) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_gap <= 1'b1;
    end else if (!phase) begin
      sample_i <= word_present ? word_data[31:16] : 16'd0;
      sample_q <= word_present ? word_data[15:0] : 16'd0;
      sample_gap <= !word_present;
    end else begin
      sample_i <= held_present ? held_half[31:16] : 16'd0;
      sample_q <= held_present ? held_half[15:0] : 16'd0;
      sample_gap <= !held_present;
    end
  end

endmodule
