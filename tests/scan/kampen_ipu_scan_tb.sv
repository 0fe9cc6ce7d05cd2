module kampen_ipu_scan_tb;

    localparam int  CHAINS = 9;
    localparam int  PATTERN_BITS = 256;
    localparam real SHIFT_PERIOD_NS = 40.0;

    logic       clk = 1'b0;
    logic [8:0] scan_in = '0;
    logic [8:0] scan_out;

    // Both clocks shift together. Every reset input is held inactive, and
    // scan_mode passes it straight to the flops.
    kampen_ipu dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .reg_clk        (clk),
        .reg_rst_n      (1'b1),
        .imu_valid      (1'b0),
        .imu_data       (96'd0),
        .imu_ready      (),
        .reg_req        (1'b0),
        .reg_we         (1'b0),
        .reg_addr       (8'd0),
        .reg_wdata      (32'd0),
        .reg_ack        (),
        .reg_rdata      (),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tlast   (),
        .m_axis_tready  (1'b0),
        .feat_in_valid  (1'b0),
        .feat_in_data   (128'd0),
        .feat_out_valid (),
        .feat_out_data  (),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

    int          chain_length [CHAINS];
    logic        pattern [CHAINS][PATTERN_BITS];
    int          mismatches [CHAINS];
    int unsigned random_state = 32'hBB67AE85;

    function automatic bit random_bit();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state[7];
    endfunction

    initial begin
        int longest;
        int failures;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]))
                $fatal(1, "SCAN FAIL: no +length%0d", chain);
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            mismatches[chain] = 0;

            // The pattern starts with a one after a flush of zeros, so a
            // chain that is one flop short or long shows at the first bit.
            pattern[chain][0] = 1'b1;
            for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++)
                pattern[chain][bit_index] = random_bit();
        end

        // FLUSH WITH ZEROS
        scan_in = '0;
        repeat (longest + 8) @(negedge clk);

        // SHIFT THE PATTERN
        // After shift edge n, scan_out carries the bit that entered at edge n - length + 1.
        for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
            @(posedge clk);
            #(SHIFT_PERIOD_NS / 4.0);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int arrived;
                logic expected;
                arrived = edge_index - chain_length[chain] + 1;
                expected = (arrived >= 0 && arrived < PATTERN_BITS) ? pattern[chain][arrived] : 1'b0;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 3)
                        $display("chain %0d, shift %0d: scan_out is %b, expected %b", chain, edge_index,
                                 scan_out[chain], expected);
                end
            end
            @(negedge clk);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d mismatches", chain, chain_length[chain], mismatches[chain]);
            if (mismatches[chain] != 0)
                failures++;
        end
        if (failures != 0)
            $error("SCAN FAIL: %0d chains do not shift their length", failures);
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
