--- a/rtl/memory_test.sv
+++ b/rtl/memory_test.sv
@@ -363,4 +363,13 @@ module memory_test (
     results_only_while_busy : assert property (@(posedge clk) disable iff (!reset_n)
         result_valid |-> busy);
 
+    // The collars compare against check_bit only long after a start, so its paths could take two cycles.
+    check_bit_only_at_start : assert property (@(posedge clk) disable iff (!reset_n)
+        $changed(check_bit) |-> $past(test_start));
+
+    // read_line[3] is in step with every collar's compare[1], the cycle in which test_fail takes a compare.
+    no_compare_after_check_bit_change : assert property (@(posedge clk) disable iff (!reset_n)
+        read_line[3] |-> check_bit == $past(check_bit) && check_bit == $past(check_bit, 2)
+                         && check_bit == $past(check_bit, 3));
+
 endmodule
