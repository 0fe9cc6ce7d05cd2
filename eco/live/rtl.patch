--- a/rtl/kampen_ipu.sv
+++ b/rtl/kampen_ipu.sv
@@ -119,6 +119,7 @@ module kampen_ipu #(
     logic [47:0]         read_data_1;
 
     logic                live_open;
+    logic                live_cut;
     logic                factor_writing;
     logic                test_start;
     logic [21:0]         self_check;
@@ -205,6 +206,7 @@ module kampen_ipu #(
         .window_cycles          (window_cycles),
         .sample_cycles          (sample_cycles),
         .live_open              (live_open),
+        .live_cut               (live_cut),
         .factor_writing         (factor_writing),
         .slots_occupied         (|slot_ready),
         .stream_valid           (m_axis_tvalid),
@@ -304,7 +306,8 @@ module kampen_ipu #(
         .factor_end_sample      (factor_end_sample),
         .testing                (test_busy),
         .test_end               (test_end),
-        .live_open              (live_open)
+        .live_open              (live_open),
+        .live_cut               (live_cut)
     );
 
     // PREINTEGRATOR
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,6 +33,7 @@ module register_file #(
 
     // MEMORY TEST
     input  logic              live_open,
+    input  logic              live_cut,
     input  logic              factor_writing,
     input  logic              slots_occupied,
     input  logic              stream_valid,
@@ -111,8 +112,8 @@ module register_file #(
     // The test overwrites every SRAM, so it starts only while nothing of the integration path holds data.
     assign test_request = access_write & (access_address == ADDRESS_MEMTEST_COMMAND)
                         & (access_write_data == MEMTEST_KEY);
-    assign test_blocked = live_enable | live_open | reintegrating | factor_writing | slots_occupied | stream_valid
-                        | test_busy;
+    assign test_blocked = live_enable | live_open | live_cut | reintegrating | factor_writing | slots_occupied
+                        | stream_valid | test_busy;
     assign test_start = test_request & ~test_blocked;
     assign test_refused = test_request & test_blocked;
 
--- a/rtl/so3_exponential.sv
+++ b/rtl/so3_exponential.sv
@@ -310,7 +310,13 @@ module so3_exponential
     end
 
     // LATENCY
-    assert property (@(posedge clk) disable iff (!rst_n) $past(sample_read, 17) |-> increment_valid)
+    // A core reset cancels the reads in flight, so a read is checked only if the reset stayed inactive at every
+    // edge since it. The history is the simulator's alone and adds no logic.
+    assert property (@(posedge clk) disable iff (!rst_n)
+        $past(sample_read, 17) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
+        && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8) && $past(rst_n, 9)
+        && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12) && $past(rst_n, 13) && $past(rst_n, 14)
+        && $past(rst_n, 15) && $past(rst_n, 16) |-> increment_valid)
         else $error("increment not ready 17 cycles after the sample read");
 
 endmodule
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -51,7 +51,8 @@ module window_control (
     // MEMORY TEST
     input  logic              testing,
     input  logic              test_end,
-    output logic              live_open
+    output logic              live_open,
+    output logic              live_cut
 );
 
     typedef enum logic [2:0] {
@@ -91,6 +92,7 @@ module window_control (
     logic [31:0]   take_first;
     logic          discard;
     logic          live_close;
+    logic          window_leaves;
     logic          working_clock;
     logic [31:0]   window_counter;
     logic [15:0]   sample_interval;
@@ -102,7 +104,7 @@ module window_control (
     assign engine_quiet = engine_idle & ~|issue_history;
     assign sample_available = next_sample != sample_count;
     assign length_source = current_reint ? reint_count : window_length;
-    assign live_stop = ~current_reint & ~live_enable;
+    assign live_stop = ~current_reint & (~live_enable | live_cut);
     assign issue_last = first_pending ? (length_source == 9'd1) : (remaining == 9'd1);
 
     assign sample_read = (state == WINDOW_RUN) & sample_request & sample_available & ~reint_pending & ~live_stop;
@@ -187,16 +189,20 @@ module window_control (
     assign reint_protect = reint_running;
 
     // LIVE WINDOW
-    // Clearing LIVE_ENABLE discards the open window at a sample boundary, or at once when it is not in the engine.
+    // Clearing LIVE_ENABLE ends the live run at once, so nothing stays protected for it. A live window in flight
+    // is cut from the run: it is discarded at the sample boundary, or at once when it is not in the engine, and
+    // one whose last sample was issued is still packed. A later enable starts a new window with the next sample
+    // written, even while the cut window is still in flight.
     assign discard = (state == WINDOW_RUN) & live_stop & engine_quiet & ~take;
-    assign live_close = live_open & ~live_enable & (discard | (state == WINDOW_IDLE) | current_reint);
+    assign live_close = live_open & ~live_enable;
+    assign window_leaves = discard | (state == WINDOW_IDLE) | current_reint;
 
     logic live_clock;
 
     // The end of the memory test clears the live window state as a core reset does, so its clear opens the gate.
     clock_gate u_live_gate (
         .clk       (clk),
-        .enable    ((live_enable & ~live_open) | (state == FACTOR_PACK) | test_end),
+        .enable    ((live_enable & ~live_open) | ((state == FACTOR_PACK) & ~live_cut) | test_end),
         .scan_en   (scan_en),
         .scan_mode (scan_mode),
         .gated_clk (live_clock)
@@ -221,11 +227,22 @@ module window_control (
             live_first <= '0;
         end else if (live_enable & ~live_open) begin
             live_first <= sample_count + 32'(sample_write);
-        end else if (~live_close & (state == FACTOR_PACK) & factor_done & ~current_reint) begin
+        end else if ((state == FACTOR_PACK) & factor_done & ~current_reint) begin
             live_first <= next_sample + 32'd1;
         end
     end
 
+    // Set while a live window that was cut from the live run is in flight; the memory test counts it as open.
+    always_ff @(posedge clk or negedge reset_n) begin
+        if (!reset_n) begin
+            live_cut <= 1'b0;
+        end else if (test_end | window_leaves) begin
+            live_cut <= 1'b0;
+        end else if (live_close) begin
+            live_cut <= 1'b1;
+        end
+    end
+
     assign live_protect = live_open;
 
     // WINDOW STATE
