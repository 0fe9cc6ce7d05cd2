// Kampen-IPU, the IMU preintegration and factor unit.
module kampen_ipu #(
    parameter int NUM_LANES = 3
) (
    // CLOCKS AND RESETS
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // IMU PORT
    input  logic         imu_valid,
    input  logic [95:0]  imu_data,
    output logic         imu_ready,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // AXI4-STREAM MASTER
    output logic [47:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    // FEATURE BUS
    input  logic         feat_in_valid,
    input  logic [127:0] feat_in_data,
    output logic         feat_out_valid,
    output logic [127:0] feat_out_data,

    // SCAN
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // PARAMETER SET INDICES (register order from 0x10)
    localparam int GYRO_BIAS        = 0;
    localparam int ACCEL_BIAS       = 3;
    localparam int GYRO_SCALE       = 6;
    localparam int ACCEL_SCALE      = 7;
    localparam int HALF_PERIOD      = 8;
    localparam int NOISE_ROTATION   = 9;
    localparam int NOISE_VELOCITY   = 10;
    localparam int NOISE_POSITION   = 11;
    localparam int NOISE_GYRO_BIAS  = 12;
    localparam int NOISE_ACCEL_BIAS = 13;

    logic                core_reset_n;
    logic                port_reset_in_n;
    logic                port_reset_n;

    logic                access_write;
    logic [7:0]          access_address;
    logic [31:0]         access_write_data;
    logic [31:0]         access_read_data;

    logic                live_enable;
    logic [8:0]          window_length;
    logic [31:0]         reint_end;
    logic [8:0]          reint_length;
    logic                reintegration_start;
    logic [13:0][23:0]   pending_parameters;
    logic [13:0][23:0]   working_parameters;
    logic                reintegrating;
    logic                reintegration_rejected;
    logic [31:0]         window_cycles;
    logic [15:0]         sample_cycles;

    logic                live_protect;
    logic [31:0]         live_first;
    logic                reint_protect;
    logic [31:0]         reint_first;
    logic                sample_write;
    logic [31:0]         sample_count;
    logic [8:0]          stored_samples;

    logic                sample_read;
    logic [7:0]          read_address;
    logic                read_first;
    logic                read_last;
    logic                sample_valid;
    logic signed [23:0]  gyro_corrected [0:2];
    logic signed [23:0]  accel_corrected [0:2];
    logic                window_first;
    logic                window_last;

    logic                sample_request;
    logic                sample_begin;
    logic                window_done;
    logic                engine_idle;
    logic                factor_start;
    logic                factor_word_valid;
    logic [6:0]          factor_word_index;
    logic [47:0]         factor_word;
    logic                factor_done;
    logic                saturated;

    logic [8:0]          factor_length;
    logic                factor_reintegrated;
    logic                factor_saturated;
    logic [31:0]         factor_end_sample;
    logic                slot_free;
    logic                slots_full;
    logic                factor_written;
    logic [3:0]          slot_ready;
    logic                slot_release;
    logic                stream_read;
    logic [1:0]          stream_slot;
    logic [6:0]          stream_word;
    logic                stream_grant;
    logic [47:0]         read_data_0;
    logic [47:0]         read_data_1;

    logic                live_open;
    logic                factor_writing;
    logic                test_start;
    logic [21:0]         self_check;
    logic                test_busy;
    logic                test_done;
    logic [3:0]          test_starts;
    logic [5:0]          test_failed;
    logic                test_fail_valid;
    logic [2:0]          test_fail_macro;
    logic [3:0]          test_fail_step;
    logic [7:0]          test_fail_address;
    logic [12:0]         test_fail_operation;
    logic [31:0]         test_signature;
    logic [15:0]         test_cycles;
    logic                hold_empty;
    logic                imu_hold;
    logic                test_end;
    logic                test_clock_enable;
    logic [15:0]         test_command;
    logic [5:0]          test_flip;
    logic [5:0]          test_flip_bit;
    logic [5:0]          test_fail;
    logic [5:0][15:0]    test_fold;

    // RESETS
    reset_synchronizer u_reset_core (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .reset_in_n (rst_n),
        .reset_n    (core_reset_n)
    );

    // Either reset holds the register port front end, which aborts a transfer on the reg_clk side too.
    assign port_reset_in_n = reg_rst_n & rst_n;

    reset_synchronizer u_reset_reg (
        .clk        (reg_clk),
        .scan_mode  (scan_mode),
        .reset_in_n (port_reset_in_n),
        .reset_n    (port_reset_n)
    );

    // REGISTERS
    register_port u_register_port (
        .reg_clk           (reg_clk),
        .reg_reset_n       (port_reset_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .core_reset_n      (core_reset_n),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    register_file #(
        .NUM_LANES (NUM_LANES)
    ) u_register_file (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .scan_en                (scan_en),
        .scan_mode              (scan_mode),
        .access_write           (access_write),
        .access_address         (access_address),
        .access_write_data      (access_write_data),
        .access_read_data       (access_read_data),
        .live_enable            (live_enable),
        .window_length          (window_length),
        .reint_end              (reint_end),
        .reint_length           (reint_length),
        .reintegration_start    (reintegration_start),
        .pending_parameters     (pending_parameters),
        .reintegration_rejected (reintegration_rejected),
        .saturated              (saturated),
        .reintegrating          (reintegrating),
        .slots_full             (slots_full),
        .sample_count           (sample_count),
        .stored_samples         (stored_samples),
        .window_cycles          (window_cycles),
        .sample_cycles          (sample_cycles),
        .live_open              (live_open),
        .factor_writing         (factor_writing),
        .slots_occupied         (|slot_ready),
        .stream_valid           (m_axis_tvalid),
        .test_start             (test_start),
        .self_check             (self_check),
        .test_busy              (test_busy),
        .test_done              (test_done),
        .test_starts            (test_starts),
        .test_fail              (test_failed),
        .test_fail_valid        (test_fail_valid),
        .test_fail_macro        (test_fail_macro),
        .test_fail_step         (test_fail_step),
        .test_fail_address      (test_fail_address),
        .test_fail_operation    (test_fail_operation),
        .test_signature         (test_signature),
        .test_cycles            (test_cycles)
    );

    // INGRESS
    imu_ingress u_ingress (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .imu_valid         (imu_valid),
        .imu_data          (imu_data),
        .imu_ready         (imu_ready),
        .live_protect      (live_protect),
        .live_first        (live_first),
        .reint_protect     (reint_protect),
        .reint_first       (reint_first),
        .sample_read       (sample_read),
        .read_address      (read_address),
        .read_first        (read_first),
        .read_last         (read_last),
        .gyro_bias         (working_parameters[GYRO_BIAS +: 3]),
        .accel_bias        (working_parameters[ACCEL_BIAS +: 3]),
        .sample_valid      (sample_valid),
        .gyro_corrected    (gyro_corrected),
        .accel_corrected   (accel_corrected),
        .window_first      (window_first),
        .window_last       (window_last),
        .sample_write      (sample_write),
        .sample_count      (sample_count),
        .stored_samples    (stored_samples),
        .imu_hold          (imu_hold),
        .test_end          (test_end),
        .hold_empty        (hold_empty),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[1:0]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[1:0]),
        .test_fold         (test_fold[1:0])
    );

    // WINDOW CONTROL
    window_control u_window_control (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .scan_en                (scan_en),
        .scan_mode              (scan_mode),
        .live_enable            (live_enable),
        .window_length          (window_length),
        .reint_end              (reint_end),
        .reint_length           (reint_length),
        .reintegration_start    (reintegration_start),
        .pending_parameters     (pending_parameters),
        .reintegrating          (reintegrating),
        .reintegration_rejected (reintegration_rejected),
        .window_cycles          (window_cycles),
        .sample_cycles          (sample_cycles),
        .sample_count           (sample_count),
        .stored_samples         (stored_samples),
        .sample_write           (sample_write),
        .live_protect           (live_protect),
        .live_first             (live_first),
        .reint_protect          (reint_protect),
        .reint_first            (reint_first),
        .sample_read            (sample_read),
        .read_address           (read_address),
        .read_first             (read_first),
        .read_last              (read_last),
        .sample_request         (sample_request),
        .sample_begin           (sample_begin),
        .window_done            (window_done),
        .engine_idle            (engine_idle),
        .factor_done            (factor_done),
        .saturated              (saturated),
        .working_parameters     (working_parameters),
        .slot_free              (slot_free),
        .factor_written         (factor_written),
        .factor_start           (factor_start),
        .factor_length          (factor_length),
        .factor_reintegrated    (factor_reintegrated),
        .factor_saturated       (factor_saturated),
        .factor_end_sample      (factor_end_sample),
        .testing                (test_busy),
        .test_end               (test_end),
        .live_open              (live_open)
    );

    // PREINTEGRATOR
    preintegrator #(
        .NUM_LANES (NUM_LANES)
    ) u_preintegrator (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .sample_read       (sample_read),
        .sample_valid      (sample_valid),
        .gyro_corrected    (gyro_corrected),
        .accel_corrected   (accel_corrected),
        .window_first      (window_first),
        .window_last       (window_last),
        .gyro_scale        (working_parameters[GYRO_SCALE]),
        .accel_scale       (working_parameters[ACCEL_SCALE]),
        .half_period       (working_parameters[HALF_PERIOD]),
        .noise_rotation    (working_parameters[NOISE_ROTATION]),
        .noise_velocity    (working_parameters[NOISE_VELOCITY]),
        .noise_position    (working_parameters[NOISE_POSITION]),
        .noise_gyro_bias   (working_parameters[NOISE_GYRO_BIAS]),
        .noise_accel_bias  (working_parameters[NOISE_ACCEL_BIAS]),
        .factor_start      (factor_start),
        .sample_request    (sample_request),
        .sample_begin      (sample_begin),
        .window_done       (window_done),
        .engine_idle       (engine_idle),
        .factor_word_valid (factor_word_valid),
        .factor_word_index (factor_word_index),
        .factor_word       (factor_word),
        .factor_done       (factor_done),
        .saturated         (saturated),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[3:2]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[3:2]),
        .test_fold         (test_fold[3:2])
    );

    // FACTOR BUFFER AND STREAM
    factor_writer u_factor_writer (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .factor_start        (factor_start),
        .factor_length       (factor_length),
        .factor_reintegrated (factor_reintegrated),
        .factor_saturated    (factor_saturated),
        .factor_end_sample   (factor_end_sample),
        .slot_free           (slot_free),
        .slots_full          (slots_full),
        .factor_written      (factor_written),
        .factor_word_valid   (factor_word_valid),
        .factor_word_index   (factor_word_index),
        .factor_word         (factor_word),
        .factor_done         (factor_done),
        .slot_ready          (slot_ready),
        .slot_release        (slot_release),
        .stream_read         (stream_read),
        .stream_slot         (stream_slot),
        .stream_word         (stream_word),
        .stream_grant        (stream_grant),
        .read_data_0         (read_data_0),
        .read_data_1         (read_data_1),
        .test_end            (test_end),
        .writing             (factor_writing),
        .test_clock_enable   (test_clock_enable),
        .test_command        (test_command),
        .test_flip           (test_flip[5:4]),
        .test_flip_bit       (test_flip_bit),
        .test_fail           (test_fail[5:4]),
        .test_fold           (test_fold[5:4])
    );

    stream_master u_stream (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .slot_ready    (slot_ready),
        .slot_release  (slot_release),
        .stream_read   (stream_read),
        .stream_slot   (stream_slot),
        .stream_word   (stream_word),
        .stream_grant  (stream_grant),
        .read_data_0   (read_data_0),
        .read_data_1   (read_data_1),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .test_end      (test_end)
    );

    // MEMORY TEST
    // Macro numbers: 0 and 1 the sample RAMs, 2 and 3 the covariance RAMs, 4 and 5 the factor RAMs.
    memory_test u_memory_test (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .test_start        (test_start),
        .self_check        (self_check),
        .busy              (test_busy),
        .done              (test_done),
        .starts            (test_starts),
        .fail              (test_failed),
        .fail_valid        (test_fail_valid),
        .fail_macro        (test_fail_macro),
        .fail_step         (test_fail_step),
        .fail_address      (test_fail_address),
        .fail_operation    (test_fail_operation),
        .signature         (test_signature),
        .cycles            (test_cycles),
        .hold_empty        (hold_empty),
        .imu_hold          (imu_hold),
        .test_end          (test_end),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail),
        .test_fold         (test_fold)
    );

    // FEATURE BUS
    feature_pipe u_feature_pipe (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .feat_in_valid  (feat_in_valid),
        .feat_in_data   (feat_in_data),
        .feat_out_valid (feat_out_valid),
        .feat_out_data  (feat_out_data)
    );

    // SCAN
    // The scan stage stitches the chains and drives these outputs.
    assign scan_out = '0;

endmodule
