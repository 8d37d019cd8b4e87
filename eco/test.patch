diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,7 +93,8 @@
       "+test=ring",
       "+test=fifo",
       "+test=tables",
-      "+test=capture"
+      "+test=capture",
+      "+test=polarity"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/check_sv_model.py b/model/check_sv_model.py
--- a/model/check_sv_model.py
+++ b/model/check_sv_model.py
@@ -56,9 +56,9 @@
     return workdir / "obj" / "Vmodel_harness"
 
 
-def run_harness(binary, path, overload_run):
-    result = subprocess.run([str(binary), f"+stimulus={path}", f"+overload_run={overload_run}"],
-                            capture_output=True, text=True, timeout=600)
+def run_harness(binary, path, overload_run, invert):
+    command = [str(binary), f"+stimulus={path}", f"+overload_run={overload_run}"] + (["+invert"] if invert else [])
+    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
     if result.returncode != 0:
         sys.stdout.write(result.stdout + result.stderr)
         raise SystemExit("FAIL: the harness did not run")
@@ -69,9 +69,11 @@
             nibbles += [int(c, 16) for c in line[2:].strip()]
         elif line.split()[0] in ("ROW", "PLAN"):
             fields[line.split()[0]].append(int(line.split()[1], 16))
-        elif line.split()[0] in ("STEPS", "OVERLOAD", "COPY_ERRORS"):
+        elif line.split()[0] in ("STEPS", "OVERLOAD", "COPY_ERRORS", "INVERT"):
             fields[line.split()[0]] = int(line.split()[1])
-    for key in ("STEPS", "OVERLOAD", "COPY_ERRORS"):
+        elif line.split()[0] == "IDLE":
+            fields["IDLE"] = int(line.split()[1], 16)
+    for key in ("STEPS", "OVERLOAD", "COPY_ERRORS", "INVERT", "IDLE"):
         if key not in fields:
             sys.stdout.write(result.stdout)
             raise SystemExit(f"FAIL: no {key} line from the harness")
@@ -85,6 +87,7 @@
     parser.add_argument("--taps", type=int, nargs="*", default=dm.LEGAL_TAPS)
     parser.add_argument("--overload-runs", type=int, nargs="*", default=[dm.OVERLOAD_RUN, 4],
                         help="the short run reaches the clear logic, which 64 never does here")
+    parser.add_argument("--inverts", type=int, nargs="*", default=[0, 1], help="polarities in force")
     args = parser.parse_args()
 
     workdir = pathlib.Path(args.workdir)
@@ -92,14 +95,14 @@
     binary = build(pathlib.Path(args.package).resolve(), workdir)
     table = dm.intended_table()
 
-    cases = [(taps, run) for taps in args.taps for run in args.overload_runs]
+    cases = [(taps, run, invert) for taps in args.taps for run in args.overload_runs for invert in args.inverts]
     failures = 0
-    for taps, run in cases:
+    for taps, run, invert in cases:
         i, q, gap, start, switches = stimulus()
         path = workdir / f"stimulus_{taps}.hex"
         write_stimulus(path, taps, i, q, gap, start, switches, table)
-        sv, fields = run_harness(binary, path, run)
-        py = dm.run_channel(taps, table, start, i, q, gap, switches, overload_run=run)
+        sv, fields = run_harness(binary, path, run, invert)
+        py = dm.run_channel(taps, table, start, i, q, gap, switches, overload_run=run, invert=bool(invert))
 
         expected = py["nibbles"]
         problems = []
@@ -111,6 +114,10 @@
                 problems.append(f"{len(differ)} nibbles differ, first at step {differ[0]}")
         if fields["OVERLOAD"] != py["overload_events"]:
             problems.append(f"overload events {fields['OVERLOAD']} against {py['overload_events']}")
+        if fields["INVERT"] != invert:
+            problems.append(f"the harness ran with INVERT {fields['INVERT']}")
+        if fields["IDLE"] != 0:
+            problems.append(f"the model gives {fields['IDLE']:04b} with no step ready")
         if fields["COPY_ERRORS"]:
             problems.append(f"the copy differs in {fields['COPY_ERRORS']} nibbles")
         if fields["ROW"] != [int(row) for row in table]:
