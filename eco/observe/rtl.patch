diff --git a/rtl/factor_writer.sv b/rtl/factor_writer.sv
--- a/rtl/factor_writer.sv
+++ b/rtl/factor_writer.sv
@@ -171,7 +171,7 @@ module factor_writer (
     assign read_ram_1 = stream_grant & stream_slot[1];
 
     // Each wrapper holds its RAM's read register, which loads in the cycle after a read of that RAM.
-    sram_256x48 u_factor_ram_0 (
+    sram_256x48 #(.MACRO(4)) u_factor_ram_0 (
         .clk               (clk),
         .reset_n           (reset_n),
         .scan_en           (scan_en),
@@ -191,7 +191,7 @@ module factor_writer (
         .test_fold         (test_fold[0])
     );
 
-    sram_256x48 u_factor_ram_1 (
+    sram_256x48 #(.MACRO(5)) u_factor_ram_1 (
         .clk               (clk),
         .reset_n           (reset_n),
         .scan_en           (scan_en),
diff --git a/rtl/imu_ingress.sv b/rtl/imu_ingress.sv
--- a/rtl/imu_ingress.sv
+++ b/rtl/imu_ingress.sv
@@ -129,7 +129,7 @@ module imu_ingress (
     assign ram_address = sample_read ? read_address : sample_count[7:0];
 
     // The read registers sit in the wrappers and load in the cycle after each read, which is read_stage_one.
-    sram_256x48 u_sample_ram_gyro (
+    sram_256x48 #(.MACRO(0)) u_sample_ram_gyro (
         .clk               (clk),
         .reset_n           (reset_n),
         .scan_en           (scan_en),
@@ -149,7 +149,7 @@ module imu_ingress (
         .test_fold         (test_fold[0])
     );
 
-    sram_256x48 u_sample_ram_accel (
+    sram_256x48 #(.MACRO(1)) u_sample_ram_accel (
         .clk               (clk),
         .reset_n           (reset_n),
         .scan_en           (scan_en),
diff --git a/rtl/preintegrator.sv b/rtl/preintegrator.sv
--- a/rtl/preintegrator.sv
+++ b/rtl/preintegrator.sv
@@ -186,7 +186,7 @@ module preintegrator #(
     // COVARIANCE RAMS
     // Each wrapper holds its RAM's read register, which loads in the cycle after a read of that RAM and takes
     // the RAM outputs straight.
-    sram_256x48 u_cov_ram_0 (
+    sram_256x48 #(.MACRO(2)) u_cov_ram_0 (
         .clk               (clk),
         .reset_n           (rst_n),
         .scan_en           (scan_en),
@@ -206,7 +206,7 @@ module preintegrator #(
         .test_fold         (test_fold[0])
     );
 
-    sram_256x48 u_cov_ram_1 (
+    sram_256x48 #(.MACRO(3)) u_cov_ram_1 (
         .clk               (clk),
         .reset_n           (rst_n),
         .scan_en           (scan_en),
diff --git a/rtl/sram_256x48.sv b/rtl/sram_256x48.sv
--- a/rtl/sram_256x48.sv
+++ b/rtl/sram_256x48.sv
@@ -1,5 +1,7 @@
 // Single-port 256x48 SRAM macro with its read register and memory-test collar.
-module sram_256x48 (
+module sram_256x48 #(
+    parameter int MACRO = 0                 // row of the fold table
+) (
     input  logic        clk,
     input  logic        reset_n,
     input  logic        scan_en,
@@ -32,6 +34,7 @@ module sram_256x48 (
     logic [47:0] bist_mask;
     logic [47:0] ram_data;
     logic [47:0] read_register;
+    logic [47:0] observed_inputs;
     logic        read_done;
     logic        read_clock;
 
@@ -57,10 +60,25 @@ module sram_256x48 (
         .A_BIST_BM   (bist_mask)
     );
 
+    // OBSERVATION
+    // In scan mode the read register captures an XOR fold of every functional input pin and the test enable,
+    // so that scan sees the logic, buffers and tie cells that drive the macro.
+    sram_fold #(
+        .MACRO (MACRO)
+    ) u_fold (
+        .enable      (enable),
+        .write       (write),
+        .address     (address),
+        .write_data  (write_data),
+        .write_mask  (write_mask),
+        .bist_enable (bist_enable),
+        .word        (observed_inputs)
+    );
+
     // READ REGISTER
     // The macro holds its last read data until the next read on either port, so the register is clocked only
-    // in the cycle after such a read. It takes the macro outputs straight, to keep the read path free.
-    // The functional half comes from the unit's own strobe, so the nets to the macro pins get no new load.
+    // in the cycle after such a read. Outside scan mode it takes the macro outputs through one multiplexer.
+    // The functional half of its gate comes from the unit's own strobe.
     always_ff @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             read_done <= 1'b0;
@@ -78,7 +96,7 @@ module sram_256x48 (
     );
 
     always_ff @(posedge read_clock) begin
-        read_register <= ram_data;
+        read_register <= scan_mode ? observed_inputs : ram_data;
     end
 
     assign read_data = read_register;
