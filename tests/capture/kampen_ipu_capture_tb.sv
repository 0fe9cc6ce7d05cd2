module kampen_ipu_capture_tb;

    localparam real PERIOD_NS = 40.0;

    logic         clk = 1'b0;
    logic         reg_clk = 1'b0;
    logic         scan_en = 1'b1;
    logic [8:0]   scan_in = '0;
    wire  [8:0]   scan_out;
    logic         imu_valid = 1'b0;
    logic [95:0]  imu_data = '0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         m_axis_tready = 1'b0;
    logic         feat_in_valid = 1'b0;
    logic [127:0] feat_in_data = '0;

    // Both resets are held inactive, and scan_mode passes them straight to the flops.
    kampen_ipu dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .reg_clk        (reg_clk),
        .reg_rst_n      (1'b1),
        .imu_valid      (imu_valid),
        .imu_data       (imu_data),
        .imu_ready      (),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (),
        .reg_rdata      (),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tlast   (),
        .m_axis_tready  (m_axis_tready),
        .feat_in_valid  (feat_in_valid),
        .feat_in_data   (feat_in_data),
        .feat_out_valid (),
        .feat_out_data  (),
        .scan_en        (scan_en),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAIN ORDER, READ REGISTERS AND FOLD TABLE
    `include "capture_map.svh"

    logic             loaded [CHAINS][LONGEST];
    logic             unloaded [CHAINS][LONGEST];
    logic             expected [MACROS][48];
    logic             gate_open [MACROS];
    logic [PINS-1:0]  pin_value [MACROS];
    bit               seen [ROWS][2];
    int               opened [MACROS] = '{default: 0};
    int               closed [MACROS] = '{default: 0};
    int               checked [MACROS] = '{default: 0};
    int               mismatches [MACROS] = '{default: 0};
    int               errors = 0;
    int unsigned      random_state = 32'h3C6EF372;

    function automatic bit random_bit();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state[11];
    endfunction

    function automatic logic [31:0] random_word();
        logic [31:0] word;
        for (int bit_index = 0; bit_index < 32; bit_index++)
            word[bit_index] = random_bit();
        return word;
    endfunction

    // SHIFT
    // One pass loads the next pattern and unloads the last capture. The bit that enters at edge n of the
    // LONGEST edges ends at position LONGEST - 1 - n, and before edge n scan_out shows position length - 1 - n.
    task automatic shift_chains();
        for (int edge_index = 0; edge_index < LONGEST; edge_index++) begin
            #5;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                if (edge_index < chain_length[chain])
                    unloaded[chain][chain_length[chain] - 1 - edge_index] = scan_out[chain];
                position = LONGEST - 1 - edge_index;
                scan_in[chain] = position < chain_length[chain] ? loaded[chain][position] : 1'b0;
            end
            #(PERIOD_NS / 2.0 - 5.0);
            clk = 1'b1;
            reg_clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
            reg_clk = 1'b0;
        end
    endtask

    task automatic make_pattern(int pattern);
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 0; position < chain_length[chain]; position++)
                loaded[chain][position] = random_bit();

        // One capture in four leaves a macro's read gate closed, in a different pattern for each macro.
        for (int macro = 0; macro < MACROS; macro++)
            loaded[enable_chain[macro]][enable_position[macro]] = ((pattern + macro) % 4 != 0) ^ enable_inverted[macro];

        imu_valid = random_bit();
        imu_data = {random_word(), random_word(), random_word()};
        m_axis_tready = random_bit();
        feat_in_valid = random_bit();
        feat_in_data = {random_word(), random_word(), random_word(), random_word()};
        reg_req = random_bit();
        reg_we = random_bit();
        reg_addr = random_word();
        reg_wdata = random_word();
    endtask

    // CAPTURE
    // Only clk pulses, because every read register is in its domain and the crossings have no hold check.
    task automatic capture(int pattern);
        int pulses_before [MACROS];

        #5;
        scan_en = 1'b0;
        #(PERIOD_NS / 2.0 - 6.0);
        sample_pins(pin_value);
        pulses_before = gated_pulses;

        for (int macro = 0; macro < MACROS; macro++) begin
            logic fold [48];
            gate_open[macro] = loaded[enable_chain[macro]][enable_position[macro]] ^ enable_inverted[macro];
            if ($isunknown(pin_value[macro])) begin
                errors++;
                $display("pattern %0d, %s: unknown value on a functional pin, %b", pattern, macro_name[macro],
                         pin_value[macro]);
            end

            // fold from the table
            fold = '{default: 1'b0};
            for (int row = 0; row < ROWS; row++) begin
                if (row_macro[row] != macro)
                    continue;
                fold[row_bit[row]] ^= pin_value[macro][row_pin[row]];
                if (gate_open[macro] && !$isunknown(pin_value[macro][row_pin[row]]))
                    seen[row][pin_value[macro][row_pin[row]]] = 1'b1;
                if (row_tie[row] >= 0 && pin_value[macro][row_pin[row]] !== 1'(row_tie[row])) begin
                    errors++;
                    $display("pattern %0d, %s: tie net %s on %s is %b", pattern, macro_name[macro], row_net[row],
                             pin_name[row_pin[row]], pin_value[macro][row_pin[row]]);
                end
            end

            // pins of one net must agree
            for (int pin = 0; pin < PINS; pin++) begin
                if (pin_value[macro][pin] !== pin_value[macro][row_pin[pin_row[macro][pin]]]) begin
                    errors++;
                    $display("pattern %0d, %s: %s differs from %s on net %s", pattern, macro_name[macro],
                             pin_name[pin], pin_name[row_pin[pin_row[macro][pin]]], row_net[pin_row[macro][pin]]);
                end
            end

            for (int bit_index = 0; bit_index < 48; bit_index++)
                expected[macro][bit_index] = gate_open[macro]
                    ? fold[bit_index]
                    : loaded[read_chain[macro][bit_index]][read_position[macro][bit_index]];
        end

        #1;
        clk = 1'b1;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
        for (int macro = 0; macro < MACROS; macro++) begin
            if (gated_pulses[macro] - pulses_before[macro] != int'(gate_open[macro])) begin
                errors++;
                $display("pattern %0d, %s: read clock pulsed %0d times with %s loaded with %b", pattern,
                         macro_name[macro], gated_pulses[macro] - pulses_before[macro], enable_name[macro],
                         loaded[enable_chain[macro]][enable_position[macro]]);
            end
            if (gate_open[macro])
                opened[macro]++;
            else
                closed[macro]++;
        end
        #5;
        scan_en = 1'b1;
        #(PERIOD_NS / 2.0 - 5.0);
    endtask

    // CHECK THE UNLOAD
    task automatic check_unload(int pattern);
        for (int macro = 0; macro < MACROS; macro++) begin
            for (int bit_index = 0; bit_index < 48; bit_index++) begin
                logic value;
                value = unloaded[read_chain[macro][bit_index]][read_position[macro][bit_index]];
                checked[macro]++;
                if (value !== expected[macro][bit_index]) begin
                    mismatches[macro]++;
                    if (mismatches[macro] <= 8) begin
                        string nets;
                        nets = "";
                        for (int row = 0; row < ROWS; row++)
                            if (row_macro[row] == macro && row_bit[row] == bit_index)
                                nets = {nets, " ", row_net[row], "=", $sformatf("%b", pin_value[macro][row_pin[row]])};
                        $display("MISMATCH pattern %0d, %s bit %0d (gate %s): unloaded %b, expected %b, nets%s",
                                 pattern, macro_name[macro], bit_index, gate_open[macro] ? "open" : "closed",
                                 value, expected[macro][bit_index], nets);
                    end
                end
            end
        end
    endtask

    initial begin
        int patterns;
        int toggled;
        int constant;
        int stuck;

        if (!$value$plusargs("patterns=%d", patterns))
            patterns = 128;

        for (int pattern = 0; pattern < patterns; pattern++) begin
            make_pattern(pattern);
            shift_chains();
            if (pattern > 0)
                check_unload(pattern - 1);
            capture(pattern);
        end
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 0; position < chain_length[chain]; position++)
                loaded[chain][position] = 1'b0;
        shift_chains();
        check_unload(patterns - 1);

        // RESULTS
        $display("patterns %0d, chains %0d, longest %0d flops", patterns, CHAINS, LONGEST);
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("macro %0d %s: gate open %0d, closed %0d, %0d bits checked, %0d mismatches", macro,
                     macro_name[macro], opened[macro], closed[macro], checked[macro], mismatches[macro]);
            if (mismatches[macro] != 0 || opened[macro] == 0 || closed[macro] == 0)
                errors++;
        end

        // Tie nets, and the test enables that scan mode holds low, are constant by design, so they count when seen
        // at their constant and never at the other.
        toggled = 0;
        constant = 0;
        stuck = 0;
        for (int row = 0; row < ROWS; row++) begin
            if (row_tie[row] >= 0) begin
                if (seen[row][row_tie[row]] && !seen[row][1 - row_tie[row]]) begin
                    constant++;
                    $display("tie net %s on %s of %s: seen at %0d only", row_net[row], pin_name[row_pin[row]],
                             macro_name[row_macro[row]], row_tie[row]);
                end else begin
                    stuck++;
                    $display("NOT SEEN tie net %s on %s of %s: seen at 0 %b, at 1 %b", row_net[row],
                             pin_name[row_pin[row]], macro_name[row_macro[row]], seen[row][0], seen[row][1]);
                end
            end else if (seen[row][0] && seen[row][1]) begin
                toggled++;
            end else begin
                stuck++;
                $display("NOT SEEN net %s on %s of %s: seen at 0 %b, at 1 %b", row_net[row], pin_name[row_pin[row]],
                         macro_name[row_macro[row]], seen[row][0], seen[row][1]);
            end
        end
        $display("observed nets %0d: %0d seen at 0 and 1, %0d tie nets seen at their constant only, %0d not seen as required",
                 ROWS, toggled, constant, stuck);
        errors += stuck;

        if (errors != 0)
            $error("CAPTURE FAIL: %0d errors", errors);
        else
            $display("CAPTURE PASS");
        $finish;
    end

endmodule