@@ -119,7 +126,7 @@
             problems.append("make_plan differs")
 
         status = "FAIL" if problems else "PASS"
-        print(f"{status} taps {taps}, overload run {run}: {len(sv)} steps, {fields['OVERLOAD']} overload clears"
+        print(f"{status} taps {taps}, overload run {run}, INVERT {invert}: {len(sv)} steps, {fields['OVERLOAD']} overload clears"
               + ("" if not problems else ", " + "; ".join(problems)))
         failures += bool(problems)
 
diff -ruN a/model/dtx_model.py b/model/dtx_model.py
--- a/model/dtx_model.py
+++ b/model/dtx_model.py
@@ -283,24 +283,28 @@
     return b_rows.T, stats
 
 
-def nibbles(bi, bq):
+def nibbles(bi, bq, invert=False):
+    """Pulse words of a running channel; INVERT exchanges the two halves of each."""
     bit_i = (np.asarray(bi) > 0).astype(np.int64)
     bit_q = (np.asarray(bq) > 0).astype(np.int64)
-    return bit_i | (bit_q << 1) | ((1 - bit_i) << 2) | ((1 - bit_q) << 3)
+    word = bit_i | (bit_q << 1) | ((1 - bit_i) << 2) | ((1 - bit_q) << 3)
+    return word ^ 15 if invert else word
 
 
-def pulse_stream(bi, bq):
-    """Serial pulses at 4.5 GS/s as +-1, in the order I, Q, -I, -Q."""
+def pulse_stream(bi, bq, invert=False):
+    """Serial pulses at 4.5 GS/s as +-1, in the order I, Q, -I, -Q, negated by INVERT."""
     si = np.where(np.asarray(bi) > 0, 1.0, -1.0)
     sq = np.where(np.asarray(bq) > 0, 1.0, -1.0)
-    return np.stack((si, sq, -si, -sq), axis=1).reshape(-1)
+    stream = np.stack((si, sq, -si, -sq), axis=1).reshape(-1)
+    return -stream if invert else stream
 
 
 # Whole channel
 
 def run_channel(taps, table, start_plan, i, q, gap=None, switches=(), aligned=True, track=False,
-                overload_run=OVERLOAD_RUN):
-    """Samples in, pulse nibbles out. A switch (t, plan) puts the plan in force from sample t on."""
+                overload_run=OVERLOAD_RUN, invert=False):
+    """Samples in, pulse nibbles out. A switch (t, plan) puts the plan in force from sample t on.
+    invert is the polarity in force, taken at the start and kept through every switch."""
     i = np.asarray(i, dtype=np.int64)
     q = np.asarray(q, dtype=np.int64)
     gap = np.zeros(len(i), dtype=bool) if gap is None else np.asarray(gap, dtype=bool)
@@ -320,7 +324,7 @@
              | ((ai & 0x3FFFFF) << 22) | (aq & 0x3FFFFF))
     return {
         "oi": oi, "oq": oq, "ai": ai, "aq": aq, "words": words, "zi": zi, "zq": zq,
-        "a": a, "a2": a2, "y": y, "b": b, "nibbles": nibbles(b[0], b[1]),
+        "a": a, "a2": a2, "y": y, "b": b, "nibbles": nibbles(b[0], b[1], invert),
         "overload_events": int(stats4["clears"].sum() + stats2["clears"].sum()),
         "bp4": stats4, "bp2": stats2,
     }
diff -ruN a/model/model_harness.sv b/model/model_harness.sv
--- a/model/model_harness.sv
+++ b/model/model_harness.sv
@@ -25,6 +25,7 @@
     string line;
     int twin_errors;
     int overload_run;
+    bit invert;
 
     if (!$value$plusargs("stimulus=%s", path))
       $fatal(1, "no +stimulus=FILE given");
@@ -45,7 +46,8 @@
     for (int k = 0; k < 256; k++)
       channel.set_sine_row(k, stimulus[position + k][31:0]);
     position += 256;
