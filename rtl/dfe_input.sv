// DFE input registers at the west edge and sample formation

module dfe_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        dfe_valid,
  input  logic [31:0] dfe_data,
  input  logic        run,
  output logic [15:0] sample_i,
  output logic [15:0] sample_q,
  output logic        sample_gap
);

  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= dfe_valid;
  end

  always_ff @(posedge clk) begin
    port_data <= dfe_data;
  end

  // The pair registered before the n-th cycle with run high becomes sample n
  // and shows on the outputs one cycle later, as the playback source does. A
  // cycle without valid, or with run low, gives a zero sample with the gap set.
  always_ff @(posedge clk) begin
    if (reset || !run || !port_valid) begin
      sample_i <= '0;
      sample_q <= '0;
      sample_gap <= 1'b1;
    end else begin
      sample_i <= port_data[31:16];
      sample_q <= port_data[15:0];
      sample_gap <= 1'b0;
    end
  end

endmodule
