// Memory-test controller that runs March C- and a bit-mask step on the six SRAM macros in parallel.
module memory_test (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,
    input  logic              scan_mode,

    // REGISTER FILE
    input  logic              test_start,           // an accepted start, for one cycle
    input  logic [21:0]       self_check,           // MEMTEST_SELF_CHECK
    output logic              busy,
    output logic              done,
    output logic [3:0]        starts,               // accepted starts, modulo 16
    output logic [5:0]        fail,
    output logic              fail_valid,
    output logic [2:0]        fail_macro,
    output logic [3:0]        fail_step,
    output logic [7:0]        fail_address,
    output logic [12:0]       fail_operation,
    output logic [31:0]       signature,
    output logic [15:0]       cycles,

    // INTEGRATION PATH
    input  logic              hold_empty,           // the IMU holding register has no sample to write
    output logic              imu_hold,             // keeps imu_ready low
    output logic              test_end,             // clears the ring buffer and the slots, for one cycle

    // COLLARS
    output logic              test_clock_enable,
    output logic [15:0]       test_command,
    output logic [5:0]        test_flip,
    output logic [5:0]        test_flip_bit,
    input  logic [5:0]        test_fail,
    input  logic [5:0][15:0]  test_fold
);

    localparam int          RETURN_DEPTH = 5;          // issue to the controller's return register, in cycles
    localparam logic [15:0] IDLE_ENABLED = 16'h0001;   // test port selected, no access
    localparam logic [31:0] MISR_TAPS = 32'h04C1_1DB7;
    localparam logic [3:0]  MASK_STEP = 4'd12;
    localparam int          MACROS = 6;

    typedef enum logic [2:0] {
        TEST_IDLE,
        TEST_DRAIN,
        TEST_RUN,
        TEST_LEAVE,
        TEST_FLUSH
    } test_state_t;

    test_state_t state;
    logic        test_clock;
    logic [3:0]  step;
    logic [7:0]  position;                  // address count within the step, 0 to 255
    logic [1:0]  slot;                      // operation within the address
    logic [12:0] operation;
    logic        check_enable;              // self-check copy
    logic [2:0]  check_macro;
    logic [5:0]  check_bit;
    logic [7:0]  check_address;
    logic [3:0]  check_step;
    logic [3:0]  issue_step;
    logic [12:0] issue_operation;
    logic [RETURN_DEPTH:1]       read_line;
    logic [RETURN_DEPTH:1][3:0]  step_line;
    logic [RETURN_DEPTH:1][7:0]  address_line;
    logic [RETURN_DEPTH:1][12:0] operation_line;
    logic [5:0]  return_fail;
    logic [31:0] return_word;
    logic [31:0] command_misr;
    logic [31:0] read_misr;
    logic [31:0] read_misr_next;
    logic [15:0] cycle_counter;
    logic        result_valid;

    // OPERATION DECODE
    logic [3:0]  kind;                      // step within its background, 0 to 5
    logic        checkerboard;
    logic        down;
    logic        last_slot;
    logic        last_operation;
    logic [7:0]  address;
    logic [1:0]  code;                      // 01 write, 10 read
    logic        value;
    logic        background;
    logic [1:0]  mask;
    logic [15:0] command_word;
    logic [15:0] run_command;
    logic        data_even;
    logic        data_odd;
    logic        mask_even;
    logic        mask_odd;

    always_comb begin
        checkerboard = (step >= 4'd6) & (step < MASK_STEP);
        kind = checkerboard ? step - 4'd6 : step;
        down = (kind == 4'd3) | (kind == 4'd4);
        address = down ? ~position : position;
        background = checkerboard;
        mask = 2'b00;
        if (step == MASK_STEP) begin
            last_slot = slot == 2'd2;
            code = (slot == 2'd2) ? 2'b10 : 2'b01;
            value = slot != 2'd1;
            background = slot == 2'd2;
            mask = (slot == 2'd0) ? 2'b01 : (slot == 2'd1) ? 2'b10 : 2'b00;
        end else if (kind == 4'd0) begin
            last_slot = 1'b1;
            code = 2'b01;
            value = 1'b0;
        end else if (kind == 4'd5) begin
            last_slot = 1'b1;
            code = 2'b10;
            value = 1'b0;
        end else begin
            last_slot = slot == 2'd1;
            code = (slot == 2'd0) ? 2'b10 : 2'b01;
            value = slot[0] ^ ((kind == 4'd2) | (kind == 4'd4));
        end
        last_operation = (step == MASK_STEP) & (position == 8'd255) & last_slot;
    end

    assign command_word = {2'b00, mask, background, value, code, address};

    // Data bit i of the checkerboard is address[0] xor i[0], so the even bits take address[0] and the odd
    // bits its inverse. Mask 01 selects the inverse checkerboard and 10 the checkerboard.
    assign data_even = value ^ (background & address[0]);
    assign data_odd = value ^ (background & ~address[0]);
    assign mask_even = (mask == 2'b00) | (mask[0] ^ address[0]);
    assign mask_odd = (mask == 2'b00) | (mask[0] ^ ~address[0]);
    assign run_command = {mask_odd, mask_even, data_odd, data_even, address, code[1], code[0], 1'b1, 1'b1};

    // BUSY AND CLOCK GATE
    // busy is also the collars' gate enable, so it stays on the free clock.
    assign test_end = (state == TEST_FLUSH) & ~|read_line[RETURN_DEPTH-1:1] & ~test_command[3];
    assign result_valid = read_line[RETURN_DEPTH];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else begin
            busy <= test_start | (busy & ~test_end);
        end
    end

    assign test_clock_enable = busy;
    assign imu_hold = test_start | (busy & ~test_end);

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (test_start | busy),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (test_clock)
    );

    // SEQUENCE
    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= TEST_IDLE;
            step <= '0;
            position <= '0;
            slot <= '0;
            operation <= '0;
            test_command <= '0;
            test_flip <= '0;
            issue_step <= '0;
            issue_operation <= '0;
        end else begin
            test_flip <= '0;
            case (state)
                TEST_IDLE: begin
                    test_command <= '0;
                    if (test_start) begin
                        state <= TEST_DRAIN;
                        step <= '0;
                        position <= '0;
                        slot <= '0;
                        operation <= '0;
                    end
                end

                // A sample taken in the cycle of the start is written before the test port is selected.
                TEST_DRAIN: begin
                    if (hold_empty) begin
                        state <= TEST_RUN;
                        test_command <= IDLE_ENABLED;
                    end
                end

                TEST_RUN: begin
                    test_command <= run_command;
                    issue_step <= step;
                    issue_operation <= operation;
                    for (int macro = 0; macro < MACROS; macro++) begin
                        test_flip[macro] <= check_enable & (check_macro == 3'(macro)) & (check_step == step)
                                          & (address == check_address) & (code == 2'b10);
                    end
                    operation <= operation + 13'd1;
                    if (last_operation) begin
                        state <= TEST_LEAVE;
                    end else if (!last_slot) begin
                        slot <= slot + 2'd1;
                    end else begin
                        slot <= '0;
                        position <= position + 8'd1;
                        if (position == 8'd255) begin
                            step <= step + 4'd1;
                        end
                    end
                end

                TEST_LEAVE: begin
                    state <= TEST_FLUSH;
                    test_command <= IDLE_ENABLED;
                end

                // The test port is released, and the test ends when the last read's result is back.
                TEST_FLUSH: begin
                    test_command <= '0;
                    if (test_end) begin
                        state <= TEST_IDLE;
                    end
                end

                default: begin
                    state <= TEST_IDLE;
                    test_command <= '0;
                end
            endcase
        end
    end

    assign test_flip_bit = check_bit;

    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            check_enable <= 1'b0;
            check_macro <= '0;
            check_bit <= '0;
            check_address <= '0;
            check_step <= '0;
        end else if (test_start) begin
            {check_step, check_address, check_bit, check_macro, check_enable} <= self_check;
        end
    end

    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            starts <= '0;
        end else if (test_start) begin
            starts <= starts + 4'd1;
        end
    end

    // RESULT DELAY LINE
    // The step, address and operation number of every read travel beside the command and collar pipeline, so
    // that they arrive together with the read's result.
    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_line <= '0;
        end else begin
            read_line <= {read_line[RETURN_DEPTH-1:1], test_command[0] & test_command[1] & test_command[3]};
        end
    end

    always_ff @(posedge test_clock) begin
        step_line <= {step_line[RETURN_DEPTH-1:1], issue_step};
        address_line <= {address_line[RETURN_DEPTH-1:1], test_command[11:4]};
        operation_line <= {operation_line[RETURN_DEPTH-1:1], issue_operation};
    end

    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            return_fail <= '0;
        end else begin
            return_fail <= test_fail;
        end
    end

    always_ff @(posedge test_clock) begin
        return_word <= {test_fold[1] ^ test_fold[3] ^ test_fold[5], test_fold[0] ^ test_fold[2] ^ test_fold[4]};
    end

    // SIGNATURE
    function automatic logic [31:0] misr_step(input logic [31:0] state_value, input logic [31:0] word);
        return {state_value[30:0], 1'b0} ^ (state_value[31] ? MISR_TAPS : 32'd0) ^ word;
    endfunction

    assign read_misr_next = result_valid ? misr_step(read_misr, return_word) : read_misr;

    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            command_misr <= '1;
            read_misr <= '1;
        end else if (test_start) begin
            command_misr <= '1;
            read_misr <= '1;
        end else begin
            if (state == TEST_RUN) begin
                command_misr <= misr_step(command_misr, 32'(command_word));
            end
            read_misr <= read_misr_next;
        end
    end

    // FAILURES
    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            fail <= '0;
            fail_valid <= 1'b0;
            fail_macro <= '0;
            fail_step <= '0;
            fail_address <= '0;
            fail_operation <= '0;
        end else if (test_start) begin
            fail <= '0;
            fail_valid <= 1'b0;
            fail_macro <= '0;
            fail_step <= '0;
            fail_address <= '0;
            fail_operation <= '0;
        end else if (result_valid) begin
            fail <= fail | return_fail;
            if (!fail_valid & (|return_fail)) begin
                fail_valid <= 1'b1;
                fail_step <= step_line[RETURN_DEPTH];
                fail_address <= address_line[RETURN_DEPTH];
                fail_operation <= operation_line[RETURN_DEPTH];
                for (int macro = MACROS - 1; macro >= 0; macro--) begin
                    if (return_fail[macro]) begin
                        fail_macro <= 3'(macro);
                    end
                end
            end
        end
    end

    // END OF TEST
    always_ff @(posedge test_clock or negedge reset_n) begin
        if (!reset_n) begin
            done <= 1'b0;
            signature <= '0;
            cycles <= '0;
            cycle_counter <= '0;
        end else if (test_start) begin
            done <= 1'b0;
            signature <= '0;
            cycle_counter <= 16'd1;
        end else if (test_end) begin
            done <= 1'b1;
            signature <= command_misr ^ read_misr_next;
            cycles <= cycle_counter;
        end else begin
            cycle_counter <= cycle_counter + 16'd1;
        end
    end

    // ASSERTIONS
    start_only_when_idle : assert property (@(posedge clk) disable iff (!reset_n)
        test_start |-> !busy && state == TEST_IDLE);

    results_only_while_busy : assert property (@(posedge clk) disable iff (!reset_n)
        result_valid |-> busy);

endmodule
