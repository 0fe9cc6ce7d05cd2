// AXI4-Stream master that reads finished factors out of their slots in order.
module stream_master (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    // FACTOR WRITER
    input  logic [3:0]  slot_ready,
    output logic        slot_release,
    output logic        stream_read,
    output logic [1:0]  stream_slot,
    output logic [6:0]  stream_word,
    input  logic        stream_grant,
    input  logic [47:0] read_data_0,
    input  logic [47:0] read_data_1,

    // AXI4-STREAM
    output logic [47:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready,

    // MEMORY TEST
    input  logic        test_end
);

    localparam int FIFO_DEPTH = 5;
    localparam logic [6:0] LAST_WORD = 7'd91;

    logic [1:0]  read_slot;
    logic [6:0]  read_word;
    logic        stage_one_valid;
    logic        stage_one_ram;
    logic        stage_one_last;
    logic        stage_two_valid;
    logic        stage_two_ram;
    logic        stage_two_last;
    logic [47:0] fifo_data [FIFO_DEPTH];
    logic        fifo_last [FIFO_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic [2:0]  committed;
    logic        fifo_empty;
    logic        output_load;
    logic        fifo_pop;

    // READ ISSUE
    // A word in the FIFO and a read still in the pipeline each hold a FIFO place. A word never leaves the read
    // registers without somewhere to go.
    assign committed = fifo_count + 3'(stage_one_valid) + 3'(stage_two_valid);
    assign stream_read = slot_ready[read_slot] & (committed < 3'(FIFO_DEPTH));
    assign stream_slot = read_slot;
    assign stream_word = read_word;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_slot <= '0;
            read_word <= '0;
            stage_one_valid <= 1'b0;
            stage_two_valid <= 1'b0;
        end else begin
            if (test_end) begin
                read_word <= '0;
                read_slot <= '0;
            end else if (stream_grant) begin
                if (read_word == LAST_WORD) begin
                    read_word <= '0;
                    read_slot <= read_slot + 2'd1;
                end else begin
                    read_word <= read_word + 7'd1;
                end
            end
            stage_one_valid <= stream_grant;
            stage_two_valid <= stage_one_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_one_ram <= read_slot[1];
        stage_one_last <= read_word == LAST_WORD;
        stage_two_ram <= stage_one_ram;
        stage_two_last <= stage_one_last;
    end

    // OUTPUT FIFO
    assign fifo_empty = fifo_count == '0;
    assign output_load = ~m_axis_tvalid | m_axis_tready;
    assign fifo_pop = output_load & ~fifo_empty;

    // The data gate opens for a word in the read pipeline or in the FIFO. m_axis_tready stays out of its enable,
    // and the valid and last flops run on the free clock, so a taken word always clears them.
    logic data_clk;

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (stage_two_valid | ~fifo_empty),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (stage_two_valid) begin
            fifo_data[write_pointer] <= stage_two_ram ? read_data_1 : read_data_0;
            fifo_last[write_pointer] <= stage_two_last;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (stage_two_valid) begin
                write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 3'd1;
            end
            if (fifo_pop) begin
                read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 3'd1;
            end
            fifo_count <= fifo_count + 3'(stage_two_valid) - 3'(fifo_pop);
        end
    end

    // OUTPUT REGISTER
    // m_axis_tready drives the load enable directly. Through a register it would let the taken word be sent twice.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (output_load) begin
            m_axis_tvalid <= ~fifo_empty;
            if (fifo_pop) begin
                m_axis_tlast <= fifo_last[read_pointer];
            end
        end
    end

    always_ff @(posedge data_clk) begin
        if (fifo_pop) begin
            m_axis_tdata <= fifo_data[read_pointer];
        end
    end

    assign slot_release = m_axis_tvalid & m_axis_tready & m_axis_tlast;

    // ASSERTIONS
    fifo_never_overflows : assert property (@(posedge clk) disable iff (!reset_n)
        stage_two_valid |-> fifo_count < 3'(FIFO_DEPTH));

    valid_falls_after_last_word : assert property (@(posedge clk) disable iff (!reset_n)
        m_axis_tvalid && m_axis_tready && fifo_empty |=> !m_axis_tvalid);

    word_held_until_taken : assert property (@(posedge clk) disable iff (!reset_n)
        m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast));

endmodule
