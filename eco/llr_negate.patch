LLR sign ECO: CONTROL.LLR_NEGATE (ring address 0x00, bit 1) negates both LLRs of every symbol, taken with each window's scale copy. Apply to a copy of the release with patch -p1.
diff --git a/rtl/msdd_engine.v b/rtl/msdd_engine.v
index 64e8f8c..e49e58b 100644
--- a/rtl/msdd_engine.v
+++ b/rtl/msdd_engine.v
@@ -10,6 +10,7 @@ module msdd_engine #(parameter N = 8) (
     input  wire        in_seg_start,
     input  wire [15:0] in_symbol,
     input  wire [7:0]  llr_scale,
+    input  wire        llr_negate,
     output wire        out_valid,
     output wire [11:0] out_llr,
     output wire [1:0]  out_saturated
@@ -332,14 +333,16 @@ module msdd_engine #(parameter N = 8) (
         end
     end
 
-    // The scale is loaded in the cycle before the first multiply of a window and held for the
-    // whole window, so that a change takes effect between windows in symbol order.
+    // The scale and the sign are loaded in the cycle before the first multiply of a window and
+    // held for the whole window, so that a change takes effect between windows in symbol order.
     wire [6:0] reorder_phase = schedule - REORDER_OFFSET;
     reg  [7:0] window_scale;
