// Fourth-order bandpass modulator with a 3-bit quantizer, one per I or Q path.
// In every step the quantizer forms s from X1H and u and adds one of eight
// per-plan constants chosen by the last level, and X1H takes one signed-digit
// product of itself plus a rest term R that was summed a cycle earlier from
// older states. The coefficient set travels down the pipeline with u, so the
// level of a step leaves five cycles after its u.

module dsm_bp4 (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [13:0] u,
  input  logic [13:0] coef_a,
  input  logic [14:0] coef_a2,
  output logic        out_valid,
  output logic [2:0]  level,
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

  function automatic logic [11:0] saturate_12(input logic [12:0] value);
    if (value[12] != value[11])
      saturate_12 = value[12] ? 12'h800 : 12'h7ff;
    else
      saturate_12 = value[11:0];
  endfunction

  // Signed-digit rows of a product, sign-extended, with the +1 of each negated
  // row placed in the empty low bits of the next row. The +1 of the last row
  // is left to the caller, at bit 14.
  function automatic logic [7:0][31:0] digit_rows(input logic [31:0] x, input logic [23:0] digits);
    logic [31:0] copy;
    for (int j = 0; j < 8; j++) begin
      copy = digits[3 * j + 1] ? x << 1 : digits[3 * j] ? x : '0;
      digit_rows[j] = (copy ^ {32{digits[3 * j + 2]}}) << (2 * j);
      if (j > 0)
        digit_rows[j][2 * j - 2] = digits[3 * j - 1];
    end
  endfunction

  // One row of full adders: {carry, sum}
  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic signed [16:0] pick_17(input logic signed [16:0] choices [8], input logic [7:0] select);
    pick_17 = '0;
    for (int c = 0; c < 8; c++)
      pick_17 = pick_17 | (choices[c] & {17{select[c]}});
  endfunction

  function automatic logic signed [15:0] pick_16(input logic signed [15:0] choices [8], input logic [7:0] select);
    pick_16 = '0;
    for (int c = 0; c < 8; c++)
      pick_16 = pick_16 | (choices[c] & {16{select[c]}});
  endfunction

  // Stage 1: inputs and coefficient digits

  logic               valid_1;
  logic signed [13:0] u_1;
  logic signed [13:0] a_1;
  logic [14:0]        a2_1;
  logic [23:0]        a_digits_1;
  logic [23:0]        a2_digits_1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid && !clear;
  end

  always_ff @(posedge clk) begin
    u_1 <= u;
    a_1 <= coef_a;
    a2_1 <= coef_a2;
    a_digits_1 <= signed_digits({{2{coef_a[13]}}, coef_a});
    a2_digits_1 <= signed_digits({1'b0, coef_a2});
  end

  // Stage 2: products of the input

  logic               valid_2;
  logic signed [13:0] u_2;
  logic signed [13:0] a_2;
  logic [14:0]        a2_2;
  logic [23:0]        minus_a_digits_2;
  logic signed [15:0] u_a_2;
  logic signed [17:0] u_a2_2;
  logic signed [15:0] start_constant_2;
  logic signed [15:0] three_halves_u_2;
  logic [29:0]        a_a2_3;
  logic [1:0]         a_low_3;

  logic [31:0]        product_u_a;
  logic [31:0]        product_u_a2;
  logic signed [14:0] minus_a_1;
  logic signed [12:0] minus_a_quarter;
  logic signed [15:0] seven_quarters;

  assign product_u_a = digit_product({{18{u_1[13]}}, u_1}, a_digits_1);
  assign product_u_a2 = digit_product({{18{u_2[13]}}, u_2}, a2_digits_1);
  assign minus_a_1 = -15'(a_1);
  assign minus_a_quarter = 13'(minus_a_1 >>> 2);
  assign seven_quarters = 16'(minus_a_quarter) * 16'sd7;

  always_ff @(posedge clk) begin
    if (reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    u_2 <= u_1;
    a_2 <= a_1;
    a2_2 <= a2_1;
    minus_a_digits_2 <= signed_digits(16'(minus_a_1));
    u_a_2 <= product_u_a[27:12];
    u_a2_2 <= product_u_a2[29:12];
    start_constant_2 <= 16'sd960 - (seven_quarters >>> 2);
    three_halves_u_2 <= 16'((18'(u_2) * 18'sd3) >>> 1);
  end

  // A of one step times A2 of the next, for P1 of the loop. Stage 2 holds
  // step m while stage 1 holds step m + 1.

  logic [31:0] product_a_a2;

  assign product_a_a2 = digit_product({{18{a_2[13]}}, a_2}, a2_digits_1);

  always_ff @(posedge clk) begin
    a_a2_3 <= product_a_a2[29:0];
    a_low_3 <= a_2[1:0];
  end

  // Stage 3: input terms of R and the level products A Y

  logic               valid_3;
  logic signed [13:0] u_3;
  logic [14:0]        a2_3;
  logic [23:0]        minus_a_digits_3;
  logic [23:0]        minus_a2_digits_3;
  logic signed [15:0] input_terms_3;
  logic signed [15:0] start_rest_3;
  logic signed [16:0] level_product_3 [8];
  logic signed [18:0] g_scale_3;

  // -u A - floor(3 u A2 / 4) - floor(3 u / 2) as one sum, with the negated
  // floor written as floor((3 - 3 x) / 4)

  logic signed [21:0] input_sum;
  logic signed [15:0] input_terms;
  logic signed [16:0] level_product [8];

  assign input_sum = 22'sd3 - (22'(u_a_2) <<< 2) - (22'(three_halves_u_2) <<< 2) - 22'(u_a2_2) - (22'(u_a2_2) <<< 1);
  assign input_terms = input_sum[17:2];

  always_comb begin
    for (int c = 0; c < 8; c++)
      level_product[c] = 17'(a_2 * (2 * c - 7));
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    u_3 <= u_2;
    a2_3 <= a2_2;
    minus_a_digits_3 <= minus_a_digits_2;
    minus_a2_digits_3 <= signed_digits(-16'(a2_2));
    input_terms_3 <= input_terms;
    start_rest_3 <= start_constant_2 - u_a_2;
    level_product_3 <= level_product;
    g_scale_3 <= 19'(5 * a2_2) - 19'sd24576;
  end

  // Stage 4: feedback table of X1H

  logic               valid_4;
  logic signed [13:0] u_4;
  logic [23:0]        minus_a_digits_4;
  logic signed [15:0] minus_g_4 [8];
  logic signed [16:0] level_product_4 [8];
  logic [29:0]        minus_a_a2_4;
  logic [29:0]        p1_constant_4;
  logic [1:0]         a_low_4;
  logic [17:0]        u_a_ahead_4;

  logic signed [15:0] minus_g [8];
  logic [31:0]        product_u_a_ahead;

  always_comb begin
    for (int c = 0; c < 8; c++)
      minus_g[c] = 16'(-((g_scale_3 * (2 * c - 7)) >>> 4));
  end

  assign product_u_a_ahead = digit_product({{18{u_3[13]}}, u_3}, a_digits_1);

  always_ff @(posedge clk) begin
    if (reset)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    u_4 <= u_3;
    minus_a_digits_4 <= minus_a_digits_3;
    minus_g_4 <= minus_g;
    level_product_4 <= level_product_3;
    minus_a_a2_4 <= -a_a2_3;
    p1_constant_4 <= 30'(a_a2_3 * 7) + 30'd16380;
    a_low_4 <= a_low_3;
    u_a_ahead_4 <= product_u_a_ahead[27:10];
  end

  // Loop state and terms summed ahead
  // The level and X1H are held in several equal registers, one for each group
  // of readers, because a single register would need a deep buffer tree. The
  // copies that choose table entries are one-hot.

  logic [7:0]         y_quantizer;
  logic [7:0]         y_feedback;
  logic [7:0]         y_x1;
  logic [2:0]         y_ahead;
  logic [2:0]         y_rows;
  logic signed [15:0] x1h;
  logic signed [15:0] x1h_copy;
  logic signed [15:0] x1h_quantizer;
  logic signed [15:0] rest;
  logic signed [15:0] minus_p1;
  logic signed [15:0] minus_p2;
  logic signed [15:0] held;
  logic signed [15:0] x1_last;
  logic signed [14:0] u_fifteen_last;
  logic signed [17:0] u_a_last;
  logic [5:0]         over_count;
  logic               over_count_full;

  // Quantizer loop

  logic signed [16:0] y_product;
  logic signed [16:0] s_sum;
  logic [11:0]        s;
  logic signed [12:0] sum_q;
  logic               in_range;
  logic [2:0]         decided;
  logic [7:0]         decided_hot;

  assign y_product = pick_17(level_product_4, y_quantizer);
  assign s_sum = 17'(x1h_quantizer) + 17'(u_4);
  assign s = saturate_12(s_sum[16:4]);
  assign sum_q = 13'(signed'(s)) + 13'(y_product >>> 6);
  assign in_range = sum_q[12:9] == 4'b0000 || sum_q[12:9] == 4'b1111;
  assign decided = in_range ? {~sum_q[9], sum_q[8:7]} : sum_q[12] ? 3'd0 : 3'd7;
  assign decided_hot = 8'b1 << decided;

  // Restart after an overload run, a gap or a clear

  logic restart_early;
  logic overload_now;
  logic restart;

  assign restart_early = reset || !valid_4;
  assign overload_now = !restart_early && !in_range && over_count_full;
  assign restart = restart_early || overload_now;

  // X1H loop
  // R, P1, P2 and the feedback enter halved, so that 2 mul(X1H, A) and the
  // terms share one carry network, and their low bits are added apart.

  logic signed [15:0] feedback;
  logic [2:0]         low_bits;
  logic [7:0][31:0]   loop_rows;
  logic [12:0][31:0]  level_0;
  logic [8:0][31:0]   level_1;
  logic [5:0][31:0]   level_2;
  logic [3:0][31:0]   level_3;
  logic [2:0][31:0]   level_4;
  logic [1:0][31:0]   level_5;
  logic [31:0]        loop_sum;
  logic signed [15:0] x1h_next;

  assign feedback = pick_16(minus_g_4, y_feedback);
  assign low_bits = 3'(rest[0]) + 3'(feedback[0]) + 3'(minus_p1[0]) + 3'(minus_p2[0]);
  assign loop_rows = digit_rows({{16{x1h[15]}}, x1h}, minus_a_digits_4);

  always_comb begin
    level_0[0] = {{5{rest[15]}}, rest[15:1], 12'd0};
    level_0[1] = {{5{minus_p1[15]}}, minus_p1[15:1], 12'd0};
    level_0[2] = {{5{minus_p2[15]}}, minus_p2[15:1], 12'd0};
    level_0[3] = {{5{feedback[15]}}, feedback[15:1], 12'd0};
    level_0[4] = {17'd0, minus_a_digits_4[23], low_bits[2:1], 12'hfff};
    for (int j = 0; j < 8; j++)
      level_0[5 + j] = loop_rows[j];
    for (int g = 0; g < 4; g++)
      {level_1[2 * g + 1], level_1[2 * g]} = carry_save(level_0[3 * g], level_0[3 * g + 1], level_0[3 * g + 2]);
    level_1[8] = level_0[12];
    for (int g = 0; g < 3; g++)
      {level_2[2 * g + 1], level_2[2 * g]} = carry_save(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    for (int g = 0; g < 2; g++)
      {level_3[2 * g + 1], level_3[2 * g]} = carry_save(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    {level_4[1], level_4[0]} = carry_save(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    {level_5[1], level_5[0]} = carry_save(level_4[0], level_4[1], level_4[2]);
  end

  assign loop_sum = level_5[0] + level_5[1];
  assign x1h_next = {loop_sum[26:12], low_bits[0]};

  // P1 of the next step
  // With rho = A Y mod 4, -K1(Y) A2 is (rho A2 - Y A A2) / 4, so the level
  // only selects rows of the registered product A A2 and of A2, and the sum
  // is taken four times over. x1 wraps at 16 bits, and the wrap is put back
  // as 2^16 times the coefficient.

  logic signed [14:0] k1;
  logic signed [16:0] x1_sum;
  logic signed [15:0] x1;
  logic signed [15:0] wrap_a2;
  logic [1:0]         rho;
  logic [29:0]        level_rows;
  logic [29:0]        x1_a2_sum;

  assign k1 = 15'(pick_17(level_product_4, y_x1) >>> 2);
  assign x1_sum = 17'(x1h_copy) + 17'(k1);
  assign x1 = x1_sum[15:0];
  assign wrap_a2 = x1_sum[16:15] == 2'b01 ? 16'({a2_3, 4'd0}) : x1_sum[16:15] == 2'b10 ? -16'({a2_3, 4'd0}) : 16'sd0;
  assign rho = {a_low_4[1] ^ (a_low_4[0] & y_rows[0]), a_low_4[0]};
  assign level_rows = (y_rows[2] ? minus_a_a2_4 << 3 : 30'd0) + (y_rows[1] ? minus_a_a2_4 << 2 : 30'd0) + (y_rows[0] ? minus_a_a2_4 << 1 : 30'd0)
                    + (rho[0] ? 30'(a2_3) : 30'd0) + (rho[1] ? 30'(a2_3) << 1 : 30'd0);
  assign x1_a2_sum = 30'(digit_product({{16{x1h_copy[15]}}, x1h_copy}, minus_a2_digits_3) << 2) + level_rows + p1_constant_4 + {wrap_a2[15:0], 14'd0};

  // P2 of the next step
  // With D = floor(u(m-1) A / 1024) - A y(m-1) and d = D mod 4,
  // -floor(7 floor(D / 4) / 4) = floor((7 d - 7 D + 12) / 16).

  logic signed [16:0] ahead_product;
  logic signed [18:0] d_value;
  logic [1:0]         d_low;
  logic signed [21:0] p2_sum;

  assign ahead_product = level_product_3[y_ahead];
  assign d_value = 19'(u_a_last) - 19'(ahead_product);
  assign d_low = 2'(u_a_last[1:0] - ahead_product[1:0]);
  assign p2_sum = 22'(d_low) * 22'sd7 - 22'(d_value) * 22'sd7 + 22'sd12;

  // R of the next step
  // R = input terms + H - 2 x1(m), where H holds all of H but the product
  // -2 mul(x1(m-1), A), which is added here from the registered x1.

  logic [26:0]        r_sum;

  assign r_sum = 27'(digit_product({{16{x1_last[15]}}, x1_last}, minus_a_digits_3)) + 27'd4095
               + (27'(input_terms_3 >>> 1) << 12) + (27'(held >>> 1) << 12) - (27'(x1h_copy) << 12) - (27'(k1) << 12)
               + (27'(input_terms_3[0] & held[0]) << 12);

  // H of the step after, without its product
  // -floor(15 r / 16) with r = u - 1024 y is -floor(15 u / 16) + 960 y.

  logic signed [15:0] level_960;
  logic signed [17:0] u_fifteen;

  assign level_960 = 16'(16'sd1920 * signed'({1'b0, y_ahead})) - 16'sd6720;
  assign u_fifteen = 18'(u_4) * 18'sd15;

  // A restart loads the terms of the start state, in which every earlier u and
  // x1 is 0 and every earlier level is +1. Only R then depends on A, through
  // 960 - floor(7 floor(-A / 4) / 4), which the input stages work out.

  always_ff @(posedge clk) begin
    if (restart) begin
      x1h <= '0;
      x1h_copy <= '0;
      x1h_quantizer <= '0;
      rest <= start_rest_3;
      minus_p1 <= '0;
      minus_p2 <= '0;
      held <= 16'sd960;
      x1_last <= '0;
      u_fifteen_last <= '0;
      u_a_last <= '0;
    end else begin
      x1h <= x1h_next;
      x1h_copy <= x1h_next;
      x1h_quantizer <= x1h_next;
      rest <= {r_sum[26:12], input_terms_3[0] ^ held[0]};
      minus_p1 <= x1_a2_sum[29:14];
      minus_p2 <= 16'(p2_sum >>> 4);
      held <= 16'(u_fifteen_last) + level_960 - x1_last;
      x1_last <= x1;
      u_fifteen_last <= -15'(u_fifteen >>> 4);
      u_a_last <= u_a_ahead_4;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_early || overload_now) begin
      y_quantizer <= 8'b0001_0000;
      y_feedback <= 8'b0001_0000;
      y_x1 <= 8'b0001_0000;
      y_ahead <= 3'd4;
      y_rows <= 3'd4;
    end else begin
      y_quantizer <= decided_hot;
      y_feedback <= decided_hot;
      y_x1 <= decided_hot;
      y_ahead <= decided;
      y_rows <= decided;
    end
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
      level <= 3'd0;
      overload_clear <= 1'b0;
    end else begin
      out_valid <= valid_4;
      level <= decided;
      overload_clear <= overload_now;
    end
  end

endmodule