-    channel.start(stimulus[2]);
+    invert = $test$plusargs("invert");
+    channel.start(stimulus[2], invert);
 
     // Push and pop interleaved, and fork a copy half way
     next_switch = 0;
@@ -78,6 +80,7 @@
     end
     if (line.len() > 0)
       $display("N %s", line);
+    $display("IDLE %h", channel.pop_step());
     // Helpers, checked against the Python ones
     for (int k = 0; k < 256; k++)
       $display("ROW %h", sine_row(k));
@@ -87,6 +90,7 @@
     $display("STEPS %0d", channel.steps_ready());
     $display("OVERLOAD %0d", channel.overload_events);
     $display("COPY_ERRORS %0d", twin_errors);
+    $display("INVERT %0d", invert);
     $finish;
   end
 
diff -ruN a/tb/dtx_model_pkg.sv b/tb/dtx_model_pkg.sv
--- a/tb/dtx_model_pkg.sv
+++ b/tb/dtx_model_pkg.sv
@@ -95,6 +95,9 @@
     int hb_k;
     logic [31:0] sine_table [256];
 
+    // Polarity in force, taken at the start and kept through plan switches
+    bit invert;
+
     // clk_bb side
     longint fcw;
     longint phase;
@@ -193,7 +196,8 @@
       b_1[path] = 16;
     endfunction
 
