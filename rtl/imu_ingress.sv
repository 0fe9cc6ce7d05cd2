// IMU port, sample ring buffer and bias correction on the read side.
module imu_ingress (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               scan_mode,

    // IMU PORT
    input  logic               imu_valid,
    input  logic [95:0]        imu_data,
    output logic               imu_ready,

    // PROTECTED SAMPLES
    input  logic               live_protect,
    input  logic [31:0]        live_first,
    input  logic               reint_protect,
    input  logic [31:0]        reint_first,

    // READ REQUEST
    input  logic               sample_read,
    input  logic [7:0]         read_address,
    input  logic               read_first,
    input  logic               read_last,
    input  logic [2:0][23:0]   gyro_bias,
    input  logic [2:0][23:0]   accel_bias,

    // CORRECTED SAMPLE
    output logic               sample_valid,
    output logic signed [23:0] gyro_corrected [0:2],
    output logic signed [23:0] accel_corrected [0:2],
    output logic               window_first,
    output logic               window_last,

    // RING STATE
    output logic               sample_write,
    output logic [31:0]        sample_count,
    output logic [8:0]         stored_samples,

    // MEMORY TEST
    input  logic               imu_hold,
    input  logic               test_end,
    output logic               hold_empty,
    input  logic               test_clock_enable,
    input  logic [15:0]        test_command,
    input  logic [1:0]         test_flip,
    input  logic [5:0]         test_flip_bit,
    output logic [1:0]         test_fail,
    output logic [1:0][15:0]   test_fold
);

    logic        hold_full;
    logic [95:0] hold_data;
    logic        transfer;
    logic [31:0] live_distance;
    logic [31:0] reint_distance;
    logic        live_blocks;
    logic        reint_blocks;
    logic        ram_enable;
    logic [7:0]  ram_address;
    logic [47:0] gyro_read;
    logic [47:0] accel_read;
    logic        read_stage_one;
    logic        read_stage_two;
    logic [1:0]  flags_stage_one;
    logic [1:0]  flags_stage_two;

    // IMU PORT
    // The holding register loads whenever imu_ready is high, and imu_valid only decides whether it counts as full.
    // The memory test holds imu_ready low from the cycle after its start until it has ended.
    assign transfer = imu_valid & imu_ready;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_full <= 1'b0;
            imu_ready <= 1'b0;
        end else begin
            hold_full <= transfer | (hold_full & ~sample_write);
            imu_ready <= ~(transfer | (hold_full & ~sample_write) | imu_hold);
        end
    end

    assign hold_empty = ~hold_full;

    logic hold_clk;

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (imu_ready),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (imu_ready) begin
            hold_data <= imu_data;
        end
    end

    // PROTECTION
    // The write of sample n replaces sample n - 256, which is protected when a protected run starts 256 or more
    // samples back. The check is made on the write itself, against the state of this cycle.
    assign live_distance = sample_count - live_first;
    assign reint_distance = sample_count - reint_first;
    assign live_blocks = live_protect & (live_distance >= 32'd256);
    assign reint_blocks = reint_protect & (reint_distance >= 32'd256);

    // RING WRITE
    // A read by the window control in the same cycle goes first. The end of the memory test empties the ring.
    assign sample_write = hold_full & ~sample_read & ~live_blocks & ~reint_blocks;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_count <= '0;
            stored_samples <= '0;
        end else if (test_end) begin
            sample_count <= '0;
            stored_samples <= '0;
        end else if (sample_write) begin
            sample_count <= sample_count + 32'd1;
            if (stored_samples != 9'd256) begin
                stored_samples <= stored_samples + 9'd1;
            end
        end
    end

    // SAMPLE RAMS
    assign ram_enable = sample_read | sample_write;
    assign ram_address = sample_read ? read_address : sample_count[7:0];

    // The read registers sit in the wrappers and load in the cycle after each read, which is read_stage_one.
    sram_256x48 u_sample_ram_gyro (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_enable),
        .write             (sample_write),
        .read_request      (sample_read),
        .address           (ram_address),
        .write_data        (hold_data[47:0]),
        .write_mask        ({48{1'b1}}),
        .read_data         (gyro_read),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[0]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[0]),
        .test_fold         (test_fold[0])
    );

    sram_256x48 u_sample_ram_accel (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_enable),
        .write             (sample_write),
        .read_request      (sample_read),
        .address           (ram_address),
        .write_data        (hold_data[95:48]),
        .write_mask        ({48{1'b1}}),
        .read_data         (accel_read),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[1]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[1]),
        .test_fold         (test_fold[1])
    );

    // READ PIPELINE
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_stage_one <= 1'b0;
            read_stage_two <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            read_stage_one <= sample_read;
            read_stage_two <= read_stage_one;
            sample_valid <= read_stage_two;
        end
    end

    always_ff @(posedge clk) begin
        flags_stage_one <= {read_first, read_last};
        flags_stage_two <= flags_stage_one;
        {window_first, window_last} <= flags_stage_two;
    end

    // The correction registers load one cycle after the read registers.
    logic correction_clk;

    clock_gate u_correction_gate (
        .clk       (clk),
        .enable    (read_stage_two),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (correction_clk)
    );

    // BIAS CORRECTION
    always_ff @(posedge correction_clk) begin
        if (read_stage_two) begin
            for (int axis = 0; axis < 3; axis++) begin
                gyro_corrected[axis] <= corrected(gyro_read[16*axis +: 16], gyro_bias[axis]);
                accel_corrected[axis] <= corrected(accel_read[16*axis +: 16], accel_bias[axis]);
            end
        end
    end

    function automatic logic signed [23:0] corrected(input logic signed [15:0] raw, input logic signed [23:0] bias);
        logic signed [24:0] difference;
        difference = 25'(signed'({raw, 8'd0})) - 25'(bias);
        if (difference > 25'sd8388607) begin
            return 24'sh7FFFFF;
        end else if (difference < -25'sd8388608) begin
            return 24'sh800000;
        end else begin
            return difference[23:0];
        end
    endfunction

    // ASSERTIONS
    no_protected_overwrite : assert property (@(posedge clk) disable iff (!reset_n)
        sample_write |-> !(live_protect && (sample_count - live_first) >= 32'd256)
                      && !(reint_protect && (sample_count - reint_first) >= 32'd256));

endmodule
