// Bit-exact reference model of one channel, used by the testbench as its scoreboard

package dtx_model_pkg;

  // I/Q alignment, fractional delay of 5.125 samples on I
  localparam int ALIGN_TAPS = 12;
  localparam int Q_DELAY = 5;
  localparam longint ALIGN_H [ALIGN_TAPS] = '{
    -58, 317, -947, 2338, -6055, 63343, 9049, -3633, 1728, -764, 268, -50
  };

  // Half-band phase-1 coefficients G_1 to G_K, one row per legal INTERP_TAPS
  localparam int HB_MAX_K = 11;
  localparam longint HB_G [7][HB_MAX_K] = '{
    '{40867, -11594, 4917, -1930, 508, 0, 0, 0, 0, 0, 0},
    '{40996, -11859, 5285, -2317, 837, -174, 0, 0, 0, 0, 0},
    '{41088, -12081, 5593, -2641, 1113, -364, 60, 0, 0, 0, 0},
    '{41145, -12264, 5849, -2914, 1351, -536, 158, -21, 0, 0, 0},
    '{41205, -12416, 6063, -3145, 1559, -693, 257, -69, 7, 0, 0},
    '{41261, -12582, 6300, -3404, 1796, -878, 379, -135, 34, -3, 0},
    '{41298, -12683, 6446, -3568, 1953, -1008, 473, -193, 64, -15, 1}
  };

  localparam int OVERLOAD_RUN = 64;

  // Sample rates
  localparam real BB_RATE_HZ = 562.5e6;
  localparam real DSM_RATE_HZ = 1.125e9;
  localparam real PI = 3.14159265358979323846;

  function automatic bit legal_taps(int taps);
    return taps >= 19 && taps <= 43 && (taps + 1) % 4 == 0;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint span;
    longint low;
    span = longint'(1) <<< bits;
    low = value & (span - 1);
    if (low >= span / 2)
      low = low - span;
    return low;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // floor(state * coefficient / 4096)
  function automatic longint mul(longint state, longint coefficient);
    return (state * coefficient) >>> 12;
  endfunction

  // Round half away from zero, as software does for the tables and plans
  function automatic longint round_real(real value);
    if (value >= 0.0)
      return longint'($rtoi(value + 0.5));
    return -longint'($rtoi(-value + 0.5));
  endfunction

  // Plan word for an offset: FCW, PHASE, GAIN and the notch coefficient a in Q2.18
  function automatic logic [63:0] make_plan(real offset_hz, int phase, int gain);
    longint fcw;
    logic [19:0] a20;
    real offset;
    fcw = round_real(offset_hz * 16777216.0 / BB_RATE_HZ);
    offset = real'(fcw) * BB_RATE_HZ / 16777216.0;
    a20 = 20'(saturate(round_real(-2.0 * $cos(2.0 * PI * offset / DSM_RATE_HZ) * 262144.0), 20));
    return {24'(fcw), 10'(phase % 1024), 10'(gain % 1024), a20};
  endfunction

  // Intended table row k: sine in [31:16], cosine in [15:0]
  function automatic logic [31:0] sine_row(int k);
    logic [15:0] sine;
    logic [15:0] cosine;
    sine = 16'(round_real(32767.0 * $sin(2.0 * PI * real'(k) / 1024.0)));
    cosine = 16'(round_real(32767.0 * $cos(2.0 * PI * real'(k) / 1024.0)));
    return {sine, cosine};
  endfunction

  class dtx_channel_model;

    int overload_events;

    // The model check shortens this run to reach the clear logic, which 64 never does in practice
    int overload_run;

    int interp_taps;
    int hb_k;
    logic [31:0] sine_table [256];

    // clk_bb side
    longint fcw;
    longint phase;
    longint gain;
    longint acc;
    bit tag;
    bit switch_pending;
    logic [63:0] next_plan;
    int samples;
    longint oi_history [ALIGN_TAPS];
    longint oq_history [Q_DELAY + 1];
    bit tag_history [Q_DELAY + 1];
    bit gap_history [Q_DELAY + 1];
    logic [45:0] last_word;

    // Interpolator window, oldest word first
    longint window_i [2 * HB_MAX_K];
    longint window_q [2 * HB_MAX_K];

    // Coefficient sets and the steps at which pending ones take over
    longint coef_a;
    longint coef_a2;
    int switch_step [$];
    longint switch_a [$];
    longint switch_a2 [$];

    // Fourth-order stage, index 0 for I and 1 for Q
    longint x1h [2];
    longint x1_1 [2];
    longint x1_2 [2];
    longint x1_3 [2];
    longint u_1 [2];
    longint u_2 [2];
    longint u_3 [2];
    longint y_1 [2];
    longint y_2 [2];
    longint y_3 [2];
    int run4 [2];

    // Second-order stage
    longint xh [2];
    longint x_1 [2];
    longint w_1 [2];
    longint b_1 [2];
    int run2 [2];

    int step;
    int popped;
    logic [3:0] nibbles [$];

    function new(int taps);
      if (!legal_taps(taps))
        $error("dtx_channel_model: INTERP_TAPS %0d is not legal", taps);
      interp_taps = taps;
      hb_k = (taps + 1) / 4;
      overload_run = OVERLOAD_RUN;
      for (int k = 0; k < 256; k++)
        sine_table[k] = '0;
      start(64'd0);
    endfunction

    function void set_sine_row(int row, logic [31:0] word);
      sine_table[row % 256] = word;
    endfunction

    function void load_plan(logic [43:0] fields);
      fcw = longint'($signed(fields[43:20]));
      phase = longint'(fields[19:10]);
      gain = longint'(fields[9:0]);
    endfunction

    function void notch_coefficients(logic [19:0] notch, output longint a, output longint a2);
      longint a20;
      a20 = longint'($signed(notch));
      a = saturate((a20 + 32) >>> 6, 14);
      a2 = (a * a + 2048) >>> 12;
    endfunction

    function void clear_bp4(bit path);
      x1h[path] = 0;
      x1_1[path] = 0;
      x1_2[path] = 0;
      x1_3[path] = 0;
      u_1[path] = 0;
      u_2[path] = 0;
      u_3[path] = 0;
      y_1[path] = 1;
      y_2[path] = 1;
      y_3[path] = 1;
    endfunction

    function void clear_bp2(bit path);
      xh[path] = 0;
      x_1[path] = 0;
      w_1[path] = 0;
      b_1[path] = 16;
    endfunction

    function void start(logic [63:0] plan);
      load_plan(plan[63:20]);
      notch_coefficients(plan[19:0], coef_a, coef_a2);
      acc = 0;
      tag = 0;
      switch_pending = 0;
      next_plan = '0;
      samples = 0;
      last_word = '0;
      for (int j = 0; j < ALIGN_TAPS; j++)
        oi_history[j] = 0;
      for (int j = 0; j <= Q_DELAY; j++) begin
        oq_history[j] = 0;
        tag_history[j] = 0;
        gap_history[j] = 0;
      end
      for (int j = 0; j < 2 * HB_MAX_K; j++) begin
        window_i[j] = 0;
        window_q[j] = 0;
      end
      switch_step.delete();
      switch_a.delete();
      switch_a2.delete();
      for (int path = 0; path < 2; path++) begin
        clear_bp4(1'(path));
        clear_bp2(1'(path));
        run4[path] = 0;
        run2[path] = 0;
      end
      step = 0;
      popped = 0;
      nibbles.delete();
      overload_events = 0;
    endfunction

    function void switch_plan(logic [63:0] plan);
      switch_pending = 1;
      next_plan = plan;
    endfunction

    // Step m needs samples 0 to m/2, so this is twice the samples pushed since start
    function int steps_ready();
      return step;
    endfunction

    function int steps_popped();
      return popped;
    endfunction

    // Returns 0000, which a running channel never sends, when no step is ready
    function logic [3:0] pop_step();
      if (nibbles.size() == 0)
        return 4'b0000;
      popped++;
      return nibbles.pop_front();
    endfunction

    // FIFO word of the last sample pushed: gap, tag, I, Q
    function logic [45:0] fifo_word();
      return last_word;
    endfunction

    function dtx_channel_model copy();
      dtx_channel_model twin;
      twin = new this;
      return twin;
    endfunction

    function void push_sample(logic [15:0] i, logic [15:0] q, bit gap);
      longint in_i;
      longint in_q;
      logic [9:0] p;
      longint row_c;
      longint row_s;
      longint c;
      longint s;
      longint mi;
      longint mq;
      longint ri;
      longint rq;
      longint aligned;
      longint phase1_i;
      longint phase1_q;
      longint new_a;
      longint new_a2;

      // Plan switch at this sample boundary
      if (switch_pending) begin
        load_plan(next_plan[63:20]);
        notch_coefficients(next_plan[19:0], new_a, new_a2);
        switch_step.push_back(2 * (samples + Q_DELAY + hb_k));
        switch_a.push_back(new_a);
        switch_a2.push_back(new_a2);
        tag = !tag;
        switch_pending = 0;
      end

      // A gap sample is zero whatever the data bits hold
      in_i = gap ? 0 : longint'($signed(i));
      in_q = gap ? 0 : longint'($signed(q));

      // NCO
      p = 10'((acc >> 14) + phase);
      acc = (acc + fcw) & ((longint'(1) <<< 24) - 1);
      row_s = longint'($signed(sine_table[p[7:0]][31:16]));
      row_c = longint'($signed(sine_table[p[7:0]][15:0]));
      case (p[9:8])
        2'd0: begin c = row_c; s = row_s; end
        2'd1: begin c = -row_s; s = row_c; end
        2'd2: begin c = -row_c; s = -row_s; end
        default: begin c = row_s; s = -row_c; end
      endcase

      // Mixer and gain
      mi = in_i * c + in_q * s;
      mq = in_q * c - in_i * s;
      ri = (mi + 16384) >>> 15;
      rq = (mq + 16384) >>> 15;

      // Alignment, newest value at index 0
      for (int j = ALIGN_TAPS - 1; j > 0; j--)
        oi_history[j] = oi_history[j - 1];
      for (int j = Q_DELAY; j > 0; j--) begin
        oq_history[j] = oq_history[j - 1];
        tag_history[j] = tag_history[j - 1];
        gap_history[j] = gap_history[j - 1];
      end
      oi_history[0] = saturate((ri * gain + 8) >>> 4, 22);
      oq_history[0] = saturate((rq * gain + 8) >>> 4, 22);
      tag_history[0] = tag;
      gap_history[0] = gap;
      aligned = 0;
      for (int j = 0; j < ALIGN_TAPS; j++)
        aligned += ALIGN_H[j] * oi_history[j];
      aligned = saturate((aligned + 32768) >>> 16, 22);

      // FIFO word n
      last_word = {gap_history[Q_DELAY], tag_history[Q_DELAY], aligned[21:0], oq_history[Q_DELAY][21:0]};
      samples++;

      // Half-band interpolator
      for (int j = 0; j < 2 * hb_k - 1; j++) begin
        window_i[j] = window_i[j + 1];
        window_q[j] = window_q[j + 1];
      end
      window_i[2 * hb_k - 1] = aligned;
      window_q[2 * hb_k - 1] = oq_history[Q_DELAY];
      phase1_i = 0;
      phase1_q = 0;
      for (int k = 1; k <= hb_k; k++) begin
        phase1_i += HB_G[(interp_taps - 19) / 4][k - 1] * (window_i[hb_k - 1 + k] + window_i[hb_k - k]);
        phase1_q += HB_G[(interp_taps - 19) / 4][k - 1] * (window_q[hb_k - 1 + k] + window_q[hb_k - k]);
      end
      phase1_i = saturate((phase1_i + 32768) >>> 16, 22);
      phase1_q = saturate((phase1_q + 32768) >>> 16, 22);

      modulator_step(window_i[hb_k - 1], window_q[hb_k - 1]);
      modulator_step(phase1_i, phase1_q);
    endfunction

    function void modulator_step(longint z_i, longint z_q);
      bit bit_i;
      bit bit_q;
      while (switch_step.size() > 0 && switch_step[0] <= step) begin
        coef_a = switch_a.pop_front();
        coef_a2 = switch_a2.pop_front();
        void'(switch_step.pop_front());
      end
      bit_i = bp2_step(0, bp4_step(0, z_i));
      bit_q = bp2_step(1, bp4_step(1, z_q));
      nibbles.push_back({!bit_q, !bit_i, bit_q, bit_i});
      step++;
    endfunction

    // Fourth-order 3-bit stage, returns y(m)
    function longint bp4_step(bit path, longint z);
      longint u;
      longint y_last;
      longint k1;
      longint x1;
      longint s;
      longint vq;
      longint y;
      longint g;
      longint r2;
      longint r3;
      longint next;
      bit over;

      u = z >>> 8;
      y_last = y_1[path];
      k1 = (coef_a * y_last) >>> 2;
      x1 = wrap(x1h[path] + k1, 16);
      s = saturate((u + x1h[path]) >>> 4, 12);
      vq = s + (k1 >>> 4);
      y = 2 * (vq >>> 7) + 1;
      if (y > 7)
        y = 7;
      if (y < -7)
        y = -7;
      over = vq >= 512 || vq < -512;

      g = ((5 * coef_a2 * y_last) >>> 4) - 1536 * y_last;
      r2 = u_2[path] - 1024 * y_2[path];
      r3 = u_3[path] - 1024 * y_3[path];
      next = -mul(u, coef_a)
             - ((3 * mul(u_1[path], coef_a2)) >>> 2) - ((3 * u_1[path]) >>> 1)
             - ((7 * mul(r2, coef_a)) >>> 2)
             - ((15 * r3) >>> 4)
             - 2 * mul(x1h[path], coef_a)
             - g
             - mul(x1_1[path], coef_a2) - 2 * x1_1[path]
             - 2 * mul(x1_2[path], coef_a)
             - x1_3[path];

      x1h[path] = wrap(next, 16);
      x1_3[path] = x1_2[path];
      x1_2[path] = x1_1[path];
      x1_1[path] = x1;
      u_3[path] = u_2[path];
      u_2[path] = u_1[path];
      u_1[path] = u;
      y_3[path] = y_2[path];
      y_2[path] = y_1[path];
      y_1[path] = y;

      // Overload count, up on over and down otherwise
      if (over)
        run4[path]++;
      else if (run4[path] > 0)
        run4[path]--;
      if (run4[path] == overload_run) begin
        clear_bp4(path);
        run4[path] = 0;
        overload_events++;
      end
      return y;
    endfunction

    // Second-order single-bit stage, returns 1 for +16
    function bit bp2_step(bit path, longint y);
      longint w;
      longint b_last;
      longint k2;
      longint x;
      longint s;
      longint vq;
      longint b;
      longint next;
      bit over;

      w = 1024 * y;
      b_last = b_1[path];
      k2 = (coef_a * b_last) >>> 2;
      x = wrap(xh[path] + k2, 18);
      s = saturate((w + xh[path]) >>> 6, 12);
      vq = s + (k2 >>> 6);
      b = vq >= 0 ? 16 : -16;
      over = vq >= 1024 || vq < -1024;

      next = -mul(w, coef_a) - w_1[path] + 1024 * b_last - mul(xh[path], coef_a)
             - ((coef_a2 * b_last) >>> 2) - x_1[path];

      xh[path] = wrap(next, 18);
      x_1[path] = x;
      w_1[path] = w;
      b_1[path] = b;

      if (over)
        run2[path]++;
      else if (run2[path] > 0)
        run2[path]--;
      if (run2[path] == overload_run) begin
        clear_bp2(path);
        run2[path] = 0;
        overload_events++;
      end
      return b > 0;
    endfunction

  endclass

endpackage
