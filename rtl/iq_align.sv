// I/Q alignment. A 12-tap fixed fractional-delay filter delays I by 5 1/8
// samples while Q, the gap flag and the tag are delayed by exactly 5, which
// moves I one pulse bit later against Q. The newest sample comes straight
// from the input, the filter sums three groups of four taps in the cycle it
// arrives and adds, rounds and saturates them in the next, so a sample leaves
// two cycles after in_valid.

module iq_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [21:0] in_i,
  input  logic [21:0] in_q,
  input  logic        in_gap,
  input  logic        in_tag,
  output logic        out_valid,
  output logic [21:0] out_i,
  output logic [21:0] out_q,
  output logic        out_gap,
  output logic        out_tag
);

  localparam int TAPS = 12;
  localparam int Q_DELAY = 5;

  localparam logic signed [16:0] H [TAPS] = '{
    -17'sd58, 17'sd317, -17'sd947, 17'sd2338, -17'sd6055, 17'sd63343,
    17'sd9049, -17'sd3633, 17'sd1728, -17'sd764, 17'sd268, -17'sd50
  };

  // Sample history
  // While sample n is at the input, entry j holds sample n - 1 - j.

  logic signed [21:0] history_i [TAPS - 1];
  logic [21:0]        history_q [Q_DELAY];
  logic               history_gap [Q_DELAY];
  logic               history_tag [Q_DELAY];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int j = 0; j < TAPS - 1; j++)
        history_i[j] <= '0;
      for (int j = 0; j < Q_DELAY; j++) begin
        history_q[j] <= '0;
        history_gap[j] <= 1'b0;
        history_tag[j] <= 1'b0;
      end
    end else if (in_valid) begin
      history_i[0] <= signed'(in_i);
      history_q[0] <= in_q;
      history_gap[0] <= in_gap;
      history_tag[0] <= in_tag;
      for (int j = 1; j < TAPS - 1; j++)
        history_i[j] <= history_i[j - 1];
      for (int j = 1; j < Q_DELAY; j++) begin
        history_q[j] <= history_q[j - 1];
        history_gap[j] <= history_gap[j - 1];
        history_tag[j] <= history_tag[j - 1];
      end
    end
  end

  // Partial sums
  // The groups are stored at the widths that their worst inputs need.

  logic signed [21:0] tap_value [TAPS];
  logic signed [39:0] group_sum [3];
  logic signed [33:0] partial_early;
  logic signed [38:0] partial_main;
  logic signed [33:0] partial_late;
  logic [21:0]        partial_q;
  logic               partial_gap;
  logic               partial_tag;
  logic               partial_valid;

  always_comb begin
    tap_value[0] = signed'(in_i);
    for (int j = 1; j < TAPS; j++)
      tap_value[j] = history_i[j - 1];
    for (int g = 0; g < 3; g++) begin
      group_sum[g] = '0;
      for (int j = 4 * g; j < 4 * g + 4; j++)
        group_sum[g] = group_sum[g] + tap_value[j] * H[j];
    end
  end

  always_ff @(posedge clk) begin
    partial_early <= group_sum[0][33:0];
    partial_main <= group_sum[1][38:0];
    partial_late <= group_sum[2][33:0];
    partial_q <= history_q[Q_DELAY - 1];
    partial_gap <= history_gap[Q_DELAY - 1];
    partial_tag <= history_tag[Q_DELAY - 1];
  end

  // Total, rounding and saturation

  logic signed [39:0] total;
  logic signed [23:0] rounded;

  assign total = 40'(partial_early) + 40'(partial_main) + 40'(partial_late) + 40'sd32768;
  assign rounded = total[39:16];

  always_ff @(posedge clk) begin
    if (rounded > 24'sd2097151)
      out_i <= 22'h1fffff;
    else if (rounded < -24'sd2097152)
      out_i <= 22'h200000;
    else
      out_i <= rounded[21:0];
    out_q <= partial_q;
    out_gap <= partial_gap;
    out_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      out_valid <= partial_valid;
    end
  end

endmodule
