// Column programs, pass schedule, covariance RAM traffic and factor read-out.
module sequencer
    import datapath_codes::*;
(
    input  logic               clk,
    input  logic               rst_n,

    // samples
    input  logic               sample_read,
    input  logic               sample_valid,
    input  logic               window_first,
    input  logic               window_last,
    input  logic               exponential_busy,
    input  logic               delta_busy,
    input  logic               coefficients_ready,
    output logic               sample_request,
    output logic               sample_begin,
    output logic               window_done,
    output logic               engine_idle,
    output logic               load_coefficients,
    output logic               start_update,
    output logic               lanes_enable,

    // noise
    input  logic signed [23:0] noise_rotation,
    input  logic signed [23:0] noise_velocity,
    input  logic signed [23:0] noise_position,
    input  logic signed [23:0] noise_gyro_bias,
    input  logic signed [23:0] noise_accel_bias,

    // lane controls
    output logic [3:0]         operand_select,
    output logic [3:0]         coefficient_select,
    output logic [2:0]         hold_load,
    output logic [4:0]         product_tag,
    output logic [2:0]         capture_velocity,
    output logic [2:0]         capture_position,
    output logic [2:0]         capture_high,
    output logic               capture_ram,
    output logic               capture_zero,

    // lane results
    input  logic signed [23:0] velocity_result [0:2],
    input  logic signed [23:0] rotation_result [0:2],
    input  logic signed [23:0] position_result [0:2],

    // covariance RAMs
    input  logic [47:0]        read_data_0,
    input  logic [47:0]        read_data_1,
    output logic               ram_enable_0,
    output logic               ram_write_0,
    output logic [7:0]         ram_address_0,
    output logic [47:0]        ram_write_data_0,
    output logic [47:0]        ram_write_mask_0,
    output logic               ram_enable_1,
    output logic               ram_write_1,
    output logic [7:0]         ram_address_1,
    output logic [47:0]        ram_write_data_1,
    output logic [47:0]        ram_write_mask_1,

    // factor read-out
    input  logic               factor_start,
    input  logic signed [23:0] rotation [0:2][0:2],
    input  logic signed [23:0] velocity [0:2],
    input  logic signed [23:0] position [0:2],
    output logic               factor_word_valid,
    output logic [6:0]         factor_word_index,
    output logic [47:0]        factor_word,
    output logic               factor_done
);

    typedef enum logic [2:0] {
        GROUP_NAVIGATION,   // pass 1, S columns 0 to 8
        GROUP_BIAS,         // pass 1, S columns 9 to 14
        GROUP_JACOBIAN,     // pass 1, J columns 0 to 5
        GROUP_ROW,          // pass 2, rows 0 to 8 of T
        GROUP_GAP
    } group_t;

    // RAM LAYOUT
    localparam logic [7:0] JACOBIAN_BASE = 8'd72;
    localparam logic [7:0] DIAGONAL_BASE = 8'd104;

    localparam logic [2:0] WORD_R01 = 3'd0;
    localparam logic [2:0] WORD_R2P2 = 3'd1;
    localparam logic [2:0] WORD_V01 = 3'd2;
    localparam logic [2:0] WORD_P01 = 3'd3;
    localparam logic [2:0] WORD_V2 = 3'd4;
    localparam logic [2:0] WORD_G01 = 3'd5;
    localparam logic [2:0] WORD_G2A0 = 3'd6;
    localparam logic [2:0] WORD_A12 = 3'd7;

    // word and half of state entry e within a column
    function automatic logic [2:0] entry_word(input logic [3:0] entry);
        case (entry)
            4'd0, 4'd1: return WORD_R01;
            4'd2, 4'd8: return WORD_R2P2;
            4'd3, 4'd4: return WORD_V01;
            4'd5: return WORD_V2;
            4'd6, 4'd7: return WORD_P01;
            4'd9, 4'd10: return WORD_G01;
            4'd11, 4'd12: return WORD_G2A0;
            default: return WORD_A12;
        endcase
    endfunction

    function automatic logic entry_high(input logic [3:0] entry);
        case (entry)
            4'd1, 4'd4, 4'd7, 4'd8, 4'd10, 4'd12, 4'd14: return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [7:0] column_base(input logic [3:0] column);
        return {1'b0, column, 3'b000};
    endfunction

    // S(9+n,9+n) and S(12+n,12+n) share a word, so neighbouring bias
    // columns never read a word that the previous one has just written.
    function automatic logic [7:0] diagonal_address(input logic [3:0] bias);
        return DIAGONAL_BASE + ((bias >= 4'd3) ? 8'(bias - 4'd3) : 8'(bias));
    endfunction

    function automatic logic [7:0] jacobian_base(input logic [3:0] column);
        return JACOBIAN_BASE + 8'(column) * 8'd5;
    endfunction

    // PROGRAM COUNTER
    // The counter runs three cycles ahead of the lanes' operand stage:
    // the read address is registered, and the SRAM and read register take
    // one cycle each.
    logic       running;
    group_t     group;
    logic [3:0] column;
    logic [3:0] slot;
    group_t     previous_group;
    logic [3:0] previous_column;
    logic       sample_first;
    logic       sample_last;
    logic       pending;
    logic       pending_first;
    logic       pending_last;
    logic       readout_active;

    logic [3:0] slot_last;
    logic [3:0] column_last;
    logic       column_end;
    logic       sample_end;
    logic       start;

    always_comb begin
        slot_last = (group == GROUP_GAP) ? 4'd6 : 4'd12;
        case (group)
            GROUP_NAVIGATION, GROUP_ROW: column_last = 4'd8;
            GROUP_GAP: column_last = 4'd0;
            default: column_last = 4'd5;
        endcase
        column_end = running && slot == slot_last;
        sample_end = column_end && group == GROUP_GAP;
        start = pending && coefficients_ready && !exponential_busy && (!running || sample_end);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            group <= GROUP_GAP;
            column <= '0;
            slot <= '0;
            previous_group <= GROUP_GAP;
            previous_column <= '0;
        end else if (start) begin
            running <= 1'b1;
            group <= GROUP_NAVIGATION;
            column <= '0;
            slot <= '0;
            previous_group <= GROUP_GAP;
        end else if (running) begin
            if (column_end) begin
                slot <= '0;
                previous_group <= group;
                previous_column <= column;
                if (column != column_last) begin
                    column <= column + 4'd1;
                end else begin
                    column <= '0;
                    if (group == GROUP_GAP) begin
                        running <= 1'b0;
                    end else begin
                        group <= group_t'(group + 3'd1);
                    end
                end
            end else begin
                slot <= slot + 4'd1;
            end
        end else begin
            previous_group <= GROUP_GAP;
        end
    end

    // SAMPLE HANDSHAKE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_first <= 1'b0;
            pending_last <= 1'b0;
            sample_first <= 1'b0;
            sample_last <= 1'b0;
            sample_request <= 1'b0;
            sample_begin <= 1'b0;
            window_done <= 1'b0;
            engine_idle <= 1'b1;
            load_coefficients <= 1'b0;
            start_update <= 1'b0;
        end else begin
            if (sample_read) begin
                pending <= 1'b1;
            end else if (start) begin
                pending <= 1'b0;
            end
            if (sample_valid) begin
                pending_first <= window_first;
                pending_last <= window_last;
            end
            if (start) begin
                sample_first <= pending_first;
                sample_last <= pending_last;
            end
            sample_request <= !pending && !sample_read && !start && !start_update && !delta_busy
                           && !exponential_busy && !readout_active;
            sample_begin <= start;
            window_done <= sample_end && sample_last;
            engine_idle <= !pending && !sample_read && !running && !delta_busy
                        && !exponential_busy && !readout_active && !factor_start;
            load_coefficients <= start;
            start_update <= start;
        end
    end

    assign lanes_enable = running;

    // READ PROGRAM
    logic       read_0;
    logic       read_1;
    logic [7:0] read_address;
    logic [2:0] read_word;
    logic       read_issue;
    logic [3:0] bias_entry;
    logic [1:0] bias_velocity_slot;
    logic [1:0] bias_velocity_lane;
    logic [1:0] bias_position_lane;
    logic       bias_velocity;
    logic       bias_position;
    logic       bias_diagonal;

    // Bias column n gathers x_r, x_v and x_p from the cross block in the
    // navigation columns. Its diagonal word is read at slot n (accelerometer
    // bias) or slot 9 (gyro bias); the x_v reads fill slots 3 to 6 around it.
    always_comb begin
        bias_entry = 4'd9 + column;
        bias_diagonal = (column < 4'd3) ? slot == 4'd9 : slot == column;
        bias_velocity = 1'b0;
        bias_position = 1'b0;
        bias_velocity_lane = '0;
        bias_position_lane = '0;
        bias_velocity_slot = 2'(slot - 4'd3);
        if (column < 4'd3) begin
            bias_velocity = slot >= 4'd3 && slot <= 4'd5;
            bias_position = slot >= 4'd6 && slot <= 4'd8;
            bias_velocity_lane = bias_velocity_slot;
            bias_position_lane = 2'(slot - 4'd6);
        end else begin
            bias_velocity = slot >= 4'd3 && slot <= 4'd6 && slot != column;
            bias_position = slot >= 4'd7 && slot <= 4'd9;
            bias_velocity_lane = (slot < column) ? bias_velocity_slot : 2'(slot - 4'd4);
            bias_position_lane = 2'(slot - 4'd7);
        end
    end

    always_comb begin
        read_0 = 1'b0;
        read_1 = 1'b0;
        read_address = '0;
        read_issue = 1'b0;
        read_word = WORD_R01;

        case (group)
            GROUP_NAVIGATION, GROUP_ROW: begin
                read_issue = 1'b1;
                case (slot)
                    4'd0: read_word = WORD_R01;
                    4'd2: read_word = WORD_R2P2;
                    4'd3: read_word = WORD_G2A0;
                    4'd4: read_word = WORD_A12;
                    4'd6: read_word = WORD_V01;
                    4'd7: read_word = WORD_V2;
                    4'd8: read_word = WORD_P01;
                    4'd9: read_word = WORD_G01;
                    4'd12: read_word = WORD_G2A0;
                    default: read_issue = 1'b0;
                endcase
                read_address = column_base(column) + 8'(read_word);
            end
            GROUP_JACOBIAN: begin
                read_issue = 1'b1;
                case (slot)
                    4'd0: read_word = WORD_R01;
                    4'd2: read_word = WORD_R2P2;
                    4'd4: read_word = WORD_V01;
                    4'd7: read_word = WORD_V2;
                    4'd8: read_word = WORD_P01;
                    default: read_issue = 1'b0;
                endcase
                read_address = jacobian_base(column) + 8'(read_word);
            end
            GROUP_BIAS: begin
                read_issue = slot <= 4'd9;
                if (bias_diagonal) begin
                    read_address = diagonal_address(column);
                end else if (slot <= 4'd2) begin
                    read_address = column_base(slot) + 8'(entry_word(bias_entry));
                end else if (bias_velocity) begin
                    read_address = column_base(4'd3 + 4'(bias_velocity_lane))
                                 + 8'(entry_word(bias_entry));
                end else begin
                    read_address = column_base(4'd6 + 4'(bias_position_lane))
                                 + 8'(entry_word(bias_entry));
                end
            end
            default: begin
            end
        endcase

        if (running) begin
            read_0 = read_issue && group != GROUP_ROW;
            read_1 = read_issue && group == GROUP_ROW;
        end
    end

    // LANE PROGRAM
    // Slots 0-5 form the velocity sum (A21 x_r, Ga x_a), slots 6-10 and 12
    // the rotation sum (E x_r, Gg x_g), and slot 11 the position product.
    logic [3:0] lane_operand;
    logic [3:0] lane_coefficient;
    logic [2:0] lane_hold;
    logic [4:0] lane_tag;
    logic [2:0] lane_capture_velocity;
    logic [2:0] lane_capture_position;
    logic [2:0] lane_capture_high;
    logic       lane_capture_ram;
    logic       lane_capture_zero;
    logic       diagonal_capture;
    logic       diagonal_high;
    logic       diagonal_accel;
    logic [3:0] read_low;
    logic [3:0] read_high;
    logic       bias_high;
    logic       unit_slot;
    logic [3:0] unit_entry;

    always_comb begin
        lane_operand = OPERAND_ZERO;
        lane_coefficient = '0;
        lane_hold = '0;
        lane_tag = '0;
        lane_capture_velocity = '0;
        lane_capture_position = '0;
        lane_capture_high = '0;
        lane_capture_ram = group == GROUP_ROW;
        lane_capture_zero = sample_first && group != GROUP_ROW;
        diagonal_capture = 1'b0;
        diagonal_high = column >= 4'd3;
        diagonal_accel = column >= 4'd3;
        read_low = (group == GROUP_ROW) ? OPERAND_RAM1_LOW : OPERAND_RAM0_LOW;
        read_high = (group == GROUP_ROW) ? OPERAND_RAM1_HIGH : OPERAND_RAM0_HIGH;
        if (sample_first && group != GROUP_ROW) begin
            read_low = OPERAND_ZERO;
            read_high = OPERAND_ZERO;
        end
        bias_high = entry_high(bias_entry);

        // coefficient and tag by slot
        case (slot)
            4'd0, 4'd1, 4'd2: lane_coefficient = COEFFICIENT_A21 + slot;
            4'd3, 4'd4, 4'd5: lane_coefficient = COEFFICIENT_GA + slot - 4'd3;
            4'd6, 4'd7, 4'd8: lane_coefficient = COEFFICIENT_E + slot - 4'd6;
            4'd9, 4'd10: lane_coefficient = COEFFICIENT_GG + slot - 4'd9;
            4'd11: lane_coefficient = COEFFICIENT_STEP;
            default: lane_coefficient = COEFFICIENT_GG + 4'd2;
        endcase

        if (running && group != GROUP_GAP) begin
            lane_tag[TAG_FIRST] = slot == 4'd0 || slot == 4'd6;
            lane_tag[TAG_ADD] = slot != 4'd0 && slot != 4'd6 && slot != 4'd11;
            lane_tag[TAG_POSITION] = slot == 4'd11;
            lane_tag[TAG_VELOCITY_END] = slot == 4'd5;
            lane_tag[TAG_ROTATION_END] = slot == 4'd12;
            lane_hold = (slot <= 4'd2) ? 3'(1 << slot) : 3'b000;
        end

        // x_g(n) sits at slots 9, 10, 12 and x_a(n) at slots 3, 4, 5
        unit_slot = slot >= 4'd3 && slot != 4'd11 && (slot <= 4'd5 || slot >= 4'd9);
        case (slot)
            4'd3, 4'd4, 4'd5: unit_entry = slot;
            4'd9, 4'd10: unit_entry = slot - 4'd9;
            default: unit_entry = 4'd2;
        endcase

        case (group)
            GROUP_NAVIGATION, GROUP_ROW: begin
                case (slot)
                    4'd0, 4'd2, 4'd4, 4'd9, 4'd12: lane_operand = read_low;
                    4'd1, 4'd3, 4'd5, 4'd10: lane_operand = read_high;
                    4'd6: lane_operand = OPERAND_HOLD_0;
                    4'd7: lane_operand = OPERAND_HOLD_1;
                    4'd8: lane_operand = OPERAND_HOLD_2;
                    default: lane_operand = OPERAND_HALF_PERIOD;
                endcase
                case (slot)
                    4'd2: begin
                        lane_capture_position[2] = 1'b1;
                        lane_capture_high[2] = 1'b1;
                    end
                    4'd6: begin
                        lane_capture_velocity[1:0] = 2'b11;
                        lane_capture_high[1] = 1'b1;
                    end
                    4'd7: lane_capture_velocity[2] = 1'b1;
                    4'd8: begin
                        lane_capture_position[1:0] = 2'b11;
                        lane_capture_high[1] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            GROUP_JACOBIAN: begin
                case (slot)
                    4'd0, 4'd2: lane_operand = read_low;
                    4'd1: lane_operand = read_high;
                    4'd6: lane_operand = OPERAND_HOLD_0;
                    4'd7: lane_operand = OPERAND_HOLD_1;
                    4'd8: lane_operand = OPERAND_HOLD_2;
                    4'd11: lane_operand = OPERAND_HALF_PERIOD;
                    default: lane_operand = (unit_slot && unit_entry == column) ? OPERAND_UNIT
                                                                               : OPERAND_ZERO;
                endcase
                case (slot)
                    4'd2: begin
                        lane_capture_position[2] = 1'b1;
                        lane_capture_high[2] = 1'b1;
                    end
                    4'd4: begin
                        lane_capture_velocity[1:0] = 2'b11;
                        lane_capture_high[1] = 1'b1;
                    end
                    4'd7: lane_capture_velocity[2] = 1'b1;
                    4'd8: begin
                        lane_capture_position[1:0] = 2'b11;
                        lane_capture_high[1] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            GROUP_BIAS: begin
                case (slot)
                    4'd0, 4'd1, 4'd2: lane_operand = bias_high ? read_high : read_low;
                    4'd6: lane_operand = OPERAND_HOLD_0;
                    4'd7: lane_operand = OPERAND_HOLD_1;
                    4'd8: lane_operand = OPERAND_HOLD_2;
                    4'd11: lane_operand = OPERAND_HALF_PERIOD;
                    default: begin
                        if (unit_slot && unit_entry == column) begin
                            lane_operand = diagonal_high ? read_high : read_low;
                        end else begin
                            lane_operand = OPERAND_ZERO;
                        end
                    end
                endcase
                lane_capture_velocity[bias_velocity_lane] = bias_velocity;
                lane_capture_position[bias_position_lane] = bias_position;
                lane_capture_high = {3{bias_high}};
                diagonal_capture = running && bias_diagonal;
            end
            default: begin
            end
        endcase
    end

    // Three registers bring the lane controls to the operand stage. The last
    // one drives every lane.
    logic [0:1][3:0] operand_pipe;
    logic [0:1][3:0] coefficient_pipe;
    logic [0:1][2:0] hold_pipe;
    logic [0:1][4:0] tag_pipe;
    logic [0:1][2:0] capture_velocity_pipe;
    logic [0:1][2:0] capture_position_pipe;
    logic [0:1][2:0] capture_high_pipe;
    logic [1:0] capture_ram_pipe;
    logic [1:0] capture_zero_pipe;
    logic [1:0] diagonal_capture_pipe;
    logic [1:0] diagonal_high_pipe;
    logic [1:0] diagonal_accel_pipe;
    logic       diagonal_capture_now;
    logic       diagonal_high_now;
    logic       diagonal_accel_now;
    logic       first_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_pipe[0] <= '0;
            tag_pipe[1] <= '0;
            product_tag <= '0;
            hold_pipe[0] <= '0;
            hold_pipe[1] <= '0;
            hold_load <= '0;
            capture_velocity_pipe[0] <= '0;
            capture_velocity_pipe[1] <= '0;
            capture_velocity <= '0;
            capture_position_pipe[0] <= '0;
            capture_position_pipe[1] <= '0;
            capture_position <= '0;
            diagonal_capture_pipe <= '0;
            diagonal_capture_now <= 1'b0;
        end else begin
            tag_pipe[0] <= lane_tag;
            tag_pipe[1] <= tag_pipe[0];
            product_tag <= tag_pipe[1];
            hold_pipe[0] <= lane_hold;
            hold_pipe[1] <= hold_pipe[0];
            hold_load <= hold_pipe[1];
            capture_velocity_pipe[0] <= lane_capture_velocity & {3{running}};
            capture_velocity_pipe[1] <= capture_velocity_pipe[0];
            capture_velocity <= capture_velocity_pipe[1];
            capture_position_pipe[0] <= lane_capture_position & {3{running}};
            capture_position_pipe[1] <= capture_position_pipe[0];
            capture_position <= capture_position_pipe[1];
            diagonal_capture_pipe <= {diagonal_capture_pipe[0], diagonal_capture};
            diagonal_capture_now <= diagonal_capture_pipe[1];
        end
    end

    always_ff @(posedge clk) begin
        operand_pipe[0] <= lane_operand;
        operand_pipe[1] <= operand_pipe[0];
        operand_select <= operand_pipe[1];
        coefficient_pipe[0] <= lane_coefficient;
        coefficient_pipe[1] <= coefficient_pipe[0];
        coefficient_select <= coefficient_pipe[1];
        capture_high_pipe[0] <= lane_capture_high;
        capture_high_pipe[1] <= capture_high_pipe[0];
        capture_high <= capture_high_pipe[1];
        capture_ram_pipe <= {capture_ram_pipe[0], lane_capture_ram};
        capture_ram <= capture_ram_pipe[1];
        capture_zero_pipe <= {capture_zero_pipe[0], lane_capture_zero};
        capture_zero <= capture_zero_pipe[1];
        diagonal_high_pipe <= {diagonal_high_pipe[0], diagonal_high};
        diagonal_high_now <= diagonal_high_pipe[1];
        diagonal_accel_pipe <= {diagonal_accel_pipe[0], diagonal_accel};
        diagonal_accel_now <= diagonal_accel_pipe[1];
    end

    assign first_now = capture_zero;

    // BIAS DIAGONAL
    // The diagonal of the bias block gets its noise as it is read for its
    // own column and goes back to its word in the state RAM.
    logic signed [23:0] bias_diagonal_value;
    logic signed [23:0] diagonal_read;
    logic signed [23:0] diagonal_noise;

    always_comb begin
        if (first_now) begin
            diagonal_read = '0;
        end else if (diagonal_high_now) begin
            diagonal_read = read_data_0[47:24];
        end else begin
            diagonal_read = read_data_0[23:0];
        end
        diagonal_noise = diagonal_accel_now ? noise_accel_bias : noise_gyro_bias;
    end

    always_ff @(posedge clk) begin
        if (diagonal_capture_now) begin
            bias_diagonal_value <= saturate24(53'(diagonal_read) + 53'(diagonal_noise));
        end
    end

    // WRITE PROGRAM
    // Results of a column are written 5 to 19 cycles after its slot 0
    // reaches the lanes. At program slot m the write of the current column
    // is due at offset m - 2 and that of the previous column at m + 11.
    typedef enum logic [2:0] {
        SOURCE_VELOCITY_PAIR,   // y_v0, y_v1
        SOURCE_VELOCITY_2,      // y_v2
        SOURCE_POSITION_PAIR,   // y_p0, y_p1
        SOURCE_ROTATION_PAIR,   // y_r0, y_r1
        SOURCE_ROTATION_2,      // y_r2, y_p2
        SOURCE_COPY             // RAM 1 read register
    } source_t;

    typedef struct packed {
        logic       write_0;
        logic       write_1;
        logic [7:0] address;
        logic       low;
        logic       high;
        source_t    source;
        logic [1:0] lane;       // RAM 1 single entries
        logic [1:0] kind;       // 0 rotation, 1 velocity, 2 position
        logic       noise_low;
        logic       noise_high;
    } write_t;

    function automatic write_t write_decode(input group_t write_group, input logic [3:0] write_column,
                                            input logic [4:0] offset);
        write_t decoded;
        logic [3:0] entry;
        logic [3:0] row;
        logic [2:0] word;
        decoded = '0;
        decoded.low = 1'b1;
        decoded.high = 1'b1;
        word = WORD_R01;
        case (write_group)
            GROUP_NAVIGATION, GROUP_BIAS: begin
                entry = (write_group == GROUP_BIAS) ? 4'd9 + write_column : write_column;
                decoded.write_1 = 1'b1;
                case (offset)
                    5'd9, 5'd10, 5'd11: begin
                        decoded.kind = 2'd1;
                        decoded.lane = 2'(offset - 5'd9);
                    end
                    5'd14, 5'd15, 5'd16: begin
                        decoded.kind = 2'd2;
                        decoded.lane = 2'(offset - 5'd14);
                    end
                    5'd17, 5'd18, 5'd19: begin
                        decoded.kind = 2'd0;
                        decoded.lane = 2'(offset - 5'd17);
                    end
                    default: decoded.write_1 = 1'b0;
                endcase
                row = 4'(decoded.kind) * 4'd3 + 4'(decoded.lane);
                decoded.address = column_base(row) + 8'(entry_word(entry));
                decoded.low = !entry_high(entry);
                decoded.high = entry_high(entry);
            end
            GROUP_JACOBIAN, GROUP_ROW: begin
                decoded.write_0 = 1'b1;
                case (offset)
                    5'd5: begin
                        word = WORD_A12;
                        decoded.source = SOURCE_COPY;
                    end
                    5'd9: begin
                        word = WORD_V01;
                        decoded.source = SOURCE_VELOCITY_PAIR;
                    end
                    5'd10: begin
                        word = WORD_V2;
                        decoded.source = SOURCE_VELOCITY_2;
                        decoded.high = 1'b0;
                    end
                    5'd11: begin
                        word = WORD_G01;
                        decoded.source = SOURCE_COPY;
                    end
                    5'd12: begin
                        word = WORD_G2A0;
                        decoded.source = SOURCE_COPY;
                    end
                    5'd14: begin
                        word = WORD_P01;
                        decoded.source = SOURCE_POSITION_PAIR;
                    end
                    5'd16: begin
                        word = WORD_R01;
                        decoded.source = SOURCE_ROTATION_PAIR;
                    end
                    5'd17: begin
                        word = WORD_R2P2;
                        decoded.source = SOURCE_ROTATION_2;
                    end
                    default: decoded.write_0 = 1'b0;
                endcase
                if (write_group == GROUP_JACOBIAN) begin
                    if (decoded.source == SOURCE_COPY) begin
                        decoded.write_0 = 1'b0;
                    end
                    decoded.address = jacobian_base(write_column) + 8'(word);
                end else begin
                    decoded.address = column_base(write_column) + 8'(word);
                    if (entry_word(write_column) == word && decoded.source != SOURCE_COPY) begin
                        decoded.noise_low = !entry_high(write_column);
                        decoded.noise_high = entry_high(write_column);
                    end
                end
            end
            default: begin
            end
        endcase
        return decoded;
    endfunction

    write_t write_current;
    write_t write_previous;
    write_t write_next;
    write_t write_now;
    logic       diagonal_write_now;
    logic [7:0] diagonal_address_now;
    logic       diagonal_write_high;

    always_comb begin
        write_current = write_decode(group, column, 5'(slot) - 5'd2);
        write_previous = write_decode(previous_group, previous_column, 5'(slot) + 5'd11);
        if (!running) begin
            write_current = '0;
            write_previous = '0;
        end
        write_next = write_current.write_0 || write_current.write_1 ? write_current : write_previous;
    end

    // The bias diagonal goes back at offset 10, while RAM 1 takes a
    // velocity result.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_now <= '0;
            diagonal_write_now <= 1'b0;
        end else begin
            write_now <= write_next;
            diagonal_write_now <= running && group == GROUP_BIAS && slot == 4'd12;
        end
    end

    always_ff @(posedge clk) begin
        diagonal_address_now <= diagonal_address(column);
        diagonal_write_high <= column >= 4'd3;
    end

    // WRITE DATA
    // Noise goes onto the diagonal entry after the lanes have used the
    // noise-free velocity result for the position step.
    logic signed [23:0] write_low;
    logic signed [23:0] write_high;
    logic signed [23:0] write_noise;
    logic signed [23:0] single_result;
    logic [3:0]         noise_row;

    always_comb begin
        noise_row = 4'(write_now.address[6:3]);
        if (noise_row < 4'd3) begin
            write_noise = noise_rotation;
        end else if (noise_row < 4'd6) begin
            write_noise = noise_velocity;
        end else begin
            write_noise = noise_position;
        end

        case (write_now.source)
            SOURCE_VELOCITY_PAIR: begin
                write_low = velocity_result[0];
                write_high = velocity_result[1];
            end
            SOURCE_VELOCITY_2: begin
                write_low = velocity_result[2];
                write_high = velocity_result[2];
            end
            SOURCE_POSITION_PAIR: begin
                write_low = position_result[0];
                write_high = position_result[1];
            end
            SOURCE_ROTATION_PAIR: begin
                write_low = rotation_result[0];
                write_high = rotation_result[1];
            end
            SOURCE_ROTATION_2: begin
                write_low = rotation_result[2];
                write_high = position_result[2];
            end
            default: begin
                write_low = read_data_1[23:0];
                write_high = read_data_1[47:24];
            end
        endcase
        if (diagonal_write_now) begin
            write_low = bias_diagonal_value;
            write_high = bias_diagonal_value;
        end

        if (write_now.noise_low) begin
            write_low = saturate24(53'(write_low) + 53'(write_noise));
        end
        if (write_now.noise_high) begin
            write_high = saturate24(53'(write_high) + 53'(write_noise));
        end

        case (write_now.kind)
            2'd0: single_result = select3(rotation_result, write_now.lane);
            2'd1: single_result = select3(velocity_result, write_now.lane);
            default: single_result = select3(position_result, write_now.lane);
        endcase
    end

    // FACTOR READ-OUT
    // Entries leave one a cycle: the 15 deltas first, then J and the upper
    // triangle of S from the state RAM.
    typedef enum logic [1:0] {
        SECTION_DELTA,
        SECTION_JACOBIAN,
        SECTION_COVARIANCE
    } section_t;

    section_t   section;
    logic [3:0] entry_count;     // delta entry, Jacobian block
    logic [3:0] entry_row;
    logic [3:0] entry_column;
    logic [7:0] entry_index;
    logic [3:0] block_row;
    logic [3:0] block_column;

    always_comb begin
        case (entry_count)
            4'd0: {block_row, block_column} = {4'd0, 4'd0};
            4'd1: {block_row, block_column} = {4'd3, 4'd0};
            4'd2: {block_row, block_column} = {4'd3, 4'd3};
            4'd3: {block_row, block_column} = {4'd6, 4'd0};
            default: {block_row, block_column} = {4'd6, 4'd3};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_active <= 1'b0;
            section <= SECTION_DELTA;
            entry_count <= '0;
            entry_row <= '0;
            entry_column <= '0;
            entry_index <= '0;
        end else if (factor_start) begin
            readout_active <= 1'b1;
            section <= SECTION_DELTA;
            entry_count <= '0;
            entry_row <= '0;
            entry_column <= '0;
            entry_index <= '0;
        end else if (readout_active) begin
            entry_index <= entry_index + 8'd1;
            case (section)
                SECTION_DELTA: begin
                    entry_count <= entry_count + 4'd1;
                    if (entry_count == 4'd14) begin
                        section <= SECTION_JACOBIAN;
                        entry_count <= '0;
                    end
                end
                SECTION_JACOBIAN: begin
                    if (entry_column != 4'd2) begin
                        entry_column <= entry_column + 4'd1;
                    end else begin
                        entry_column <= '0;
                        if (entry_row != 4'd2) begin
                            entry_row <= entry_row + 4'd1;
                        end else begin
                            entry_row <= '0;
                            entry_count <= entry_count + 4'd1;
                            if (entry_count == 4'd4) begin
                                section <= SECTION_COVARIANCE;
                            end
                        end
                    end
                end
                default: begin
                    if (entry_column != 4'd14) begin
                        entry_column <= entry_column + 4'd1;
                    end else begin
                        entry_row <= entry_row + 4'd1;
                        entry_column <= entry_row + 4'd1;
                        if (entry_row == 4'd14) begin
                            readout_active <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    // source of the entry at the current count
    logic       readout_read;
    logic [7:0] readout_address;
    logic       readout_high;
    logic       readout_zero;
    logic [3:0] jacobian_row;
    logic [3:0] jacobian_column;

    always_comb begin
        jacobian_row = block_row + entry_row;
        jacobian_column = block_column + entry_column;
        readout_read = 1'b0;
        readout_address = '0;
        readout_high = 1'b0;
        readout_zero = 1'b0;
        case (section)
            SECTION_JACOBIAN: begin
                readout_read = 1'b1;
                readout_address = jacobian_base(jacobian_column) + 8'(entry_word(jacobian_row));
                readout_high = entry_high(jacobian_row);
            end
            SECTION_COVARIANCE: begin
                readout_read = 1'b1;
                if (entry_column < 4'd9) begin
                    readout_address = column_base(entry_column) + 8'(entry_word(entry_row));
                    readout_high = entry_high(entry_row);
                end else if (entry_row < 4'd9) begin
                    readout_address = column_base(entry_row) + 8'(entry_word(entry_column));
                    readout_high = entry_high(entry_column);
                end else if (entry_row == entry_column) begin
                    readout_address = diagonal_address(entry_row - 4'd9);
                    readout_high = entry_row >= 4'd12;
                end else begin
                    readout_read = 1'b0;
                    readout_zero = 1'b1;
                end
            end
            default: begin
            end
        endcase
        if (!readout_active) begin
            readout_read = 1'b0;
        end
    end

    // The entry's source follows its read through the address register, the
    // SRAM and the read register.
    logic [2:0] readout_valid_pipe;
    logic [2:0] readout_ram_pipe;
    logic [2:0] readout_high_pipe;
    logic [2:0] readout_zero_pipe;
    logic [0:2][3:0] readout_delta_pipe;
    logic [0:2][7:0] readout_index_pipe;
    logic signed [23:0] readout_delta;
    logic signed [23:0] readout_entry;
    logic signed [23:0] entry_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_valid_pipe <= '0;
        end else begin
            readout_valid_pipe <= {readout_valid_pipe[1:0], readout_active};
        end
    end

    always_ff @(posedge clk) begin
        readout_ram_pipe <= {readout_ram_pipe[1:0], readout_read};
        readout_high_pipe <= {readout_high_pipe[1:0], readout_high};
        readout_zero_pipe <= {readout_zero_pipe[1:0], readout_zero};
        readout_delta_pipe[0] <= entry_count;
        readout_delta_pipe[1] <= readout_delta_pipe[0];
        readout_delta_pipe[2] <= readout_delta_pipe[1];
        readout_index_pipe[0] <= entry_index;
        readout_index_pipe[1] <= readout_index_pipe[0];
        readout_index_pipe[2] <= readout_index_pipe[1];
    end

    always_comb begin
        case (readout_delta_pipe[2])
            4'd0, 4'd1, 4'd2: readout_delta = select3(rotation[0], readout_delta_pipe[2][1:0]);
            4'd3, 4'd4, 4'd5: readout_delta = select3(rotation[1], 2'(readout_delta_pipe[2] - 4'd3));
            4'd6, 4'd7, 4'd8: readout_delta = select3(rotation[2], 2'(readout_delta_pipe[2] - 4'd6));
            4'd9, 4'd10, 4'd11: readout_delta = select3(velocity, 2'(readout_delta_pipe[2] - 4'd9));
            default: readout_delta = select3(position, 2'(readout_delta_pipe[2] - 4'd12));
        endcase
        if (readout_ram_pipe[2]) begin
            readout_entry = readout_high_pipe[2] ? read_data_0[47:24] : read_data_0[23:0];
        end else if (readout_zero_pipe[2]) begin
            readout_entry = '0;
        end else begin
            readout_entry = readout_delta;
        end
    end

    always_ff @(posedge clk) begin
        if (readout_valid_pipe[2] && !readout_index_pipe[2][0]) begin
            entry_low <= readout_entry;
        end
        if (readout_valid_pipe[2] && readout_index_pipe[2][0]) begin
            factor_word <= {readout_entry, entry_low};
            factor_word_index <= readout_index_pipe[2][7:1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_word_valid <= 1'b0;
            factor_done <= 1'b0;
        end else begin
            factor_word_valid <= readout_valid_pipe[2] && readout_index_pipe[2][0];
            factor_done <= readout_valid_pipe[2] && readout_index_pipe[2] == 8'd179;
        end
    end

    // RAM PORTS
    logic       read_now_0;
    logic       read_now_1;
    logic [7:0] read_address_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_now_0 <= 1'b0;
            read_now_1 <= 1'b0;
        end else begin
            read_now_0 <= read_0 || readout_read;
            read_now_1 <= read_1;
        end
    end

    always_ff @(posedge clk) begin
        read_address_now <= readout_active ? readout_address : read_address;
    end

    always_comb begin
        ram_enable_0 = read_now_0 || write_now.write_0 || diagonal_write_now;
        ram_write_0 = write_now.write_0 || diagonal_write_now;
        ram_write_data_0 = {write_high, write_low};
        if (diagonal_write_now) begin
            ram_address_0 = diagonal_address_now;
            ram_write_mask_0 = {{24{diagonal_write_high}}, {24{!diagonal_write_high}}};
        end else if (write_now.write_0) begin
            ram_address_0 = write_now.address;
            ram_write_mask_0 = {{24{write_now.high}}, {24{write_now.low}}};
        end else begin
            ram_address_0 = read_address_now;
            ram_write_mask_0 = {{24{write_now.high}}, {24{write_now.low}}};
        end

        ram_enable_1 = read_now_1 || write_now.write_1;
        ram_write_1 = write_now.write_1;
        ram_address_1 = write_now.write_1 ? write_now.address : read_address_now;
        ram_write_data_1 = {single_result, single_result};
        ram_write_mask_1 = {{24{write_now.high}}, {24{write_now.low}}};
    end

    // HAZARDS
    // One access per RAM and cycle, and no word read within eight cycles
    // of its last write.
    assert property (@(posedge clk) disable iff (!rst_n) !(read_now_0 && ram_write_0))
        else $error("read and write of covariance RAM 0 in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !(read_now_1 && ram_write_1))
        else $error("read and write of covariance RAM 1 in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !(diagonal_write_now && write_now.write_0))
        else $error("two writes of covariance RAM 0 in one cycle");

    for (genvar distance = 1; distance <= 8; distance++) begin : g_read_after_write
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(read_now_0 && $past(ram_write_0, distance)
                           && $past(ram_address_0, distance) == read_address_now))
            else $error("covariance RAM 0 word read %0d cycles after its write", distance);
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(read_now_1 && $past(ram_write_1, distance)
                           && $past(ram_address_1, distance) == read_address_now))
            else $error("covariance RAM 1 word read %0d cycles after its write", distance);
    end

    // LANE LATENCY
    // A result is written at most seven cycles after its last product
    // reaches the operand stage, nine after the read that fed it.
    logic [2:0] writes_velocity;
    logic [2:0] writes_rotation;
    logic [2:0] writes_position;

    always_comb begin
        writes_velocity = '0;
        writes_rotation = '0;
        writes_position = '0;
        if (write_now.write_1) begin
            case (write_now.kind)
                2'd0: writes_rotation[write_now.lane] = 1'b1;
                2'd1: writes_velocity[write_now.lane] = 1'b1;
                default: writes_position[write_now.lane] = 1'b1;
            endcase
        end
        if (write_now.write_0) begin
            case (write_now.source)
                SOURCE_VELOCITY_PAIR: writes_velocity[1:0] = 2'b11;
                SOURCE_VELOCITY_2: writes_velocity[2] = 1'b1;
                SOURCE_POSITION_PAIR: writes_position[1:0] = 2'b11;
                SOURCE_ROTATION_PAIR: writes_rotation[1:0] = 2'b11;
                SOURCE_ROTATION_2: begin
                    writes_rotation[2] = 1'b1;
                    writes_position[2] = 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    logic velocity_end;
    logic position_step;
    logic rotation_end;

    assign velocity_end = product_tag[TAG_VELOCITY_END];
    assign position_step = product_tag[TAG_POSITION];
    assign rotation_end = product_tag[TAG_ROTATION_END];

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane_latency
        assert property (@(posedge clk) disable iff (!rst_n) writes_velocity[lane]
                         |-> $past(velocity_end, 1) || $past(velocity_end, 2) || $past(velocity_end, 3)
                          || $past(velocity_end, 4) || $past(velocity_end, 5) || $past(velocity_end, 6)
                          || $past(velocity_end, 7))
            else $error("lane %0d velocity result written late", lane);
        assert property (@(posedge clk) disable iff (!rst_n) writes_position[lane]
                         |-> $past(position_step, 1) || $past(position_step, 2) || $past(position_step, 3)
                          || $past(position_step, 4) || $past(position_step, 5) || $past(position_step, 6)
                          || $past(position_step, 7))
            else $error("lane %0d position result written late", lane);
        assert property (@(posedge clk) disable iff (!rst_n) writes_rotation[lane]
                         |-> $past(rotation_end, 1) || $past(rotation_end, 2) || $past(rotation_end, 3)
                          || $past(rotation_end, 4) || $past(rotation_end, 5) || $past(rotation_end, 6)
                          || $past(rotation_end, 7))
            else $error("lane %0d rotation result written late", lane);
    end

endmodule
