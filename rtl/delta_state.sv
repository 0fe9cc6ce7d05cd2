// Rotation, velocity and position deltas and the lane coefficients on one multiplier.
module delta_state
    import datapath_codes::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               scan_mode,

    input  logic               sample_valid,
    input  logic               window_first,
    input  logic signed [23:0] velocity_increment [0:2],  // dv
    input  logic               velocity_valid,
    input  logic signed [23:0] increment [0:2][0:2],      // R_inc
    input  logic signed [23:0] half_period,
    input  logic               start_update,

    output logic signed [23:0] a21 [0:2][0:2],
    output logic signed [23:0] rotation [0:2][0:2],
    output logic signed [23:0] velocity [0:2],
    output logic signed [23:0] position [0:2],
    output logic               coefficients_ready,
    output logic               busy
);

    localparam logic signed [23:0] ONE = 24'sd4194304;

    typedef enum logic [1:0] {
        PART_A21,
        PART_VELOCITY,
        PART_ROTATION,
        PART_POSITION
    } part_t;

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       subtract;
        logic       last;
        part_t      part;
        logic [1:0] row;
        logic [1:0] column;
    } tag_t;

    // PRODUCT PROGRAM
    // A21 takes two products an entry, u_i three, R'(i,j) three and p'_i one.
    logic       issuing;
    part_t      part;
    logic [1:0] row;
    logic [1:0] column;
    logic [1:0] term;
    logic [1:0] term_last;
    logic [1:0] column_last;

    always_comb begin
        case (part)
            PART_A21: term_last = 2'd1;
            PART_POSITION: term_last = 2'd0;
            default: term_last = 2'd2;
        endcase
        column_last = (part == PART_A21 || part == PART_ROTATION) ? 2'd2 : 2'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            part <= PART_A21;
            row <= '0;
            column <= '0;
            term <= '0;
        end else if (velocity_valid) begin
            issuing <= 1'b1;
            part <= PART_A21;
            row <= '0;
            column <= '0;
            term <= '0;
        end else if (start_update) begin
            issuing <= 1'b1;
            part <= PART_VELOCITY;
            row <= '0;
            column <= '0;
            term <= '0;
        end else if (issuing) begin
            if (term != term_last) begin
                term <= term + 2'd1;
            end else begin
                term <= '0;
                if (column != column_last) begin
                    column <= column + 2'd1;
                end else begin
                    column <= '0;
                    if (row != 2'd2) begin
                        row <= row + 2'd1;
                    end else begin
                        row <= '0;
                        if (part == PART_A21 || part == PART_POSITION) begin
                            issuing <= 1'b0;
                        end else begin
                            part <= part_t'(part + 2'd1);
                        end
                    end
                end
            end
        end
    end

    tag_t tag_issue;

    always_comb begin
        tag_issue.valid = issuing;
        tag_issue.first = term == '0;
        tag_issue.subtract = part == PART_A21 && term == 2'd1;
        tag_issue.last = term == term_last;
        tag_issue.part = part;
        tag_issue.row = row;
        tag_issue.column = column;
    end

    tag_t tag_stage_2;
    tag_t tag_accumulate;
    tag_t tag_round;
    tag_t tag_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_stage_2 <= '0;
            tag_accumulate <= '0;
            tag_round <= '0;
            tag_write <= '0;
        end else begin
            tag_stage_2 <= tag_issue;
            tag_accumulate <= tag_stage_2;
            tag_round <= tag_accumulate.last ? tag_accumulate : '0;
            tag_write <= tag_round;
        end
    end

    logic gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (gated_clk)
    );

    assign busy = sample_valid || issuing || tag_stage_2.valid || tag_accumulate.valid
               || tag_round.valid || tag_write.valid;

    // OPERANDS
    logic signed [23:0] step_operand [0:2];  // sat24(v_i + v'_i)
    logic signed [23:0] operand_a;
    logic signed [23:0] operand_b;
    logic [1:0]         rotation_column;
    logic [1:0]         increment_axis;

    always_comb begin
        rotation_column = term;
        increment_axis = term;
        if (part == PART_A21) begin
            if (term == '0) begin
                rotation_column = (column == 2'd0) ? 2'd2 : column - 2'd1;
                increment_axis = (column == 2'd2) ? 2'd0 : column + 2'd1;
            end else begin
                rotation_column = (column == 2'd2) ? 2'd0 : column + 2'd1;
                increment_axis = (column == 2'd0) ? 2'd2 : column - 2'd1;
            end
        end

        case (part)
            PART_A21, PART_VELOCITY: begin
                operand_a = select3x3(rotation, row, rotation_column);
                operand_b = select3(velocity_increment, increment_axis);
            end
            PART_ROTATION: begin
                operand_a = select3x3(rotation, row, term);
                operand_b = select3x3(increment, term, column);
            end
            default: begin
                operand_a = half_period;
                operand_b = select3(step_operand, row);
            end
        endcase
    end

    logic signed [47:0] product;

    multiplier_24x24 u_multiplier (
        .clk          (gated_clk),
        .multiplicand (operand_a),
        .multiplier   (operand_b),
        .product      (product)
    );

    // ACCUMULATE AND ROUND
    // u_i rounds by 30 and every other sum by 22, on one adder.
    logic signed [50:0] accumulator;
    logic signed [50:0] accumulate_term;
    logic signed [50:0] round_input;
    logic signed [50:0] round_biased;
    logic signed [28:0] round_quotient;
    logic               round_tie;
    logic signed [23:0] result;

    assign accumulate_term = tag_accumulate.subtract ? -51'(product) : 51'(product);

    // p_i is picked a cycle ahead to keep the mux out of the rounding path
    logic signed [23:0] position_addend;

    always_ff @(posedge gated_clk) begin
        position_addend <= select3(position, tag_accumulate.row);
    end

    always_comb begin
        if (tag_round.part == PART_POSITION) begin
            round_input = accumulator + (51'(position_addend) <<< 22);
        end else begin
            round_input = accumulator;
        end
        if (tag_round.part == PART_VELOCITY) begin
            round_biased = round_input + (51'sd1 <<< 29);
            round_quotient = 29'(round_biased >>> 30);
            round_tie = round_input[29:0] == 30'h20000000;
        end else begin
            round_biased = round_input + (51'sd1 <<< 21);
            round_quotient = 29'(round_biased >>> 22);
            round_tie = round_input[21:0] == 22'h200000;
        end
        if (round_tie) begin
            round_quotient[0] = 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (tag_accumulate.valid) begin
            if (tag_accumulate.first) begin
                accumulator <= accumulate_term;
            end else begin
                accumulator <= accumulator + accumulate_term;
            end
        end
        if (tag_round.valid) begin
            result <= saturate24(53'(round_quotient));
        end
    end

    // WRITE BACK
    // R' of a row is held until its last entry is rounded, because the
    // row's later products still need the old R.
    logic signed [23:0] rotation_next [0:1];
    logic signed [23:0] velocity_next;

    logic signed [23:0] velocity_old;

    assign velocity_old = select3(velocity, tag_write.row);
    assign velocity_next = saturate24(53'(velocity_old) + 53'(result));

    always_ff @(posedge gated_clk) begin
        if (sample_valid && window_first) begin
            for (int i = 0; i < 3; i++) begin
                for (int j = 0; j < 3; j++) begin
                    rotation[i][j] <= (i == j) ? ONE : '0;
                end
                velocity[i] <= '0;
                position[i] <= '0;
            end
        end else if (tag_write.valid) begin
            case (tag_write.part)
                PART_A21: begin
                    a21[tag_write.row][tag_write.column] <= result;
                end
                PART_VELOCITY: begin
                    velocity[tag_write.row] <= velocity_next;
                    step_operand[tag_write.row] <= saturate24(53'(velocity_old) + 53'(velocity_next));
                end
                PART_ROTATION: begin
                    if (tag_write.column == 2'd2) begin
                        rotation[tag_write.row][0] <= rotation_next[0];
                        rotation[tag_write.row][1] <= rotation_next[1];
                        rotation[tag_write.row][2] <= result;
                    end else begin
                        rotation_next[tag_write.column[0]] <= result;
                    end
                end
                default: begin
                    position[tag_write.row] <= result;
                end
            endcase
        end
    end

    // HANDSHAKE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coefficients_ready <= 1'b0;
        end else if (tag_write.valid && tag_write.part == PART_A21 && tag_write.row == 2'd2
                     && tag_write.column == 2'd2) begin
            coefficients_ready <= 1'b1;
        end else if (start_update) begin
            coefficients_ready <= 1'b0;
        end
    end

endmodule
