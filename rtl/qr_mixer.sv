// Quarter-rate mixer and east-edge output register: I, Q, -I, -Q from bit 0 up

module qr_mixer (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       in_valid,
  input  logic       bit_i,
  input  logic       bit_q,
  output logic [3:0] pulse
);

  always_ff @(posedge clk) begin
    if (reset)
      pulse <= 4'b0000;
    else if (enable && in_valid)
      pulse <= {~bit_q, ~bit_i, bit_q, bit_i};
    else
      pulse <= 4'b0000;
  end

endmodule
