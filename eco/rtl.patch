diff -ruN a/rtl/bb_ctrl.sv b/rtl/bb_ctrl.sv
--- a/rtl/bb_ctrl.sv
+++ b/rtl/bb_ctrl.sv
@@ -16,12 +16,14 @@
   input  logic [9:0]  command_address,
   input  logic        command_source,
   input  logic        command_loop,
+  input  logic        command_invert,
   input  logic [9:0]  command_pb_start,
   input  logic [9:0]  command_pb_end,
   output logic        command_ack,
   output logic [63:0] command_readback,
   output logic        load_request,
   output logic        load_start,
+  output logic        load_invert,
   output logic [13:0] load_a,
   output logic [14:0] load_a2,
   input  logic        load_ack,
@@ -223,6 +225,18 @@
     end
   end
 
+  // Polarity for clk_dsm, taken from the ring node at a start
+  // CTRL writes are ignored while the start is in flight, so the ring's INVERT
+  // is held like the command's own settings. It stays unchanged until the
+  // next start, which keeps it stable while clk_dsm takes the start's load.
+
+  always_ff @(posedge clk) begin
+    if (reset || hold)
+      load_invert <= 1'b0;
+    else if (state == IDLE && command_seen && command_kind == COMMAND_START)
+      load_invert <= command_invert;
+  end
+
   // Playback needs its load at least eight cycles before run rises
 
   assign playback_load = state == PLAN_A && kind == COMMAND_START;
diff -ruN a/rtl/dsm_ctrl.sv b/rtl/dsm_ctrl.sv
--- a/rtl/dsm_ctrl.sv
+++ b/rtl/dsm_ctrl.sv
@@ -13,10 +13,12 @@
   input  logic        enable,
   input  logic        load_request,
   input  logic        load_start,
+  input  logic        load_invert,
   input  logic [13:0] load_a,
   input  logic [14:0] load_a2,
   output logic        load_ack,
   output logic        run,
+  output logic        run_invert,
   output logic        fifo_clear_status,
   input  logic        fifo_valid,
   input  logic        fifo_gap,
@@ -96,6 +98,7 @@
       active <= '0;
       pending <= '0;
       stage2_active <= '0;
+      run_invert <= 1'b0;
     end else begin
       if (load_accept) begin
         load_ack <= 1'b1;
@@ -113,6 +116,8 @@
         active <= pending;
       if (load_accept && load_start)
         stage2_active <= {load_a2, load_a};
+      if (load_accept && load_start)
+        run_invert <= load_invert;
       else if (switch_late)
         stage2_active <= pending;
     end
diff -ruN a/rtl/dtx_channel.sv b/rtl/dtx_channel.sv
--- a/rtl/dtx_channel.sv
+++ b/rtl/dtx_channel.sv
@@ -30,6 +30,9 @@
   logic        enable;
   logic        source;
   logic        loop;
+  logic        invert;
+  logic        load_invert;
+  logic        run_invert;
   logic [6:0]  plan_index;
   logic [9:0]  pb_start;
   logic [9:0]  pb_end;
@@ -76,6 +79,7 @@
     .enable             (enable),
     .source             (source),
     .loop               (loop),
+    .invert             (invert),
     .plan_index         (plan_index),
     .pb_start           (pb_start),
     .pb_end             (pb_end),
@@ -295,6 +299,7 @@
     .command_word          (command_word),
     .command_address       (command_address),
     .command_source        (command_source),
+    .command_invert        (invert),
     .command_loop          (command_loop),
     .command_pb_start      (command_pb_start),
     .command_pb_end        (command_pb_end),
@@ -302,6 +307,7 @@
     .command_readback      (command_readback),
     .load_request          (load_request),
     .load_start            (load_start),
+    .load_invert           (load_invert),
     .load_a                (load_a),
     .load_a2               (load_a2),
     .load_ack              (load_ack),
@@ -410,10 +416,12 @@
     .enable            (enable),
     .load_request      (load_request),
     .load_start        (load_start),
+    .load_invert       (load_invert),
     .load_a            (load_a),
     .load_a2           (load_a2),
     .load_ack          (load_ack),
     .run               (dsm_run),
+    .run_invert        (run_invert),
     .fifo_clear_status (fifo_read_clear),
     .fifo_valid        (fifo_valid),
     .fifo_gap          (fifo_word[45]),
@@ -500,6 +508,7 @@
     .clk      (clk_dsm),
     .reset    (reset_dsm),
     .enable   (dsm_run),
+    .invert   (run_invert),
     .in_valid (bit_valid_i && bit_valid_q),
     .bit_i    (bit_i),
     .bit_q    (bit_q),
diff -ruN a/rtl/qr_mixer.sv b/rtl/qr_mixer.sv
--- a/rtl/qr_mixer.sv
+++ b/rtl/qr_mixer.sv
@@ -4,6 +4,7 @@
   input  logic       clk,
   input  logic       reset,
   input  logic       enable,
+  input  logic       invert,
   input  logic       in_valid,
   input  logic       bit_i,
   input  logic       bit_q,
@@ -14,7 +15,7 @@
     if (reset)
       pulse <= 4'b0000;
     else if (enable && in_valid)
-      pulse <= {~bit_q, ~bit_i, bit_q, bit_i};
+      pulse <= invert ? {bit_q, bit_i, ~bit_q, ~bit_i} : {~bit_q, ~bit_i, bit_q, bit_i};
     else
       pulse <= 4'b0000;
   end
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -19,6 +19,7 @@
   output logic        enable,
   output logic        source,
   output logic        loop,
+  output logic        invert,
   output logic [6:0]  plan_index,
   output logic [9:0]  pb_start,
   output logic [9:0]  pb_end,
@@ -185,6 +186,7 @@
     if (reset) begin
       source <= 1'b0;
       loop <= 1'b0;
+      invert <= 1'b0;
       plan_index <= '0;
       pb_start <= '0;
       pb_end <= '0;
@@ -195,6 +197,7 @@
       if (write_ctrl && !busy) begin
         source <= ring_in[1];
         loop <= ring_in[2];
+        invert <= ring_in[3];
       end
       if (write_strobe) begin
         case (register_address)
@@ -361,7 +364,7 @@
 
   always_comb begin
     case (register_address)
-      ADDR_CTRL:           read_value = {5'd0, loop, source, enable};
+      ADDR_CTRL:           read_value = {4'd0, invert, loop, source, enable};
       ADDR_PLAN_INDEX:     read_value = {1'b0, plan_index};
       ADDR_PB_START_LO:    read_value = pb_start[7:0];
       ADDR_PB_START_HI:    read_value = {6'd0, pb_start[9:8]};
