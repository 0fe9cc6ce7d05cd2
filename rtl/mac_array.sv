// The MAC lanes, one for each row of a three-row block.
module mac_array #(
    parameter int NUM_LANES = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,
    input  logic               enable,

    input  logic               load_coefficients,
    input  logic signed [23:0] increment [0:2][0:2],  // R_inc
    input  logic signed [23:0] a21 [0:2][0:2],
    input  logic signed [23:0] jacobian [0:2][0:2],   // Jr
    input  logic signed [23:0] rotation [0:2][0:2],   // R
    input  logic signed [23:0] half_period,

    input  logic [47:0]        read_data_0,
    input  logic [47:0]        read_data_1,
    input  logic [3:0]         operand_select,
    input  logic [3:0]         coefficient_select,
    input  logic [2:0]         hold_load,
    input  logic [4:0]         product_tag,
    input  logic [2:0]         capture_velocity,
    input  logic [2:0]         capture_position,
    input  logic [2:0]         capture_high,
    input  logic               capture_ram,
    input  logic               capture_zero,

    output logic signed [23:0] velocity_result [0:2],
    output logic signed [23:0] rotation_result [0:2],
    output logic signed [23:0] position_result [0:2],
    output logic               saturated
);

    // The schedule maps one lane to each row of a three-row block.
    if (NUM_LANES != 3) begin : g_lane_count
        unsupported_lane_count u_unsupported ();
    end

    logic [2:0] lane_saturated;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
        logic signed [23:0] increment_column [0:2];

        for (genvar m = 0; m < 3; m++) begin : g_column
            assign increment_column[m] = increment[m][lane];
        end

        mac_lane u_lane (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .scan_mode          (scan_mode),
            .enable             (enable),
            .load_coefficients  (load_coefficients),
            .increment_column   (increment_column),
            .a21_row            (a21[lane]),
            .jacobian_row       (jacobian[lane]),
            .rotation_row       (rotation[lane]),
            .half_period        (half_period),
            .read_data_0        (read_data_0),
            .read_data_1        (read_data_1),
            .operand_select     (operand_select),
            .coefficient_select (coefficient_select),
            .hold_load          (hold_load),
            .product_tag        (product_tag),
            .capture_velocity   (capture_velocity[lane]),
            .capture_position   (capture_position[lane]),
            .capture_high       (capture_high[lane]),
            .capture_ram        (capture_ram),
            .capture_zero       (capture_zero),
            .velocity_result    (velocity_result[lane]),
            .rotation_result    (rotation_result[lane]),
            .position_result    (position_result[lane]),
            .saturated          (lane_saturated[lane])
        );
    end

    assign saturated = |lane_saturated;

endmodule
