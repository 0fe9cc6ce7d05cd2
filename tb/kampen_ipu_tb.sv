module kampen_ipu_tb;

    // REGISTER MAP
    localparam logic [7:0] ADDR_ID             = 8'h00;
    localparam logic [7:0] ADDR_CONFIG         = 8'h01;
    localparam logic [7:0] ADDR_CONTROL        = 8'h02;
    localparam logic [7:0] ADDR_COMMAND        = 8'h03;
    localparam logic [7:0] ADDR_STATUS         = 8'h04;
    localparam logic [7:0] ADDR_WINDOW_LENGTH  = 8'h05;
    localparam logic [7:0] ADDR_REINT_END      = 8'h06;
    localparam logic [7:0] ADDR_REINT_LENGTH   = 8'h07;
    localparam logic [7:0] ADDR_SAMPLE_COUNT   = 8'h08;
    localparam logic [7:0] ADDR_STORED_SAMPLES = 8'h09;
    localparam logic [7:0] ADDR_WINDOW_CYCLES  = 8'h0A;
    localparam logic [7:0] ADDR_SAMPLE_CYCLES  = 8'h0B;
    localparam logic [7:0] ADDR_PARAMETERS     = 8'h10;
    localparam int         PARAMETER_COUNT     = 14;

    localparam logic [31:0] COMMAND_START  = 32'h1;
    localparam logic [31:0] COMMAND_COMMIT = 32'h2;

    localparam logic [31:0] STATUS_REJECTED      = 32'h01;
    localparam logic [31:0] STATUS_SATURATED     = 32'h02;
    localparam logic [31:0] STATUS_CORE_RESET    = 32'h04;
    localparam logic [31:0] STATUS_REINTEGRATING = 32'h08;
    localparam logic [31:0] STATUS_SLOTS_FULL    = 32'h10;

    localparam logic [31:0] ID_VALUE     = 32'h4B495055;
    localparam logic [31:0] CONFIG_VALUE = 32'h00000403;

    localparam int          FACTOR_WORDS        = 92;
    localparam logic [23:0] FACTOR_TAG          = 24'h4B4950;
    localparam int          REGISTER_ACK_CYCLES = 12;
    localparam real         RESET_MIN_NS        = 100.0;
    localparam int          ERROR_LIMIT         = 20;
    localparam int          CORNER_WINDOWS      = 8;
    localparam int          PLAN_WORDS          = 15;    // parameter registers and window length
    localparam int          RACE_ATTEMPTS       = 24;
    localparam int          RACE_LEAD           = 15;    // middle of the sweep, in cycles before the first stream word

    // MEMORY TEST
    localparam logic [7:0]  ADDR_MEMTEST_COMMAND    = 8'h20;
    localparam logic [7:0]  ADDR_MEMTEST_SELF_CHECK = 8'h21;
    localparam logic [7:0]  ADDR_MEMTEST_STATUS     = 8'h22;
    localparam logic [7:0]  ADDR_MEMTEST_LOCATION   = 8'h23;
    localparam logic [7:0]  ADDR_MEMTEST_FAIL_OP    = 8'h24;
    localparam logic [7:0]  ADDR_MEMTEST_SIGNATURE  = 8'h25;
    localparam logic [7:0]  ADDR_MEMTEST_CYCLES     = 8'h26;

    localparam logic [31:0] MEMTEST_KEY          = 32'h4D425354;
    localparam logic [31:0] STATUS_TEST_REFUSED  = 32'h20;
    localparam logic [31:0] STATUS_TESTING       = 32'h40;
    localparam int          MEMTEST_OPERATIONS   = 5888;
    localparam int          MEMTEST_CYCLE_LIMIT  = 8000;
    localparam int          MEMTEST_DATA_BASE    = 1024;    // model factors after a test, in expected_words

    // memory_test_signature() in model/kampen_model.py
    localparam logic [31:0] MEMTEST_HEALTHY_SIGNATURE = 32'hA44E0E29;

    typedef struct packed {
        logic [2:0]  macro;
        logic [5:0]  bit_number;
        logic [7:0]  address;
        logic [3:0]  step;
        logic [12:0] operation;
    } self_check_t;

    // Operation of the first failure from memory_test_first_failure(macro, bit, address, step) in
    // model/kampen_model.py
    localparam self_check_t SELF_CHECK_CASES [0:5] = '{
        '{3'd0, 6'd0, 8'd0, 4'd1, 13'd256},
        '{3'd1, 6'd47, 8'd255, 4'd3, 13'd1280},
        '{3'd2, 6'd13, 8'd90, 4'd5, 13'd2394},
        '{3'd3, 6'd30, 8'd165, 4'd9, 13'd4020},
        '{3'd4, 6'd1, 8'd1, 4'd12, 13'd5125},
        '{3'd5, 6'd46, 8'd254, 4'd10, 13'd4354}
    };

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
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b1;
    logic [8:0]   scan_in = '0;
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
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RUN SETTINGS
    string       test_name = "workload";
    real         clk_period_ns = 7.30;
    real         reg_clk_period_ns = 20.0;
    real         reg_clk_phase_ns = 1.234;    // keeps the two clocks' edges apart
    int unsigned random_state = 32'h2545F491;
    int          clk_cycle = 0;
    bit          checks_enabled = 1'b0;
    int          error_count = 0;

    // VECTORS
    logic [95:0] motion_samples [0:1023];
    logic [95:0] extreme_samples [0:63];
    logic [31:0] parameter_sets [0:55];
    logic [95:0] corner_samples [0:63];
    logic [31:0] corner_plan [0:CORNER_WINDOWS * PLAN_WORDS - 1];
    logic [47:0] expected_words [0:2047];

    // ERRORS AND RANDOM NUMBERS

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= ERROR_LIMIT)
            $display("BENCH ERROR %0.3f ns (clk cycle %0d): %s", $realtime, clk_cycle, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
            $fatal(1, "BENCH FAIL");
        end
        $finish;
    endtask

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_word() % unsigned'(high - low + 1));
    endfunction

    function automatic bit random_percent(input int percent);
        return int'(random_word() % 100) < percent;
    endfunction

    function automatic logic [127:0] random_wide();
        return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // CLOCK EDGE SPACING

    function automatic real edge_distance(input real now, input real phase, input real half_period);
        real position;
        real fraction;
        position = (now - phase) / half_period;
        fraction = position - $floor(position);
        if (fraction > 0.5)
            fraction = 1.0 - fraction;
        return fraction * half_period;
    endfunction

    // Asynchronous events are moved 0.1 ns clear of every clock edge, because an
    // event on an edge has no defined order in a zero-delay simulation.
    task automatic clear_of_edges();
        while (edge_distance($realtime, 0.0, clk_period_ns / 2.0) < 0.1
               || edge_distance($realtime, reg_clk_phase_ns, reg_clk_period_ns / 2.0) < 0.1)
            #0.05;
    endtask

    always @(posedge clk)
        clk_cycle <= clk_cycle + 1;

    // RESET MONITORS
    bit  imu_reset_flag = 1'b0;
    bit  stream_reset_flag = 1'b0;
    bit  register_reset_flag = 1'b0;
    int  core_release_cycle = -100;
    bit  core_release_pending = 1'b0;
    bit  imu_ready_after_release = 1'b0;
    int  core_resets = 0;
    int  register_resets = 0;

    always @(negedge rst_n) begin
        imu_reset_flag = 1'b1;
        stream_reset_flag = 1'b1;
        core_resets++;
        reset_register_model();
    end

    always @(posedge rst_n) begin
        core_release_cycle = clk_cycle;
        core_release_pending = 1'b1;
        imu_ready_after_release = 1'b0;
    end

    // The requester is reset with reg_rst_n, so it lowers its request at once.
    always @(negedge reg_rst_n) begin
        reg_req = 1'b0;
        register_reset_flag = 1'b1;
        register_resets++;
    end

    always @(negedge clk) begin
        if (checks_enabled && !rst_n) begin
            if (imu_ready !== 1'b0)
                fail("imu_ready is not low while rst_n is asserted");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid is not low while rst_n is asserted");
            if (feat_out_valid !== 1'b0)
                fail("feat_out_valid is not low while rst_n is asserted");
        end
        if (checks_enabled && (!rst_n || !reg_rst_n) && reg_ack !== 1'b0)
            fail("reg_ack is not low while a reset is asserted");
        if (checks_enabled && rst_n && $isunknown({imu_ready, m_axis_tvalid, feat_out_valid}))
            fail("a valid or ready output is unknown after reset");
        if (rst_n && core_release_pending) begin
            if (imu_ready === 1'b1)
                imu_ready_after_release = 1'b1;
            if (clk_cycle - core_release_cycle >= 4) begin
                core_release_pending = 1'b0;
                if (checks_enabled && !imu_ready_after_release)
                    fail("imu_ready did not rise within 4 cycles after rst_n was released");
            end
        end
    end

    // FEATURE PIPE
    localparam int FEATURE_NONE  = 0;
    localparam int FEATURE_VALID = 1;
    localparam int FEATURE_EITHER = 2;       // may be dropped as the synchronized reset ends

    int           feature_valid_percent = 50;
    int           feature_edges = 0;         // rising clk edges since rst_n was released
    int           feature_model_1 = FEATURE_NONE;
    int           feature_model_2 = FEATURE_NONE;
    logic [127:0] feature_model_data_1 = '0;
    logic [127:0] feature_model_data_2 = '0;
    int           features_passed = 0;

    // A feature taken at the first or second edge after release is dropped,
    // one at the third may be, and one from the fourth on is carried.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feature_edges = 0;
            feature_model_1 <= FEATURE_NONE;
            feature_model_2 <= FEATURE_NONE;
        end else begin
            feature_edges++;
            if (feature_edges <= 2 || !feat_in_valid)
                feature_model_1 <= FEATURE_NONE;
            else if (feature_edges == 3)
                feature_model_1 <= FEATURE_EITHER;
            else
                feature_model_1 <= FEATURE_VALID;
            feature_model_data_1 <= feat_in_data;
            feature_model_2 <= feature_edges <= 2 ? FEATURE_NONE : feature_model_1;
            feature_model_data_2 <= feature_model_data_1;
        end
    end

    always @(negedge clk) begin
        if (checks_enabled && rst_n) begin
            if (feature_model_2 != FEATURE_EITHER && feat_out_valid !== (feature_model_2 == FEATURE_VALID)) begin
                fail($sformatf("feat_out_valid is %b, expected %b (input two cycles earlier)",
                               feat_out_valid, feature_model_2 == FEATURE_VALID));
            end else if (feat_out_valid === 1'b1) begin
                features_passed++;
                if (feat_out_data !== feature_model_data_2)
                    fail($sformatf("feat_out_data is %h, expected %h", feat_out_data, feature_model_data_2));
            end
        end
        feat_in_valid = random_percent(feature_valid_percent);
        feat_in_data = random_wide();
    end

    // IMU SOURCE
    int          imu_taken = 0;           // samples accepted since the last core reset
    int          imu_limit = 0;           // samples 0 to imu_limit - 1 are offered
    int          imu_idle_percent = 0;
    bit          imu_extreme = 1'b0;
    bit          imu_corners = 1'b0;
    bit          imu_idle_noise = 1'b1;  // random data while imu_valid is low
    bit          imu_pending = 1'b0;
    int          imu_blocked = 0;
    int          imu_blocked_longest = 0;

    function automatic logic [95:0] sample_data(input int number);
        if (imu_extreme)
            return extreme_samples[number % 64];
        if (imu_corners)
            return corner_samples[number % 64];
        return motion_samples[number % 1024];
    endfunction

    always @(negedge clk) begin
        bit           taken;
        logic [127:0] noise;
        taken = imu_pending;
        imu_pending = 1'b0;
        if (imu_reset_flag) begin
            imu_reset_flag = 1'b0;
            imu_taken = 0;
            taken = 1'b0;
            imu_valid = 1'b0;
        end
        if (taken) begin
            imu_taken++;
            if (checks_enabled && imu_ready !== 1'b0)
                fail("imu_ready is high in the cycle after a transfer");
        end
        if (imu_taken < imu_limit && ((imu_valid && !taken) || !random_percent(imu_idle_percent))) begin
            imu_valid = 1'b1;
            imu_data = sample_data(imu_taken);
        end else begin
            noise = random_wide();
            imu_valid = 1'b0;
            if (imu_idle_noise)
                imu_data = noise[95:0];
        end
        if (imu_valid && imu_ready !== 1'b1) begin
            imu_blocked++;
            if (imu_blocked > imu_blocked_longest)
                imu_blocked_longest = imu_blocked;
        end else begin
            imu_blocked = 0;
        end
        imu_pending = rst_n && imu_valid && imu_ready === 1'b1;
    end

    // STREAM RECEIVER
    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_SWEEP  = 3;

    int          ready_mode = READY_HIGH;
    int          hold_factor = -1;        // ready stays low at this word of this factor
    int          hold_word = 0;
    int          ready_percent = 50;
    int          sweep_state = 0;
    int          sweep_count = 0;
    int          sweep_offset = 0;
    int          sweep_rounds = 0;
    bit          stream_pending = 1'b0;
    bit          stream_seen_valid = 1'b0;
    logic [47:0] stream_seen_data = '0;
    logic        stream_seen_last = 1'b0;
    int          stream_word = 0;         // word of the current factor
    int          stream_factors = 0;      // factors received since the last core reset
    int          stream_words_total = 0;
    int          factor_done_cycle [0:255];
    bit          factor_saturated [0:255];

    // What the next factor must hold: header fields and, when data_factor is
    // not negative, its data words from expected_words.
    bit          expect_known = 1'b0;
    int          expect_length = 0;
    bit          expect_reintegrated = 1'b0;
    int          expect_saturated = -1;   // -1: not checked
    int          expect_last_sample = 0;
    int          expect_data_factor = -1;
    int          expect_data_base = 0;    // first word of the model's file in expected_words
    bit          expect_any = 1'b0;       // framing checks only
    bit          expect_model_header = 1'b1;
    string       stream_phase = "";

    // Factors expected from factor plan_first on in the memory-test phases: header
    // fields and the number of the model's factor in the windows scenario.
    int          plan_first = 0;
    int          plan_count = 0;
    int          plan_length [0:15];
    bit          plan_reintegrated [0:15];
    int          plan_last_sample [0:15];
    int          plan_data_factor [0:15];
    int          race_first_factor = 0;
    int          race_end [0:63];         // end sample of each factor of the LIVE_ENABLE race

    function automatic logic [47:0] header_word_0(input int length, input bit reintegrated, input bit saturated);
        return {FACTOR_TAG, 6'd0, saturated, reintegrated, 7'd0, length[8:0]};
    endfunction

    function automatic logic [47:0] header_word_1(input int last_sample, input int factor_number);
        return {factor_number[15:0], last_sample[31:0]};
    endfunction

    function automatic void set_expectation(input int factor_number);
        int plan_index;
        expect_known = 1'b1;
        expect_any = 1'b0;
        expect_saturated = -1;
        expect_data_factor = -1;
        expect_data_base = 0;
        expect_reintegrated = 1'b0;
        expect_model_header = test_name != "reset_core" && test_name != "reset_reg";
        if (stream_phase == "memtest") begin
            plan_index = factor_number - plan_first;
            expect_known = plan_index >= 0 && plan_index < plan_count;
            expect_length = plan_length[plan_index % 16];
            expect_reintegrated = plan_reintegrated[plan_index % 16];
            expect_last_sample = plan_last_sample[plan_index % 16];
            expect_data_base = MEMTEST_DATA_BASE;
            expect_data_factor = plan_data_factor[plan_index % 16];
            expect_saturated = 0;
            expect_model_header = 1'b0;
            return;
        end
        case (test_name)
            "workload": begin
                expect_length = factor_number == 4 ? 256 : 64;
                expect_reintegrated = factor_number == 4;
                expect_last_sample = factor_number == 4 ? 255 : factor_number == 5 ? 319 : 64 * factor_number + 63;
                expect_data_factor = factor_number;
                expect_known = factor_number <= 5;
            end
            "stall": begin
                expect_length = 32;
                expect_last_sample = 32 * factor_number + 31;
                expect_data_factor = factor_number <= 5 ? factor_number : -1;
                expect_saturated = 0;
            end
            "replay": begin
                // A second reintegration pre-empts the replay, which then
                // restarts, so the model's last two factors come one later.
                expect_length = 100;
                expect_reintegrated = factor_number == 1 || factor_number == 2;
                expect_last_sample = factor_number == 3 ? 199 : 99;
                expect_data_factor = factor_number == 3 ? 2 : factor_number == 2 ? 1 : factor_number;
                expect_model_header = factor_number <= 1;
                expect_known = factor_number <= 3;
            end
            "period8": begin
                expect_length = 50;
                expect_last_sample = 50 * factor_number + 49;
                expect_data_factor = factor_number;
                expect_known = factor_number <= 1;
            end
            "saturate": begin
                expect_length = 16;
                expect_last_sample = 16 * factor_number + 15;
                expect_data_factor = factor_number;
                expect_known = factor_number <= 1;
            end
            "windows": begin
                expect_length = factor_number == 4 ? 4 : 1;
                expect_reintegrated = factor_number == 4;
                expect_last_sample = factor_number == 4 ? 3 : factor_number;
                expect_data_factor = factor_number <= 4 ? factor_number : -1;
                expect_saturated = 0;
                expect_known = factor_number <= 5;
                if (factor_number == 5)
                    expect_last_sample = 606;
                if (stream_phase == "live256") begin
                    // Samples 0 to 255 live with P1 match the workload's reintegration.
                    expect_length = 256;
                    expect_reintegrated = 1'b0;
                    expect_last_sample = 255;
                    expect_data_base = 1024;
                    expect_data_factor = 4;
                    expect_model_header = 1'b0;
                    expect_known = factor_number == 0;
                end
            end
            "corners": begin
                expect_length = corner_plan[(factor_number % CORNER_WINDOWS) * PLAN_WORDS + PLAN_WORDS - 1];
                expect_last_sample = -1;
                for (int window = 0; window <= factor_number && window < CORNER_WINDOWS; window++)
                    expect_last_sample += corner_plan[window * PLAN_WORDS + PLAN_WORDS - 1];
                expect_data_factor = factor_number;
                expect_known = factor_number < CORNER_WINDOWS;
                if (stream_phase == "race") begin
                    expect_length = 1;
                    expect_last_sample = race_end[(factor_number - race_first_factor) % 64];
                    expect_data_factor = -1;
                    expect_known = factor_number >= race_first_factor;
                end
            end
            "reset_core": begin
                // Live windows of one sample, started after sample 0.
                expect_length = 1;
                expect_last_sample = factor_number + 1;
                expect_data_factor = factor_number + 1 <= 3 ? factor_number + 1 : -1;
                expect_saturated = 0;
            end
            "reset_reg": begin
                // Reintegrations of sample 0 alone.
                expect_length = 1;
                expect_reintegrated = 1'b1;
                expect_last_sample = 0;
                expect_data_factor = 0;
                expect_saturated = 0;
            end
            "reset_both": begin
                expect_any = stream_phase == "random";
                expect_length = 1;
                expect_last_sample = factor_number;
                expect_data_factor = factor_number;
                expect_known = expect_any || factor_number <= 3;
            end
            default: expect_known = 1'b0;
        endcase
    endfunction

    function automatic void check_word(input logic [47:0] data, input logic last);
        logic [47:0] expected;
        int          factor_number;
        factor_number = stream_factors;
        if (stream_word == 0)
            set_expectation(factor_number);
        if (!expect_known) begin
            if (stream_word == 0)
                fail($sformatf("factor %0d was not expected in test %s (word 0 %h)", factor_number, test_name,
                               data));
            return;
        end
        if (last !== (stream_word == FACTOR_WORDS - 1))
            fail($sformatf("m_axis_tlast is %b on word %0d of factor %0d", last, stream_word, factor_number));
        if (stream_word == 0) begin
            factor_saturated[factor_number % 256] = data[17];
            if (data[47:24] !== FACTOR_TAG)
                fail($sformatf("word 0 of factor %0d is %h, which lacks the tag, so the stream is out of frame",
                               factor_number, data));
            if (!expect_any) begin
                expected = header_word_0(expect_length, expect_reintegrated, data[17]);
                if (data !== expected)
                    fail($sformatf("word 0 of factor %0d is %h, expected %h (saturated flag aside)",
                                   factor_number, data, expected));
                if (expect_saturated >= 0 && data[17] !== expect_saturated[0])
                    fail($sformatf("saturated flag of factor %0d is %b, expected %0d", factor_number, data[17],
                                   expect_saturated));
            end
        end else if (stream_word == 1) begin
            if (data[47:32] !== factor_number[15:0])
                fail($sformatf("factor sequence number is %0d, expected %0d", data[47:32], factor_number));
            if (!expect_any && data[31:0] !== expect_last_sample[31:0])
                fail($sformatf("end sample of factor %0d is %0d, expected %0d", factor_number, data[31:0],
                               expect_last_sample));
        end
        if (!expect_any && expect_data_factor >= 0) begin
            expected = expected_words[(expect_data_base + expect_data_factor * FACTOR_WORDS + stream_word) % 2048];
            if ((stream_word >= 2 || expect_model_header) && data !== expected)
                fail($sformatf("word %0d of factor %0d is %h, the model gives %h", stream_word, factor_number,
                               data, expected));
        end
    endfunction

    function automatic bit next_ready();
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_LOW: return 1'b0;
            READY_RANDOM: return random_percent(ready_percent);
            default: begin
                // Ready is dropped at every offset from 0 to 11 cycles after a
                // full output FIFO starts to drain.
                sweep_count++;
                case (sweep_state)
                    0: if (sweep_count >= 12) begin
                        sweep_state = 1;
                        sweep_count = 0;
                    end
                    1: if (sweep_count > sweep_offset) begin
                        sweep_state = 2;
                        sweep_count = 0;
                    end
                    2: if (sweep_count >= 1 + sweep_rounds % 3) begin
                        sweep_state = 3;
                        sweep_count = 0;
                    end
                    default: if (sweep_count >= 6) begin
                        sweep_state = 0;
                        sweep_count = 0;
                        sweep_offset = (sweep_offset + 1) % 12;
                        sweep_rounds++;
                    end
                endcase
                return sweep_state == 1 || sweep_state == 3;
            end
        endcase
    endfunction

    always @(negedge clk) begin
        bit taken;
        taken = stream_pending;
        stream_pending = 1'b0;
        if (stream_reset_flag) begin
            stream_reset_flag = 1'b0;
            taken = 1'b0;
            stream_seen_valid = 1'b0;
            stream_word = 0;
            stream_factors = 0;
        end
        if (taken) begin
            check_word(stream_seen_data, stream_seen_last);
            stream_words_total++;
            if (stream_seen_last === 1'b1 && stream_word != FACTOR_WORDS - 1)
                stream_word = FACTOR_WORDS - 1;
            stream_word++;
            if (stream_word == FACTOR_WORDS) begin
                factor_done_cycle[stream_factors % 256] = clk_cycle;
                stream_factors++;
                stream_word = 0;
            end
        end
        if (checks_enabled && rst_n && stream_seen_valid && !taken) begin
            if (m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid fell before its word was taken");
            else if (m_axis_tdata !== stream_seen_data || m_axis_tlast !== stream_seen_last)
                fail($sformatf("stream word changed from %h to %h before it was taken", stream_seen_data,
                               m_axis_tdata));
        end
        stream_seen_valid = rst_n && m_axis_tvalid === 1'b1;
        stream_seen_data = m_axis_tdata;
        stream_seen_last = m_axis_tlast;
        if (checks_enabled && stream_seen_valid && $isunknown({m_axis_tdata, m_axis_tlast}))
            fail("stream word is unknown while m_axis_tvalid is high");
        if (hold_factor >= 0 && stream_factors == hold_factor && stream_word == hold_word)
            m_axis_tready = 1'b0;
        else
            m_axis_tready = next_ready();
        stream_pending = stream_seen_valid && m_axis_tready;
    end

    task automatic wait_for_factors(input int count, input int cycle_limit);
        int start;
        start = clk_cycle;
        while (stream_factors < count) begin
            @(negedge clk);
            if (clk_cycle - start > cycle_limit) begin
                fail($sformatf("%0d factors received after %0d cycles, expected %0d", stream_factors,
                               cycle_limit, count));
                return;
            end
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    function automatic void plan_start();
        stream_phase = "memtest";
        plan_first = stream_factors;
        plan_count = 0;
    endfunction

    function automatic void plan_factor(input int length, input bit reintegrated, input int last_sample,
                                        input int data_factor);
        plan_length[plan_count % 16] = length;
        plan_reintegrated[plan_count % 16] = reintegrated;
        plan_last_sample[plan_count % 16] = last_sample;
        plan_data_factor[plan_count % 16] = data_factor;
        plan_count++;
    endfunction

    task automatic wait_stream_idle(input int cycle_limit);
        int start;
        start = clk_cycle;
        while (m_axis_tvalid !== 1'b0 || stream_word != 0) begin
            @(negedge clk);
            if (clk_cycle - start > cycle_limit) begin
                fail($sformatf("the stream is still busy after %0d cycles", cycle_limit));
                return;
            end
        end
    endtask

    // MEMORY TEST MONITORS
    int          ready_low_count = 0;     // runs of over 100 cycles with imu_ready low, the last 16 kept
    int          ready_low_firsts [0:15];
    int          ready_low_lasts [0:15];
    int          ready_low_first = 0;
    bit          ready_low_open = 1'b0;
    int          imu_transfer_cycle = -1;
    bit          stream_quiet = 1'b0;
    int          tlast_count = 0;
    logic [47:0] tlast_words [0:255];
    logic [31:0] memtest_before [0:4];
    int          memtest_starts = 0;

    always @(negedge rst_n)
        memtest_starts = 0;

    always @(negedge clk) begin
        if (rst_n && imu_ready === 1'b0) begin
            if (!ready_low_open)
                ready_low_first = clk_cycle;
            ready_low_open = 1'b1;
        end else if (ready_low_open) begin
            ready_low_open = 1'b0;
            if (clk_cycle - ready_low_first > 100) begin
                ready_low_firsts[ready_low_count % 16] = ready_low_first;
                ready_low_lasts[ready_low_count % 16] = clk_cycle - 1;
                ready_low_count++;
            end
        end
        if (checks_enabled && stream_quiet && m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid is not low while the memory test runs");
    end

    always @(posedge clk) begin
        if (rst_n && imu_valid && imu_ready === 1'b1)
            imu_transfer_cycle = clk_cycle;
        if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
            tlast_words[tlast_count % 256] = m_axis_tdata;
            tlast_count++;
        end
    end

    // REGISTER MODEL
    logic [31:0] register_expected [0:31];
    logic [31:0] register_alternative [0:31];
    bit          register_uncertain [0:31];

    function automatic bit register_writable(input logic [7:0] address);
        return address == ADDR_CONTROL || address == ADDR_WINDOW_LENGTH || address == ADDR_REINT_END
            || address == ADDR_REINT_LENGTH
            || (address >= ADDR_PARAMETERS && address < ADDR_PARAMETERS + PARAMETER_COUNT);
    endfunction

    function automatic logic [31:0] reset_value(input logic [7:0] address);
        case (address)
            ADDR_ID: return ID_VALUE;
            ADDR_CONFIG: return CONFIG_VALUE;
            ADDR_STATUS: return STATUS_CORE_RESET;
            ADDR_WINDOW_LENGTH: return 32'd100;
            default: return 32'd0;
        endcase
    endfunction

    // Value of a read-write register after a write, or the old value where the
    // write is ignored.
    function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] data,
                                                  input logic [31:0] old);
        case (address)
            ADDR_CONTROL: return data & 32'h1;
            ADDR_WINDOW_LENGTH: return (data[8:0] == 0 || data[8:0] > 256) ? old : {23'd0, data[8:0]};
            ADDR_REINT_END: return data;
            ADDR_REINT_LENGTH: return data & 32'h1FF;
            default: return data & 32'hFFFFFF;
        endcase
    endfunction

    function automatic void reset_register_model();
        for (int address = 0; address < 32; address++) begin
            register_expected[address] = reset_value(address[7:0]);
            register_uncertain[address] = 1'b0;
        end
    endfunction

    function automatic void note_write(input logic [7:0] address, input logic [31:0] data, input bit certain);
        logic [31:0] value;
        if (!register_writable(address))
            return;
        value = written_value(address, data, register_expected[address]);

        // A window length with upper bits set may be ignored or cut to its
        // low bits, so either readback is accepted.
        if (address == ADDR_WINDOW_LENGTH && data[31:9] != 0 && value != register_expected[address])
            certain = 1'b0;
        if (certain) begin
            register_expected[address] = value;
            register_uncertain[address] = 1'b0;
        end else if (value != register_expected[address]) begin
            register_alternative[address] = value;
            register_uncertain[address] = 1'b1;
        end
    endfunction

    // REGISTER PORT REQUESTER
    int register_ack_longest = 0;
    int transfers_across_reset = 0;
    int register_ack_cycle = 0;
    int register_cycles_since_release = 100;
    bit register_ack_seen = 1'b0;
    bit register_req_driven = 1'b0;

    always @(negedge reg_clk) begin
        if (!rst_n || !reg_rst_n)
            register_cycles_since_release = 0;
        else
            register_cycles_since_release++;
        if (checks_enabled && reg_ack === 1'b1 && !register_ack_seen && !register_req_driven)
            fail("reg_ack rose without a request");
        if (checks_enabled && $isunknown(reg_ack) && rst_n && reg_rst_n)
            fail("reg_ack is unknown after reset");
        register_ack_seen = reg_ack === 1'b1;
        register_req_driven = reg_req;
    end

    // One four-phase transfer. Inputs are driven at the falling edge of
    // reg_clk, or at once with start_now, and reg_ack is sampled there.
    // completed is 0 when reg_rst_n aborted the transfer.
    task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                   input bit start_now, output logic [31:0] read_data, output bit completed,
                                   output bit ack_before_reset);
        int cycles;
        int limit;
        int core_resets_at_start;
        completed = 1'b0;
        ack_before_reset = 1'b0;
        read_data = 'x;
        if (!start_now)
            @(negedge reg_clk);
        if (!reg_rst_n)
            return;
        core_resets_at_start = core_resets;
        register_reset_flag = 1'b0;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        cycles = 0;
        limit = register_cycles_since_release < 4 ? REGISTER_ACK_CYCLES + 4 : REGISTER_ACK_CYCLES;

        // ACKNOWLEDGE
        forever begin
            @(negedge reg_clk);
            if (register_reset_flag || !reg_rst_n)
                return;
            if (reg_ack === 1'b1)
                break;
            cycles++;
            if (!rst_n) begin
                cycles = 0;
                limit = REGISTER_ACK_CYCLES + 4;
            end
            if (cycles > limit) begin
                fail($sformatf("no reg_ack %0d reg_clk cycles after a request (address %h, write %b)", limit,
                               address, write));
                reg_req = 1'b0;
                return;
            end
        end
        if (cycles > register_ack_longest)
            register_ack_longest = cycles;
        register_ack_cycle = clk_cycle;
        read_data = reg_rdata;
        ack_before_reset = core_resets == core_resets_at_start;
        if (!write && $isunknown(reg_rdata))
            fail($sformatf("reg_rdata is unknown after a read of address %h", address));
        reg_req = 1'b0;
        completed = 1'b1;

        // RELEASE
        cycles = 0;
        forever begin
            @(negedge reg_clk);
            if (register_reset_flag || !reg_rst_n || !rst_n)
                return;
            if (reg_ack !== 1'b1)
                break;
            if (!write && reg_rdata !== read_data)
                fail("reg_rdata changed while reg_ack was high");
            cycles++;
            if (cycles > REGISTER_ACK_CYCLES) begin
                fail($sformatf("reg_ack still high %0d cycles after reg_req fell", cycles));
                return;
            end
        end
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          completed;
        bit          early;
        register_access(1'b1, address, data, 1'b0, unused, completed, early);
        if (!completed)
            fail($sformatf("write of %h to address %h was not completed", data, address));
        note_write(address, data, 1'b1);
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] data);
        bit completed;
        bit early;
        register_access(1'b0, address, 32'd0, 1'b0, data, completed, early);
        if (!completed)
            fail($sformatf("read of address %h was not completed", address));
    endtask

    task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        register_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    // Every read-write register must read what the model holds. After a write
    // that a reset may have cut off, either value is accepted once.
    task automatic check_configuration(input string what);
        logic [31:0] data;
        logic [7:0]  address;
        for (int index = 0; index < 32; index++) begin
            address = index[7:0];
            if (!register_writable(address))
                continue;
            register_read(address, data);
            if (register_uncertain[index] && data === register_alternative[index]) begin
                register_expected[index] = data;
            end else if (data !== register_expected[index]) begin
                fail($sformatf("%s: register %h reads %h, expected %h", what, address, data,
                               register_expected[index]));
                register_expected[index] = data;
            end
            register_uncertain[index] = 1'b0;
        end
    endtask

    task automatic check_reset_values(input string what);
        for (int index = 0; index < 32; index++)
            if (index != ADDR_COMMAND)
                register_expect(index[7:0], reset_value(index[7:0]), what);
    endtask

    task automatic write_parameter_set(input int set);
        for (int index = 0; index < PARAMETER_COUNT; index++)
            register_write(ADDR_PARAMETERS + index[7:0], parameter_sets[set * PARAMETER_COUNT + index]);
    endtask

    task automatic configure(input int set, input int window_length);
        write_parameter_set(set);
        register_write(ADDR_COMMAND, COMMAND_COMMIT);
        register_write(ADDR_WINDOW_LENGTH, window_length);
    endtask

    // Polls STATUS until the reintegration command has been taken.
    task automatic wait_reintegration_taken(output logic [31:0] status);
        int polls;
        polls = 0;
        forever begin
            register_read(ADDR_STATUS, status);
            if (!status[3])
                return;
            polls++;
            if (polls > 400) begin
                fail("STATUS.REINTEGRATING stays high");
                return;
            end
        end
    endtask

    // RESETS

    task automatic assert_core_reset();
        clear_of_edges();
        rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
        clear_of_edges();
        rst_n = 1'b1;
    endtask

    task automatic reset_both(input real length_ns);
        clear_of_edges();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(length_ns);
        clear_of_edges();
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    endtask

    // scan_mode bypasses the reset synchronizers until the first reset is
    // asserted. From a random start a synchronizer can already read 0, and a
    // flop whose reset is modelled by its edge would then keep its value.
    task automatic start_run(input real length_ns);
        reset_register_model();
        #(0.5);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(0.5);
        scan_mode = 1'b0;
        #(0.5);
        checks_enabled = 1'b1;
        #(length_ns - 1.0);
        clear_of_edges();
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_cycles(4);
    endtask

    task automatic load_factors(input string scenario, input int count, input int base);
        string file_name;
        for (int index = base; index < base + 1024; index++)
            expected_words[index] = '0;
        file_name = $sformatf("tests/cases/factors_%s.hex", scenario);
        $readmemh(file_name, expected_words, base);
        for (int factor = 0; factor < count; factor++)
            if (expected_words[base + factor * FACTOR_WORDS][47:24] !== FACTOR_TAG)
                fail($sformatf("%s holds no factor %0d", file_name, factor));
    endtask

    // TESTS

    // Four live windows, a reintegration of all 256 stored samples with new
    // biases, and one more live window.
    task automatic test_workload();
        logic [31:0] status;
        logic [31:0] window_cycles;
        logic [31:0] sample_cycles;
        logic [31:0] config_value;
        bit          completed;
        bit          early;
        logic [31:0] unused;
        int          command_cycle;
        int          measured;

        load_factors("workload", 6, 0);
        imu_idle_noise = 1'b0;
        start_run(200.0);
        register_expect(ADDR_ID, ID_VALUE, "identification");
        register_write(ADDR_STATUS, STATUS_CORE_RESET);

        // LIVE WINDOWS WITH P0
        configure(0, 64);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 256;
        wait_for_factors(4, 200000);
        register_expect(ADDR_SAMPLE_COUNT, 256, "sample count after four windows");
        register_expect(ADDR_STORED_SAMPLES, 256, "stored samples after four windows");

        // REINTEGRATION WITH P1
        configure(1, 64);
        register_write(ADDR_REINT_END, 255);
        register_write(ADDR_REINT_LENGTH, 256);

        // Samples are offered from the acknowledge of the command on, so that
        // the ring is full and every write must wait for the window's reads.
        register_access(1'b1, ADDR_COMMAND, COMMAND_START, 1'b0, unused, completed, early);
        command_cycle = register_ack_cycle;
        imu_limit = 320;
        register_read(ADDR_STATUS, status);
        if (!status[3] || status[0])
            fail($sformatf("STATUS is %h in the access after the command, REINTEGRATING expected", status));
        wait_for_factors(5, 200000);
        measured = factor_done_cycle[4] - command_cycle;

        register_read(ADDR_WINDOW_CYCLES, window_cycles);
        register_read(ADDR_SAMPLE_CYCLES, sample_cycles);
        register_read(ADDR_CONFIG, config_value);
        if (config_value !== CONFIG_VALUE)
            fail($sformatf("CONFIG reads %h", config_value));
        if (measured < int'(window_cycles) - 60 || measured > int'(window_cycles) + 200)
            fail($sformatf("WINDOW_CYCLES reads %0d, but the factor's last word came %0d cycles after the command",
                           window_cycles, measured));
        if (sample_cycles == 0 || window_cycles > 256 * sample_cycles + 1000)
            fail($sformatf("SAMPLE_CYCLES reads %0d, which cannot bound a window of %0d cycles", sample_cycles,
                           window_cycles));

        // LIVE WINDOW WITH P1
        wait_for_factors(6, 60000);
        wait_cycles(20);
        register_expect(ADDR_SAMPLE_COUNT, 320, "sample count at the end");
        register_read(ADDR_STATUS, status);
        if (status[0] || status[1] != (factor_saturated[0] | factor_saturated[1] | factor_saturated[2]
                                       | factor_saturated[3] | factor_saturated[4] | factor_saturated[5]))
            fail($sformatf("STATUS reads %h at the end of the workload", status));

        $display("WINDOW_CYCLES register %0d, SAMPLE_CYCLES register %0d", window_cycles, sample_cycles);
        $display("FIGURE window_cycles %0d", measured);
        $display("FIGURE sample_cycles %0d", sample_cycles);
        $display("FIGURE lanes %0d", config_value[3:0]);
    endtask

    // Long and random stalls on the stream while the IMU is offered in every
    // cycle, so that the slots fill and the ring holds the IMU back.
    task automatic test_stall();
        logic [31:0] status;
        int          polls;

        load_factors("stall", 6, 0);
        start_run(200.0);
        configure(0, 32);
        ready_mode = READY_LOW;
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 1024;

        // SLOTS FULL
        polls = 0;
        do begin
            wait_cycles(2000);
            register_read(ADDR_STATUS, status);
            polls++;
        end while (!status[4] && polls < 60);
        if (!status[4])
            fail($sformatf("STATUS.SLOTS_FULL never rose with the stream held (STATUS %h)", status));
        if (m_axis_tvalid !== 1'b1)
            fail("no word is offered with every slot full");

        // The fifth window finishes and waits for a slot, and its samples and
        // the ring stay protected.
        wait_cycles(20000);
        register_expect(ADDR_SAMPLE_COUNT, 384, "sample count with the fifth window protected");
        register_expect(ADDR_STORED_SAMPLES, 256, "stored samples with the ring full");
        register_read(ADDR_STATUS, status);
        if (!status[4])
            fail($sformatf("STATUS is %h while the slots are full", status));
        if (imu_blocked_longest < 10000)
            fail($sformatf("the IMU port held back a sample for %0d cycles at most", imu_blocked_longest));

        // DRAIN WITH STALLS
        ready_mode = READY_SWEEP;
        wait_for_factors(2, 20000);
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        wait_for_factors(3, 20000);
        ready_percent = 15;
        wait_for_factors(4, 40000);
        ready_mode = READY_SWEEP;
        wait_for_factors(6, 60000);
        register_read(ADDR_STATUS, status);
        if (status[4] || status[0] || status[1])
            fail($sformatf("STATUS is %h after the slots drained", status));

        // LIVE_ENABLE CLEARED WITH A FACTOR WAITING
        ready_mode = READY_LOW;
        polls = 0;
        do begin
            wait_cycles(2000);
            register_read(ADDR_STATUS, status);
            polls++;
        end while (!status[4] && polls < 60);
        wait_cycles(16000);
        register_write(ADDR_CONTROL, 32'h0);
        ready_mode = READY_HIGH;

        // Nothing is protected any more, so every sample offered is taken.
        wait_cycles(4000);
        register_expect(ADDR_SAMPLE_COUNT, 1024, "sample count after LIVE_ENABLE was cleared");
    endtask

    // Reintegration in the middle of an open live window, then the replay.
    task automatic test_replay();
        logic [31:0] status;

        load_factors("replay", 3, 0);
        start_run(200.0);
        configure(0, 100);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 120;
        imu_idle_percent = 20;
        ready_mode = READY_RANDOM;
        ready_percent = 80;

        // New biases written one by one, without a commit, while the first
        // window runs must not reach it.
        wait (imu_taken >= 4);
        wait_cycles(300);
        for (int index = 0; index < 6; index++) begin
            register_write(ADDR_PARAMETERS + index[7:0], parameter_sets[PARAMETER_COUNT + index]);
            wait_cycles(random_range(50, 400));
        end
        wait_for_factors(1, 100000);
        wait (imu_taken >= 120);

        // COMMIT AND START TOGETHER
        write_parameter_set(1);
        register_write(ADDR_REINT_END, 99);
        register_write(ADDR_REINT_LENGTH, 100);
        register_write(ADDR_COMMAND, COMMAND_START | COMMAND_COMMIT);
        imu_limit = 200;

        // PRE-EMPTED REPLAY
        wait_for_factors(2, 200000);
        wait_cycles(random_range(500, 5000));
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_for_factors(4, 200000);
        wait_cycles(20);
        register_expect(ADDR_SAMPLE_COUNT, 200, "sample count after the replay");
        register_read(ADDR_STATUS, status);
        if (status[0] || status[3])
            fail($sformatf("STATUS is %h after the replay", status));
    endtask

    task automatic test_period8();
        load_factors("period8", 2, 0);
        start_run(200.0);
        configure(2, 50);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 100;
        imu_idle_percent = 30;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        wait_for_factors(2, 100000);
    endtask

    task automatic test_saturate();
        logic [31:0] status;
        bit          saturated;

        load_factors("saturate", 2, 0);
        imu_extreme = 1'b1;
        start_run(200.0);
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        configure(3, 16);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 32;
        wait_for_factors(2, 40000);
        saturated = expected_words[0][17] | expected_words[FACTOR_WORDS][17];
        register_read(ADDR_STATUS, status);
        if (status[1] !== saturated)
            fail($sformatf("STATUS is %h, SATURATED expected %b from the model's factors", status, saturated));

        // WRITE ONE TO CLEAR
        register_write(ADDR_STATUS, ~STATUS_SATURATED);
        register_expect(ADDR_STATUS, {30'd0, saturated, 1'b0}, "STATUS after clearing other bits");
        register_write(ADDR_STATUS, STATUS_SATURATED);
        register_expect(ADDR_STATUS, 32'd0, "STATUS after clearing SATURATED");
    endtask

    // Windows of one sample, rejected reintegrations and one of four samples.
    task automatic test_windows();
        logic [31:0] status;

        load_factors("windows", 5, 0);
        start_run(200.0);
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        configure(0, 1);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 4;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        wait_for_factors(4, 20000);
        register_write(ADDR_CONTROL, 32'h0);
        register_expect(ADDR_SAMPLE_COUNT, 4, "sample count");
        register_expect(ADDR_STORED_SAMPLES, 4, "stored samples");

        // REJECTED COMMANDS
        for (int index = 0; index < 4; index++) begin
            case (index)
                0: begin
                    register_write(ADDR_REINT_END, 3);
                    register_write(ADDR_REINT_LENGTH, 0);
                end
                1: register_write(ADDR_REINT_LENGTH, 257);
                2: begin
                    register_write(ADDR_REINT_END, 4);
                    register_write(ADDR_REINT_LENGTH, 1);
                end
                default: begin
                    register_write(ADDR_REINT_END, 3);
                    register_write(ADDR_REINT_LENGTH, 5);
                end
            endcase
            register_write(ADDR_COMMAND, COMMAND_START);
            wait_reintegration_taken(status);
            if (status !== STATUS_REJECTED)
                fail($sformatf("STATUS is %h after rejected command %0d", status, index));
            register_write(ADDR_STATUS, ~STATUS_REJECTED);
            register_expect(ADDR_STATUS, STATUS_REJECTED, "STATUS after a write of 0 to REJECTED");
            register_write(ADDR_STATUS, STATUS_REJECTED);
            register_expect(ADDR_STATUS, 32'd0, "STATUS after clearing REJECTED");
        end
        wait_cycles(2000);
        if (stream_factors != 4)
            fail("a rejected command produced a factor");

        // ACCEPTED COMMAND
        register_write(ADDR_REINT_LENGTH, 4);
        register_write(ADDR_COMMAND, COMMAND_START);
        register_read(ADDR_STATUS, status);
        if (status !== STATUS_REINTEGRATING)
            fail($sformatf("STATUS is %h in the access after an accepted command", status));
        wait_for_factors(5, 20000);
        wait_reintegration_taken(status);
        if (status !== 32'd0)
            fail($sformatf("STATUS is %h after the reintegration", status));

        // LIVE_ENABLE CLEARED IN AN OPEN WINDOW
        register_write(ADDR_WINDOW_LENGTH, 3);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 6;
        wait (imu_taken == 6);
        wait_cycles(2000);
        register_write(ADDR_WINDOW_LENGTH, 1);
        wait_cycles(2000);
        register_write(ADDR_CONTROL, 32'h0);
        wait_cycles(2000);
        if (stream_factors != 5)
            fail("a live window that lost LIVE_ENABLE was packed");

        // The discarded window's samples lose their protection, so the ring
        // takes 300 more samples without holding the IMU back.
        imu_limit = 306;
        wait_cycles(1000);
        register_expect(ADDR_SAMPLE_COUNT, 306, "sample count after the live window was discarded");
        register_expect(ADDR_STORED_SAMPLES, 256, "stored samples after the live window was discarded");

        // Neither does a live window cleared before its first sample.
        register_write(ADDR_CONTROL, 32'h1);
        wait_cycles(500);
        register_write(ADDR_CONTROL, 32'h0);
        wait_cycles(500);
        imu_limit = 606;
        wait_cycles(1000);
        register_expect(ADDR_SAMPLE_COUNT, 606, "sample count after a live window without samples");
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 607;
        wait_for_factors(6, 20000);

        // LIVE WINDOW OF 256 SAMPLES
        load_factors("workload", 5, 1024);
        imu_limit = 0;
        assert_core_reset();
        #(RESET_MIN_NS);
        release_core_reset();
        stream_phase = "live256";
        configure(1, 256);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 300;
        ready_mode = READY_HIGH;
        wait_cycles(50000);
        register_expect(ADDR_SAMPLE_COUNT, 256, "sample count with a window of 256 open");
        register_expect(ADDR_STORED_SAMPLES, 256, "stored samples with a window of 256 open");
        wait_for_factors(1, 150000);
    endtask

    // Live windows back to back, each with its own parameter set: rounding
    // ties in the exponential, saturation in one lane alone and random sets
    // with corner values. Then LIVE_ENABLE is cleared in a sweep of cycles
    // around the end of a factor.
    task automatic test_corners();
        logic [31:0] status;
        bit          saturated;
        int          taken_cycle;
        int          word_latency;

        load_factors("corners", CORNER_WINDOWS, 0);
        imu_corners = 1'b1;
        start_run(200.0);
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        register_write(ADDR_CONTROL, 32'h1);
        ready_mode = READY_RANDOM;
        ready_percent = 70;

        // PARAMETER SETS AND WINDOWS
        for (int window = 0; window < CORNER_WINDOWS; window++) begin
            for (int index = 0; index < PARAMETER_COUNT; index++)
                register_write(ADDR_PARAMETERS + index[7:0], corner_plan[window * PLAN_WORDS + index]);
            register_write(ADDR_COMMAND, COMMAND_COMMIT);
            register_write(ADDR_WINDOW_LENGTH, corner_plan[window * PLAN_WORDS + PLAN_WORDS - 1]);
            imu_limit += corner_plan[window * PLAN_WORDS + PLAN_WORDS - 1];
            wait_for_factors(window + 1, 20000);

            // The sticky bit follows the model's flag of this factor.
            saturated = expected_words[window * FACTOR_WORDS][17];
            register_read(ADDR_STATUS, status);
            if (status[1] !== saturated)
                fail($sformatf("STATUS is %h after corner window %0d, SATURATED expected %b", status, window,
                               saturated));
            register_write(ADDR_STATUS, STATUS_SATURATED);
        end
        register_expect(ADDR_SAMPLE_COUNT, imu_taken, "sample count after the corner windows");

        // LIVE_ENABLE RACE
        // Windows of one sample. The first measures the cycles from a sample
        // to its first stream word. In each later one the write of 0 lands in
        // another cycle around the end of the factor, and in every case the
        // sample offered while live integration is off must be skipped, so
        // that the next window starts with the sample after it.
        stream_phase = "race";
        race_first_factor = stream_factors;
        imu_corners = 1'b0;
        ready_mode = READY_HIGH;
        configure(0, 1);
        race_end[0] = imu_taken;
        imu_limit = imu_taken + 1;
        wait (imu_taken == imu_limit);
        taken_cycle = clk_cycle;
        wait (m_axis_tvalid === 1'b1);
        word_latency = clk_cycle - taken_cycle;
        wait_for_factors(race_first_factor + 1, 5000);
        for (int attempt = 0; attempt < RACE_ATTEMPTS; attempt++) begin
            race_end[2 * attempt + 1] = imu_taken;
            race_end[2 * attempt + 2] = imu_taken + 2;
            @(negedge reg_clk);
            repeat (attempt % 3) @(negedge clk);
            imu_limit = imu_taken + 1;
            wait (imu_taken == imu_limit);
            wait_cycles(word_latency - RACE_LEAD + attempt / 2 - RACE_ATTEMPTS / 4);
            register_write(ADDR_CONTROL, 32'h0);
            wait_for_factors(race_first_factor + 2 * attempt + 2, 5000);
            wait_cycles(10);
            imu_limit = imu_taken + 1;
            wait (imu_taken == imu_limit);
            wait_cycles(10);
            register_write(ADDR_CONTROL, 32'h1);
            imu_limit = imu_taken + 1;
            wait_for_factors(race_first_factor + 2 * attempt + 3, 5000);
        end
        register_expect(ADDR_SAMPLE_COUNT, imu_taken, "sample count after the LIVE_ENABLE race");
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] patterns [0:3];
        logic [31:0] status;

        start_run(200.0);
        patterns[0] = 32'hFFFFFFFF;
        patterns[1] = 32'h00000000;
        patterns[2] = 32'hA5A5A5A5;
        patterns[3] = 32'h5A5A5A5A;

        // RESET VALUES AND UNMAPPED ADDRESSES
        check_reset_values("reset value");
        register_expect(ADDR_COMMAND, 32'd0, "COMMAND");
        for (int address = 32; address < 256; address += 7)
            register_expect(address[7:0], 32'd0, "unmapped address");
        register_expect(8'hFF, 32'd0, "unmapped address");

        // READ-WRITE REGISTERS
        for (int pattern = 0; pattern < 4; pattern++) begin
            for (int address = 0; address < 32; address++)
                if (register_writable(address[7:0]) && address != ADDR_CONTROL)
                    register_write(address[7:0], patterns[pattern]);
            check_configuration($sformatf("pattern %h", patterns[pattern]));
        end
        for (int address = 0; address < 32; address++)
            if (register_writable(address[7:0]) && address != ADDR_CONTROL)
                register_write(address[7:0], {address[7:0], ~address[7:0], address[7:0] ^ 8'h3C, address[7:0]});
        check_configuration("address pattern");

        // WINDOW_LENGTH LIMITS
        register_write(ADDR_WINDOW_LENGTH, 256);
        register_write(ADDR_WINDOW_LENGTH, 0);
        register_write(ADDR_WINDOW_LENGTH, 257);
        register_write(ADDR_WINDOW_LENGTH, 511);
        register_expect(ADDR_WINDOW_LENGTH, 256, "WINDOW_LENGTH after writes of 0, 257 and 511");
        register_write(ADDR_WINDOW_LENGTH, 1);
        register_expect(ADDR_WINDOW_LENGTH, 1, "WINDOW_LENGTH");
        register_write(ADDR_CONTROL, 32'hFFFFFFFF);
        register_expect(ADDR_CONTROL, 32'h1, "CONTROL");
        register_write(ADDR_CONTROL, 32'h0);

        // READ-ONLY REGISTERS AND UNMAPPED WRITES
        register_write(ADDR_ID, 32'h0);
        register_write(ADDR_CONFIG, 32'h0);
        register_write(ADDR_SAMPLE_COUNT, 32'hFFFFFFFF);
        register_write(ADDR_STORED_SAMPLES, 32'hFFFFFFFF);
        register_write(ADDR_WINDOW_CYCLES, 32'hFFFFFFFF);
        register_write(ADDR_SAMPLE_CYCLES, 32'hFFFFFFFF);
        for (int address = 12; address < 16; address++)
            register_write(address[7:0], 32'hFFFFFFFF);
        for (int address = 30; address < 256; address += 15)
            register_write(address[7:0], 32'hFFFFFFFF);
        register_expect(ADDR_ID, ID_VALUE, "ID after a write");
        register_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
        register_expect(ADDR_SAMPLE_COUNT, 32'd0, "SAMPLE_COUNT after a write");
        register_expect(ADDR_STORED_SAMPLES, 32'd0, "STORED_SAMPLES after a write");
        register_expect(ADDR_WINDOW_CYCLES, 32'd0, "WINDOW_CYCLES after a write");
        register_expect(ADDR_SAMPLE_CYCLES, 32'd0, "SAMPLE_CYCLES after a write");
        register_expect(8'h0C, 32'd0, "unmapped address after a write");
        register_expect(8'h1E, 32'd0, "unmapped address after a write");
        register_expect(8'h2D, 32'd0, "unmapped address after a write");
        check_configuration("after writes to read-only and unmapped addresses");

        // COMMIT LEAVES THE SHADOW REGISTERS
        register_write(ADDR_COMMAND, COMMAND_COMMIT);
        register_write(ADDR_COMMAND, 32'hFFFFFFFC);
        register_expect(ADDR_COMMAND, 32'd0, "COMMAND after a commit");
        check_configuration("after a commit");

        // STATUS
        register_expect(ADDR_STATUS, STATUS_CORE_RESET, "STATUS");
        register_write(ADDR_STATUS, 32'h0);
        register_write(ADDR_STATUS, ~STATUS_CORE_RESET);
        register_expect(ADDR_STATUS, STATUS_CORE_RESET, "STATUS after writes that leave CORE_RESET");
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        register_expect(ADDR_STATUS, 32'd0, "STATUS after clearing CORE_RESET");
        register_write(ADDR_STATUS, 32'hFFFFFFFF);
        register_expect(ADDR_STATUS, 32'd0, "STATUS after a write of ones");

        // REJECTED SETS, ONE CLEARS
        register_write(ADDR_REINT_LENGTH, 0);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_reintegration_taken(status);
        if (status !== STATUS_REJECTED)
            fail($sformatf("STATUS is %h after a command of length 0 with no samples", status));
        register_write(ADDR_REINT_LENGTH, 1);
        register_write(ADDR_COMMAND, COMMAND_START | COMMAND_COMMIT);
        wait_reintegration_taken(status);
        if (status !== STATUS_REJECTED)
            fail($sformatf("STATUS is %h after a command with no stored sample", status));
        register_write(ADDR_STATUS, STATUS_REJECTED);
        register_expect(ADDR_STATUS, 32'd0, "STATUS after clearing REJECTED");
        check_configuration("at the end");
        if (stream_words_total != 0)
            fail("the stream sent words in the register test");
        $display("longest register acknowledge %0d reg_clk cycles", register_ack_longest);
    endtask

    // Random features with exact two-cycle latency, and core resets with a
    // feature offered in every cycle around them.
    task automatic test_feature();
        logic [31:0] data;
        bit          completed;
        bit          early;

        start_run(200.0);
        feature_valid_percent = 60;
        wait_cycles(1500);
        imu_limit = 8;
        for (int round = 0; round < 6; round++) begin
            feature_valid_percent = 100;
            wait_cycles(random_range(3, 40));
            #(random_range(0, 70) * clk_period_ns / 10.0);
            assert_core_reset();
            #(RESET_MIN_NS + random_range(0, 50));
            #(round * clk_period_ns / 6.0);
            release_core_reset();

            // A register access in the first cycle after release.
            register_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, data, completed, early);
            if (!completed || data !== STATUS_CORE_RESET)
                fail($sformatf("STATUS reads %h in the first access after a core reset", data));
            feature_valid_percent = random_range(20, 90);
            wait_cycles(random_range(100, 300));
        end
        if (features_passed < 1000)
            fail($sformatf("only %0d features passed", features_passed));
        register_expect(ADDR_SAMPLE_COUNT, 8, "samples taken after the last core reset");
    endtask

    // Core reset alone in mid-traffic, with the stream held at word 0, 1, 40
    // and 89 of a factor and a register transfer under way.
    task automatic test_reset_core();
        logic [31:0] data;
        logic [31:0] status;
        bit          completed;
        bit          early;
        int          cut_words [0:3];
        int          waited;
        int          resets_before;

        load_factors("windows", 4, 0);
        start_run(200.0);
        cut_words[0] = 0;
        cut_words[1] = 1;
        cut_words[2] = 40;
        cut_words[3] = 89;
        for (int round = 0; round <= 4; round++) begin
            // Sample 0 is taken before live integration starts.
            imu_limit = 1;
            wait (imu_taken == 1);
            configure(0, 1);
            register_write(ADDR_CONTROL, 32'h1);
            imu_limit = 1024;
            ready_mode = READY_HIGH;
            if (round == 4) begin
                wait_for_factors(3, 20000);
                break;
            end

            // HOLD THE STREAM AT THE CUT
            hold_factor = round;
            hold_word = cut_words[round];
            waited = 0;
            while (!(stream_factors == round && stream_word == cut_words[round] && stream_seen_valid)
                   && waited < 40000) begin
                @(negedge clk);
                waited++;
            end
            wait_cycles(2);
            if (!(stream_factors == round && stream_word == cut_words[round] && m_axis_tvalid))
                fail($sformatf("the stream could not be held at word %0d of factor %0d", cut_words[round],
                               round));

            // RESET DURING A REGISTER TRANSFER
            resets_before = core_resets;
            fork
                begin
                    @(negedge reg_clk);
                    #(reg_clk_period_ns * (round % 2 == 0 ? random_range(0, 2) : random_range(2, 8))
                      + random_range(1, 19));
                    assert_core_reset();
                    imu_limit = 1;
                    #(RESET_MIN_NS + random_range(0, 30));
                    hold_factor = -1;
                    release_core_reset();
                end
            join_none
            case (round)
                0: begin
                    register_access(1'b0, ADDR_STATUS, 32'd0, 1'b0, data, completed, early);
                    if (!early && data !== STATUS_CORE_RESET)
                        fail($sformatf("a read of STATUS held across a core reset returned %h", data));
                end
                1: begin
                    register_access(1'b1, ADDR_REINT_END, 32'h0000A5A5, 1'b0, data, completed, early);
                    if (!early)
                        note_write(ADDR_REINT_END, 32'h0000A5A5, 1'b1);
                end
                2: begin
                    register_access(1'b0, ADDR_SAMPLE_COUNT, 32'd0, 1'b0, data, completed, early);
                    if (!early && data > 1)
                        fail($sformatf("a read of SAMPLE_COUNT held across a core reset returned %h", data));
                end
                default: begin
                    register_access(1'b1, ADDR_WINDOW_LENGTH, 32'd7, 1'b0, data, completed, early);
                    if (!early)
                        note_write(ADDR_WINDOW_LENGTH, 32'd7, 1'b1);
                end
            endcase
            if (!completed)
                fail("a register transfer held across a core reset was not performed");
            if (!early)
                transfers_across_reset++;
            wait (core_resets > resets_before && rst_n);
            wait_cycles(6);

            // STATE AFTER THE RESET
            register_read(ADDR_STATUS, status);
            if (status !== STATUS_CORE_RESET)
                fail($sformatf("STATUS is %h after a core reset", status));
            register_write(ADDR_STATUS, STATUS_CORE_RESET);
            check_configuration("after a core reset");
            register_expect(ADDR_SAMPLE_COUNT, 1, "sample count after a core reset");
            register_expect(ADDR_STORED_SAMPLES, 1, "stored samples after a core reset");
            register_expect(ADDR_WINDOW_CYCLES, 0, "WINDOW_CYCLES after a core reset");
            register_expect(ADDR_SAMPLE_CYCLES, 0, "SAMPLE_CYCLES after a core reset");
            if (stream_factors != 0 || stream_word != 0)
                fail("the stream sent words after a core reset with no live window");
        end
        if (transfers_across_reset == 0)
            fail("no register transfer was held across a core reset");
    endtask

    // Register port reset alone in each cycle of a read, of a write and of a
    // command write.
    task automatic test_reset_reg();
        logic [31:0] data;
        logic [31:0] status;
        logic [31:0] value;
        logic [7:0]  address;
        bit          completed;
        bit          early;
        int          factors_before;
        int          resets_before;

        load_factors("windows", 1, 0);
        start_run(200.0);
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        write_parameter_set(0);
        register_write(ADDR_COMMAND, COMMAND_COMMIT);
        register_write(ADDR_REINT_END, 0);
        register_write(ADDR_REINT_LENGTH, 1);
        imu_limit = 1;
        wait (imu_taken == 1);
        wait_cycles(10);
        for (int kind = 0; kind < 3; kind++) begin
            for (int cycle = 0; cycle < 18; cycle++) begin
                address = ADDR_PARAMETERS + 8'((cycle + kind) % PARAMETER_COUNT);
                value = ~register_expected[address];
                factors_before = stream_factors;
                resets_before = register_resets;
                fork
                    begin
                        @(negedge reg_clk);
                        #(reg_clk_period_ns * cycle + random_range(1, 19));
                        clear_of_edges();
                        reg_rst_n = 1'b0;
                        #(RESET_MIN_NS + random_range(0, 20));
                        clear_of_edges();
                        reg_rst_n = 1'b1;
                    end
                join_none
                case (kind)
                    0: register_access(1'b0, ADDR_ID, 32'd0, 1'b0, data, completed, early);
                    1: register_access(1'b1, address, value, 1'b0, data, completed, early);
                    default: register_access(1'b1, ADDR_COMMAND, COMMAND_START, 1'b0, data, completed, early);
                endcase
                if (kind == 0 && completed && data !== ID_VALUE)
                    fail($sformatf("ID read %h before a register port reset", data));
                if (kind == 1)
                    note_write(address, value, completed);
                wait (register_resets > resets_before && reg_rst_n);

                // A request in the first reg_clk cycle after release.
                register_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, status, completed, early);
                if (!completed)
                    fail("the first request after a register port reset was not completed");
                if (status[0] || status[1] || status[2])
                    fail($sformatf("STATUS is %h after a register port reset", status));
                check_configuration($sformatf("register port reset in cycle %0d of transfer kind %0d", cycle,
                                              kind));
                if (kind == 2) begin
                    wait_cycles(1500);
                    wait_reintegration_taken(status);
                    if (status !== 32'd0)
                        fail($sformatf("STATUS is %h after a command cut by a register port reset", status));
                    if (stream_factors > factors_before + 1)
                        fail("a command write ran twice across a register port reset");
                end
            end
        end
        if (stream_factors == 0)
            fail("no command write survived a register port reset");
        register_expect(ADDR_SAMPLE_COUNT, 1, "sample count after register port resets");
    endtask

    // Both resets together at their minimum length from random states, and
    // in each cycle of a register transfer, then a short scenario.
    task automatic test_reset_both();
        logic [31:0] data;
        bit          completed;
        bit          early;
        logic [7:0]  address;
        int          resets_before;

        load_factors("windows", 4, 0);
        stream_phase = "random";
        start_run(RESET_MIN_NS);
        check_reset_values("reset value from the first reset");
        for (int cycle = 0; cycle < 16; cycle++) begin
            // RANDOM TRAFFIC
            imu_idle_percent = random_range(0, 60);
            ready_mode = READY_RANDOM;
            ready_percent = random_range(10, 100);
            for (int index = 0; index < PARAMETER_COUNT; index++)
                register_write(ADDR_PARAMETERS + index[7:0], random_word() & 32'h003FFFFF);
            register_write(ADDR_COMMAND, COMMAND_COMMIT);
            register_write(ADDR_WINDOW_LENGTH, random_range(1, 3));
            register_write(ADDR_CONTROL, 32'h1);
            imu_limit = imu_taken + random_range(1, 12);
            wait_cycles(random_range(200, 1500));
            if (random_percent(50)) begin
                register_write(ADDR_REINT_END, imu_taken - 1);
                register_write(ADDR_REINT_LENGTH, random_range(1, 4));
                register_write(ADDR_COMMAND, COMMAND_START);
            end
            wait_cycles(random_range(0, 300));

            // RESET IN CYCLE cycle OF A TRANSFER
            resets_before = register_resets;
            fork
                begin
                    @(negedge reg_clk);
                    #(reg_clk_period_ns * cycle + random_range(1, 19));
                    reset_both(RESET_MIN_NS);
                end
            join_none
            address = ADDR_PARAMETERS + 8'(cycle % PARAMETER_COUNT);
            if (cycle % 2 == 0)
                register_access(1'b0, ADDR_SAMPLE_COUNT, 32'd0, 1'b0, data, completed, early);
            else
                register_access(1'b1, address, 32'h00123456, 1'b0, data, completed, early);
            wait (register_resets > resets_before && reg_rst_n);
            imu_limit = 0;
            register_access(1'b0, ADDR_STATUS, 32'd0, 1'b1, data, completed, early);
            if (!completed || data !== STATUS_CORE_RESET)
                fail($sformatf("STATUS reads %h in the first access after both resets", data));
            check_reset_values($sformatf("both resets in cycle %0d", cycle));
            if (stream_factors != 0 || stream_word != 0)
                fail("the stream sent words after both resets");
        end

        // SHORT SCENARIO
        stream_phase = "final";
        ready_mode = READY_HIGH;
        imu_idle_percent = 0;
        configure(0, 1);
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 4;
        wait_for_factors(4, 20000);
        register_expect(ADDR_SAMPLE_COUNT, 4, "sample count after the short scenario");
    endtask

    // MEMORY TEST

    function automatic logic [31:0] self_check_word(input int macro, input int bit_number, input int address,
                                                    input int step, input bit enable);
        return {10'd0, step[3:0], address[7:0], bit_number[5:0], macro[2:0], enable};
    endfunction

    // STARTS counts the accepted starts since the last core reset.
    function automatic logic [31:0] memtest_status_word(input bit busy, input bit done, input bit idle,
                                                        input logic [5:0] fail_bits);
        return {12'd0, memtest_starts[3:0], 2'd0, fail_bits, 4'd0, idle, |fail_bits, done, busy};
    endfunction

    // An accepted start clears the last result and shows BUSY and TESTING in
    // the next accesses.
    task automatic memory_test_start(output int start_cycle);
        logic [31:0] data;
        register_read(ADDR_MEMTEST_STATUS, data);
        if (data[3:0] !== 4'b1000 && data[3:0] !== 4'b1010 && data[3:0] !== 4'b1110)
            fail($sformatf("MEMTEST_STATUS is %h before a memory-test start, IDLE without BUSY expected", data));
        register_write(ADDR_MEMTEST_COMMAND, MEMTEST_KEY);
        start_cycle = register_ack_cycle;
        memtest_starts++;
        stream_quiet = 1'b1;
        register_expect(ADDR_MEMTEST_STATUS, memtest_status_word(1'b1, 1'b0, 1'b0, 6'd0),
                        "MEMTEST_STATUS after a start");
        register_read(ADDR_STATUS, data);
        if ((data & (STATUS_TESTING | STATUS_TEST_REFUSED)) !== STATUS_TESTING)
            fail($sformatf("STATUS is %h after a memory-test start, TESTING expected", data));
        register_read(ADDR_MEMTEST_LOCATION, data);
        if (data[31] !== 1'b0)
            fail($sformatf("MEMTEST_FAIL_LOCATION is %h after a start, VALID clear expected", data));
        register_expect(ADDR_MEMTEST_SIGNATURE, 32'd0, "MEMTEST_SIGNATURE after a start");
    endtask

    // Polls MEMTEST_STATUS until DONE. done_cycle is the acknowledge of that read.
    task automatic memory_test_wait(input int start_cycle, output logic [31:0] status, output int done_cycle);
        forever begin
            register_read(ADDR_MEMTEST_STATUS, status);
            if (status[1] === 1'b1)
                break;
            if (status[3:0] !== 4'b0001 && status[3:0] !== 4'b0101)
                fail($sformatf("MEMTEST_STATUS reads %h while the test runs, BUSY without IDLE expected", status));
            if (clk_cycle - start_cycle > MEMTEST_CYCLE_LIMIT + 2000) begin
                fail($sformatf("the memory test has not ended %0d cycles after its start", clk_cycle - start_cycle));
                break;
            end
        end
        done_cycle = register_ack_cycle;
        if (status[0] !== 1'b0)
            fail($sformatf("MEMTEST_STATUS reads %h, BUSY with DONE", status));
        stream_quiet = 1'b0;

        // The end of the test restarts the factor sequence numbers.
        if (stream_word != 0)
            fail("a factor was cut by the memory test");
        stream_factors = 0;
    endtask

    // Fail bits, first failure and signature of the finished test, and
    // TESTING low. A macro number of -1 expects no failure.
    task automatic memory_test_result(input int macro, input int address, input int step, input int operation,
                                      input string what);
        logic [5:0]  fail_bits;
        logic [31:0] data;
        fail_bits = macro >= 0 ? 6'(1 << macro) : 6'd0;
        register_expect(ADDR_MEMTEST_STATUS, memtest_status_word(1'b0, 1'b1, 1'b1, fail_bits), what);
        if (macro >= 0) begin
            register_expect(ADDR_MEMTEST_LOCATION, {1'b1, 16'd0, macro[2:0], step[3:0], address[7:0]}, what);
            register_expect(ADDR_MEMTEST_FAIL_OP, 32'(operation), what);
        end else begin
            register_read(ADDR_MEMTEST_LOCATION, data);
            if (data[31] !== 1'b0)
                fail($sformatf("%s: MEMTEST_FAIL_LOCATION reads %h, VALID clear expected", what, data));
        end
        register_expect(ADDR_MEMTEST_SIGNATURE, MEMTEST_HEALTHY_SIGNATURE, what);
        register_read(ADDR_STATUS, data);
        if (data[6] !== 1'b0)
            fail($sformatf("%s: STATUS reads %h after the test, TESTING clear expected", what, data));
    endtask

    // MEMTEST_CYCLES counts the cycles with BUSY, from the cycle after the
    // start to the test's last cycle, and imu_ready is low in exactly these
    // cycles. With samples offered in every cycle, imu_ready is also low in
    // the cycle of the start when a sample was taken just before it, and a
    // sample taken in the cycle of the start adds one cycle to the test.
    task automatic memory_test_cycles(input int start_cycle, input int done_cycle, input bit samples_offered,
                                      output int cycles, output int rise_cycle, output bit waited);
        logic [31:0] data;
        int          first;
        int          last;
        register_read(ADDR_MEMTEST_CYCLES, data);
        cycles = int'(data);
        first = -1;
        last = -1;
        for (int index = 0; index < 16 && index < ready_low_count; index++) begin
            if (ready_low_firsts[(ready_low_count - 1 - index) % 16] <= start_cycle) begin
                first = ready_low_firsts[(ready_low_count - 1 - index) % 16];
                last = ready_low_lasts[(ready_low_count - 1 - index) % 16];
                break;
            end
        end
        rise_cycle = last + 1;
        waited = samples_offered && cycles == last - first + 1;
        if (last < start_cycle || last > done_cycle)
            fail($sformatf("imu_ready was low from cycle %0d to %0d, which does not span the test (start %0d, done %0d)",
                           first, last, start_cycle, done_cycle));
        else if (cycles != last - first + 1 && !(samples_offered && cycles == last - first))
            fail($sformatf("MEMTEST_CYCLES reads %0d, but imu_ready was low for %0d cycles", cycles,
                           last - first + 1));
        if (cycles < MEMTEST_OPERATIONS || cycles > MEMTEST_CYCLE_LIMIT)
            fail($sformatf("MEMTEST_CYCLES reads %0d, outside %0d to %0d", cycles, MEMTEST_OPERATIONS,
                           MEMTEST_CYCLE_LIMIT));
    endtask

    // A whole test on healthy memories.
    task automatic memory_test_healthy(input string what);
        logic [31:0] status;
        int          start_cycle;
        int          done_cycle;
        memory_test_start(start_cycle);
        memory_test_wait(start_cycle, status, done_cycle);
        memory_test_result(-1, 0, 0, 0, what);
    endtask

    task automatic memory_test_snapshot();
        for (int index = 0; index < 5; index++)
            register_read(ADDR_MEMTEST_STATUS + index[7:0], memtest_before[index]);
    endtask

    // A refused start sets TEST_REFUSED and changes no memory-test register
    // from the last snapshot. status_bits are STATUS bits that the refusal's
    // cause must show.
    task automatic memory_test_refused(input logic [31:0] status_bits, input string what);
        logic [31:0] data;
        register_write(ADDR_MEMTEST_COMMAND, MEMTEST_KEY);
        register_read(ADDR_STATUS, data);
        if ((data & (STATUS_TEST_REFUSED | STATUS_TESTING)) !== STATUS_TEST_REFUSED)
            fail($sformatf("%s: STATUS is %h after a start, TEST_REFUSED expected", what, data));
        if ((data & status_bits) !== status_bits)
            fail($sformatf("%s: STATUS is %h, bits %h expected", what, data, status_bits));

        // IDLE follows the integration path, which stays busy here.
        for (int index = 0; index < 5; index++) begin
            register_read(ADDR_MEMTEST_STATUS + index[7:0], data);
            if (index == 0 && data[3] !== 1'b0)
                fail($sformatf("%s: MEMTEST_STATUS reads %h after a refused start, IDLE clear expected", what, data));
            if (index == 0)
                data[3] = memtest_before[0][3];
            if (data !== memtest_before[index])
                fail($sformatf("%s: register %h reads %h after a refused start, %h before", what,
                               ADDR_MEMTEST_STATUS + index[7:0], data, memtest_before[index]));
        end
        register_write(ADDR_STATUS, STATUS_TEST_REFUSED);
        register_read(ADDR_STATUS, data);
        if (data[5] !== 1'b0)
            fail($sformatf("%s: STATUS is %h after clearing TEST_REFUSED", what, data));
    endtask

    task automatic reintegration_rejected(input int sample_end, input int length, input string what);
        logic [31:0] status;
        register_write(ADDR_REINT_END, sample_end);
        register_write(ADDR_REINT_LENGTH, length);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_reintegration_taken(status);
        if (status[0] !== 1'b1)
            fail($sformatf("%s: STATUS is %h, REJECTED expected", what, status));
        register_write(ADDR_STATUS, STATUS_REJECTED);
    endtask

    // Registers, a healthy test with its cycle figure, a start and a
    // reintegration command while it runs, then the self-check on each macro.
    task automatic test_memory_registers();
        logic [31:0] data;
        logic [31:0] status;
        int          start_cycle;
        int          done_cycle;
        int          cycles;
        int          healthy_cycles;
        int          rise_cycle;
        bit          waited;
        self_check_t check;

        // RESET VALUES AND ACCESS
        for (int address = ADDR_MEMTEST_COMMAND; address <= ADDR_MEMTEST_CYCLES; address++)
            register_expect(address[7:0], address == ADDR_MEMTEST_STATUS ? 32'h8 : 32'd0,
                            "memory-test register after reset");
        register_write(ADDR_MEMTEST_SELF_CHECK, 32'hFFFFFFFF);
        register_expect(ADDR_MEMTEST_SELF_CHECK, 32'h003FFFFF, "MEMTEST_SELF_CHECK after a write of ones");
        register_write(ADDR_MEMTEST_SELF_CHECK, 32'h002A5A5A);
        register_expect(ADDR_MEMTEST_SELF_CHECK, 32'h002A5A5A, "MEMTEST_SELF_CHECK");
        register_write(ADDR_MEMTEST_SELF_CHECK, 32'd0);
        for (int address = ADDR_MEMTEST_STATUS; address <= ADDR_MEMTEST_CYCLES; address++)
            register_write(address[7:0], 32'hFFFFFFFF);

        // Only the key starts the test.
        cycles = ready_low_count;
        register_write(ADDR_MEMTEST_COMMAND, 32'hFFFFFFFF);
        register_write(ADDR_MEMTEST_COMMAND, MEMTEST_KEY ^ 32'h1);
        register_write(ADDR_MEMTEST_COMMAND, MEMTEST_KEY ^ 32'h80000000);
        register_write(ADDR_MEMTEST_COMMAND, ~MEMTEST_KEY);
        wait_cycles(50);
        for (int address = ADDR_MEMTEST_COMMAND; address <= ADDR_MEMTEST_CYCLES; address++)
            register_expect(address[7:0], address == ADDR_MEMTEST_STATUS ? 32'h8 : 32'd0,
                            "memory-test register after writes other than the key");
        register_expect(ADDR_STATUS, 32'd0, "STATUS after writes other than the key");
        if (ready_low_count != cycles || ready_low_open)
            fail("imu_ready fell after writes other than the key");

        // HEALTHY TEST
        memory_test_start(start_cycle);

        // A second start is refused and the test runs on.
        register_write(ADDR_MEMTEST_COMMAND, MEMTEST_KEY);
        register_read(ADDR_STATUS, status);
        if (status !== (STATUS_TEST_REFUSED | STATUS_TESTING))
            fail($sformatf("STATUS is %h after a start while the test runs", status));
        register_write(ADDR_STATUS, STATUS_TEST_REFUSED);
        register_expect(ADDR_STATUS, STATUS_TESTING, "STATUS after clearing TEST_REFUSED while the test runs");

        // A reintegration command is rejected.
        register_write(ADDR_REINT_END, 0);
        register_write(ADDR_REINT_LENGTH, 1);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_reintegration_taken(status);
        if (status !== (STATUS_REJECTED | STATUS_TESTING))
            fail($sformatf("STATUS is %h after a reintegration command while the test runs", status));
        register_write(ADDR_STATUS, STATUS_REJECTED);

        memory_test_wait(start_cycle, status, done_cycle);
        memory_test_result(-1, 0, 0, 0, "healthy test");
        register_expect(ADDR_MEMTEST_LOCATION, 32'd0, "MEMTEST_FAIL_LOCATION after a healthy test");
        register_expect(ADDR_MEMTEST_FAIL_OP, 32'd0, "MEMTEST_FAIL_OP after a healthy test");
        register_expect(ADDR_STATUS, 32'd0, "STATUS after a healthy test");
        memory_test_cycles(start_cycle, done_cycle, 1'b0, healthy_cycles, rise_cycle, waited);
        $display("FIGURE memory_test_cycles %0d", healthy_cycles);

        // SELF-CHECK ON EACH MACRO
        // The register is copied at the start, so a write while the test
        // runs changes nothing.
        foreach (SELF_CHECK_CASES[index]) begin
            check = SELF_CHECK_CASES[index];
            register_write(ADDR_MEMTEST_SELF_CHECK, self_check_word(check.macro, check.bit_number, check.address,
                                                                    check.step, 1'b1));
            memory_test_start(start_cycle);
            register_write(ADDR_MEMTEST_SELF_CHECK, index % 2 == 0 ? 32'd0 : self_check_word(5 - check.macro, 7, 3, 1,
                                                                                               1'b1));
            memory_test_wait(start_cycle, status, done_cycle);
            memory_test_result(check.macro, check.address, check.step, check.operation,
                               $sformatf("self-check on macro %0d", check.macro));
            memory_test_cycles(start_cycle, done_cycle, 1'b0, cycles, rise_cycle, waited);
            if (cycles != healthy_cycles)
                fail($sformatf("a self-check test took %0d cycles, the healthy test %0d", cycles, healthy_cycles));
        end

        // Outside the macros, bits and steps with reads, or not enabled,
        // nothing is inverted.
        for (int index = 0; index < 5; index++) begin
            case (index)
                0: data = self_check_word(6, 5, 9, 1, 1'b1);
                1: data = self_check_word(2, 48, 9, 1, 1'b1);
                2: data = self_check_word(3, 8, 0, 13, 1'b1);
                3: data = self_check_word(4, 8, 0, 6, 1'b1);
                default: data = self_check_word(3, 8, 0, 1, 1'b0);
            endcase
            register_write(ADDR_MEMTEST_SELF_CHECK, data);
            memory_test_healthy($sformatf("self-check register %h", data));
        end
        register_expect(ADDR_STATUS, 32'd0, "STATUS after the memory tests");
        if (stream_words_total != 0)
            fail("the stream sent words in the memory test");
    endtask

    // Samples offered in every cycle, so that each test starts with a sample
    // taken in the cycle of the start or in the cycle before it. In the first
    // case the test waits one cycle for the sample's write.
    task automatic test_memory_sample_waits();
        logic [31:0] status;
        int          start_cycle;
        int          done_cycle;
        int          cycles;
        int          rise_cycle;
        bit          waited;
        int          waits;

        wait_stream_idle(20000);
        imu_limit = imu_taken + 1000000;
        waits = 0;
        for (int attempt = 0; attempt < 6; attempt++) begin
            wait_cycles(random_range(20, 60));
            memory_test_start(start_cycle);
            memory_test_wait(start_cycle, status, done_cycle);
            memory_test_result(-1, 0, 0, 0, "test with samples offered in every cycle");
            memory_test_cycles(start_cycle, done_cycle, 1'b1, cycles, rise_cycle, waited);
            if (imu_transfer_cycle < rise_cycle)
                fail("no sample was taken after the test ended");
            waits += waited;
        end
        imu_limit = imu_taken;
        if (waits == 0 || waits == 6)
            fail($sformatf("%0d of 6 tests waited for a sample's write, so a start case was not reached", waits));
        $display("%0d of 6 tests waited for a sample's write", waits);
    endtask

    // The test after the replay run's integration and streaming, in which
    // every macro has read words other than zero (finding 27).
    task automatic test_memory_after_replay();
        logic [31:0] data;
        register_write(ADDR_CONTROL, 32'h0);
        wait_stream_idle(20000);
        for (int factor = 0; factor < tlast_count && factor < 256; factor++)
            if (tlast_words[factor] == 48'd0)
                fail($sformatf("the last word of factor %0d is zero", factor));
        if (tlast_count < 4)
            fail($sformatf("only %0d factors were streamed, so factor RAM 1 was never read", tlast_count));
        memory_test_healthy("test after the replay");
        register_expect(ADDR_SAMPLE_COUNT, 0, "SAMPLE_COUNT after the test");
        register_expect(ADDR_STORED_SAMPLES, 0, "STORED_SAMPLES after the test");
        register_read(ADDR_STATUS, data);
        if (data[5] || data[3] || data[4])
            fail($sformatf("STATUS is %h after the test", data));
    endtask

    // Each refusal with integration or the stream running, which then
    // carries on as the model gives.
    task automatic test_memory_refusals();
        logic [31:0] status;

        // LIVE WINDOW OPEN AND INTEGRATING
        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        register_expect(ADDR_STATUS, 32'd0, "STATUS before the refusals");
        memory_test_snapshot();
        memory_test_refused(32'd0, "live window of 256 open");
        register_write(ADDR_CONTROL, 32'h0);
        wait (imu_taken == imu_limit);
        wait_cycles(2000);
        wait_stream_idle(20000);
        memory_test_healthy("test after a live window of 256");
        load_factors("windows", 5, MEMTEST_DATA_BASE);
        plan_start();
        imu_taken = 0;
        imu_limit = 0;
        ready_mode = READY_RANDOM;
        ready_percent = 60;

        // LIVE INTEGRATION ENABLED
        configure(0, 1);
        register_write(ADDR_CONTROL, 32'h1);
        memory_test_snapshot();
        memory_test_refused(32'd0, "live integration enabled");
        for (int sample = 0; sample < 4; sample++)
            plan_factor(1, 1'b0, sample, sample);
        imu_limit = 4;
        wait_for_factors(plan_first + 4, 20000);
        register_write(ADDR_CONTROL, 32'h0);
        wait_stream_idle(20000);

        // REINTEGRATION RUNNING
        plan_factor(4, 1'b1, 3, 4);
        register_write(ADDR_REINT_END, 3);
        register_write(ADDR_REINT_LENGTH, 4);
        memory_test_snapshot();
        register_write(ADDR_COMMAND, COMMAND_START);
        memory_test_refused(STATUS_REINTEGRATING, "reintegration running");
        wait_for_factors(plan_first + 5, 20000);
        wait_reintegration_taken(status);
        wait_stream_idle(20000);

        // STREAM HELD
        ready_mode = READY_LOW;
        plan_factor(4, 1'b1, 3, 4);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_reintegration_taken(status);
        wait (m_axis_tvalid === 1'b1);
        wait_cycles(20);
        memory_test_refused(32'd0, "stream held");
        if (stream_word != 0 || m_axis_tvalid !== 1'b1)
            fail("the held stream moved during a refused start");
        ready_mode = READY_RANDOM;
        wait_for_factors(plan_first + 6, 20000);
        wait_stream_idle(20000);

        // LIVE WINDOW STILL OPEN
        // LIVE_ENABLE is cleared right after a sample, so its window is open
        // until that sample's boundary.
        register_write(ADDR_WINDOW_LENGTH, 100);
        register_write(ADDR_CONTROL, 32'h1);
        memory_test_snapshot();
        imu_limit = 5;
        wait (imu_taken == 5);
        register_write(ADDR_CONTROL, 32'h0);
        memory_test_refused(32'd0, "live window still open");
        wait_cycles(3000);
        if (stream_factors != plan_first + 6)
            fail("the discarded live window produced a factor");

        // REINTEGRATION WAITING
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 6;
        wait (imu_taken == 6);
        plan_factor(4, 1'b1, 3, 4);
        register_write(ADDR_COMMAND, COMMAND_START);
        memory_test_refused(STATUS_REINTEGRATING, "reintegration waiting");
        wait_for_factors(plan_first + 7, 20000);
        register_write(ADDR_CONTROL, 32'h0);
        wait_cycles(3000);
        wait_stream_idle(20000);
        register_expect(ADDR_SAMPLE_COUNT, 6, "SAMPLE_COUNT after the refusals");
        register_expect(ADDR_STATUS, 32'd0, "STATUS after the refusals");
        if (stream_factors != plan_first + 7)
            fail($sformatf("%0d factors after the refusals, expected %0d", stream_factors - plan_first, 7));
        memory_test_healthy("test after the refusals");
    endtask

    // While a test runs, the feature bus carries a feature in every cycle
    // and a commit takes effect, and a reintegration command is rejected.
    task automatic test_memory_feature();
        logic [31:0] status;
        int          start_cycle;
        int          done_cycle;
        int          features_before;

        register_write(ADDR_STATUS, STATUS_CORE_RESET);
        configure(1, 1);
        write_parameter_set(0);
        feature_valid_percent = 100;
        features_before = features_passed;
        register_write(ADDR_REINT_END, 7);
        register_write(ADDR_REINT_LENGTH, 8);
        memory_test_start(start_cycle);
        register_write(ADDR_COMMAND, COMMAND_COMMIT);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_reintegration_taken(status);
        if (status !== (STATUS_REJECTED | STATUS_TESTING))
            fail($sformatf("STATUS is %h after a reintegration command while the test runs", status));
        register_write(ADDR_STATUS, STATUS_REJECTED);
        memory_test_wait(start_cycle, status, done_cycle);
        memory_test_result(-1, 0, 0, 0, "test with the feature bus busy");
        if (features_passed - features_before < done_cycle - start_cycle)
            fail($sformatf("%0d features passed in %0d cycles of the test", features_passed - features_before,
                           done_cycle - start_cycle));
        if (stream_words_total != 0)
            fail("a reintegration command during the test produced stream words");

        // The commit made during the test gives P0 to the next windows.
        load_factors("windows", 2, MEMTEST_DATA_BASE);
        plan_start();
        plan_factor(1, 1'b0, 0, 0);
        plan_factor(1, 1'b0, 1, 1);
        feature_valid_percent = 50;
        imu_limit = 0;
        imu_taken = 0;
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 2;
        wait_for_factors(2, 20000);
        register_expect(ADDR_SAMPLE_COUNT, 2, "SAMPLE_COUNT after the test and two windows");
    endtask

    // A sample offered across the end of the test is taken in the first
    // cycle after it and stored (finding 28).
    task automatic test_memory_handover();
        logic [31:0] status;
        int          start_cycle;
        int          done_cycle;
        int          cycles;
        int          rise_cycle;
        bit          waited;

        register_write(ADDR_CONTROL, 32'h0);
        wait_stream_idle(20000);
        configure(0, 1);
        imu_extreme = 1'b0;
        load_factors("windows", 1, MEMTEST_DATA_BASE);
        memory_test_start(start_cycle);
        imu_taken = 0;
        imu_limit = 1;
        memory_test_wait(start_cycle, status, done_cycle);
        memory_test_result(-1, 0, 0, 0, "test with a sample offered");
        memory_test_cycles(start_cycle, done_cycle, 1'b0, cycles, rise_cycle, waited);
        if (imu_taken != 1 || imu_transfer_cycle != rise_cycle)
            fail($sformatf("the sample offered across the end was taken in cycle %0d, imu_ready rose in cycle %0d",
                           imu_transfer_cycle, rise_cycle));
        wait_cycles(20);
        register_expect(ADDR_SAMPLE_COUNT, 1, "SAMPLE_COUNT after a sample taken at the end of the test");
        register_expect(ADDR_STORED_SAMPLES, 1, "STORED_SAMPLES after a sample taken at the end of the test");

        plan_start();
        plan_factor(1, 1'b1, 0, 0);
        register_write(ADDR_REINT_END, 0);
        register_write(ADDR_REINT_LENGTH, 1);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_for_factors(plan_first + 1, 20000);
        wait_reintegration_taken(status);
        if (status[0] !== 1'b0)
            fail($sformatf("STATUS is %h after the reintegration of the sample taken at the end", status));
    endtask

    // With 256 samples stored, the test empties the ring buffer, so no
    // reintegration is accepted after it (finding 29).
    task automatic test_memory_clears();
        register_write(ADDR_CONTROL, 32'h0);
        imu_limit = imu_taken + 256;
        wait (imu_taken == imu_limit);
        wait_cycles(20);
        register_expect(ADDR_STORED_SAMPLES, 256, "STORED_SAMPLES before the test");
        wait_stream_idle(20000);
        configure(0, 1);
        memory_test_healthy("test with 256 samples stored");
        register_expect(ADDR_SAMPLE_COUNT, 0, "SAMPLE_COUNT after the test");
        register_expect(ADDR_STORED_SAMPLES, 0, "STORED_SAMPLES after the test");
        reintegration_rejected(255, 1, "one sample of the old numbering");
        reintegration_rejected(255, 256, "256 samples of the old numbering");
        reintegration_rejected(-1, 1, "one sample before the test");
        reintegration_rejected(-1, 256, "256 samples before the test");
        wait_cycles(2000);

        load_factors("windows", 5, MEMTEST_DATA_BASE);
        plan_start();
        for (int sample = 0; sample < 4; sample++)
            plan_factor(1, 1'b0, sample, sample);
        plan_factor(4, 1'b1, 3, 4);
        imu_limit = 0;
        imu_taken = 0;
        register_write(ADDR_CONTROL, 32'h1);
        imu_limit = 4;
        wait_for_factors(plan_first + 4, 20000);
        register_write(ADDR_CONTROL, 32'h0);
        register_write(ADDR_REINT_END, 3);
        register_write(ADDR_REINT_LENGTH, 4);
        register_write(ADDR_COMMAND, COMMAND_START);
        wait_for_factors(plan_first + 5, 20000);
        register_expect(ADDR_SAMPLE_COUNT, 4, "SAMPLE_COUNT after new samples");
        register_expect(ADDR_STORED_SAMPLES, 4, "STORED_SAMPLES after new samples");
    endtask

    // A core reset aborts the test early and late. The register access in
    // the first cycle after it reads the reset values, and windows then
    // match the model and a later test passes.
    task automatic test_memory_core_reset();
        logic [31:0] data;
        bit          completed;
        bit          early;
        int          start_cycle;

        imu_limit = imu_taken;
        register_write(ADDR_CONTROL, 32'h0);
        wait_cycles(3000);
        wait_stream_idle(20000);
        load_factors("windows", 5, MEMTEST_DATA_BASE);
        for (int round = 0; round < 2; round++) begin
            configure(0, 1);
            register_write(ADDR_MEMTEST_SELF_CHECK, self_check_word(2, 3, 4, 2, 1'b1));
            memory_test_start(start_cycle);
            wait_cycles(round == 0 ? random_range(0, 40) : random_range(1000, 5000));
            assert_core_reset();
            stream_quiet = 1'b0;
            imu_limit = 0;
            #(RESET_MIN_NS);
            release_core_reset();
            register_access(1'b0, ADDR_MEMTEST_STATUS, 32'd0, 1'b1, data, completed, early);
            if (!completed || data !== 32'h8)
                fail($sformatf("MEMTEST_STATUS reads %h in the first access after a core reset in the test", data));
            for (int address = ADDR_MEMTEST_COMMAND; address <= ADDR_MEMTEST_CYCLES; address++)
                register_expect(address[7:0], address == ADDR_MEMTEST_STATUS ? 32'h8 : 32'd0,
                                "memory-test register after a core reset in the test");
            register_expect(ADDR_STATUS, STATUS_CORE_RESET, "STATUS after a core reset in the test");
            register_write(ADDR_STATUS, STATUS_CORE_RESET);
            check_configuration("after a core reset in the test");

            // NORMAL OPERATION
            plan_start();
            for (int sample = 0; sample < 4; sample++)
                plan_factor(1, 1'b0, sample, sample);
            configure(0, 1);
            register_write(ADDR_CONTROL, 32'h1);
            imu_limit = 4;
            wait_for_factors(4, 20000);
            register_write(ADDR_CONTROL, 32'h0);
            wait_cycles(2000);
            wait_stream_idle(20000);
        end
        memory_test_healthy("test after core resets in the test");
    endtask

    // A register port reset in the test leaves it running, and the access in
    // the first cycle after it sees the test busy.
    task automatic test_memory_register_reset();
        logic [31:0] data;
        logic [31:0] status;
        bit          completed;
        bit          early;
        int          start_cycle;
        int          done_cycle;
        int          resets_before;

        memory_test_start(start_cycle);
        wait_cycles(random_range(500, 3000));
        resets_before = register_resets;
        clear_of_edges();
        reg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        clear_of_edges();
        reg_rst_n = 1'b1;
        register_access(1'b0, ADDR_MEMTEST_STATUS, 32'd0, 1'b1, data, completed, early);
        if (!completed || data !== memtest_status_word(1'b1, 1'b0, 1'b0, 6'd0))
            fail($sformatf("MEMTEST_STATUS reads %h in the first access after a register port reset", data));
        memory_test_wait(start_cycle, status, done_cycle);
        memory_test_result(-1, 0, 0, 0, "test across a register port reset");
        if (register_resets != resets_before + 1)
            fail("the register port reset was not seen");
    endtask

    // MEMORY-TEST PHASES
    // Each run's memory-test phase is a process of its own, because the
    // simulator builds every process into one function and the main sequence
    // is already large.
    bit memory_phase_start = 1'b0;
    bit memory_phase_done = 1'b0;

    task automatic run_memory_phase();
        memory_phase_start = 1'b1;
        wait (memory_phase_done);
    endtask

    initial begin
        wait (memory_phase_start);
        if (test_name == "stall") begin
            test_memory_sample_waits();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "replay") begin
            test_memory_after_replay();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "saturate") begin
            test_memory_handover();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "period8") begin
            test_memory_clears();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "windows") begin
            test_memory_refusals();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "registers") begin
            test_memory_registers();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "feature") begin
            test_memory_feature();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "reset_core") begin
            test_memory_core_reset();
            memory_phase_done = 1'b1;
        end
    end

    initial begin
        wait (memory_phase_start);
        if (test_name == "reset_reg") begin
            test_memory_register_reset();
            memory_phase_done = 1'b1;
        end
    end

    // MAIN SEQUENCE
    initial begin
        real   period;
        int    seed;
        real   watchdog_ns;

        if ($value$plusargs("period_ns=%f", period))
            clk_period_ns = period;
        void'($value$plusargs("test=%s", test_name));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (32'h9E3779B9 * (seed + test_name.len()));
        for (int index = 0; index < test_name.len(); index++)
            random_state = random_state * 33 + test_name[index];
        if (random_state == 0)
            random_state = 1;

        $readmemh("tests/cases/samples_motion.hex", motion_samples);
        $readmemh("tests/cases/samples_extreme.hex", extreme_samples);
        $readmemh("tests/cases/params.hex", parameter_sets);
        $readmemh("tests/cases/samples_corners.hex", corner_samples);
        $readmemh("tests/cases/params_corners.hex", corner_plan);

        fork
            forever #(clk_period_ns / 2.0) clk = ~clk;
            begin
                #(reg_clk_phase_ns);
                forever #(reg_clk_period_ns / 2.0) reg_clk = ~reg_clk;
            end
        join_none

        case (test_name)
            "workload", "stall", "replay", "windows", "corners": watchdog_ns = 3.0e6;
            default: watchdog_ns = 1.0e6;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("the watchdog ended test %s after %0.0f ns", test_name, watchdog_ns));
                finish_run();
            end
        join_none

        $display("test %s, clk %0.3f ns, reg_clk %0.3f ns", test_name, clk_period_ns, reg_clk_period_ns);
        case (test_name)
            "workload": test_workload();
            "stall": begin
                test_stall();
                run_memory_phase();
            end
            "replay": begin
                test_replay();
                run_memory_phase();
            end
            "period8": begin
                test_period8();
                run_memory_phase();
            end
            "saturate": begin
                test_saturate();
                run_memory_phase();
            end
            "windows": begin
                test_windows();
                run_memory_phase();
            end
            "registers": begin
                test_registers();
                run_memory_phase();
            end
            "feature": begin
                test_feature();
                run_memory_phase();
            end
            "reset_core": begin
                test_reset_core();
                run_memory_phase();
            end
            "reset_reg": begin
                test_reset_reg();
                run_memory_phase();
            end
            "reset_both": test_reset_both();
            "corners": test_corners();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(10);
        $display("%0d factors and %0d stream words checked, %0d features passed", stream_factors,
                 stream_words_total, features_passed);
        finish_run();
    end

endmodule
