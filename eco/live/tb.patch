--- a/tb/kampen_ipu_tb.sv
+++ b/tb/kampen_ipu_tb.sv
@@ -403,8 +403,9 @@
     bit          expect_model_header = 1'b1;
     string       stream_phase = "";
 
-    // Factors expected from factor plan_first on in the memory-test phases: header
-    // fields and the number of the model's factor in the windows scenario.
+    // Factors expected from factor plan_first on in the memory-test and final
+    // phases: header fields and the number of the model's factor in the
+    // windows scenario.
     int          plan_first = 0;
     int          plan_count = 0;
     int          plan_length [0:15];
@@ -431,7 +432,7 @@
         expect_data_base = 0;
         expect_reintegrated = 1'b0;
         expect_model_header = test_name != "reset_core" && test_name != "reset_reg";
-        if (stream_phase == "memtest") begin
+        if (stream_phase == "plan") begin
             plan_index = factor_number - plan_first;
             expect_known = plan_index >= 0 && plan_index < plan_count;
             expect_length = plan_length[plan_index % 16];
@@ -868,7 +869,7 @@
     endtask
 
     function automatic void plan_start();
-        stream_phase = "memtest";
+        stream_phase = "plan";
         plan_first = stream_factors;
         plan_count = 0;
     endfunction
@@ -2608,6 +2609,263 @@
             fail("the register port reset was not seen");
     endtask
 
