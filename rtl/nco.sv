// Table-driven NCO with a 24-bit phase accumulator and a quarter-wave table.
// The fcw and phase presented with a sample address the table in the next
// cycle, and the folded cosine and sine of that sample are in the output
// registers three cycles after they were presented. While run is low the
// table port can write and read the sine table.

module nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,
  input  logic        start,
  input  logic [23:0] fcw,
  input  logic [9:0]  phase,
  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,
  output logic        table_rvalid,
  output logic [16:0] cos_out,
  output logic [16:0] sin_out
);

  // Phase accumulator
  // A start in the same cycle as the first sample already gives that sample
  // the cleared phase.

  logic [23:0] accumulator;
  logic [23:0] sample_phase;
  logic [9:0]  table_phase;

  assign sample_phase = start ? 24'd0 : accumulator;
  assign table_phase = sample_phase[23:14] + phase;

  always_ff @(posedge clk) begin
    if (reset)
      accumulator <= '0;
    else if (run)
      accumulator <= sample_phase + fcw;
    else if (start)
      accumulator <= '0;
  end

  // Table access
  // The running datapath owns the SRAM, so a table command while run is high
  // is dropped and gives no table_rvalid.

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        table_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      table_pending <= 1'b0;
      table_rvalid <= 1'b0;
    end else begin
      ram_enable <= run || table_write || table_read;
      ram_write <= !run && table_write;
      table_pending <= !run && table_read;
      table_rvalid <= table_pending;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= run ? table_phase[7:0] : table_address;
  end

  always_ff @(posedge clk) begin
    if (table_write)
      ram_wdata <= table_wdata;
  end

  sram_256x32 u_sine_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_wdata),
    .read_data    (ram_rdata)
  );

  assign table_rdata = ram_rdata;

  // Quadrant folding

  logic [1:0]         quadrant_access;
  logic [1:0]         quadrant_read;
  logic signed [16:0] table_cos;
  logic signed [16:0] table_sin;

  always_ff @(posedge clk) begin
    quadrant_access <= table_phase[9:8];
    quadrant_read <= quadrant_access;
  end

  assign table_cos = 17'(signed'(ram_rdata[15:0]));
  assign table_sin = 17'(signed'(ram_rdata[31:16]));

  always_ff @(posedge clk) begin
    case (quadrant_read)
      2'd0: begin
        cos_out <= table_cos;
        sin_out <= table_sin;
      end
      2'd1: begin
        cos_out <= -table_sin;
        sin_out <= table_cos;
      end
      2'd2: begin
        cos_out <= -table_cos;
        sin_out <= -table_sin;
      end
      default: begin
        cos_out <= table_sin;
        sin_out <= -table_cos;
      end
    endcase
  end

endmodule