-    function void start(logic [63:0] plan);
+    function void start(logic [63:0] plan, bit polarity = 1'b0);
+      invert = polarity;
       load_plan(plan[63:20]);
       notch_coefficients(plan[19:0], coef_a, coef_a2);
       acc = 0;
@@ -242,7 +246,7 @@
       return popped;
     endfunction
 
-    // Returns 0000, which a running channel never sends, when no step is ready
+    // Returns 0000, which a running channel never sends in either polarity, when no step is ready
     function logic [3:0] pop_step();
       if (nibbles.size() == 0)
         return 4'b0000;
@@ -363,7 +367,10 @@
       end
       bit_i = bp2_step(0, bp4_step(0, z_i));
       bit_q = bp2_step(1, bp4_step(1, z_q));
-      nibbles.push_back({!bit_q, !bit_i, bit_q, bit_i});
+      if (invert)
+        nibbles.push_back({bit_q, bit_i, !bit_q, !bit_i});
+      else
+        nibbles.push_back({!bit_q, !bit_i, bit_q, bit_i});
       step++;
     endfunction
 
diff -ruN a/tb/rueda_dtx_tb.sv b/tb/rueda_dtx_tb.sv
--- a/tb/rueda_dtx_tb.sv
+++ b/tb/rueda_dtx_tb.sv
@@ -264,6 +264,7 @@
   int segment_count [2] = '{0, 0};
 
   logic [63:0] segment_plan [2];
+  bit segment_invert [2] = '{1'b0, 1'b0};
   int segment_source [2] = '{SOURCE_DFE, SOURCE_DFE};
   int start_cycle [2] = '{0, 0};
   int enable_cycle [2] = '{0, 0};
@@ -916,10 +917,21 @@
       end
       ok = 1'b1;
       ended_early = decided < START_COMPARE_STEPS;
-      $display("INFO channel %s start %0d: sample 0 at clk_bb cycle %0d (%0d after the enable), first pulse at cycle %0d",
-               channel_name(ch), segment_count[ch], start_cycle[ch], start_cycle[ch] - enable_cycle[ch], first_cycle[ch]);
+      $display("INFO channel %s start %0d: sample 0 at clk_bb cycle %0d (%0d after the enable), first pulse at cycle %0d%s",
+               channel_name(ch), segment_count[ch], start_cycle[ch], start_cycle[ch] - enable_cycle[ch], first_cycle[ch],
+               polarity_text(segment_invert[ch]));
     endtask
 
+    // A conditional operator between strings pads the shorter one with spaces in Verilator, so an if
+    // picks the text
+    function string polarity_text(bit invert);
+      string text;
+      text = "";
+      if (invert)
+        text = ", inverted";
+      return text;
+    endfunction
+
     // The switch sample t is searched in a window after the PLAN_SWITCH write
     task find_switch(int ch, inout dtx_channel_model model, inout int next_sample, inout int step, output bit ok);
       dtx_channel_model trial;
@@ -1019,7 +1031,7 @@
       live_overloads[ch] = 0;
       switch_count[ch] = 0;
       base = template_model[ch].copy();
-      base.start(segment_plan[ch]);
+      base.start(segment_plan[ch], segment_invert[ch]);
       next_sample = 0;
       step = 0;
       if (segment_source[ch] == SOURCE_PLAYBACK) begin
@@ -1110,6 +1122,7 @@
         fail($sformatf("channel %s: scoreboard did not finish", channel_name(ch)));
     endtask
 
+    // The enabling write carries the INVERT that the bench last wrote, which becomes the polarity in force
     task start_channel(int ch, int plan_index, int source, bit loop = 1'b0, int first_word = 0, int last_word = 0);
       wait_channel_idle(ch);
       wait_not_busy(ch);
@@ -1125,7 +1138,8 @@
       playback_end[ch] = last_word;
       playback_loop[ch] = loop;
       segment_count[ch]++;
-      ctrl_value[ch] = {5'b0, loop, source == SOURCE_PLAYBACK, 1'b1};
+      ctrl_value[ch] = {4'b0, ctrl_value[ch][3], loop, source == SOURCE_PLAYBACK, 1'b1};
+      segment_invert[ch] = ctrl_value[ch][3];
       ring_align();
       enable_cycle[ch] = bb_cycle();
       monitor_timer[ch] = 0;
@@ -2527,6 +2541,221 @@
       stop_both();
     endtask
 
+    // Output polarity
+    task write_invert(int ch, bit value);
+      wait_not_busy(ch);
+      ctrl_value[ch][3] = value;
+      write_reg(ch, REG_CTRL, ctrl_value[ch]);
+      expect_reg(ch, REG_CTRL, ctrl_value[ch], "right after an INVERT write");
+    endtask
+
+    task wait_busy(int ch, string context_text);
+      logic [7:0] status;
+      for (int poll = 0; poll < 20; poll++) begin
+        read_status(ch, status);
+        if (status[BUSY] === 1'b1)
+          return;
+      end
+      fail($sformatf("channel %s %s: STATUS.BUSY did not rise", channel_name(ch), context_text));
+    endtask
+
+    // Writes of INVERT that race a start of B at growing distances from the enabling write. Each
+    // is ignored while the start keeps BUSY and stored after it, and the stream keeps the polarity
+    // of the enable whenever the write lands, before the first pulse or after it.
+    task polarity_race();
+      logic [7:0] value;
+      bit starting;
+      for (int delay = 0; delay < 8; delay++) begin
+        ctrl_value[1][3] = 1'b0;
+        start_channel(1, PLAN_0, SOURCE_DFE);
+        ring_wait(delay);
+        write_reg(1, REG_CTRL, 8'h09);
+        starting = monitor_state[1] == MON_ARMED;
+        read_reg(1, REG_CTRL, value);
+        check(value === 8'h01 || value === 8'h09,
+              $sformatf("channel B CTRL reads %h after 01 and then 09 %0d clk_ring cycles later", value, delay));
+        if (value === 8'h01)
+          $display("INFO channel B: INVERT written %0d clk_ring cycles after the enabling write was ignored", delay);
+        else if (starting)
+          $display("INFO channel B: INVERT written %0d clk_ring cycles after the enabling write was stored before the first pulse", delay);
+        else
+          $display("INFO channel B: INVERT written %0d clk_ring cycles after the enabling write was stored after the first pulse", delay);
+        ctrl_value[1] = value;
+        wait_steps(1, 300);
+        stop_channel(1);
+        wait_channel_idle(1);
+      end
+    endtask
+
+    // FIFO stops with both channels inverted, by clk_bb running slow and then clk_dsm. INVERT is
+    // written while each channel stands stopped but enabled, and STATUS_CLEAR must leave it alone.
+    task polarity_stop(bit by_overflow);
+      string cause;
+      cause = "an underflow";
+      if (by_overflow)
+        cause = "an overflow";
+      for (int ch = 0; ch < 2; ch++)
+        write_invert(ch, 1'b1);
+      start_channel(0, PLAN_0, SOURCE_DFE);
+      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
+      wait_both(300);
+      for (int ch = 0; ch < 2; ch++) begin
+        monitor_timer[ch] = 0;
+        monitor_state[ch] = MON_STOP;
+      end
+      if (by_overflow)
+        dsm_stretch_ps = dsm_slow_stretch_ps;
+      else
+        bb_stretch_ps = bb_slow_stretch_ps;
+      repeat (150) @(posedge clk_bb);
+      dsm_stretch_ps = 0;
+      bb_stretch_ps = 0;
+      wait_channel_idle(0);
+      wait_channel_idle(1);
+      for (int ch = 0; ch < 2; ch++) begin
+        if (by_overflow)
+          expect_status(ch, 8'b0000_0101, 8'b0000_0100, "after an overflow with INVERT at 1");
+        else
+          expect_status(ch, 8'b0000_0011, 8'b0000_0010, "after an underflow with INVERT at 1");
+        write_invert(ch, 1'b0);
+        clear_status(ch);
+        expect_reg(ch, REG_CTRL, 8'h01, {"after STATUS_CLEAR of ", cause});
+      end
+      ring_wait(50);
+      stop_both();
+    endtask
+
+    // One domain's reset alone, with A inverted and B not. A fast reset is held until both
+    // channels read BUSY, so that a CTRL write while it is held and one in the first ring cycle
+    // after it must both be ignored. The packet in the first cycle after rst_ring_n is discarded.
+    task polarity_reset(int domain);
+      string name;
+      name = domain == DOMAIN_BB ? "rst_bb_n" : domain == DOMAIN_DSM ? "rst_dsm_n" : "rst_ring_n";
+      $display("INFO %s alone with INVERT at 1 on channel A and 0 on B", name);
+      ctrl_value[0][3] = 1'b1;
+      ctrl_value[1][3] = 1'b0;
+      start_channel(0, PLAN_0_TURNED, SOURCE_DFE);
+      start_channel(1, PLAN_0, SOURCE_DFE);
+      wait_both(300);
+      if (domain == DOMAIN_RING) begin
+        pulse_reset(DOMAIN_RING, 3);
+        ring_send('{ring_header(0, 1'b0, 1), REG_CTRL, 8'h09}, 1'b0, 1'b0);
+        ring_wait(3);
+      end else begin
+        watch_reset(domain);
+        if (domain == DOMAIN_BB)
+          @(negedge clk_bb);
+        else
+          @(negedge clk_dsm);
+        drive_reset(domain, 1'b0);
+        for (int ch = 0; ch < 2; ch++) begin
+          wait_busy(ch, {"while ", name, " is held"});
+          expect_reg(ch, REG_CTRL, ctrl_value[ch], {"while ", name, " is held"});
+        end
+        write_reg(0, REG_CTRL, 8'h01);
+        expect_reg(0, REG_CTRL, 8'h08, {"after a CTRL write while ", name, " is held"});
+        ring_align();
+        if (domain == DOMAIN_BB)
+          @(negedge clk_bb);
+        else
+          @(negedge clk_dsm);
+        drive_reset(domain, 1'b1);
+        ring_ready_time = $realtime;
+        ring_send('{ring_header(0, 1'b0, 1), REG_CTRL, 8'h05}, 1'b0, 1'b1);
+        release_dsm_watch();
+      end
+      wait_not_busy(0);
+      wait_not_busy(1);
+      for (int ch = 0; ch < 2; ch++) begin
+        wait_channel_idle(ch);
+        expect_status(ch, 8'b0100_0001, 8'b0000_0000, {"after ", name});
+        expect_reg(ch, REG_CTRL, ctrl_value[ch], {"after ", name});
+      end
+
+      // The next enable takes the INVERT that the reset left
+      start_channel(0, PLAN_0, SOURCE_DFE);
+      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
+      wait_both(300);
+      stop_both();
+    endtask
+
+    task test_polarity();
+      logic [7:0] value;
+      load_plans();
+      load_sine_rows(offset_zero_rows);
+      dfe_mode[0] = DFE_FULL;
+      dfe_mode[1] = DFE_FULL;
+
+      // Bits 7 to 4 of CTRL read 0, and a table command leaves INVERT alone on a disabled channel
+      for (int ch = 0; ch < 2; ch++) begin
+        write_reg(ch, REG_CTRL, 8'hF8);
+        ctrl_value[ch] = 8'h08;
+        expect_reg(ch, REG_CTRL, 8'h08, "after a write of F8 while disabled");
+        write_sine_row(ch, offset_zero_rows[0], sine_table[ch][offset_zero_rows[0]]);
+      end
+      for (int ch = 0; ch < 2; ch++) begin
+        wait_not_busy(ch);
+        expect_reg(ch, REG_CTRL, 8'h08, "after a table command while disabled");
+      end
+
+      // ENABLE and INVERT in one write, A inverted and B not. A's next write races its start:
+      // ignored while the start keeps BUSY, stored after it, and the stream stays inverted either way.
+      ctrl_value[1][3] = 1'b0;
+      start_channel(0, PLAN_0, SOURCE_DFE);
+      write_reg(0, REG_CTRL, 8'h01);
+      read_reg(0, REG_CTRL, value);
+      check(value === 8'h09 || value === 8'h01, $sformatf("channel A CTRL reads %h after 09 and then 01", value));
+      if (value === 8'h09)
+        $display("INFO channel A: the CTRL write right after the enabling one was ignored");
+      else
+        $display("INFO channel A: the CTRL write right after the enabling one was stored");
+      ctrl_value[0] = value;
+      start_channel(1, PLAN_0_TURNED, SOURCE_DFE);
+      write_invert(1, 1'b1);
+      if (monitor_state[1] == MON_ARMED)
+        $display("INFO channel B: INVERT was written after BUSY cleared and before the first pulse");
+      else
+        $display("INFO channel B: INVERT was written after BUSY cleared and after the first pulse");
+      wait_both(300);
+
+      // INVERT written while running reads back at once and waits for the next enable, through a
+      // band-plan read, STATUS_CLEAR and plan switches
+      write_invert(0, 1'b0);
+      for (int ch = 0; ch < 2; ch++) begin
+        logic [63:0] word;
+        logic valid;
+        table_read(ch, TABLE_PLAN, PLAN_0_HOT, word, valid);
+        check(valid === 1'b1 && word === plan_words[PLAN_0_HOT],
+              $sformatf("channel %s band-plan read while running gives %h valid %b", channel_name(ch), word, valid));
+        clear_status(ch);
+      end
+      wait_both(steps_checked[0] + 300);
+      switch_plan(0, PLAN_0_TURNED);
+      switch_plan(1, PLAN_0);
+      wait_switch(0, 1, 200);
+      wait_switch(1, 1, 200);
+      expect_reg(0, REG_CTRL, 8'h01, "after a plan switch");
+      expect_reg(1, REG_CTRL, 8'h09, "after a plan switch");
+      stop_both();
+      start_channel(0, PLAN_0_TURNED, SOURCE_DFE);
+      start_channel(1, PLAN_0, SOURCE_DFE);
+      wait_both(300);
+      stop_both();
+      polarity_race();
+
+      polarity_stop(1'b0);
+      polarity_stop(1'b1);
+      polarity_reset(DOMAIN_BB);
+      polarity_reset(DOMAIN_DSM);
+      polarity_reset(DOMAIN_RING);
+
+      // Capture requests on inverted channels and rst_dsm_n in test mode. The resets that end the
+      // scan test return INVERT to 0.
+      ctrl_value[0][3] = 1'b1;
+      ctrl_value[1][3] = 1'b1;
+      capture_reset(DOMAIN_DSM);
+    endtask
+
     task finish_run();
       for (int ch = 0; ch < 2; ch++) begin
         if (segment_busy[ch] || segment_pending[ch])
@@ -2716,6 +2945,7 @@
       "fifo": bench.test_fifo();
       "tables": bench.test_tables();
       "capture": bench.test_capture();
+      "polarity": bench.test_polarity();
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
     bench.finish_run();
