// SO(3) exponential and right Jacobian of one sample on three multipliers.
module so3_exponential
    import datapath_codes::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,

    input  logic               sample_read,
    input  logic               sample_valid,
    input  logic signed [23:0] gyro_corrected [0:2],
    input  logic signed [23:0] accel_corrected [0:2],
    input  logic signed [23:0] gyro_scale,
    input  logic signed [23:0] accel_scale,

    output logic signed [23:0] increment [0:2][0:2],  // R_inc
    output logic signed [23:0] jacobian [0:2][0:2],   // Jr
    output logic signed [23:0] velocity_increment [0:2],
    output logic               velocity_valid,        // dv holds this sample from now on
    output logic               busy
);

    localparam logic signed [52:0] ONE_44 = 53'sd1 <<< 44;
    localparam logic signed [52:0] HALF_ONE_44 = 53'sd2097152 <<< 22;
    localparam logic signed [52:0] SIXTH_ONE_44 = 53'sd699051 <<< 22;
    localparam logic signed [23:0] KA1 = -24'sd699051;
    localparam logic signed [23:0] KA2 = 24'sd34953;
    localparam logic signed [23:0] KB1 = -24'sd174763;
    localparam logic signed [23:0] KB2 = 24'sd5825;
    localparam logic signed [23:0] KC1 = -24'sd34953;
    localparam logic signed [23:0] KC2 = 24'sd832;

    // SCHEDULE
    // step counts cycles from the sample RAM read; the corrected sample
    // arrives in step 3.
    logic [4:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (sample_read) begin
            step <= 5'd1;
        end else if (step == 5'd19) begin
            step <= '0;
        end else if (step != '0) begin
            step <= step + 5'd1;
        end
    end

    logic increment_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            velocity_valid <= 1'b0;
            increment_valid <= 1'b0;
        end else begin
            velocity_valid <= step == 5'd6;
            increment_valid <= step == 5'd16;
        end
    end

    assign busy = step != '0;

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (gated_clk)
    );

    // INTERMEDIATE REGISTERS
    logic signed [23:0] accel_hold [0:2];
    logic signed [23:0] theta [0:2];
    logic signed [23:0] square [0:2];          // s_00, s_11, s_22
    logic signed [23:0] mixed [0:2];           // s_01, s_02, s_12
    logic signed [23:0] difference [0:2];      // d_i
    logic signed [23:0] theta_squared;         // t2
    logic signed [23:0] theta_fourth;          // t4
    logic signed [23:0] series_a;
    logic signed [23:0] series_b;
    logic signed [23:0] series_c;
    logic signed [47:0] product_hold [0:2];

    // MULTIPLIER OPERANDS
    // Multiplier k works on the pair (0,1), (0,2) or (1,2) for k = 0, 1, 2
    // and uses theta of the third axis for the skew terms.
    logic signed [23:0] operand_a [0:2];
    logic signed [23:0] operand_b [0:2];
    logic signed [47:0] product [0:2];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            operand_a[k] = '0;
            operand_b[k] = '0;
            case (step)
                5'd3: begin
                    operand_a[k] = gyro_corrected[k];
                    operand_b[k] = gyro_scale;
                end
                5'd4: begin
                    operand_a[k] = accel_hold[k];
                    operand_b[k] = accel_scale;
                end
                5'd6: begin
                    operand_a[k] = theta[k];
                    operand_b[k] = theta[k];
                end
                5'd7: begin
                    operand_a[k] = (k == 2) ? theta[1] : theta[0];
                    operand_b[k] = (k == 0) ? theta[1] : theta[2];
                end
                5'd9: begin
                    operand_a[k] = theta_squared;
                    operand_b[k] = (k == 0) ? theta_squared : (k == 1) ? KA1 : KB1;
                end
                5'd10: begin
                    operand_a[k] = theta_squared;
                    operand_b[k] = KC1;
                end
                5'd12: begin
                    operand_a[k] = difference[k];
                    operand_b[k] = series_b;
                end
                5'd13: begin
                    operand_a[k] = mixed[k];
                    operand_b[k] = series_b;
                end
                5'd14: begin
                    operand_a[k] = theta[2 - k];
                    operand_b[k] = series_a;
                end
                5'd15: begin
                    operand_a[k] = theta[2 - k];
                    operand_b[k] = series_b;
                end
                5'd16: begin
                    operand_a[k] = difference[k];
                    operand_b[k] = series_c;
                end
                5'd17: begin
                    operand_a[k] = mixed[k];
                    operand_b[k] = series_c;
                end
                default: begin
                end
            endcase
        end
    end

    for (genvar k = 0; k < 3; k++) begin : g_multiplier
        multiplier_24x24 u_multiplier (
            .clk          (gated_clk),
            .multiplicand (operand_a[k]),
            .multiplier   (operand_b[k]),
            .product      (product[k])
        );
    end

    // SERIES COEFFICIENTS
    // t4 x KA2 and t4 x KB2 are sums of shifted t4 inside the adders of A and
    // B. The adders take t2^2 / 2^22 and its rounding increment directly and
    // a second adder covers a saturated t4, so A and B are ready two cycles
    // after t2 x t2 leaves the multiplier.
    localparam logic signed [52:0] ROUND_HALF = 53'sd1 <<< 21;
    localparam logic signed [52:0] MAX24_WIDE = 53'sd8388607;

    logic [24:0]        fourth_quotient;
    logic               fourth_round_up;
    logic               fourth_saturated;
    logic signed [23:0] fourth_now;
    logic signed [52:0] fourth_wide;
    logic signed [52:0] sum_a;
    logic signed [52:0] sum_b;
    logic signed [52:0] sum_a_saturated;
    logic signed [52:0] sum_b_saturated;
    logic signed [52:0] sum_c;
    logic signed [52:0] sum_squares;

    always_comb begin
        fourth_quotient = product[0][46:22];
        fourth_round_up = product[0][21] && (product[0][20:0] != '0 || product[0][22]);
        fourth_saturated = fourth_quotient[24] || fourth_quotient[23]
                        || (fourth_quotient[22:0] == '1 && fourth_round_up);
        fourth_now = fourth_saturated ? 24'sh7FFFFF : 24'(fourth_quotient + 25'(fourth_round_up));
        fourth_wide = 53'({1'b0, fourth_quotient});

        sum_a = ONE_44 + ROUND_HALF + 53'(product[1]) + 53'(KA2) * fourth_wide
              + (fourth_round_up ? 53'(KA2) : '0);
        sum_b = HALF_ONE_44 + ROUND_HALF + 53'(product[2]) + 53'(KB2) * fourth_wide
              + (fourth_round_up ? 53'(KB2) : '0);
        sum_a_saturated = ONE_44 + ROUND_HALF + 53'(product[1]) + 53'(KA2) * MAX24_WIDE;
        sum_b_saturated = HALF_ONE_44 + ROUND_HALF + 53'(product[2]) + 53'(KB2) * MAX24_WIDE;
        sum_c = SIXTH_ONE_44 + ROUND_HALF + 53'(product[1]) + 53'(KC2) * 53'(theta_fourth);
        sum_squares = 53'(product[0]) + 53'(product[1]) + 53'(product[2]);
    end

    // RESULTS
    // Step 16 forms B s_ij + sigma A theta for R_inc, step 19 forms
    // C s_ij - sigma B theta for Jr, with sigma_k = -1, +1, -1.
    localparam logic [2:0] SIGMA_NEGATIVE = 3'b101;

    logic signed [52:0] pair_base [0:2];
    logic signed [52:0] pair_term [0:2];
    logic signed [52:0] pair_upper [0:2];
    logic signed [52:0] pair_lower [0:2];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (step == 5'd19) begin
                pair_base[k] = 53'(product[k]);
                pair_term[k] = 53'(product_hold[k]);
            end else begin
                pair_base[k] = 53'(product_hold[k]);
                pair_term[k] = 53'(product[k]);
            end
            if (SIGMA_NEGATIVE[k] ^ (step == 5'd19)) begin
                pair_upper[k] = pair_base[k] - pair_term[k];
                pair_lower[k] = pair_base[k] + pair_term[k];
            end else begin
                pair_upper[k] = pair_base[k] + pair_term[k];
                pair_lower[k] = pair_base[k] - pair_term[k];
            end
        end
    end

    // One rounder per multiplier serves every single product and the lower
    // entry of each skew pair; rne by 18 is taken as rne by 22 of the
    // product times 16.
    logic signed [52:0] single_input [0:2];
    logic signed [23:0] single_rounded [0:2];
    logic signed [23:0] upper_rounded [0:2];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            single_input[k] = 53'(product[k]);
            if (step == 5'd5 || step == 5'd6) begin
                single_input[k] = 53'(product[k]) <<< 4;
            end else if (step == 5'd14 || step == 5'd18) begin
                single_input[k] = ONE_44 + 53'(product[k]);
            end else if (step == 5'd16 || step == 5'd19) begin
                single_input[k] = pair_lower[k];
            end
            single_rounded[k] = round_saturate(single_input[k], 22);
            upper_rounded[k] = round_saturate(pair_upper[k], 22);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (sample_valid) begin
            accel_hold <= accel_corrected;
        end

        case (step)
            5'd5: theta <= single_rounded;
            5'd6: velocity_increment <= single_rounded;
            5'd8: begin
                square <= single_rounded;
                theta_squared <= round_saturate(sum_squares, 22);
            end
            5'd9: begin
                mixed <= single_rounded;
                for (int k = 0; k < 3; k++) begin
                    difference[k] <= saturate24(53'(square[k]) - 53'(theta_squared));
                end
            end
            5'd11: begin
                theta_fourth <= fourth_now;
                series_a <= finish_round(fourth_saturated ? sum_a_saturated : sum_a, 22);
                series_b <= finish_round(fourth_saturated ? sum_b_saturated : sum_b, 22);
            end
            5'd12: begin
                series_c <= finish_round(sum_c, 22);
            end
            5'd14: begin
                for (int k = 0; k < 3; k++) begin
                    increment[k][k] <= single_rounded[k];
                end
            end
            5'd15, 5'd17: begin
                product_hold <= product;
            end
            5'd16: begin
                increment[0][1] <= upper_rounded[0];
                increment[1][0] <= single_rounded[0];
                increment[0][2] <= upper_rounded[1];
                increment[2][0] <= single_rounded[1];
                increment[1][2] <= upper_rounded[2];
                increment[2][1] <= single_rounded[2];
            end
            5'd18: begin
                for (int k = 0; k < 3; k++) begin
                    jacobian[k][k] <= single_rounded[k];
                end
            end
            5'd19: begin
                jacobian[0][1] <= upper_rounded[0];
                jacobian[1][0] <= single_rounded[0];
                jacobian[0][2] <= upper_rounded[1];
                jacobian[2][0] <= single_rounded[1];
                jacobian[1][2] <= upper_rounded[2];
                jacobian[2][1] <= single_rounded[2];
            end
            default: begin
            end
        endcase
    end

    // LATENCY
    assert property (@(posedge clk) disable iff (!rst_n) $past(sample_read, 17) |-> increment_valid)
        else $error("increment not ready 17 cycles after the sample read");

endmodule
