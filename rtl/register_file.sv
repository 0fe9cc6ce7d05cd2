// Configuration, command and status registers in the clk domain.
module register_file #(
    parameter int NUM_LANES = 3
) (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,
    input  logic              scan_mode,

    // ACCESS FROM THE REGISTER PORT
    input  logic              access_write,
    input  logic [7:0]        access_address,
    input  logic [31:0]       access_write_data,
    output logic [31:0]       access_read_data,

    // CONFIGURATION AND COMMANDS
    output logic              live_enable,
    output logic [8:0]        window_length,
    output logic [31:0]       reint_end,
    output logic [8:0]        reint_length,
    output logic              reintegration_start,
    output logic [13:0][23:0] pending_parameters,

    // STATUS SOURCES
    input  logic              reintegration_rejected,
    input  logic              saturated,
    input  logic              reintegrating,
    input  logic              slots_full,
    input  logic [31:0]       sample_count,
    input  logic [8:0]        stored_samples,
    input  logic [31:0]       window_cycles,
    input  logic [15:0]       sample_cycles,

    // MEMORY TEST
    input  logic              live_open,
    input  logic              factor_writing,
    input  logic              slots_occupied,
    input  logic              stream_valid,
    output logic              test_start,
    output logic [21:0]       self_check,
    input  logic              test_busy,
    input  logic              test_done,
    input  logic [3:0]        test_starts,
    input  logic [5:0]        test_fail,
    input  logic              test_fail_valid,
    input  logic [2:0]        test_fail_macro,
    input  logic [3:0]        test_fail_step,
    input  logic [7:0]        test_fail_address,
    input  logic [12:0]       test_fail_operation,
    input  logic [31:0]       test_signature,
    input  logic [15:0]       test_cycles
);

    localparam logic [7:0] ADDRESS_ID             = 8'h00;
    localparam logic [7:0] ADDRESS_CONFIG         = 8'h01;
    localparam logic [7:0] ADDRESS_CONTROL        = 8'h02;
    localparam logic [7:0] ADDRESS_COMMAND        = 8'h03;
    localparam logic [7:0] ADDRESS_STATUS         = 8'h04;
    localparam logic [7:0] ADDRESS_WINDOW_LENGTH  = 8'h05;
    localparam logic [7:0] ADDRESS_REINT_END      = 8'h06;
    localparam logic [7:0] ADDRESS_REINT_LENGTH   = 8'h07;
    localparam logic [7:0] ADDRESS_SAMPLE_COUNT   = 8'h08;
    localparam logic [7:0] ADDRESS_STORED_SAMPLES = 8'h09;
    localparam logic [7:0] ADDRESS_WINDOW_CYCLES  = 8'h0A;
    localparam logic [7:0] ADDRESS_SAMPLE_CYCLES  = 8'h0B;
    localparam logic [7:0] ADDRESS_MEMTEST_COMMAND       = 8'h20;
    localparam logic [7:0] ADDRESS_MEMTEST_SELF_CHECK    = 8'h21;
    localparam logic [7:0] ADDRESS_MEMTEST_STATUS        = 8'h22;
    localparam logic [7:0] ADDRESS_MEMTEST_FAIL_LOCATION = 8'h23;
    localparam logic [7:0] ADDRESS_MEMTEST_FAIL_OP       = 8'h24;
    localparam logic [7:0] ADDRESS_MEMTEST_SIGNATURE     = 8'h25;
    localparam logic [7:0] ADDRESS_MEMTEST_CYCLES        = 8'h26;

    localparam logic [31:0] IDENTIFICATION = 32'h4B49_5055;
    localparam logic [3:0]  FACTOR_SLOTS   = 4'd4;
    localparam logic [31:0] MEMTEST_KEY    = 32'h4D42_5354;

    logic [13:0][23:0] shadow_parameters;
    logic              parameter_address;
    logic [3:0]        parameter_index;
    logic              control_group_write;
    logic              commit;
    logic              status_clear_write;
    logic              window_length_valid;
    logic              rejected;
    logic              saturated_flag;
    logic              core_reset_flag;
    logic              test_refused_flag;
    logic              test_request;
    logic              test_blocked;
    logic              test_refused;
    logic [6:0]        status;
    logic              shadow_clock;
    logic              pending_clock;
    logic              control_clock;

    // WRITE DECODE
    assign parameter_index = access_address[3:0];
    assign parameter_address = (access_address[7:4] == 4'h1) & (parameter_index < 4'd14);
    assign control_group_write = access_write & ((access_address == ADDRESS_CONTROL)
                                               | (access_address == ADDRESS_WINDOW_LENGTH)
                                               | (access_address == ADDRESS_REINT_END)
                                               | (access_address == ADDRESS_REINT_LENGTH)
                                               | (access_address == ADDRESS_MEMTEST_SELF_CHECK));
    assign commit = access_write & (access_address == ADDRESS_COMMAND) & access_write_data[1];
    assign reintegration_start = access_write & (access_address == ADDRESS_COMMAND) & access_write_data[0];
    assign status_clear_write = access_write & (access_address == ADDRESS_STATUS);
    assign window_length_valid = (access_write_data != '0) & (access_write_data <= 32'd256);

    // MEMORY TEST START
    // The test overwrites every SRAM, so it starts only while nothing of the integration path holds data.
    assign test_request = access_write & (access_address == ADDRESS_MEMTEST_COMMAND)
                        & (access_write_data == MEMTEST_KEY);
    assign test_blocked = live_enable | live_open | reintegrating | factor_writing | slots_occupied | stream_valid
                        | test_busy;
    assign test_start = test_request & ~test_blocked;
    assign test_refused = test_request & test_blocked;

    // SHADOW PARAMETERS
    // Each group's gate is held open during reset. The group then also resets when the reset is already low at
    // the start of a simulation and no reset edge occurs.
    clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    ((access_write & parameter_address) | ~reset_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (shadow_clock)
    );

    always_ff @(posedge shadow_clock or negedge reset_n) begin
        if (!reset_n) begin
            shadow_parameters <= '0;
        end else begin
            for (int index = 0; index < 14; index++) begin
                if (access_write & parameter_address & (parameter_index == 4'(index))) begin
                    shadow_parameters[index] <= access_write_data[23:0];
                end
            end
        end
    end

    // PENDING SET
    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (commit | ~reset_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (pending_clock)
    );

    // The gate opens only for COMMIT and needs no enable behind it.
    always_ff @(posedge pending_clock or negedge reset_n) begin
        if (!reset_n) begin
            pending_parameters <= '0;
        end else begin
            pending_parameters <= shadow_parameters;
        end
    end

    // CONTROL AND WINDOW REGISTERS
    clock_gate u_control_gate (
        .clk       (clk),
        .enable    (control_group_write | ~reset_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (control_clock)
    );

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            live_enable <= 1'b0;
            window_length <= 9'd100;
            reint_end <= '0;
            reint_length <= '0;
            self_check <= '0;
        end else if (access_write) begin
            if (access_address == ADDRESS_CONTROL) begin
                live_enable <= access_write_data[0];
            end
            if ((access_address == ADDRESS_WINDOW_LENGTH) & window_length_valid) begin
                window_length <= access_write_data[8:0];
            end
            if (access_address == ADDRESS_REINT_END) begin
                reint_end <= access_write_data;
            end
            if (access_address == ADDRESS_REINT_LENGTH) begin
                reint_length <= access_write_data[8:0];
            end
            if (access_address == ADDRESS_MEMTEST_SELF_CHECK) begin
                self_check <= access_write_data[21:0];
            end
        end
    end

    // STATUS
    // A hardware set in the cycle of a clearing write wins.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rejected <= 1'b0;
            saturated_flag <= 1'b0;
            core_reset_flag <= 1'b1;
            test_refused_flag <= 1'b0;
        end else begin
            rejected <= reintegration_rejected | (rejected & ~(status_clear_write & access_write_data[0]));
            saturated_flag <= saturated | (saturated_flag & ~(status_clear_write & access_write_data[1]));
            core_reset_flag <= core_reset_flag & ~(status_clear_write & access_write_data[2]);
            test_refused_flag <= test_refused | (test_refused_flag & ~(status_clear_write & access_write_data[5]));
        end
    end

    assign status = {test_busy, test_refused_flag, slots_full, reintegrating, core_reset_flag, saturated_flag,
                     rejected};

    // READ
    always_comb begin
        access_read_data = '0;
        if (parameter_address) begin
            access_read_data[23:0] = shadow_parameters[parameter_index];
        end else begin
            case (access_address)
                ADDRESS_ID:                    access_read_data = IDENTIFICATION;
                ADDRESS_CONFIG:                access_read_data[11:0] = {FACTOR_SLOTS, 4'd0, 4'(NUM_LANES)};
                ADDRESS_CONTROL:               access_read_data[0] = live_enable;
                ADDRESS_STATUS:                access_read_data[6:0] = status;
                ADDRESS_WINDOW_LENGTH:         access_read_data[8:0] = window_length;
                ADDRESS_REINT_END:             access_read_data = reint_end;
                ADDRESS_REINT_LENGTH:          access_read_data[8:0] = reint_length;
                ADDRESS_SAMPLE_COUNT:          access_read_data = sample_count;
                ADDRESS_STORED_SAMPLES:        access_read_data[8:0] = stored_samples;
                ADDRESS_WINDOW_CYCLES:         access_read_data = window_cycles;
                ADDRESS_SAMPLE_CYCLES:         access_read_data[15:0] = sample_cycles;
                ADDRESS_MEMTEST_SELF_CHECK:    access_read_data[21:0] = self_check;
                ADDRESS_MEMTEST_STATUS:        access_read_data[19:0] = {test_starts, 2'd0, test_fail, 4'd0, ~test_blocked,
                                                                         |test_fail, test_done, test_busy};
                ADDRESS_MEMTEST_FAIL_LOCATION: access_read_data = {test_fail_valid, 16'd0, test_fail_macro,
                                                                  test_fail_step, test_fail_address};
                ADDRESS_MEMTEST_FAIL_OP:       access_read_data[12:0] = test_fail_operation;
                ADDRESS_MEMTEST_SIGNATURE:     access_read_data = test_signature;
                ADDRESS_MEMTEST_CYCLES:        access_read_data[15:0] = test_cycles;
                default:                       access_read_data = '0;
            endcase
        end
    end

endmodule
