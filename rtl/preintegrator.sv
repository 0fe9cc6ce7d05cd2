// Preintegration datapath: exponential, delta state, MAC array and covariance RAMs.
module preintegrator #(
    parameter int NUM_LANES = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,

    // samples
    input  logic               sample_read,
    input  logic               sample_valid,
    input  logic signed [23:0] gyro_corrected [0:2],
    input  logic signed [23:0] accel_corrected [0:2],
    input  logic               window_first,
    input  logic               window_last,

    // working parameter set
    input  logic [23:0]        gyro_scale,
    input  logic [23:0]        accel_scale,
    input  logic [23:0]        half_period,
    input  logic [23:0]        noise_rotation,
    input  logic [23:0]        noise_velocity,
    input  logic [23:0]        noise_position,
    input  logic [23:0]        noise_gyro_bias,
    input  logic [23:0]        noise_accel_bias,

    input  logic               factor_start,
    output logic               sample_request,
    output logic               sample_begin,
    output logic               window_done,
    output logic               engine_idle,
    output logic               factor_word_valid,
    output logic [6:0]         factor_word_index,
    output logic [47:0]        factor_word,
    output logic               factor_done,
    output logic               saturated,

    // MEMORY TEST
    input  logic               test_clock_enable,
    input  logic [15:0]        test_command,
    input  logic [1:0]         test_flip,
    input  logic [5:0]         test_flip_bit,
    output logic [1:0]         test_fail,
    output logic [1:0][15:0]   test_fold
);

    // EXPONENTIAL
    logic signed [23:0] increment [0:2][0:2];
    logic signed [23:0] jacobian [0:2][0:2];
    logic signed [23:0] velocity_increment [0:2];
    logic               velocity_valid;
    logic               exponential_busy;

    so3_exponential u_exponential (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .sample_read        (sample_read),
        .sample_valid       (sample_valid),
        .gyro_corrected     (gyro_corrected),
        .accel_corrected    (accel_corrected),
        .gyro_scale         (gyro_scale),
        .accel_scale        (accel_scale),
        .increment          (increment),
        .jacobian           (jacobian),
        .velocity_increment (velocity_increment),
        .velocity_valid     (velocity_valid),
        .busy               (exponential_busy)
    );

    // DELTA STATE
    logic signed [23:0] a21 [0:2][0:2];
    logic signed [23:0] rotation [0:2][0:2];
    logic signed [23:0] velocity [0:2];
    logic signed [23:0] position [0:2];
    logic               coefficients_ready;
    logic               delta_busy;
    logic               start_update;

    delta_state u_delta_state (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .sample_valid       (sample_valid),
        .window_first       (window_first),
        .velocity_increment (velocity_increment),
        .velocity_valid     (velocity_valid),
        .increment          (increment),
        .half_period        (half_period),
        .start_update       (start_update),
        .a21                (a21),
        .rotation           (rotation),
        .velocity           (velocity),
        .position           (position),
        .coefficients_ready (coefficients_ready),
        .busy               (delta_busy)
    );

    // SEQUENCER
    logic               load_coefficients;
    logic               lanes_enable;
    logic [3:0]         operand_select;
    logic [3:0]         coefficient_select;
    logic [2:0]         hold_load;
    logic [4:0]         product_tag;
    logic [2:0]         capture_velocity;
    logic [2:0]         capture_position;
    logic [2:0]         capture_high;
    logic               capture_ram;
    logic               capture_zero;
    logic signed [23:0] velocity_result [0:2];
    logic signed [23:0] rotation_result [0:2];
    logic signed [23:0] position_result [0:2];
    logic [47:0]        read_data_0;
    logic [47:0]        read_data_1;
    logic               ram_enable_0;
    logic               ram_write_0;
    logic [7:0]         ram_address_0;
    logic [47:0]        ram_write_data_0;
    logic [47:0]        ram_write_mask_0;
    logic               ram_enable_1;
    logic               ram_write_1;
    logic [7:0]         ram_address_1;
    logic [47:0]        ram_write_data_1;
    logic [47:0]        ram_write_mask_1;

    sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .sample_read        (sample_read),
        .sample_valid       (sample_valid),
        .window_first       (window_first),
        .window_last        (window_last),
        .exponential_busy   (exponential_busy),
        .delta_busy         (delta_busy),
        .coefficients_ready (coefficients_ready),
        .sample_request     (sample_request),
        .sample_begin       (sample_begin),
        .window_done        (window_done),
        .engine_idle        (engine_idle),
        .load_coefficients  (load_coefficients),
        .start_update       (start_update),
        .lanes_enable       (lanes_enable),
        .noise_rotation     (noise_rotation),
        .noise_velocity     (noise_velocity),
        .noise_position     (noise_position),
        .noise_gyro_bias    (noise_gyro_bias),
        .noise_accel_bias   (noise_accel_bias),
        .operand_select     (operand_select),
        .coefficient_select (coefficient_select),
        .hold_load          (hold_load),
        .product_tag        (product_tag),
        .capture_velocity   (capture_velocity),
        .capture_position   (capture_position),
        .capture_high       (capture_high),
        .capture_ram        (capture_ram),
        .capture_zero       (capture_zero),
        .velocity_result    (velocity_result),
        .rotation_result    (rotation_result),
        .position_result    (position_result),
        .read_data_0        (read_data_0),
        .read_data_1        (read_data_1),
        .ram_enable_0       (ram_enable_0),
        .ram_write_0        (ram_write_0),
        .ram_address_0      (ram_address_0),
        .ram_write_data_0   (ram_write_data_0),
        .ram_write_mask_0   (ram_write_mask_0),
        .ram_enable_1       (ram_enable_1),
        .ram_write_1        (ram_write_1),
        .ram_address_1      (ram_address_1),
        .ram_write_data_1   (ram_write_data_1),
        .ram_write_mask_1   (ram_write_mask_1),
        .factor_start       (factor_start),
        .rotation           (rotation),
        .velocity           (velocity),
        .position           (position),
        .factor_word_valid  (factor_word_valid),
        .factor_word_index  (factor_word_index),
        .factor_word        (factor_word),
        .factor_done        (factor_done)
    );

    // COVARIANCE RAMS
    // Each wrapper holds its RAM's read register, which loads in the cycle after a read of that RAM and takes
    // the RAM outputs straight.
    sram_256x48 u_cov_ram_0 (
        .clk               (clk),
        .reset_n           (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_enable_0),
        .write             (ram_write_0),
        .read_request      (ram_enable_0 & ~ram_write_0),
        .address           (ram_address_0),
        .write_data        (ram_write_data_0),
        .write_mask        (ram_write_mask_0),
        .read_data         (read_data_0),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[0]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[0]),
        .test_fold         (test_fold[0])
    );

    sram_256x48 u_cov_ram_1 (
        .clk               (clk),
        .reset_n           (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_enable_1),
        .write             (ram_write_1),
        .read_request      (ram_enable_1 & ~ram_write_1),
        .address           (ram_address_1),
        .write_data        (ram_write_data_1),
        .write_mask        (ram_write_mask_1),
        .read_data         (read_data_1),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[1]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[1]),
        .test_fold         (test_fold[1])
    );

    // MAC ARRAY
    logic lanes_saturated;

    mac_array #(
        .NUM_LANES (NUM_LANES)
    ) u_mac_array (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .enable             (lanes_enable || load_coefficients),
        .load_coefficients  (load_coefficients),
        .increment          (increment),
        .a21                (a21),
        .jacobian           (jacobian),
        .rotation           (rotation),
        .half_period        (half_period),
        .read_data_0        (read_data_0),
        .read_data_1        (read_data_1),
        .operand_select     (operand_select),
        .coefficient_select (coefficient_select),
        .hold_load          (hold_load),
        .product_tag        (product_tag),
        .capture_velocity   (capture_velocity),
        .capture_position   (capture_position),
        .capture_high       (capture_high),
        .capture_ram        (capture_ram),
        .capture_zero       (capture_zero),
        .velocity_result    (velocity_result),
        .rotation_result    (rotation_result),
        .position_result    (position_result),
        .saturated          (lanes_saturated)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= lanes_saturated;
        end
    end

endmodule
