// Second-order bandpass modulator with a single-bit quantizer, fed by the
// levels of dsm_bp4. In every step the quantizer forms s from XH and the level
// and adds plus or minus one per-plan constant chosen by the last bit, and XH
// takes one signed-digit product of itself plus a rest term summed a cycle
// earlier. The bit of a step leaves three cycles after its level.

module dsm_bp2 (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [2:0]  level,
  input  logic [13:0] coef_a,
  input  logic [14:0] coef_a2,
  output logic        out_valid,
  output logic        pulse_bit,
  output logic        overload_clear
);

  // Radix-4 signed digits {negative, double, single} of a 16-bit word
  function automatic logic [23:0] signed_digits(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      case (bits[2 * j +: 3])
        3'b001, 3'b010: signed_digits[3 * j +: 3] = 3'b001;
        3'b011:         signed_digits[3 * j +: 3] = 3'b010;
        3'b100:         signed_digits[3 * j +: 3] = 3'b110;
        3'b101, 3'b110: signed_digits[3 * j +: 3] = 3'b101;
        default:        signed_digits[3 * j +: 3] = 3'b000;
      endcase
    end
  endfunction

  function automatic logic [11:0] saturate_12(input logic [12:0] value);
    if (value[12] != value[11])
      saturate_12 = value[12] ? 12'h800 : 12'h7ff;
    else
      saturate_12 = value[11:0];
  endfunction

  // Product of a sign-extended word and a decoded coefficient, modulo 2^32
  function automatic logic [31:0] digit_product(input logic [31:0] x, input logic [23:0] digits);
    logic [31:0] copy;
    digit_product = '0;
    for (int j = 0; j < 8; j++) begin
      copy = digits[3 * j + 1] ? x << 1 : digits[3 * j] ? x : '0;
      copy = copy ^ {32{digits[3 * j + 2]}};
      digit_product = digit_product + (copy << (2 * j)) + (32'(digits[3 * j + 2]) << (2 * j));
    end
  endfunction

  // Stage 1: inputs

  logic               valid_1;
  logic [2:0]         code_1;
  logic signed [13:0] a_1;
  logic [14:0]        a2_1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid && !clear;
  end

  always_ff @(posedge clk) begin
    code_1 <= level;
    a_1 <= coef_a;
    a2_1 <= coef_a2;
  end

  // Stage 2: per-plan constants of the step

  logic signed [17:0] g_value;

  assign g_value = 18'sd16384 - 18'({a2_1, 2'b00});

  logic               valid_2;
  logic [2:0]         code_2;
  logic signed [13:0] a_2;
  logic [23:0]        minus_a_digits_2;
  logic signed [17:0] g_plus_2;
  logic signed [17:0] g_minus_2;
  logic signed [10:0] k_plus_2;
  logic signed [10:0] k_minus_2;

  always_ff @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    code_2 <= code_1;
    a_2 <= a_1;
    minus_a_digits_2 <= signed_digits(-16'(a_1));
    g_plus_2 <= g_value;
    g_minus_2 <= -g_value;
    k_plus_2 <= 11'(a_1 >>> 4);
    k_minus_2 <= 11'((-15'(a_1)) >>> 4);
  end

  // Loop state

  logic               b_state;
  logic signed [17:0] xh;
  logic signed [17:0] xh_quantizer;
  logic signed [17:0] rest;
  logic [5:0]         over_count;
  logic               over_count_full;

  // Quantizer loop
  // (XH + 1024 y) >>> 6 is (XH >>> 6) + 16 y, because 1024 y has no bits below 10.

  logic signed [12:0] s_total;
  logic [11:0]        s;
  logic signed [12:0] sum_q;
  logic               in_range;
  logic               decided;

  assign s_total = 13'(xh_quantizer >>> 6) + 13'({code_2, 5'd0}) - 13'sd112;
  assign s = saturate_12(s_total);
  assign sum_q = 13'(signed'(s)) + 13'(b_state ? k_plus_2 : k_minus_2);
  assign in_range = sum_q[12:10] == 3'b000 || sum_q[12:10] == 3'b111;
  assign decided = !sum_q[12];

  // Restart after an overload run, a gap or a clear

  logic restart_early;
  logic overload_now;
  logic restart;

  assign restart_early = reset || !valid_2;
  assign overload_now = !restart_early && !in_range && over_count_full;
  assign restart = restart_early || overload_now;

  // XH loop

  logic signed [17:0] feedback;
  logic [31:0]        loop_sum;
  logic signed [17:0] xh_next;

  assign feedback = b_state ? g_plus_2 : g_minus_2;
  assign loop_sum = digit_product({{14{xh[17]}}, xh}, minus_a_digits_2) + 32'd4095 + {2'd0, rest, 12'd0} + {2'd0, feedback, 12'd0};
  assign xh_next = loop_sum[29:12];

  // Rest term of the next step
  // -floor(A y / 4) of the next level, -w(m) and -x(m) share one carry network.

  logic signed [19:0] a_times_y;
  logic signed [19:0] rest_sum;
  logic signed [19:0] start_sum;

  assign a_times_y = (code_1[0] ? 20'(a_1) <<< 1 : 20'sd0) + (code_1[1] ? 20'(a_1) <<< 2 : 20'sd0) + (code_1[2] ? 20'(a_1) <<< 3 : 20'sd0) - 20'(a_1) * 20'sd7;
  assign start_sum = 20'sd3 - a_times_y;
  assign rest_sum = 20'sd28675 + 20'(a_1) * 20'sd7 - (code_1[0] ? 20'(a_1) <<< 1 : 20'sd0) - (code_1[1] ? 20'(a_1) <<< 2 : 20'sd0) - (code_1[2] ? 20'(a_1) <<< 3 : 20'sd0)
                  - (20'({code_2, 11'd0}) <<< 2) - (20'(xh) <<< 2) + (b_state ? -(20'(a_2) <<< 4) : 20'(a_2) <<< 4);

  // A restart loads the start state: XH, x(m) and w(m) are 0, the last bit +16.

  always_ff @(posedge clk) begin
    if (restart) begin
      xh <= '0;
      xh_quantizer <= '0;
      rest <= 18'(start_sum >>> 2);
    end else begin
      xh <= xh_next;
      xh_quantizer <= xh_next;
      rest <= 18'(rest_sum >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (restart_early || overload_now)
      b_state <= 1'b1;
    else
      b_state <= decided;
  end

  // Overload run

  always_ff @(posedge clk) begin
    if (restart) begin
      over_count <= '0;
      over_count_full <= 1'b0;
    end else if (!in_range) begin
      over_count <= over_count + 6'd1;
      over_count_full <= over_count == 6'd62;
    end else if (over_count != 6'd0) begin
      over_count <= over_count - 6'd1;
      over_count_full <= 1'b0;
    end
  end

  // Outputs

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      pulse_bit <= 1'b0;
      overload_clear <= 1'b0;
    end else begin
      out_valid <= valid_2;
      pulse_bit <= decided;
      overload_clear <= overload_now;
    end
  end

endmodule
