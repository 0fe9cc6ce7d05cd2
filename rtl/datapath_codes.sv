// Control codes shared by the sequencer and the MAC lanes.
package datapath_codes;

    // OPERAND SELECT
    localparam logic [3:0] OPERAND_ZERO = 4'd0;
    localparam logic [3:0] OPERAND_RAM0_LOW = 4'd1;
    localparam logic [3:0] OPERAND_RAM0_HIGH = 4'd2;
    localparam logic [3:0] OPERAND_RAM1_LOW = 4'd3;
    localparam logic [3:0] OPERAND_RAM1_HIGH = 4'd4;
    localparam logic [3:0] OPERAND_HOLD_0 = 4'd5;
    localparam logic [3:0] OPERAND_HOLD_1 = 4'd6;
    localparam logic [3:0] OPERAND_HOLD_2 = 4'd7;
    localparam logic [3:0] OPERAND_UNIT = 4'd8;
    localparam logic [3:0] OPERAND_HALF_PERIOD = 4'd9;

    // COEFFICIENT SELECT
    localparam logic [3:0] COEFFICIENT_A21 = 4'd0;
    localparam logic [3:0] COEFFICIENT_GA = 4'd3;
    localparam logic [3:0] COEFFICIENT_E = 4'd6;
    localparam logic [3:0] COEFFICIENT_GG = 4'd9;
    localparam logic [3:0] COEFFICIENT_STEP = 4'd12;

    // PRODUCT TAG BITS
    localparam int TAG_FIRST = 0;
    localparam int TAG_ADD = 1;
    localparam int TAG_POSITION = 2;
    localparam int TAG_VELOCITY_END = 3;
    localparam int TAG_ROTATION_END = 4;

    // ROUNDING
    function automatic logic signed [23:0] saturate24(input logic signed [52:0] value);
        if (value > 53'sd8388607) begin
            return 24'sh7FFFFF;
        end else if (value < -53'sd8388608) begin
            return -24'sh800000;
        end else begin
            return value[23:0];
        end
    endfunction

    // Rounds half to even by adding half an LSB and clearing the result's
    // LSB on an exact tie, then saturates to 24 bits.
    function automatic logic signed [23:0] round_saturate(input logic signed [52:0] value,
                                                          input int shift);
        logic signed [52:0] biased;
        logic signed [52:0] quotient;
        logic [52:0]        remainder_mask;
        biased = value + (53'sd1 <<< (shift - 1));
        quotient = biased >>> shift;
        remainder_mask = (53'd1 << shift) - 53'd1;
        if ((value & remainder_mask) == (53'd1 << (shift - 1))) begin
            quotient[0] = 1'b0;
        end
        return saturate24(quotient);
    endfunction

    // Finishes rne on a value that already holds half an LSB: a tie leaves
    // zeros below the LSB and rounds to even by clearing it.
    function automatic logic signed [23:0] finish_round(input logic signed [52:0] biased,
                                                        input int shift);
        logic signed [52:0] quotient;
        logic [52:0]        remainder_mask;
        quotient = biased >>> shift;
        remainder_mask = (53'd1 << shift) - 53'd1;
        if ((biased & remainder_mask) == '0) begin
            quotient[0] = 1'b0;
        end
        return saturate24(quotient);
    endfunction

    // entry of a three-entry row, index 3 taken as 2
    function automatic logic signed [23:0] select3(input logic signed [23:0] values [0:2],
                                                   input logic [1:0] index);
        case (index)
            2'd0: return values[0];
            2'd1: return values[1];
            default: return values[2];
        endcase
    endfunction

    function automatic logic signed [23:0] select3x3(input logic signed [23:0] values [0:2][0:2],
                                                     input logic [1:0] row,
                                                     input logic [1:0] column);
        case (row)
            2'd0: return select3(values[0], column);
            2'd1: return select3(values[1], column);
            default: return select3(values[2], column);
        endcase
    endfunction

endpackage