+    reg        window_negate;
 
     always @(posedge clk) begin
         if (reorder_phase[4:0] == 5'd30) begin
             window_scale <= llr_scale;
+            window_negate <= llr_negate;
         end
     end
 
@@ -357,6 +360,7 @@ module msdd_engine #(parameter N = 8) (
         .corr_i        (final_corr_i),
         .corr_q        (final_corr_q),
         .scale         (window_scale),
+        .negate        (window_negate),
         .out_valid     (llr_valid),
         .out_llr       (llr),
         .out_saturated (llr_saturated)
diff --git a/rtl/msdd_output.v b/rtl/msdd_output.v
index 447d253..79bc813 100644
--- a/rtl/msdd_output.v
+++ b/rtl/msdd_output.v
@@ -12,6 +12,7 @@ module msdd_output (
     input  wire [9:0]  corr_i,
     input  wire [9:0]  corr_q,
     input  wire [7:0]  scale,
+    input  wire        negate,
     output wire        out_valid,
     output wire [11:0] out_llr,
     output wire [1:0]  out_saturated
@@ -97,10 +98,12 @@ module msdd_output (
 
     reg  signed [21:0] product_left;
     reg  signed [21:0] product_right;
+    reg                product_negate;
 
     always @(posedge clk) begin
         product_left <= wide_left * wide_scale;
         product_right <= wide_right * wide_scale;
+        product_negate <= negate;
     end
 
     // valid
@@ -119,7 +122,11 @@ module msdd_output (
     wire [6:0] result_right = round_llr(product_right);
 
     assign out_valid = stage_valid[3];
-    assign out_llr = {result_left[5:0], result_right[5:0]};
+    // Both LLRs are saturated to -31..31, so the negation never overflows
+    wire [5:0] signed_left = product_negate ? 6'd0 - result_left[5:0] : result_left[5:0];
+    wire [5:0] signed_right = product_negate ? 6'd0 - result_right[5:0] : result_right[5:0];
+
+    assign out_llr = {signed_left, signed_right};
     assign out_saturated = {result_left[6], result_right[6]};
 
     function [12:0] maximum;
diff --git a/rtl/msdd_ring.v b/rtl/msdd_ring.v
index fe09d01..fc03a7e 100644
--- a/rtl/msdd_ring.v
+++ b/rtl/msdd_ring.v
@@ -13,6 +13,7 @@ module msdd_ring (
   output reg         ring_out_strobe,
   output reg         enable,
   output reg  [7:0]  llr_scale,
+  output reg         llr_negate,
   output wire        snapshot_start,
   input  wire        snapshot_busy,
   input  wire [39:0] symbol_count,
@@ -64,7 +65,7 @@ module msdd_ring (
   // Register read
   always @(*) begin
     case (address)
-      ADDRESS_CONTROL:   read_data = {7'd0, enable};
+      ADDRESS_CONTROL:   read_data = {6'd0, llr_negate, enable};
       ADDRESS_LLR_SCALE: read_data = llr_scale;
       ADDRESS_STATUS:    read_data = {7'd0, snapshot_busy};
       7'h04:             read_data = symbol_count[7:0];
@@ -107,9 +108,12 @@ module msdd_ring (
     if (ring_reset) begin
       enable <= 1'b0;
       llr_scale <= 8'h40;
+      llr_negate <= 1'b0;
     end else if (register_write) begin
-      if (address == ADDRESS_CONTROL)
+      if (address == ADDRESS_CONTROL) begin
         enable <= write_data[0];
+        llr_negate <= write_data[1];
+      end
       if (address == ADDRESS_LLR_SCALE)
         llr_scale <= write_data;
     end
diff --git a/rtl/msdd_scale_crossing.v b/rtl/msdd_scale_crossing.v
index d71f917..405afa2 100644
--- a/rtl/msdd_scale_crossing.v
+++ b/rtl/msdd_scale_crossing.v
@@ -2,20 +2,21 @@
 // The core pulls the scale with a four-phase handshake: it raises its request after its reset and
 // again after every completed transfer. On a request the ring copies LLR_SCALE into scale_held and
 // raises its acknowledge, and on the acknowledge the core copies scale_held and drops its request.
-// The core scale counts as valid from its first copy after a core reset.
+// The core scale counts as valid from its first copy after a core reset. Bit 8 of the word is
+// the LLR sign, which crosses with the scale and so under the same held-data constraints.
 module msdd_scale_crossing (
   input  wire       ring_clk,
   input  wire       ring_reset,
-  input  wire [7:0] ring_scale,
+  input  wire [8:0] ring_scale,
   input  wire       clk,
   input  wire       core_reset,
-  output reg  [7:0] scale,
+  output reg  [8:0] scale,
   output reg        scale_valid
 );
 
   reg       scale_request;
   reg       scale_acknowledge;
-  reg [7:0] scale_held;
+  reg [8:0] scale_held;
   wire      request_seen;
   wire      acknowledge_seen;
 
@@ -51,7 +52,7 @@ module msdd_scale_crossing (
   always @(posedge clk) begin
     if (core_reset) begin
       scale_request <= 1'b0;
-      scale <= 8'd0;
+      scale <= 9'd0;
       scale_valid <= 1'b0;
     end else if (!scale_request && !acknowledge_seen) begin
       scale_request <= 1'b1;
diff --git a/rtl/msdd_slice.v b/rtl/msdd_slice.v
index 85f1bb8..65bed29 100644
--- a/rtl/msdd_slice.v
+++ b/rtl/msdd_slice.v
@@ -31,12 +31,14 @@ module msdd_slice #(
   wire        ring_reset;
   wire        ring_enable;
   wire [7:0]  ring_scale;
+  wire        ring_negate;
   wire        snapshot_start;
   wire        snapshot_busy;
   wire [39:0] symbol_count_copy;
   wire [31:0] saturation_count_copy;
   wire        enable_seen;
   wire [7:0]  scale;
+  wire        negate;
   wire        scale_valid;
   wire [39:0] symbol_count;
   wire [31:0] saturation_count;
@@ -67,6 +69,7 @@ module msdd_slice #(
     .ring_out_strobe(ring_out_strobe),
     .enable(ring_enable),
     .llr_scale(ring_scale),
+    .llr_negate(ring_negate),
     .snapshot_start(snapshot_start),
     .snapshot_busy(snapshot_busy),
     .symbol_count(symbol_count_copy),
@@ -82,10 +85,10 @@ module msdd_slice #(
   msdd_scale_crossing u_scale_crossing (
     .ring_clk(ring_clk),
     .ring_reset(ring_reset),
-    .ring_scale(ring_scale),
+    .ring_scale({ring_negate, ring_scale}),
     .clk(clk),
     .core_reset(core_reset),
-    .scale(scale),
+    .scale({negate, scale}),
     .scale_valid(scale_valid)
   );
 
@@ -129,6 +132,7 @@ module msdd_slice #(
     .in_seg_start(eq_seg_start[0]),
     .in_symbol(eq_data[15:0]),
     .llr_scale(scale),
+    .llr_negate(negate),
     .out_valid(llr_valid),
     .out_llr(llr_data[11:0]),
     .out_saturated(engine_saturated[1:0])
@@ -151,6 +155,7 @@ module msdd_slice #(
     .in_seg_start(eq_seg_start[1]),
     .in_symbol(eq_data[31:16]),
     .llr_scale(scale),
+    .llr_negate(negate),
     .out_valid(),
     .out_llr(llr_data[23:12]),
     .out_saturated(engine_saturated[3:2])
@@ -173,6 +178,7 @@ module msdd_slice #(
     .in_seg_start(eq_seg_start[2]),
     .in_symbol(eq_data[47:32]),
     .llr_scale(scale),
+    .llr_negate(negate),
     .out_valid(),
     .out_llr(llr_data[35:24]),
     .out_saturated(engine_saturated[5:4])
@@ -195,6 +201,7 @@ module msdd_slice #(
     .in_seg_start(eq_seg_start[3]),
     .in_symbol(eq_data[63:48]),
     .llr_scale(scale),
+    .llr_negate(negate),
     .out_valid(),
     .out_llr(llr_data[47:36]),
     .out_saturated(engine_saturated[7:6])
diff --git a/tb/msdd_slice_tb.sv b/tb/msdd_slice_tb.sv
index c1fa925..949696a 100644
--- a/tb/msdd_slice_tb.sv
+++ b/tb/msdd_slice_tb.sv
@@ -15,6 +15,7 @@ module msdd_slice_tb;
 
   localparam real START_BOUND_NS = 1000.0;
   localparam real SWITCH_BOUND_NS = 200.0;
+  localparam real SIGN_GAP_NS = 500.0;
   localparam real DRIVE_DELAY_NS = 0.2;
   localparam real SEQUENCE_DELAY_NS = 0.1;
 
@@ -25,6 +26,8 @@ module msdd_slice_tb;
   localparam integer RECORDS = 512;
   localparam integer COUNT_DEPTH = 8192;
   localparam integer SCALE_TABLE_MAX = 2048;
+  localparam integer SIGN_SETTINGS_MAX = 8;
+  localparam integer SIGN_LINE_BITS = 232 + 48 * SIGN_SETTINGS_MAX;
   localparam integer MAX_ERRORS = 12;
 
   localparam [6:0] ADDR_CONTROL = 7'h00;
@@ -40,6 +43,11 @@ module msdd_slice_tb;
   localparam [1:0] CLASS_RUN = 2'd2;
   localparam [1:0] CLASS_EARLY = 2'd3;
 
+  // A symbol taken at the first edge after the engines start sits in slot 5 of window 0
+  // (Sumotori-MSDD slice specification, section Window schedule and latency)
+  localparam integer START_SLOT = 5;
+  localparam integer WINDOW = 32;
+
   // Ports
   reg clk;
   reg rst_n;
@@ -100,6 +108,12 @@ module msdd_slice_tb;
   integer shift;
   reg [35:0] scale_table [0:SCALE_TABLE_MAX];
 
+  // Sign vectors, slot lines that add the model's LLR word at each setting of the header
+  reg [SIGN_LINE_BITS-1:0] sign_slots [0:SLOTS_MAX];
+  reg sign_vectors_on;
+  integer sign_setting_count;
+  integer sign_settings [0:SIGN_SETTINGS_MAX-1];
+
   // Random source (xorshift64)
   reg [63:0] random_state;
 
@@ -125,6 +139,7 @@ module msdd_slice_tb;
   integer record_generation [0:RECORDS-1];
   integer record_symbol [0:RECORDS-1];
   reg [231:0] history_word [0:RECORDS-1];
+  integer history_slot [0:RECORDS-1];
   integer history_i [0:4*RECORDS-1];
   integer history_q [0:4*RECORDS-1];
   longint history_sum_i [0:4*RECORDS-1];
@@ -147,11 +162,27 @@ module msdd_slice_tb;
   integer epoch_first_symbol;
   integer epochs;
 
-  // Scale expectation
+  // Scale expectation. Each entry is a setting, LLR_SCALE with LLR_NEGATE in bit 8, since the
+  // core takes both in one word.
   integer scale_list [0:7];
   integer scale_count;
   integer scale_pos;
   real scale_window_end_ns;
+  reg [47:0] candidate_word [0:7];
+  integer candidate_saturated [0:7];
+
+  // Switches of the setting and of the sign, judged against the engines' windows
+  reg sign_check_on;
+  integer window_origin;
+  reg window_known;
+  integer setting_last_edge;
+  integer setting_switches;
+  integer sign_shown;
+  integer sign_last_edge;
+  integer sign_switches;
+  real sign_write_ns;
+  real sign_delay_max;
+  integer llr_vector_checked;
 
   // Scale writes around a core reset
   integer restart_old_scale;
@@ -224,6 +255,7 @@ module msdd_slice_tb;
   real parser_data_ns;
   reg reg_enable;
   reg [7:0] reg_scale;
+  reg reg_negate;
   reg counters_cleared;
   reg [7:0] read_value;
   reg read_done;
@@ -457,8 +489,31 @@ module msdd_slice_tb;
     end
   endtask
 
-  // Expected LLR word at one scale, and the number of saturated LLRs in it
-  task automatic llr_word(input integer scale, output reg [47:0] word, output integer saturated);
+  function automatic integer setting_of(input integer scale, input reg negate);
+    begin
+      setting_of = {negate, scale[7:0]};
+    end
+  endfunction
+
+  function automatic string sign_text(input integer sign);
+    begin
+      if (sign)
+        sign_text = "negated";
+      else
+        sign_text = "positive";
+    end
+  endfunction
+
+  function automatic string setting_text(input integer setting);
+    begin
+      setting_text = $sformatf("scale %0d, %s", setting & 255, sign_text(setting[8]));
+    end
+  endfunction
+
+  // Expected LLR word at one setting, and the number of saturated LLRs in it, which the sign
+  // does not change
+  task automatic llr_word(input integer setting, output reg [47:0] word,
+                          output integer saturated);
     integer k;
     integer llr;
     integer flag;
@@ -467,7 +522,9 @@ module msdd_slice_tb;
       word = 48'd0;
       saturated = 0;
       for (k = 0; k < 8; k = k + 1) begin
-        scale_llr(differences[k], scale, llr, flag);
+        scale_llr(differences[k], setting & 255, llr, flag);
+        if (setting[8])
+          llr = -llr;
         field = llr[5:0];
         word[6 * k +: 6] = field;
         saturated = saturated + flag;
@@ -475,6 +532,111 @@ module msdd_slice_tb;
     end
   endtask
 
+  // The model's own word where the sign vectors cover the symbol, checked against the bench's
+  task automatic expected_word(input integer setting, input integer symbol_number,
+                               input reg from_model, output reg [47:0] word,
+                               output integer saturated);
+    integer column;
+    integer k;
+    reg [SIGN_LINE_BITS-1:0] line;
+    reg [47:0] model_word;
+    begin
+      llr_word(setting, word, saturated);
+      if (from_model) begin
+        column = -1;
+        for (k = 0; k < sign_setting_count; k = k + 1)
+          if (sign_settings[k] == setting)
+            column = k;
+        if (column < 0) begin
+          fail({"bench: no model LLRs at ", setting_text(setting), " in eco/cases/llr_sign.hex"});
+        end else begin
+          line = sign_slots[1 + history_slot[symbol_number & (RECORDS - 1)]];
+          model_word = line[232 + 48 * column +: 48];
+          if (model_word != word)
+            fail($sformatf("bench LLRs %h differ from the model's %h at %s (symbol %0d)", word,
+                           model_word, setting_text(setting), symbol_number));
+          word = model_word;
+        end
+      end
+    end
+  endtask
+
+  // Window of the engines' schedule that holds the symbol taken at an edge
+  function automatic integer window_of(input integer edge_number);
+    begin
+      window_of = (edge_number - window_origin + START_SLOT) / WINDOW;
+    end
+  endfunction
+
+  // Sign of each lane, from the scales of the open settings taken with either sign. A lane
+  // shows a sign when only that sign explains it, so lanes whose LLRs are all zero show none.
+  // Once any lane has shown a new sign no lane may show the old one, and the change must fall
+  // on a window boundary. The output unit takes a window in reverse symbol order, so a sign
+  // applied inside a window shows as new, old, new.
+  task automatic check_sign(input integer t);
+    integer lane;
+    integer j;
+    integer sign;
+    reg [11:0] field;
+    reg [11:0] flipped;
+    reg [3:0] positive;
+    reg [3:0] negative;
+    reg [3:0] both;
+    begin
+      positive = 4'd0;
+      negative = 4'd0;
+      for (j = 0; j < scale_count; j = j + 1)
+        for (lane = 0; lane < 4; lane = lane + 1) begin
+          field = candidate_word[j][12 * lane +: 12];
+          flipped = {6'd0 - field[11:6], 6'd0 - field[5:0]};
+          if (field == llr_data[12 * lane +: 12]) begin
+            if (scale_list[j][8])
+              negative[lane] = 1'b1;
+            else
+              positive[lane] = 1'b1;
+          end
+          if (flipped == llr_data[12 * lane +: 12]) begin
+            if (scale_list[j][8])
+              positive[lane] = 1'b1;
+            else
+              negative[lane] = 1'b1;
+          end
+        end
+      both = positive & negative;
+      positive = positive & ~both;
+      negative = negative & ~both;
+
+      if (positive != 4'd0 && negative != 4'd0) begin
+        fail($sformatf("lanes %b show the positive sign and lanes %b the negated one at one symbol (edge %0d, window %0d)",
+                       positive, negative, t, window_of(t)));
+      end else if (positive != 4'd0 || negative != 4'd0) begin
+        sign = (negative != 4'd0);
+        if (sign_shown >= 0 && sign != sign_shown) begin
+          if (sign != reg_negate) begin
+            fail($sformatf("lanes %b show the %s sign again at edge %0d, after the %s sign at edge %0d",
+                           positive | negative, sign_text(sign), t, sign_text(sign_shown),
+                           sign_last_edge));
+          end else begin
+            if (window_known && window_of(sign_last_edge) >= window_of(t))
+              fail($sformatf("sign changed inside window %0d, old at edge %0d and new at edge %0d",
+                             window_of(t), sign_last_edge, t));
+            sign_switches = sign_switches + 1;
+            if ($realtime - sign_write_ns > sign_delay_max)
+              sign_delay_max = $realtime - sign_write_ns;
+            $display("INFO sign switch %0d to %s at window %0d slot %0d (edge %0d), first such LLR %0.1f ns after the data byte",
+                     sign_switches, sign_text(sign), window_of(t),
+                     (t - window_origin + START_SLOT) % WINDOW, t, $realtime - sign_write_ns);
+          end
+        end
+        if (sign != reg_negate && $realtime > sign_write_ns + SWITCH_BOUND_NS)
+          fail($sformatf("lanes %b show the %s sign %0.1f ns after the data byte that changed LLR_NEGATE",
+                         positive | negative, sign_text(sign), $realtime - sign_write_ns));
+        sign_shown = sign;
+        sign_last_edge = t;
+      end
+    end
+  endtask
+
   // Engine expectation events
 
   task automatic start_engines(input real deadline_ns);
@@ -570,6 +732,8 @@ module msdd_slice_tb;
     integer high;
     reg [15:0] field;
     reg starts;
+    reg from_model;
+    integer latest;
     begin
       t = edge_number - L;
       index = t & (RECORDS - 1);
@@ -605,11 +769,20 @@ module msdd_slice_tb;
             epochs = epochs + 1;
             $display("INFO engines took their first symbol %0.1f ns after the start request",
                      $realtime - L * period_ns - start_request_ns);
+
+            // With a symbol at the edge before, this was the first edge the engines ran
+            window_origin = t;
+            window_known = t > 1 && record_valid[(t - 1) & (RECORDS - 1)];
+            setting_last_edge = -1;
+            sign_shown = -1;
+            if (sign_check_on && !window_known)
+              fail("bench: the engines started after a bubble, so their window phase is unknown");
           end
         end
 
         if (valid && epoch_active) begin
           word = history_word[symbol_number & (RECORDS - 1)];
+          from_model = sign_vectors_on;
           for (lane = 0; lane < 4; lane = lane + 1) begin
             file_distance = word[72 + 40 * lane + 32 +: 8];
             field = word[72 + 40 * lane + 16 +: 16];
@@ -627,6 +800,7 @@ module msdd_slice_tb;
                                left, right, file_left, file_right, lane));
             end else begin
               llr_bench_checked = llr_bench_checked + 1;
+              from_model = 0;
             end
             differences[2 * lane] = right;
             differences[2 * lane + 1] = left;
@@ -637,26 +811,48 @@ module msdd_slice_tb;
             scale_count = 1;
             scale_pos = 0;
           end
+          for (j = 0; j < scale_count; j = j + 1)
+            expected_word(scale_list[j], symbol_number, from_model, candidate_word[j],
+                          candidate_saturated[j]);
+          if (from_model)
+            llr_vector_checked = llr_vector_checked + 1;
+          if (sign_check_on)
+            check_sign(t);
+
           chosen = -1;
+          latest = -1;
           low = 99;
           high = -1;
           for (j = scale_pos; j < scale_count; j = j + 1) begin
-            llr_word(scale_list[j], expected, saturated);
-            if (expected == llr_data) begin
+            if (candidate_word[j] == llr_data) begin
               if (chosen < 0)
                 chosen = j;
-              if (saturated < low)
-                low = saturated;
-              if (saturated > high)
-                high = saturated;
+              latest = j;
+              if (candidate_saturated[j] < low)
+                low = candidate_saturated[j];
+              if (candidate_saturated[j] > high)
+                high = candidate_saturated[j];
             end
           end
           if (chosen < 0) begin
-            llr_word(scale_list[scale_count - 1], expected, saturated);
-            fail($sformatf("llr_data %h, expected %h at scale %0d (symbol %0d, %0d of %0d scales open)",
-                           llr_data, expected, scale_list[scale_count - 1], symbol_number,
+            fail($sformatf("llr_data %h, expected %h at %s (symbol %0d, %0d of %0d scales open)",
+                           llr_data, candidate_word[scale_count - 1],
+                           setting_text(scale_list[scale_count - 1]), symbol_number,
                            scale_count - scale_pos, scale_count));
           end else begin
+            // A new setting must also start at a window boundary. The last LLR that only the old
+            // setting explains and the first that only a new one explains must lie in different
+            // windows.
+            if (sign_check_on && chosen > scale_pos) begin
+              if (window_known && setting_last_edge >= 0 &&
+                  window_of(setting_last_edge) >= window_of(t))
+                fail($sformatf("%s took over inside window %0d, old at edge %0d and new at edge %0d",
+                               setting_text(scale_list[chosen]), window_of(t),
+                               setting_last_edge, t));
+              setting_switches = setting_switches + 1;
+            end
+            if (latest == chosen)
+              setting_last_edge = t;
             scale_pos = chosen;
             saturation_low = saturation_low + low;
             saturation_high = saturation_high + high;
@@ -829,7 +1025,7 @@ module msdd_slice_tb;
         run_on = 0;
         run_generation = run_generation + 1;
         stop_open = 0;
-        scale_list[0] = reg_scale;
+        scale_list[0] = setting_of(reg_scale, reg_negate);
         scale_count = 1;
         scale_pos = 0;
         scale_window_end_ns = 0.0;
@@ -840,12 +1036,12 @@ module msdd_slice_tb;
         core_held = 0;
         reset_end_edge = n;
         start_earliest_edge = n + earliest_cycles(core_reset_length);
-        scale_list[0] = reg_scale;
+        scale_list[0] = setting_of(reg_scale, reg_negate);
         scale_count = 1;
         scale_pos = 0;
         scale_window_end_ns = 0.0;
         if (restart_new_scale >= 0) begin
-          if (reg_scale == restart_new_scale)
+          if (setting_of(reg_scale, reg_negate) == restart_new_scale)
             restarts_closed_new = restarts_closed_new + 1;
           else
             restarts_closed_old = restarts_closed_old + 1;
@@ -891,6 +1087,7 @@ module msdd_slice_tb;
             eq_data = word[71:8];
             symbols_played = symbols_played + 1;
             history_word[symbols_played & (RECORDS - 1)] = word;
+            history_slot[symbols_played & (RECORDS - 1)] = play_index;
             remember_symbol(symbols_played, word[71:8]);
           end
           play_index = (play_index + 1 == slot_total) ? 0 : play_index + 1;
@@ -923,11 +1120,16 @@ module msdd_slice_tb;
               start_request_ns = $realtime;
             enable_event(data[0], data_ns);
           end
+          if (data[1] != reg_negate) begin
+            reg_negate = data[1];
+            sign_write_ns = data_ns;
+            scale_event(setting_of(reg_scale, reg_negate), data_ns + SWITCH_BOUND_NS);
+          end
         end
         ADDR_SCALE: begin
           if (data != reg_scale) begin
             reg_scale = data;
-            scale_event(data, data_ns + SWITCH_BOUND_NS);
+            scale_event(setting_of(reg_scale, reg_negate), data_ns + SWITCH_BOUND_NS);
           end
         end
         ADDR_SNAPSHOT: begin
@@ -944,7 +1146,7 @@ module msdd_slice_tb;
       known = 1;
       value = 8'h00;
       if (address == ADDR_CONTROL)
-        value = {7'd0, reg_enable};
+        value = {6'd0, reg_negate, reg_enable};
       else if (address == ADDR_SCALE)
         value = reg_scale;
       else if (address == ADDR_STATUS)
@@ -964,9 +1166,12 @@ module msdd_slice_tb;
         if (!core_held)
           stop_engines($realtime, $realtime + SWITCH_BOUND_NS);
       end
-      if (reg_scale != SCALE_RESET) begin
+      if (reg_scale != SCALE_RESET || reg_negate) begin
+        if (reg_negate)
+          sign_write_ns = $realtime;
         reg_scale = SCALE_RESET;
-        scale_event(SCALE_RESET, $realtime + SWITCH_BOUND_NS);
+        reg_negate = 0;
+        scale_event(setting_of(SCALE_RESET, 0), $realtime + SWITCH_BOUND_NS);
       end
     end
   endtask
@@ -1274,6 +1479,34 @@ module msdd_slice_tb;
     end
   endtask
 
+  // The sign vectors carry the stream of a slot line in their low 232 bits
+  task automatic load_sign_case(input string name);
+    integer k;
+    reg [SIGN_LINE_BITS-1:0] head;
+    begin
+      traffic_on = 0;
+      $readmemh({"eco/cases/", name, ".hex"}, sign_slots);
+      head = sign_slots[0];
+      slot_total = head[31:0];
+      sign_setting_count = head[63:48];
+      if (slot_total <= 0 || slot_total > SLOTS_MAX || sign_setting_count <= 0 ||
+          sign_setting_count > SIGN_SETTINGS_MAX) begin
+        fail({"cannot read eco/cases/", name, ".hex"});
+        finish_run();
+      end
+      if (reference_length > 0 && head[47:32] != reference_length)
+        fail({"eco/cases/", name, ".hex was made for another N"});
+      reference_length = head[47:32];
+      shift = 5 + $clog2(reference_length);
+      for (k = 0; k < sign_setting_count; k = k + 1)
+        sign_settings[k] = head[64 + 16 * k +: 9];
+      for (k = 1; k <= slot_total; k = k + 1)
+        slots[k] = sign_slots[k][231:0];
+      sign_vectors_on = 1;
+      play_index = 0;
+    end
+  endtask
+
   task automatic play(input integer count);
     begin
       play_left = count;
@@ -1463,7 +1696,8 @@ module msdd_slice_tb;
         wait_ns(START_BOUND_NS + 300.0 + 97.0 * round);
       end
 
-      // Writes that leave ENABLE as it is, so no restart and no stop
+      // Writes that leave ENABLE as it is, so no restart and no stop. 0xFF also sets
+      // LLR_NEGATE, so the LLRs after it leave negated.
       ring_write(ADDR_CONTROL, 8'h01);
       wait_ns(400.0);
       ring_write(ADDR_CONTROL, 8'hFF);
@@ -1539,11 +1773,11 @@ module msdd_slice_tb;
       ring_expect(7'h40, 8'h00);
       ring_expect(7'h7F, 8'h00);
 
-      // Writes to CONTROL keep bit 0 only
+      // Writes to CONTROL keep bits 1:0 only, so the traffic from here on has negated LLRs
       load_case("workload");
       play(-1);
       ring_write(ADDR_CONTROL, 8'hFF);
-      ring_expect(ADDR_CONTROL, 8'h01);
+      ring_expect(ADDR_CONTROL, 8'h03);
       ring_write(ADDR_SCALE, 8'hA5);
       ring_expect(ADDR_SCALE, 8'hA5);
       ring_write(ADDR_SCALE, 8'h3C);
@@ -1568,7 +1802,7 @@ module msdd_slice_tb;
         tx_bytes[2] = 8'hC3;
         ring_send(3, 0);
       end
-      ring_expect(ADDR_CONTROL, 8'h01);
+      ring_expect(ADDR_CONTROL, 8'h03);
       ring_expect(ADDR_SCALE, 8'h3C);
 
       // Short frames
@@ -1601,7 +1835,7 @@ module msdd_slice_tb;
       ring_send(5, 0);
       if (read_value !== 8'h3C)
         fail($sformatf("a five-byte read of LLR_SCALE returned %h", read_value));
-      ring_expect(ADDR_CONTROL, 8'h01);
+      ring_expect(ADDR_CONTROL, 8'h03);
       ring_expect(ADDR_SCALE, 8'h3C);
       ring_expect(ADDR_SNAPSHOT, 8'h00);
 
@@ -1647,8 +1881,8 @@ module msdd_slice_tb;
     integer value;
     begin
       value = (reg_scale >= 128) ? 16 + delay % 64 : 192 + delay % 64;
-      restart_old_scale = reg_scale;
-      restart_new_scale = value;
+      restart_old_scale = setting_of(reg_scale, reg_negate);
+      restart_new_scale = setting_of(value, reg_negate);
       restart_distinct = 0;
       tx_bytes[0] = 8'd0;
       tx_bytes[1] = {1'b1, ADDR_SCALE};
@@ -1828,6 +2062,164 @@ module msdd_slice_tb;
     end
   endtask
 
+  // LLR_NEGATE written during traffic, one sign switch expected for a change
+  task automatic sign_write(input [7:0] value, input [7:0] readback);
+    integer switches;
+    integer expected;
+    begin
+      switches = sign_switches;
+      expected = (value[1] != reg_negate);
+      ring_write(ADDR_CONTROL, value);
+      ring_expect(ADDR_CONTROL, readback);
+      wait_ns(SIGN_GAP_NS);
+      if (sign_switches != switches + expected)
+        fail($sformatf("%0d sign switches after CONTROL was written to %h, %0d expected",
+                       sign_switches - switches, value, expected));
+    end
+  endtask
+
+  // LLR_SCALE and LLR_NEGATE in successive frames, after a delay of some ring cycles. They
+  // reach the engines in one transfer or in two, so one or two setting switches are seen.
+  task automatic sign_with_scale(input integer scale, input reg sign_first, input integer delay,
+                                 inout integer together);
+    integer switches;
+    integer settings;
+    reg [7:0] value;
+    begin
+      ring_cycles(delay);
+      switches = sign_switches;
+      settings = setting_switches;
+      value = {6'd0, !reg_negate, 1'b1};
+      if (sign_first) begin
+        ring_write(ADDR_CONTROL, value);
+        ring_write(ADDR_SCALE, scale);
+      end else begin
+        ring_write(ADDR_SCALE, scale);
+        ring_write(ADDR_CONTROL, value);
+      end
+      ring_expect(ADDR_CONTROL, value);
+      ring_expect(ADDR_SCALE, scale);
+      wait_ns(SIGN_GAP_NS);
+      if (sign_switches != switches + 1)
+        fail($sformatf("%0d sign switches after a write of the sign with scale %0d, 1 expected",
+                       sign_switches - switches, scale));
+      if (setting_switches - settings == 1)
+        together = together + 1;
+      else if (setting_switches - settings != 2)
+        fail($sformatf("%0d setting switches after a write of the sign with scale %0d, 1 or 2 expected",
+                       setting_switches - settings, scale));
+    end
+  endtask
+
+  // LLR_NEGATE written around a core reset, as for the scale in scale_across_core_reset
+  task automatic sign_across_core_reset(input integer delay, input integer length);
+    reg [7:0] value;
+    integer starts;
+    begin
+      value = {6'd0, !reg_negate, 1'b1};
+      restart_old_scale = setting_of(reg_scale, reg_negate);
+      restart_new_scale = setting_of(reg_scale, value[1]);
+      restart_distinct = 0;
+      starts = epochs;
+      tx_bytes[0] = 8'd0;
+      tx_bytes[1] = {1'b1, ADDR_CONTROL};
+      tx_bytes[2] = value;
+      ring_start(3, 0);
+      core_cycles(delay);
+      core_reset(length);
+      wait (!tx_busy);
+      wait_ns(START_BOUND_NS + L * period_ns);
+      if (reg_negate != value[1])
+        fail("bench: sign write not seen");
+      if (restart_distinct == 0)
+        fail({"no LLR after the core reset showed the ", sign_text(value[1]), " sign"});
+      if (epochs != starts + 1)
+        fail($sformatf("%0d engine starts after a core reset, 1 expected", epochs - starts));
+      restart_new_scale = -1;
+    end
+  endtask
+
+  task automatic run_llr_sign;
+    integer round;
+    integer starts;
+    integer together;
+    reg [71:0] counters;
+    begin
+      power_up(6, 6);
+      pt_on = 1;
+      load_sign_case("llr_sign");
+      sign_check_on = 1;
+      play(-1);
+      enable(64);
+      wait_started();
+      ring_expect(ADDR_CONTROL, 8'h01);
+
+      // Sign alone, both ways, with bits 7:2 written as ones and zeros
+      sign_write(8'h03, 8'h03);
+      sign_write(8'h01, 8'h01);
+      sign_write(8'hFF, 8'h03);
+      sign_write(8'hFD, 8'h01);
+      sign_write(8'h01, 8'h01);
+
+      // Sign with a scale, in either order and at several ring phases
+      together = 0;
+      for (round = 0; round < 8; round = round + 1)
+        sign_with_scale((round % 3 == 0) ? 100 : (round % 3 == 1) ? 255 : 64, round % 2,
+                        round, together);
+      $display("INFO sign and scale reached the engines in one transfer %0d times of 8",
+               together);
+
+      // Negated and saturated LLRs in the counters, under traffic and in a pause
+      ring_write(ADDR_SCALE, 255);
+      sign_write(8'h03, 8'h03);
+      snapshot(counters);
+      traffic_on = 0;
+      wait_ns(400.0);
+      snapshot_exact();
+      traffic_on = 1;
+
+      // A core reset leaves LLR_NEGATE, and the core pulls it again with the scale
+      ring_write(ADDR_SCALE, 100);
+      wait_ns(SIGN_GAP_NS);
+      starts = epochs;
+      core_reset_with_words(CORE_RESET_MIN);
+      ring_expect(ADDR_CONTROL, 8'h03);
+      wait_ns(START_BOUND_NS + L * period_ns);
+      if (epochs != starts + 1 || sign_shown != 1)
+        fail($sformatf("after a core reset %0d engine starts and sign %0d, 1 start and negated LLRs expected",
+                       epochs - starts, sign_shown));
+
+      // Sign written before, during and after a minimum-length core reset
+      for (round = 0; round < 12; round = round + 1)
+        sign_across_core_reset(6 * round, CORE_RESET_MIN);
+      if (restarts_closed_new < 2 || restarts_closed_old < 2)
+        fail($sformatf("sign writes landed %0d times before a core reset ended and %0d times after",
+                       restarts_closed_new, restarts_closed_old));
+      $display("INFO sign written around %0d core resets, %0d landed before the reset ended",
+               restarts_closed_new + restarts_closed_old, restarts_closed_new);
+
+      // A ring reset clears LLR_NEGATE, so the engines restart with positive LLRs
+      if (!reg_negate)
+        sign_write(8'h03, 8'h03);
+      starts = epochs;
+      ring_reset(RING_RESET_MIN);
+      ring_expect(ADDR_CONTROL, 8'h00);
+      ring_expect(ADDR_SCALE, SCALE_RESET);
+      ring_write(ADDR_CONTROL, 8'h01);
+      wait_ns(START_BOUND_NS + L * period_ns);
+      if (epochs != starts + 1 || sign_shown != 0)
+        fail($sformatf("after a ring reset %0d engine starts and sign %0d, 1 start and positive LLRs expected",
+                       epochs - starts, sign_shown));
+      sign_write(8'h03, 8'h03);
+
+      traffic_on = 0;
+      wait_ns(400.0);
+      snapshot_exact();
+      $display("INFO llr_sign: %0d sign switches, the latest first LLR %0.1f ns after its data byte, %0d setting switches, %0d LLR cycles against the model's sign vectors",
+               sign_switches, sign_delay_max, setting_switches, llr_vector_checked);
+    end
+  endtask
+
   // Ring reset mid-traffic, with the next frame at the first edge after the reset
   task automatic ring_reset_then_frame(input integer length, input [6:0] address,
                                        input [7:0] data);
@@ -2017,6 +2409,7 @@ module msdd_slice_tb;
         record_generation[k] = 0;
         record_symbol[k] = 0;
         history_word[k] = 0;
+        history_slot[k] = 0;
         order_edges[k] = 0;
       end
       for (k = 0; k < 4 * RECORDS; k = k + 1) begin
@@ -2045,6 +2438,25 @@ module msdd_slice_tb;
       scale_count = 1;
       scale_pos = 0;
       scale_window_end_ns = 0.0;
+      for (k = 0; k < 8; k = k + 1) begin
+        candidate_word[k] = 0;
+        candidate_saturated[k] = 0;
+      end
+      sign_check_on = 0;
+      window_origin = 0;
+      window_known = 0;
+      setting_last_edge = -1;
+      setting_switches = 0;
+      sign_shown = -1;
+      sign_last_edge = 0;
+      sign_switches = 0;
+      sign_write_ns = 0.0;
+      sign_delay_max = 0.0;
+      llr_vector_checked = 0;
+      sign_vectors_on = 0;
+      sign_setting_count = 0;
+      for (k = 0; k < SIGN_SETTINGS_MAX; k = k + 1)
+        sign_settings[k] = 0;
       restart_old_scale = -1;
       restart_new_scale = -1;
       restart_distinct = 0;
@@ -2113,6 +2525,7 @@ module msdd_slice_tb;
       parser_data_ns = 0.0;
       reg_enable = 0;
       reg_scale = SCALE_RESET;
+      reg_negate = 0;
       counters_cleared = 1;
       read_value = 0;
       read_done = 0;
@@ -2145,6 +2558,8 @@ module msdd_slice_tb;
         run_reset_both();
       else if (test_name == "restart")
         run_restart();
+      else if (test_name == "llr_sign")
+        run_llr_sign();
       else
         fail({"unknown test ", test_name});
 
diff --git a/tests/ring/msdd_ring_chain_tb.sv b/tests/ring/msdd_ring_chain_tb.sv
index fb12a7e..6b336fb 100644
--- a/tests/ring/msdd_ring_chain_tb.sv
+++ b/tests/ring/msdd_ring_chain_tb.sv
@@ -142,14 +142,14 @@ module msdd_ring_chain_tb;
   end
 
   // Register model of each slice. No symbol ever enters, so the counter copies stay zero.
-  reg       enable_model [0:SLICES-1];
+  reg [1:0] control_model [0:SLICES-1];
   reg [7:0] scale_model [0:SLICES-1];
   reg       busy_model [0:SLICES-1];
 
   task reset_model;
     begin
       for (int target = 0; target < SLICES; target++) begin
-        enable_model[target] = 1'b0;
+        control_model[target] = 2'b00;
         scale_model[target] = 8'h40;
         busy_model[target] = 1'b0;
       end
@@ -158,7 +158,7 @@ module msdd_ring_chain_tb;
 
   function [7:0] register_value(input integer target, input [6:0] address);
     case (address)
-      CONTROL:   register_value = {7'd0, enable_model[target]};
+      CONTROL:   register_value = {6'd0, control_model[target]};
       LLR_SCALE: register_value = scale_model[target];
       STATUS:    register_value = {7'd0, busy_model[target]};
       default:   register_value = 8'h00;
@@ -217,7 +217,7 @@ module msdd_ring_chain_tb;
       // Only a frame of exactly three bytes writes
       if (length == 3 && write && hop < SLICES) begin
         case (address)
-          CONTROL:   enable_model[hop] = frame_in[2][0];
+          CONTROL:   control_model[hop] = frame_in[2][1:0];
           LLR_SCALE: scale_model[hop] = frame_in[2];
           SNAPSHOT:  busy_model[hop] = 1'b1;
           default:   ;
@@ -375,7 +375,7 @@ module msdd_ring_chain_tb;
     read_all(CONTROL);
     settle("past the chain");
 
-    // Enable per slice. Bits 7:1 of CONTROL are read-only.
+    // Enable and LLR sign per slice. Bits 7:2 of CONTROL are read-only.
     write_register(8'd0, CONTROL, 8'h01);
     write_register(8'd1, CONTROL, 8'hff);
     write_register(8'd2, CONTROL, 8'hfe);
diff --git a/tests/unit/msdd_engine_tb.sv b/tests/unit/msdd_engine_tb.sv
index c7380ac..10ac735 100644
--- a/tests/unit/msdd_engine_tb.sv
+++ b/tests/unit/msdd_engine_tb.sv
@@ -55,6 +55,7 @@ module msdd_engine_tb;
     .in_seg_start(in_seg_start),
     .in_symbol(in_symbol),
     .llr_scale(llr_scale),
+    .llr_negate(1'b0),
     .out_valid(out_valid),
     .out_llr(out_llr),
     .out_saturated(out_saturated)
