// Factor slots in the two factor RAMs, with header packing and the stream's read port.
module factor_writer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    // WINDOW CONTROL
    input  logic        factor_start,
    input  logic [8:0]  factor_length,
    input  logic        factor_reintegrated,
    input  logic        factor_saturated,
    input  logic [31:0] factor_end_sample,
    output logic        slot_free,
    output logic        slots_full,
    output logic        factor_written,     // the factor's last RAM write is in this cycle

    // PREINTEGRATOR
    input  logic        factor_word_valid,
    input  logic [6:0]  factor_word_index,
    input  logic [47:0] factor_word,
    input  logic        factor_done,

    // STREAM
    output logic [3:0]  slot_ready,
    input  logic        slot_release,
    input  logic        stream_read,
    input  logic [1:0]  stream_slot,
    input  logic [6:0]  stream_word,
    output logic        stream_grant,
    output logic [47:0] read_data_0,
    output logic [47:0] read_data_1,

    // MEMORY TEST
    input  logic        test_end,
    output logic        writing,
    input  logic              test_clock_enable,
    input  logic [15:0]       test_command,
    input  logic [1:0]        test_flip,
    input  logic [5:0]        test_flip_bit,
    output logic [1:0]        test_fail,
    output logic [1:0][15:0]  test_fold
);

    localparam logic [23:0] FACTOR_TAG = 24'h4B_4950;

    logic        busy;
    logic [1:0]  header_step;          // 1: word 0 next, 2: word 1 next
    logic [1:0]  write_slot;
    logic [1:0]  release_slot;
    logic [15:0] sequence_number;
    logic [8:0]  header_length;
    logic        header_reintegrated;
    logic        header_saturated;
    logic [31:0] header_end_sample;
    logic        write_valid;
    logic        write_ram;
    logic        write_last;
    logic [7:0]  write_address;
    logic [47:0] write_data;
    logic        writer_clock;
    logic        read_ram_0;
    logic        read_ram_1;
    logic        ram_write_0;
    logic        ram_write_1;

    // SLOTS
    assign slot_free = ~slot_ready[write_slot] & ~busy;
    assign slots_full = &slot_ready;
    assign factor_written = write_valid & write_last;
    assign writing = busy;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            header_step <= '0;
            write_slot <= '0;
            release_slot <= '0;
            slot_ready <= '0;
            sequence_number <= '0;
        end else begin
            if (factor_start) begin
                busy <= 1'b1;
            end else if (factor_written) begin
                busy <= 1'b0;
            end

            if (factor_done) begin
                header_step <= 2'd1;
            end else if (header_step == 2'd1) begin
                header_step <= 2'd2;
            end else begin
                header_step <= 2'd0;
            end

            // The end of the memory test, which starts only with every slot empty, returns both pointers to
            // slot 0 and the sequence number to 0, as a core reset does.
            if (test_end) begin
                write_slot <= '0;
                sequence_number <= '0;
            end else if (factor_written) begin
                write_slot <= write_slot + 2'd1;
                sequence_number <= sequence_number + 16'd1;
            end

            if (test_end) begin
                release_slot <= '0;
            end else if (slot_release) begin
                release_slot <= release_slot + 2'd1;
            end

            for (int slot = 0; slot < 4; slot++) begin
                if (factor_written & (write_slot == 2'(slot))) begin
                    slot_ready[slot] <= 1'b1;
                end else if (slot_release & (release_slot == 2'(slot))) begin
                    slot_ready[slot] <= 1'b0;
                end
            end
        end
    end

    // WRITE STAGE
    clock_gate u_writer_gate (
        .clk       (clk),
        .enable    (factor_start | busy),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (writer_clock)
    );

    always_ff @(posedge writer_clock) begin
        if (factor_start) begin
            header_length <= factor_length;
            header_reintegrated <= factor_reintegrated;
            header_saturated <= factor_saturated;
            header_end_sample <= factor_end_sample;
        end
    end

    // Header words go in after the data words, and the slot turns ready only when it is complete.
    always_ff @(posedge writer_clock) begin
        write_ram <= write_slot[1];
        if (factor_word_valid) begin
            write_address <= {write_slot[0], factor_word_index + 7'd2};
            write_data <= factor_word;
        end else if (header_step == 2'd1) begin
            write_address <= {write_slot[0], 7'd0};
            write_data <= {FACTOR_TAG, 6'd0, header_saturated, header_reintegrated, 7'd0, header_length};
        end else if (header_step == 2'd2) begin
            write_address <= {write_slot[0], 7'd1};
            write_data <= {sequence_number, header_end_sample};
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
            write_last <= 1'b0;
        end else begin
            write_valid <= factor_word_valid | (header_step != 2'd0);
            write_last <= header_step == 2'd2;
        end
    end

    // RAM ARBITRATION
    // A factor write takes its RAM, and the stream read of that RAM waits a cycle.
    assign ram_write_0 = write_valid & ~write_ram;
    assign ram_write_1 = write_valid & write_ram;
    assign stream_grant = stream_read & ~(stream_slot[1] ? ram_write_1 : ram_write_0);
    assign read_ram_0 = stream_grant & ~stream_slot[1];
    assign read_ram_1 = stream_grant & stream_slot[1];

    // Each wrapper holds its RAM's read register, which loads in the cycle after a read of that RAM.
    sram_256x48 u_factor_ram_0 (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_write_0 | read_ram_0),
        .write             (ram_write_0),
        .read_request      (read_ram_0),
        .address           (ram_write_0 ? write_address : {stream_slot[0], stream_word}),
        .write_data        (write_data),
        .write_mask        ({48{1'b1}}),
        .read_data         (read_data_0),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[0]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[0]),
        .test_fold         (test_fold[0])
    );

    sram_256x48 u_factor_ram_1 (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .enable            (ram_write_1 | read_ram_1),
        .write             (ram_write_1),
        .read_request      (read_ram_1),
        .address           (ram_write_1 ? write_address : {stream_slot[0], stream_word}),
        .write_data        (write_data),
        .write_mask        ({48{1'b1}}),
        .read_data         (read_data_1),
        .test_clock_enable (test_clock_enable),
        .test_command      (test_command),
        .test_flip         (test_flip[1]),
        .test_flip_bit     (test_flip_bit),
        .test_fail         (test_fail[1]),
        .test_fold         (test_fold[1])
    );

    // ASSERTIONS
    start_into_free_slot : assert property (@(posedge clk) disable iff (!reset_n)
        factor_start |-> slot_free);

    release_of_ready_slot : assert property (@(posedge clk) disable iff (!reset_n)
        slot_release |-> slot_ready[release_slot]);

    words_only_while_busy : assert property (@(posedge clk) disable iff (!reset_n)
        factor_word_valid |-> busy && factor_word_index < 7'd90);

endmodule
