module kampen_ipu_xprop_tb;

    localparam real CLK_PERIOD_NS = 7.30;
    localparam real REG_CLK_PERIOD_NS = 20.0;
    localparam real RESET_NS = 200.0;
    localparam int  TRAFFIC_CYCLES = 3000;

    // PORTS
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b1;
    logic         imu_valid = 1'b0;
    logic [95:0]  imu_data = '0;
    logic         imu_ready;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [47:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic         m_axis_tready = 1'b0;
    logic         feat_in_valid = 1'b0;
    logic [127:0] feat_in_data = '0;
    logic         feat_out_valid;
    logic [127:0] feat_out_data;
    logic [8:0]   scan_out;

    kampen_ipu dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .imu_valid      (imu_valid),
        .imu_data       (imu_data),
        .imu_ready      (imu_ready),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tready  (m_axis_tready),
        .feat_in_valid  (feat_in_valid),
        .feat_in_data   (feat_in_data),
        .feat_out_valid (feat_out_valid),
        .feat_out_data  (feat_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #1.234;
        forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end

    // CHECKS
    // Armed once the first reset has been asserted, so every edge after it counts.
    bit armed = 1'b0;
    int clk_edges = 0;
    int reg_clk_edges = 0;
    int unknown_edges = 0;
    int words_taken = 0;
    int imu_taken = 0;
    int tests_done = 0;
    int tests_running = 0;
    logic [31:0] read_data;

    // PROBES
    // A netlist run reads the same enables at the GATE and A_BIST_EN pins, through an include written from
    // that netlist.
`ifdef NETLIST
    `include "xprop_probes.svh"
`else
    // Every clock gate's enable, which must be known on every clk edge once reset has acted
    wire [42:0] gate_enables = {
        dut.u_preintegrator.u_mac_array.g_lane[0].u_lane.u_clock_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[0].u_lane.u_coefficient_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[0].u_lane.u_hold_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[0].u_lane.u_addend_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[0].u_lane.u_result_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[1].u_lane.u_clock_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[1].u_lane.u_coefficient_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[1].u_lane.u_hold_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[1].u_lane.u_addend_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[1].u_lane.u_result_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[2].u_lane.u_clock_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[2].u_lane.u_coefficient_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[2].u_lane.u_hold_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[2].u_lane.u_addend_gate.enable,
        dut.u_preintegrator.u_mac_array.g_lane[2].u_lane.u_result_gate.enable,
        dut.u_preintegrator.u_exponential.u_clock_gate.enable,
        dut.u_preintegrator.u_delta_state.u_clock_gate.enable,
        dut.u_factor_writer.u_writer_gate.enable,
        dut.u_feature_pipe.u_stage_two_gate.enable,
        dut.u_ingress.u_hold_gate.enable,
        dut.u_ingress.u_correction_gate.enable,
        dut.u_register_file.u_shadow_gate.enable,
        dut.u_register_file.u_pending_gate.enable,
        dut.u_register_file.u_control_gate.enable,
        dut.u_stream.u_data_gate.enable,
        dut.u_window_control.u_command_gate.enable,
        dut.u_window_control.u_live_gate.enable,
        dut.u_window_control.u_working_gate.enable,
        dut.u_window_control.u_counter_gate.enable,
        dut.u_window_control.u_report_gate.enable,
        dut.u_memory_test.u_clock_gate.enable,
        dut.u_ingress.u_sample_ram_gyro.u_read_gate.enable,
        dut.u_ingress.u_sample_ram_accel.u_read_gate.enable,
        dut.u_preintegrator.u_cov_ram_0.u_read_gate.enable,
        dut.u_preintegrator.u_cov_ram_1.u_read_gate.enable,
        dut.u_factor_writer.u_factor_ram_0.u_read_gate.enable,
        dut.u_factor_writer.u_factor_ram_1.u_read_gate.enable,
        dut.u_ingress.u_sample_ram_gyro.u_collar.u_clock_gate.enable,
        dut.u_ingress.u_sample_ram_accel.u_collar.u_clock_gate.enable,
        dut.u_preintegrator.u_cov_ram_0.u_collar.u_clock_gate.enable,
        dut.u_preintegrator.u_cov_ram_1.u_collar.u_clock_gate.enable,
        dut.u_factor_writer.u_factor_ram_0.u_collar.u_clock_gate.enable,
        dut.u_factor_writer.u_factor_ram_1.u_collar.u_clock_gate.enable
    };

    // The test enable of every SRAM, which hands the macro to its test port
    wire [5:0] test_enables = {
        dut.u_ingress.u_sample_ram_gyro.u_sram.A_BIST_EN,
        dut.u_ingress.u_sample_ram_accel.u_sram.A_BIST_EN,
        dut.u_preintegrator.u_cov_ram_0.u_sram.A_BIST_EN,
        dut.u_preintegrator.u_cov_ram_1.u_sram.A_BIST_EN,
        dut.u_factor_writer.u_factor_ram_0.u_sram.A_BIST_EN,
        dut.u_factor_writer.u_factor_ram_1.u_sram.A_BIST_EN
    };
`endif

    always @(posedge clk) begin
        if (armed) begin
            clk_edges++;
            if ($isunknown(gate_enables)) begin
                unknown_edges++;
                if (unknown_edges <= 10)
                    $error("clk edge at %0.1f ns: clock gate enables %b", $realtime, gate_enables);
            end
            if ($isunknown(test_enables)) begin
                unknown_edges++;
                if (unknown_edges <= 10)
                    $error("clk edge at %0.1f ns: SRAM test enables %b", $realtime, test_enables);
            end
            if ($isunknown({imu_ready, m_axis_tvalid, m_axis_tlast, feat_out_valid})) begin
                unknown_edges++;
                if (unknown_edges <= 10)
                    $error("clk edge at %0.1f ns: imu_ready %b, m_axis_tvalid %b, m_axis_tlast %b, feat_out_valid %b",
                           $realtime, imu_ready, m_axis_tvalid, m_axis_tlast, feat_out_valid);
            end
            if (m_axis_tvalid === 1'b1 && m_axis_tready)
                words_taken++;
            if (imu_valid && imu_ready === 1'b1)
                imu_taken++;
        end
    end

    always @(posedge reg_clk) begin
        if (armed) begin
            reg_clk_edges++;
            if ($isunknown(reg_ack)) begin
                unknown_edges++;
                if (unknown_edges <= 10)
                    $error("reg_clk edge at %0.1f ns: reg_ack %b", $realtime, reg_ack);
            end
        end
    end

    // TRAFFIC
    int unsigned random_state = 32'h6A09E667;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    always @(negedge clk) begin
        imu_valid = random_word() % 4 != 0;
        imu_data = {random_word(), random_word(), random_word()};
        m_axis_tready = random_word() % 3 != 0;
        feat_in_valid = random_word() % 2;
        feat_in_data = {random_word(), random_word(), random_word(), random_word()};
    end

    // A reset of the requester lowers its request at once.
    always @(negedge reg_rst_n)
        reg_req = 1'b0;

    task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
        @(negedge reg_clk);
        if (!reg_rst_n)
            return;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        repeat (40) begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1 || !reg_req)
                break;
        end
        read_data = reg_rdata;
        reg_req = 1'b0;
        repeat (40) begin
            @(negedge reg_clk);
            if (reg_ack !== 1'b1)
                break;
        end
    endtask

    task automatic configure();
        logic [31:0] parameters [14];
        parameters = '{3200, 32'hFFF8C0, 768, 10240, 32'hFFE980, 4032, 4576, 20565, 2097, 100, 200, 0, 0, 1};
        for (int index = 0; index < 14; index++)
            register_access(1'b1, 8'h10 + 8'(index), parameters[index]);
        register_access(1'b1, 8'h03, 32'h2);
        register_access(1'b1, 8'h05, 32'd3);
        register_access(1'b1, 8'h02, 32'h1);
    endtask

    task automatic traffic(input int cycles);
        int start;
        start = clk_edges;
        while (clk_edges - start < cycles) begin
            register_access(1'b0, 8'(random_word() % 32), 32'd0);
            register_access(1'b0, 8'h04, 32'd0);
            repeat (random_word() % 200) @(posedge clk);
        end
    endtask

    // The memory test starts once the stream has drained, and is polled until it is done.
    task automatic memory_test(input int abort_cycles);
        int start;
        register_access(1'b1, 8'h02, 32'h0);
        repeat (4000) @(posedge clk);
        register_access(1'b1, 8'h21, 32'h1 | (32'd3 << 1) | (32'd9 << 4) | (32'd40 << 10) | (32'd1 << 18));
        register_access(1'b1, 8'h20, 32'h4D425354);
        start = clk_edges;
        while (clk_edges - start < abort_cycles) begin
            register_access(1'b0, 8'h22, 32'd0);
            if (read_data[1] === 1'b1) begin
                tests_done++;
                break;
            end
            repeat (100) @(posedge clk);
        end
        register_access(1'b0, 8'h04, 32'd0);
        if (read_data[6] === 1'b1)
            tests_running++;
    endtask

    // SEQUENCE
    // The resets are driven high and then low, because a flop whose reset is
    // modelled on the reset edge would miss a reset that is low from time 0.
    initial begin
        #(3.0);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(1.0);
        armed = 1'b1;
        #(RESET_NS);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        configure();
        traffic(TRAFFIC_CYCLES);
        register_access(1'b1, 8'h06, imu_taken - 1);
        register_access(1'b1, 8'h07, 32'd4);
        register_access(1'b1, 8'h03, 32'h3);
        traffic(TRAFFIC_CYCLES);

        // MEMORY TEST, THEN ONE ABORTED BY A CORE RESET IN MID-TEST
        memory_test(10000);
        register_access(1'b1, 8'h02, 32'h1);
        traffic(TRAFFIC_CYCLES);
        memory_test(1000);

        // CORE RESET IN MID-TRAFFIC
        #(3.1);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        configure();
        traffic(TRAFFIC_CYCLES);

        // REGISTER PORT RESET IN MID-TRAFFIC
        fork
            register_access(1'b1, 8'h05, 32'd2);
            begin
                #(27.0);
                reg_rst_n = 1'b0;
                #(RESET_NS);
                reg_rst_n = 1'b1;
            end
        join
        traffic(TRAFFIC_CYCLES);

        $display("%0d clk and %0d reg_clk edges checked, %0d samples and %0d stream words taken", clk_edges,
                 reg_clk_edges, imu_taken, words_taken);
        $display("%0d memory test done, %0d cut by a core reset", tests_done, tests_running);
        if (unknown_edges != 0 || words_taken == 0 || imu_taken == 0 || tests_done != 1 || tests_running != 1)
            $error("XPROP FAIL: %0d edges with an unknown control output or gate enable", unknown_edges);
        else
            $display("XPROP PASS");
        $finish;
    end

    initial begin
        #(2.0e6);
        $error("XPROP FAIL: the watchdog ended the run");
        $finish;
    end

endmodule
