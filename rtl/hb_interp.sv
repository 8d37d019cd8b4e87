// Half-band interpolator by two for I and Q. Phase 0 of each FIFO word is the
// input delayed by K words; phase 1 is a symmetric FIR of 2K taps with fixed
// coefficients. One FIR serves both paths: it takes I in the cycle after a
// word arrives and Q in the next, so phase 0 leaves five cycles after in_valid
// and phase 1 follows in the next cycle.

module hb_interp #(
  parameter int TAPS = 31
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q,
  input  logic        in_tag,
  output logic        out_valid,
  output logic [21:0] out_i,
  output logic [21:0] out_q,
  output logic        out_tag,
  output logic        out_phase
);

  localparam int K = (TAPS + 1) / 4;
  localparam int GROUPS = (K + 1) / 2;

  // Coefficients G_1 .. G_K, 16 fractional bits
  function automatic int coefficient(input int index);
    int values [11];
    case (TAPS)
      19:      values = '{40867, -11594, 4917, -1930, 508, 0, 0, 0, 0, 0, 0};
      23:      values = '{40996, -11859, 5285, -2317, 837, -174, 0, 0, 0, 0, 0};
      27:      values = '{41088, -12081, 5593, -2641, 1113, -364, 60, 0, 0, 0, 0};
      31:      values = '{41145, -12264, 5849, -2914, 1351, -536, 158, -21, 0, 0, 0};
      35:      values = '{41205, -12416, 6063, -3145, 1559, -693, 257, -69, 7, 0, 0};
      39:      values = '{41261, -12582, 6300, -3404, 1796, -878, 379, -135, 34, -3, 0};
      43:      values = '{41298, -12683, 6446, -3568, 1953, -1008, 473, -193, 64, -15, 1};
      default: values = '{default: 0};
    endcase
    return values[index - 1];
  endfunction

  // Only the lengths in the table are built
  taps_in_table: assert property (@(posedge clk) TAPS >= 19 && TAPS <= 43 && (TAPS + 1) % 4 == 0);

  // Word history, newest first

  logic signed [21:0] history_i [2 * K];
  logic signed [21:0] history_q [2 * K];
  logic               history_tag [K + 1];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int j = 0; j < 2 * K; j++) begin
        history_i[j] <= '0;
        history_q[j] <= '0;
      end
      for (int j = 0; j <= K; j++)
        history_tag[j] <= 1'b0;
    end else if (in_valid) begin
      history_i[0] <= signed'(in_i);
      history_q[0] <= signed'(in_q);
      history_tag[0] <= in_tag;
      for (int j = 1; j < 2 * K; j++) begin
        history_i[j] <= history_i[j - 1];
        history_q[j] <= history_q[j - 1];
      end
      for (int j = 1; j <= K; j++)
        history_tag[j] <= history_tag[j - 1];
    end
  end

  // Cycle flags after a word: I in the FIR, Q in the FIR, then phase 0 and
  // phase 1 out two cycles later

  logic take_i;
  logic take_q;
  logic wait_phase_0;
  logic send_phase_0;
  logic send_phase_1;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      take_i <= 1'b0;
      take_q <= 1'b0;
      wait_phase_0 <= 1'b0;
      send_phase_0 <= 1'b0;
      send_phase_1 <= 1'b0;
    end else begin
      take_i <= in_valid;
      take_q <= take_i;
      wait_phase_0 <= take_q;
      send_phase_0 <= wait_phase_0;
      send_phase_1 <= send_phase_0;
    end
  end

  // Symmetric pre-add, I or Q
  // The select of the pre-add is held in one register per pair, to keep its
  // fan-out small.

  logic [K - 1:0]     select_q;
  logic signed [22:0] pair_sum [K];

  always_ff @(posedge clk) begin
    for (int i = 0; i < K; i++)
      select_q[i] <= take_i;
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i <= K; i++) begin
      if (select_q[i - 1])
        pair_sum[i - 1] <= 23'(history_q[K - i]) + 23'(history_q[K - 1 + i]);
      else
        pair_sum[i - 1] <= 23'(history_i[K - i]) + 23'(history_i[K - 1 + i]);
    end
  end

  // Phase 0 values, held until their turn

  logic signed [21:0] phase_0_i [2];
  logic signed [21:0] phase_0_q [2];
  logic               phase_0_tag [2];

  always_ff @(posedge clk) begin
    if (take_i) begin
      phase_0_i[0] <= history_i[K];
      phase_0_q[0] <= history_q[K];
      phase_0_tag[0] <= history_tag[K];
    end
    if (wait_phase_0) begin
      phase_0_i[1] <= phase_0_i[0];
      phase_0_q[1] <= phase_0_q[0];
      phase_0_tag[1] <= phase_0_tag[0];
    end
  end

  // Coefficient products in pairs

  logic signed [43:0] group_sum [GROUPS];
  logic signed [43:0] partial_sum [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 2 * g + 1; i <= 2 * g + 2 && i <= K; i++)
        group_sum[g] = group_sum[g] + 44'(pair_sum[i - 1]) * 44'(coefficient(i));
    end
  end

  always_ff @(posedge clk)
    partial_sum <= group_sum;

  // Total and rounding

  logic signed [43:0] total;
  logic signed [27:0] rounded;

  always_comb begin
    total = 44'sd32768;
    for (int g = 0; g < GROUPS; g++)
      total = total + partial_sum[g];
  end

  always_ff @(posedge clk)
    rounded <= total[43:16];

  // Saturation

  logic signed [21:0] phase_1;
  logic signed [21:0] phase_1_i;

  assign phase_1 = rounded > 28'sd2097151 ? 22'sh1fffff : rounded < -28'sd2097152 ? 22'sh200000 : rounded[21:0];

  always_ff @(posedge clk) begin
    if (send_phase_0)
      phase_1_i <= phase_1;
  end

  // Outputs

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      out_valid <= 1'b0;
      out_phase <= 1'b0;
    end else begin
      out_valid <= send_phase_0 || send_phase_1;
      out_phase <= send_phase_1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_phase_0) begin
      out_i <= phase_0_i[1];
      out_q <= phase_0_q[1];
      out_tag <= phase_0_tag[1];
    end else if (send_phase_1) begin
      out_i <= phase_1_i;
      out_q <= phase_1;
    end
  end

endmodule