+    // LIVE_ENABLE CLEARED AND SET AGAIN
+
+    task automatic take_sample();
+        imu_limit = imu_taken + 1;
+        wait (imu_taken == imu_limit);
+    endtask
+
+    task automatic core_reset_idle();
+        imu_limit = 0;
+        assert_core_reset();
+        #(RESET_MIN_NS);
+        release_core_reset();
+        wait_cycles(4);
+        register_write(ADDR_STATUS, STATUS_CORE_RESET);
+    endtask
+
+    // Samples 0 to 39 are taken with LIVE_ENABLE at 0. Windows of three from
+    // sample 40 on then fill the four slots behind a held stream, and the
+    // fifth, 52 to 54, finishes and waits for a slot. LIVE_ENABLE is cleared
+    // and 300 samples are offered, which are all taken because nothing is
+    // protected. Round 0 sets it again before the stream moves, so that the
+    // next window starts with sample 370. Round 1 does the same with a
+    // reintegration waiting behind the fifth window, and round 2 leaves it
+    // clear.
+    task automatic test_live_cut_slots_full();
+        logic [31:0] status;
+        int          disable_cycle;
+
+        for (int round = 0; round < 3; round++) begin
+            ready_mode = READY_LOW;
+            imu_idle_percent = 0;
+            core_reset_idle();
+            configure(0, 3);
+            plan_start();
+            for (int window = 0; window < 5; window++)
+                plan_factor(3, 1'b0, 42 + 3 * window, -1);
+            imu_limit = 40;
+            wait (imu_taken == 40);
+            register_write(ADDR_CONTROL, 32'h1);
+            imu_limit = 70;
+
+            // FIFTH WINDOW WAITING
+            // It finishes about 6,300 cycles after the enable.
+            wait_cycles(9000);
+            register_read(ADDR_STATUS, status);
+            if (status[4] !== 1'b1)
+                fail($sformatf("STATUS is %h with four windows of three in the held slots", status));
+            register_expect(ADDR_SAMPLE_COUNT, 70, "sample count with the fifth window waiting");
+            // The command is taken when the fifth window has been packed, and
+            // samples 198 to 200 are then still stored.
+            if (round == 1) begin
+                plan_factor(3, 1'b1, 200, -1);
+                register_write(ADDR_REINT_END, 200);
+                register_write(ADDR_REINT_LENGTH, 3);
+                register_write(ADDR_COMMAND, COMMAND_START);
+            end
+            if (round == 2)
+                memory_test_snapshot();
+
+            // LIVE_ENABLE CLEARED
+            register_write(ADDR_CONTROL, 32'h0);
+            disable_cycle = register_ack_cycle;
+            if (round == 2)
+                memory_test_refused(STATUS_SLOTS_FULL, "cut window waiting for a slot");
+            wait_cycles(disable_cycle + 2000 - clk_cycle);
+            imu_limit = 370;
+            wait_cycles(disable_cycle + 5000 - clk_cycle);
+            if (imu_taken != 370)
+                fail($sformatf("the IMU port took %0d of 300 samples offered with LIVE_ENABLE cleared",
+                               imu_taken - 70));
+            register_expect(ADDR_SAMPLE_COUNT, 370, "sample count with LIVE_ENABLE cleared");
+            register_expect(ADDR_STORED_SAMPLES, 256, "stored samples with LIVE_ENABLE cleared");
+            register_read(ADDR_STATUS, status);
+            if (status[4] !== 1'b1 || status[3] !== (round == 1))
+                fail($sformatf("STATUS is %h with LIVE_ENABLE cleared and the fifth window waiting", status));
+
+            // SET AGAIN, STREAM RELEASED
+            if (round < 2) begin
+                register_write(ADDR_CONTROL, 32'h1);
+                for (int window = 0; window < 4; window++)
+                    plan_factor(3, 1'b0, 372 + 3 * window, -1);
+            end
+            imu_limit = 382;
+            ready_mode = READY_HIGH;
+            wait_for_factors(plan_count, 40000);
+            register_write(ADDR_CONTROL, 32'h0);
+            wait_cycles(3000);
+            wait_stream_idle(20000);
+            if (stream_factors != plan_count)
+                fail($sformatf("%0d factors after LIVE_ENABLE was cleared with the slots full, expected %0d",
+                               stream_factors, plan_count));
+            register_expect(ADDR_SAMPLE_COUNT, 382, "sample count after the windows behind the held stream");
+            register_read(ADDR_MEMTEST_STATUS, status);
+            if (status[3] !== 1'b1)
+                fail($sformatf("MEMTEST_STATUS reads %h with the block idle, IDLE expected", status));
+        end
+        memory_test_healthy("test after a cut window was packed");
+    endtask
+
+    // Windows of four samples, 500 to 600 cycles apart. In rounds 0 to 2
+    // LIVE_ENABLE is cleared while sample 1 is in the engine and set again
+    // about 30 cycles later, so that the open window is discarded at the
+    // sample boundary and the next starts with sample 2. Round 3 clears it
+    // after sample 3 and leaves it clear. The window is still packed, a
+    // memory-test start in flight is refused, and no later window starts.
+    task automatic test_live_cut_window();
+        int delays [0:2];
+        delays[0] = 60;
+        delays[1] = 200;
+        delays[2] = 330;
+
+        for (int round = 0; round < 4; round++) begin
+            ready_mode = READY_HIGH;
+            imu_idle_percent = 0;
+            core_reset_idle();
+            configure(0, 4);
+            if (round == 3)
+                memory_test_snapshot();
+            plan_start();
+            register_write(ADDR_CONTROL, 32'h1);
+            take_sample();
+            wait_cycles(600);
+            take_sample();
+            if (round < 3) begin
+                wait_cycles(delays[round]);
+                register_write(ADDR_CONTROL, 32'h0);
+                register_write(ADDR_CONTROL, 32'h1);
+                plan_factor(4, 1'b0, 5, -1);
+                plan_factor(4, 1'b0, 9, -1);
+                for (int sample = 2; sample < 10; sample++) begin
+                    wait_cycles(500);
+                    take_sample();
+                end
+            end else begin
+                for (int sample = 2; sample < 4; sample++) begin
+                    wait_cycles(600);
+                    take_sample();
+                end
+                wait_cycles(40);
+                register_write(ADDR_CONTROL, 32'h0);
+                memory_test_refused(32'd0, "window cut after its last sample");
+                plan_factor(4, 1'b0, 3, -1);
+                for (int sample = 4; sample < 10; sample++) begin
+                    wait_cycles(500);
+                    take_sample();
+                end
+            end
+            wait_for_factors(plan_count, 20000);
+            register_write(ADDR_CONTROL, 32'h0);
+            wait_cycles(3000);
+            wait_stream_idle(20000);
+            if (stream_factors != plan_count)
+                fail($sformatf("%0d factors in round %0d of LIVE_ENABLE cleared in a window, expected %0d",
+                               stream_factors, round, plan_count));
+            register_expect(ADDR_SAMPLE_COUNT, 10, "sample count after LIVE_ENABLE was cleared in a window");
+        end
+        memory_test_healthy("test after a cut window was packed");
+    endtask
+
+    // Windows of four samples, 500 to 600 cycles apart. LIVE_ENABLE is
+    // cleared in a sweep of cycles after sample 3, while the window is
+    // finished and packed. Samples 4 and 5 are taken, and the enable that
+    // follows starts the next window with sample 6.
+    task automatic test_live_cut_end();
+        int delays [0:3];
+        delays[0] = 40;
+        delays[1] = 160;
+        delays[2] = 300;
+        delays[3] = 440;
+
+        for (int round = 0; round < 4; round++) begin
+            ready_mode = READY_HIGH;
+            imu_idle_percent = 0;
+            core_reset_idle();
+            configure(0, 4);
+            plan_start();
+            plan_factor(4, 1'b0, 3, -1);
+            plan_factor(4, 1'b0, 9, -1);
+            plan_factor(4, 1'b0, 13, -1);
+            register_write(ADDR_CONTROL, 32'h1);
+            take_sample();
+            for (int sample = 1; sample < 4; sample++) begin
+                wait_cycles(600);
+                take_sample();
+            end
+            wait_cycles(delays[round]);
+            register_write(ADDR_CONTROL, 32'h0);
+            imu_limit = 6;
+            register_write(ADDR_CONTROL, 32'h1);
+            if (imu_taken != 6)
+                fail("samples 4 and 5 were not taken with LIVE_ENABLE cleared");
+            for (int sample = 6; sample < 14; sample++) begin
+                wait_cycles(500);
+                take_sample();
+            end
+            wait_for_factors(plan_count, 20000);
+            register_write(ADDR_CONTROL, 32'h0);
+            wait_cycles(3000);
+            wait_stream_idle(20000);
+            if (stream_factors != plan_count)
+                fail($sformatf("%0d factors in round %0d of LIVE_ENABLE cleared after a window, expected %0d",
+                               stream_factors, round, plan_count));
+            register_expect(ADDR_SAMPLE_COUNT, 14, "sample count after LIVE_ENABLE was cleared after a window");
+        end
+    endtask
+
+    // CORE RESET AFTER A SAMPLE READ
+
+    // Both edges of the reset are kept clear of every clock edge, so that it
+    // lasts exactly the minimum length.
+    task automatic core_reset_minimum();
+        while (edge_distance($realtime, 0.0, clk_period_ns / 2.0) < 0.1
+               || edge_distance($realtime, reg_clk_phase_ns, reg_clk_period_ns / 2.0) < 0.1
+               || edge_distance($realtime + RESET_MIN_NS, 0.0, clk_period_ns / 2.0) < 0.1
+               || edge_distance($realtime + RESET_MIN_NS, reg_clk_phase_ns, reg_clk_period_ns / 2.0) < 0.1)
+            #0.05;
+        rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        rst_n = 1'b1;
+    endtask
+
+    // With the engine idle, a sample is written in the cycle after its
+    // transfer and read in the next. A core reset of exactly 100 ns is
+    // asserted in each of six cycles from the transfer on. Asserted in the
+    // two cycles after the read, the synchronized reset ends 17 cycles after
+    // the read, as the exponential's latency check looks back to it. Windows
+    // of one sample then match the model.
+    task automatic test_reset_after_read();
+        load_factors("windows", 2, MEMTEST_DATA_BASE);
+        imu_limit = 0;
+        assert_core_reset();
+        #(RESET_MIN_NS);
+        release_core_reset();
+        wait_cycles(4);
+        configure(0, 1);
+        register_write(ADDR_CONTROL, 32'h1);
+        for (int offset = 0; offset < 6; offset++) begin
+            imu_limit = imu_taken + 1;
+            wait (imu_taken == imu_limit);
+            imu_limit = 0;
+            wait_cycles(offset);
+            #(clk_period_ns / 4.0);
+            core_reset_minimum();
+            wait_cycles(6);
+            register_expect(ADDR_STATUS, STATUS_CORE_RESET, "STATUS after a core reset in a sample's read");
+            register_expect(ADDR_SAMPLE_COUNT, 0, "SAMPLE_COUNT after a core reset in a sample's read");
+            register_write(ADDR_STATUS, STATUS_CORE_RESET);
+            plan_start();
+            plan_factor(1, 1'b0, 0, 0);
+            plan_factor(1, 1'b0, 1, 1);
+            configure(0, 1);
+            register_write(ADDR_CONTROL, 32'h1);
+            imu_limit = 2;
+            wait_for_factors(2, 20000);
+        end
+    endtask
+
     // OBSERVATION OF THE SRAM INPUTS
 
     // Three reintegrations of samples sample_end - length + 1 to sample_end fill the next three slots behind a
@@ -2782,6 +3040,48 @@
         end
     end
 
+    // FINAL PHASES
+    // Processes of their own, as the memory-test phases are.
+    bit final_phase_start = 1'b0;
+    bit final_phase_done = 1'b0;
+
+    task automatic run_final_phase();
+        final_phase_start = 1'b1;
+        wait (final_phase_done);
+    endtask
+
+    initial begin
+        wait (final_phase_start);
+        if (test_name == "stall") begin
+            test_live_cut_slots_full();
+            final_phase_done = 1'b1;
+        end
+    end
+
+    initial begin
+        wait (final_phase_start);
+        if (test_name == "windows") begin
+            test_live_cut_window();
+            final_phase_done = 1'b1;
+        end
+    end
+
+    initial begin
+        wait (final_phase_start);
+        if (test_name == "corners") begin
+            test_live_cut_end();
+            final_phase_done = 1'b1;
+        end
+    end
+
+    initial begin
+        wait (final_phase_start);
+        if (test_name == "reset_core") begin
+            test_reset_after_read();
+            final_phase_done = 1'b1;
+        end
+    end
+
     // OBSERVATION PHASE
     event observation_start;
     bit   observation_done = 1'b0;
@@ -2841,6 +3141,7 @@
             "stall": begin
                 test_stall();
                 run_memory_phase();
+                run_final_phase();
             end
             "replay": begin
                 test_replay();
@@ -2859,6 +3160,7 @@
             "windows": begin
                 test_windows();
                 run_memory_phase();
+                run_final_phase();
             end
             "registers": begin
                 test_registers();
@@ -2871,13 +3173,17 @@
             "reset_core": begin
                 test_reset_core();
                 run_memory_phase();
+                run_final_phase();
             end
             "reset_reg": begin
                 test_reset_reg();
                 run_memory_phase();
             end
             "reset_both": test_reset_both();
-            "corners": test_corners();
+            "corners": begin
+                test_corners();
+                run_final_phase();
+            end
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         wait_cycles(10);
