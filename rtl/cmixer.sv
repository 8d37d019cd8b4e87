// Complex mixer with gain. The sample, its gain, gap and tag are delayed
// here by the NCO's three cycles, so the caller presents them together with
// the fcw and phase of the same sample. One stage forms the rotated and
// rounded I and Q, the next applies the gain with rounding and saturation,
// and the result leaves five cycles after in_valid.

module cmixer (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_gap,
  input  logic        in_tag,
  input  logic [9:0]  gain,
  input  logic [16:0] cos_in,
  input  logic [16:0] sin_in,
  output logic        out_valid,
  output logic [21:0] out_i,
  output logic [21:0] out_q,
  output logic        out_gap,
  output logic        out_tag
);

  localparam int NCO_LATENCY = 3;

  // Wait for the NCO

  logic [15:0] delay_i     [NCO_LATENCY];
  logic [15:0] delay_q     [NCO_LATENCY];
  logic [9:0]  delay_gain  [NCO_LATENCY];
  logic        delay_valid [NCO_LATENCY];
  logic        delay_gap   [NCO_LATENCY];
  logic        delay_tag   [NCO_LATENCY];

  always_ff @(posedge clk) begin
    delay_i[0] <= in_i;
    delay_q[0] <= in_q;
    delay_gain[0] <= gain;
    delay_gap[0] <= in_gap;
    delay_tag[0] <= in_tag;
    for (int i = 1; i < NCO_LATENCY; i++) begin
      delay_i[i] <= delay_i[i - 1];
      delay_q[i] <= delay_q[i - 1];
      delay_gain[i] <= delay_gain[i - 1];
      delay_gap[i] <= delay_gap[i - 1];
      delay_tag[i] <= delay_tag[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < NCO_LATENCY; i++)
        delay_valid[i] <= 1'b0;
    end else begin
      delay_valid[0] <= in_valid;
      for (int i = 1; i < NCO_LATENCY; i++)
        delay_valid[i] <= delay_valid[i - 1];
    end
  end

  // Rotation and rounding

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] cos_value;
  logic signed [16:0] sin_value;
  logic signed [33:0] mix_i;
  logic signed [33:0] mix_q;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic [9:0]         rotated_gain;
  logic               rotated_valid;
  logic               rotated_gap;
  logic               rotated_tag;

  assign sample_i = signed'(delay_i[NCO_LATENCY - 1]);
  assign sample_q = signed'(delay_q[NCO_LATENCY - 1]);
  assign cos_value = signed'(cos_in);
  assign sin_value = signed'(sin_in);
  assign mix_i = sample_i * cos_value + sample_q * sin_value + 34'sd16384;
  assign mix_q = sample_q * cos_value - sample_i * sin_value + 34'sd16384;

  always_ff @(posedge clk) begin
    rotated_i <= mix_i[32:15];
    rotated_q <= mix_q[32:15];
    rotated_gain <= delay_gain[NCO_LATENCY - 1];
    rotated_gap <= delay_gap[NCO_LATENCY - 1];
    rotated_tag <= delay_tag[NCO_LATENCY - 1];
  end

  always_ff @(posedge clk) begin
    if (reset)
      rotated_valid <= 1'b0;
    else
      rotated_valid <= delay_valid[NCO_LATENCY - 1];
  end

  // Gain, rounding and saturation

  function automatic logic [21:0] saturate(logic signed [24:0] value);
    if (value > 25'sd2097151)
      return 22'h1fffff;
    if (value < -25'sd2097152)
      return 22'h200000;
    return value[21:0];
  endfunction

  logic signed [10:0] gain_value;
  logic signed [28:0] scaled_i;
  logic signed [28:0] scaled_q;

  assign gain_value = signed'({1'b0, rotated_gain});
  assign scaled_i = rotated_i * gain_value + 29'sd8;
  assign scaled_q = rotated_q * gain_value + 29'sd8;

  always_ff @(posedge clk) begin
    out_i <= saturate(scaled_i[28:4]);
    out_q <= saturate(scaled_q[28:4]);
    out_gap <= rotated_gap;
    out_tag <= rotated_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= rotated_valid;
  end

endmodule
