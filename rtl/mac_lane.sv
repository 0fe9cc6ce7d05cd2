// One MAC lane: row a of each three-row block of the column program.
module mac_lane
    import datapath_codes::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,
    input  logic               enable,

    // coefficients of the next sample
    input  logic               load_coefficients,
    input  logic signed [23:0] increment_column [0:2],  // R_inc(m,a)
    input  logic signed [23:0] a21_row [0:2],
    input  logic signed [23:0] jacobian_row [0:2],      // Jr(a,n)
    input  logic signed [23:0] rotation_row [0:2],      // R(a,n)
    input  logic signed [23:0] half_period,

    // broadcast operands
    input  logic [47:0]        read_data_0,
    input  logic [47:0]        read_data_1,
    input  logic [3:0]         operand_select,
    input  logic [3:0]         coefficient_select,
    input  logic [2:0]         hold_load,
    input  logic [4:0]         product_tag,

    // addend captures
    input  logic               capture_velocity,
    input  logic               capture_position,
    input  logic               capture_high,
    input  logic               capture_ram,
    input  logic               capture_zero,

    output logic signed [23:0] velocity_result,
    output logic signed [23:0] rotation_result,
    output logic signed [23:0] position_result,
    output logic               saturated
);

    localparam logic signed [47:0] MAX48 = {1'b0, {47{1'b1}}};
    localparam logic signed [47:0] MIN48 = {1'b1, {47{1'b0}}};
    localparam logic signed [23:0] MAX24 = 24'sh7FFFFF;
    localparam logic signed [23:0] MIN24 = -24'sh800000;

    logic gated_clk;
    logic coefficient_clk;
    logic hold_clk;
    logic addend_clk;
    logic result_clk;
    logic [4:0] tag_accumulate;
    logic [4:0] tag_round;

    // CLOCK GATES
    // The pipeline stages and their tags run on the lane gate in every cycle, because a stage that stops
    // with a valid tag would add its product again. Only the holding registers get gates of their own.
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (gated_clk)
    );

    clock_gate u_coefficient_gate (
        .clk       (clk),
        .enable    (enable & load_coefficients),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (coefficient_clk)
    );

    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (enable & (|hold_load)),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (hold_clk)
    );

    clock_gate u_addend_gate (
        .clk       (clk),
        .enable    (enable & (capture_velocity | capture_position)),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (addend_clk)
    );

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (enable & (tag_round[TAG_VELOCITY_END] | tag_round[TAG_ROTATION_END] | tag_accumulate[TAG_POSITION])),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (result_clk)
    );

    function automatic logic signed [23:0] negate24(input logic signed [23:0] value);
        return (value == MIN24) ? MAX24 : -value;
    endfunction

    // COEFFICIENT REGISTERS
    logic [0:11][23:0] coefficient;

    always_ff @(posedge coefficient_clk) begin
        if (load_coefficients) begin
            for (int m = 0; m < 3; m++) begin
                coefficient[int'(COEFFICIENT_A21) + m] <= a21_row[m];
                coefficient[int'(COEFFICIENT_GA) + m] <= negate24(rotation_row[m]);
                coefficient[int'(COEFFICIENT_E) + m] <= increment_column[m];
                coefficient[int'(COEFFICIENT_GG) + m] <= negate24(jacobian_row[m]);
            end
        end
    end

    // OPERAND SELECT
    logic signed [23:0] operand;
    logic signed [23:0] factor;
    logic [0:2][23:0] hold;
    logic signed [23:0] step_operand;  // o = sat24(y_v + x_v)

    always_comb begin
        case (operand_select)
            OPERAND_RAM0_LOW: operand = read_data_0[23:0];
            OPERAND_RAM0_HIGH: operand = read_data_0[47:24];
            OPERAND_RAM1_LOW: operand = read_data_1[23:0];
            OPERAND_RAM1_HIGH: operand = read_data_1[47:24];
            OPERAND_HOLD_0: operand = hold[0];
            OPERAND_HOLD_1: operand = hold[1];
            OPERAND_HOLD_2: operand = hold[2];
            OPERAND_UNIT: operand = 24'sd16384;
            OPERAND_HALF_PERIOD: operand = half_period;
            default: operand = '0;
        endcase

        case (coefficient_select)
            4'd0: factor = coefficient[0];
            4'd1: factor = coefficient[1];
            4'd2: factor = coefficient[2];
            4'd3: factor = coefficient[3];
            4'd4: factor = coefficient[4];
            4'd5: factor = coefficient[5];
            4'd6: factor = coefficient[6];
            4'd7: factor = coefficient[7];
            4'd8: factor = coefficient[8];
            4'd9: factor = coefficient[9];
            4'd10: factor = coefficient[10];
            4'd11: factor = coefficient[11];
            default: factor = step_operand;
        endcase
    end

    always_ff @(posedge hold_clk) begin
        for (int m = 0; m < 3; m++) begin
            if (hold_load[m]) begin
                hold[m] <= operand;
            end
        end
    end

    // MULTIPLIER
    logic signed [47:0] product;

    multiplier_24x24 u_multiplier (
        .clk          (gated_clk),
        .multiplicand (operand),
        .multiplier   (factor),
        .product      (product)
    );

    logic [4:0] tag_stage_2;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_stage_2 <= '0;
            tag_accumulate <= '0;
            tag_round <= '0;
        end else begin
            tag_stage_2 <= product_tag;
            tag_accumulate <= tag_stage_2;
            tag_round <= tag_accumulate;
        end
    end

    // ACCUMULATE
    logic signed [47:0] accumulator;
    logic signed [48:0] accumulate_sum;
    logic               accumulate_overflow;

    always_comb begin
        accumulate_sum = accumulator + product;
        accumulate_overflow = accumulate_sum[48] != accumulate_sum[47];
    end

    always_ff @(posedge gated_clk) begin
        if (tag_accumulate[TAG_FIRST]) begin
            accumulator <= product;
        end else if (tag_accumulate[TAG_ADD]) begin
            if (accumulate_overflow) begin
                accumulator <= accumulate_sum[48] ? MIN48 : MAX48;
            end else begin
                accumulator <= accumulate_sum[47:0];
            end
        end
    end

    // ADDENDS
    logic signed [23:0] velocity_addend;
    logic signed [23:0] position_addend;
    logic [47:0]        capture_word;
    logic signed [23:0] capture_entry;

    always_comb begin
        capture_word = capture_ram ? read_data_1 : read_data_0;
        if (capture_zero) begin
            capture_entry = '0;
        end else if (capture_high) begin
            capture_entry = capture_word[47:24];
        end else begin
            capture_entry = capture_word[23:0];
        end
    end

    always_ff @(posedge addend_clk) begin
        if (capture_velocity) begin
            velocity_addend <= capture_entry;
        end
        if (capture_position) begin
            position_addend <= capture_entry;
        end
    end

    // ROUND
    // The position product skips the accumulator, so it rounds one cycle
    // after its product while the rotation sum stays in the accumulator.
    logic signed [47:0] round_input;
    logic signed [23:0] round_addend;
    logic signed [48:0] round_total;
    logic signed [26:0] round_quotient;
    logic               round_overflow;
    logic signed [23:0] round_result;

    always_comb begin
        if (tag_accumulate[TAG_POSITION]) begin
            round_input = product;
            round_addend = position_addend;
        end else if (tag_round[TAG_VELOCITY_END]) begin
            round_input = accumulator;
            round_addend = velocity_addend;
        end else begin
            round_input = accumulator;
            round_addend = '0;
        end

        round_total = round_input + (49'(round_addend) <<< 22);
        round_overflow = round_total[48] != round_total[47];
        round_quotient = 27'((round_total + 49'sd2097152) >>> 22);
        if (round_total[21:0] == 22'h200000) begin
            round_quotient[0] = 1'b0;
        end

        if (round_overflow) begin
            round_result = round_total[48] ? MIN24 : MAX24;
        end else if (round_quotient > 27'(MAX24)) begin
            round_result = MAX24;
        end else if (round_quotient < 27'(MIN24)) begin
            round_result = MIN24;
        end else begin
            round_result = round_quotient[23:0];
        end
    end

    always_ff @(posedge result_clk) begin
        if (tag_round[TAG_VELOCITY_END]) begin
            velocity_result <= round_result;
        end
        if (tag_round[TAG_ROTATION_END]) begin
            rotation_result <= round_result;
        end
        if (tag_accumulate[TAG_POSITION]) begin
            position_result <= round_result;
        end
    end

    // POSITION OPERAND
    logic signed [24:0] step_sum;

    assign step_sum = 25'(velocity_result) + 25'(velocity_addend);

    always_ff @(posedge gated_clk) begin
        if (step_sum > 25'(MAX24)) begin
            step_operand <= MAX24;
        end else if (step_sum < 25'(MIN24)) begin
            step_operand <= MIN24;
        end else begin
            step_operand <= step_sum[23:0];
        end
    end

    assign saturated = (tag_accumulate[TAG_ADD] && accumulate_overflow)
                     || ((tag_accumulate[TAG_POSITION] || tag_round[TAG_VELOCITY_END]) && round_overflow);

endmodule
