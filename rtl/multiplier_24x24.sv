// Signed 24x24 multiplier with two pipeline stages.
module multiplier_24x24 (
    input  logic               clk,
    input  logic signed [23:0] multiplicand,
    input  logic signed [23:0] multiplier,
    output logic signed [47:0] product
);

    localparam int ROWS = 13;

    // BOOTH RADIX-4 PARTIAL PRODUCTS
    // Each row holds its multiple with the sign bit inverted; the constant
    // row below restores the sign extension of all twelve rows at once.
    localparam logic [47:0] SIGN_CONSTANT = 48'hAAAAAB000000;

    logic [24:0] multiple [12];
    logic [47:0] row [ROWS];
    logic [47:0] negate_bits;
    logic [24:0] extended;

    always_comb begin
        extended = {multiplicand[23], multiplicand};
        negate_bits = '0;
        for (int digit = 0; digit < 12; digit++) begin
            logic [2:0] code;
            logic [24:0] magnitude;
            logic [24:0] selected;
            if (digit == 0) begin
                code = {multiplier[1:0], 1'b0};
            end else begin
                code = multiplier[2 * digit + 1 -: 3];
            end
            case (code)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude = extended;
                3'b011, 3'b100: magnitude = {extended[23:0], 1'b0};
                default: magnitude = '0;
            endcase
            if (code[2] && code != 3'b111) begin
                selected = ~magnitude;
                negate_bits[2 * digit] = 1'b1;
            end else begin
                selected = magnitude;
            end
            multiple[digit] = {~selected[24], selected[23:0]};
        end
        for (int digit = 0; digit < 12; digit++) begin
            row[digit] = 48'(multiple[digit]) << (2 * digit);
        end
        row[12] = negate_bits + SIGN_CONSTANT;
    end

    // STAGE 1: THREE CARRY-SAVE LEVELS, 13 ROWS TO 4
    logic [47:0] level_1 [9];
    logic [47:0] level_2 [6];
    logic [47:0] level_3 [4];
    logic [47:0] stage_rows [4];

    always_comb begin
        for (int group = 0; group < 4; group++) begin
            level_1[2 * group] = row[3 * group] ^ row[3 * group + 1] ^ row[3 * group + 2];
            level_1[2 * group + 1] = ((row[3 * group] & row[3 * group + 1])
                                    | (row[3 * group] & row[3 * group + 2])
                                    | (row[3 * group + 1] & row[3 * group + 2])) << 1;
        end
        level_1[8] = row[12];

        for (int group = 0; group < 3; group++) begin
            level_2[2 * group] = level_1[3 * group] ^ level_1[3 * group + 1] ^ level_1[3 * group + 2];
            level_2[2 * group + 1] = ((level_1[3 * group] & level_1[3 * group + 1])
                                    | (level_1[3 * group] & level_1[3 * group + 2])
                                    | (level_1[3 * group + 1] & level_1[3 * group + 2])) << 1;
        end

        for (int group = 0; group < 2; group++) begin
            level_3[2 * group] = level_2[3 * group] ^ level_2[3 * group + 1] ^ level_2[3 * group + 2];
            level_3[2 * group + 1] = ((level_2[3 * group] & level_2[3 * group + 1])
                                    | (level_2[3 * group] & level_2[3 * group + 2])
                                    | (level_2[3 * group + 1] & level_2[3 * group + 2])) << 1;
        end
    end

    always_ff @(posedge clk) begin
        stage_rows <= level_3;
    end

    // STAGE 2: TWO CARRY-SAVE LEVELS AND THE FINAL ADDER
    logic [47:0] level_4 [3];
    logic [47:0] sum_row;
    logic [47:0] carry_row;

    always_comb begin
        level_4[0] = stage_rows[0] ^ stage_rows[1] ^ stage_rows[2];
        level_4[1] = ((stage_rows[0] & stage_rows[1])
                    | (stage_rows[0] & stage_rows[2])
                    | (stage_rows[1] & stage_rows[2])) << 1;
        level_4[2] = stage_rows[3];
        sum_row = level_4[0] ^ level_4[1] ^ level_4[2];
        carry_row = ((level_4[0] & level_4[1])
                   | (level_4[0] & level_4[2])
                   | (level_4[1] & level_4[2])) << 1;
    end

    always_ff @(posedge clk) begin
        product <= signed'(sum_row + carry_row);
    end

endmodule
