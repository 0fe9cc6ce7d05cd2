// Live windows, reintegration and replay, and the sample issue to the preintegrator.
module window_control (
    input  logic              clk,
    input  logic              reset_n,
    input  logic              scan_en,
    input  logic              scan_mode,

    // REGISTERS
    input  logic              live_enable,
    input  logic [8:0]        window_length,
    input  logic [31:0]       reint_end,
    input  logic [8:0]        reint_length,
    input  logic              reintegration_start,
    input  logic [13:0][23:0] pending_parameters,
    output logic              reintegrating,
    output logic              reintegration_rejected,
    output logic [31:0]       window_cycles,
    output logic [15:0]       sample_cycles,

    // RING BUFFER
    input  logic [31:0]       sample_count,
    input  logic [8:0]        stored_samples,
    input  logic              sample_write,
    output logic              live_protect,
    output logic [31:0]       live_first,
    output logic              reint_protect,
    output logic [31:0]       reint_first,
    output logic              sample_read,
    output logic [7:0]        read_address,
    output logic              read_first,
    output logic              read_last,

    // PREINTEGRATOR
    input  logic              sample_request,
    input  logic              sample_begin,
    input  logic              window_done,
    input  logic              engine_idle,
    input  logic              factor_done,
    input  logic              saturated,
    output logic [13:0][23:0] working_parameters,

    // FACTOR WRITER
    input  logic              slot_free,
    input  logic              factor_written,
    output logic              factor_start,
    output logic [8:0]        factor_length,
    output logic              factor_reintegrated,
    output logic              factor_saturated,
    output logic [31:0]       factor_end_sample,

    // MEMORY TEST
    input  logic              testing,
    input  logic              test_end,
    output logic              live_open
);

    typedef enum logic [2:0] {
        WINDOW_IDLE,
        WINDOW_RUN,
        WINDOW_DRAIN,
        FACTOR_WAIT,
        FACTOR_PACK
    } window_state_t;

    window_state_t state;
    logic          current_reint;      // the window in the engine is the reintegration
    logic          first_pending;      // next issue is the first sample of the window
    logic [31:0]   next_sample;
    logic [8:0]    remaining;
    logic          reint_pending;
    logic          reint_running;
    logic          reint_packing;
    logic [8:0]    reint_count;
    logic          window_saturated;
    logic [3:0]    issue_history;
    logic          engine_quiet;
    logic          sample_available;
    logic [8:0]    length_source;
    logic          live_stop;
    logic          issue_last;
    logic          take;
    logic          take_accept;
    logic          start_refused;
    logic [31:0]   end_distance;
    logic [10:0]   limit_now;
    logic [10:0]   limit_written;
    logic [8:0]    stored_written;
    logic          length_legal;
    logic          accept_now;
    logic          accept_written;
    logic [31:0]   take_first;
    logic          discard;
    logic          live_close;
    logic          working_clock;
    logic [31:0]   window_counter;
    logic [15:0]   sample_interval;
    logic [15:0]   window_longest;
    logic          begin_seen;

    // ISSUE
    // A sample counts as in flight from its issue until the preintegrator has had time to report it busy.
    assign engine_quiet = engine_idle & ~|issue_history;
    assign sample_available = next_sample != sample_count;
    assign length_source = current_reint ? reint_count : window_length;
    assign live_stop = ~current_reint & ~live_enable;
    assign issue_last = first_pending ? (length_source == 9'd1) : (remaining == 9'd1);

    assign sample_read = (state == WINDOW_RUN) & sample_request & sample_available & ~reint_pending & ~live_stop;
    assign read_address = next_sample[7:0];
    assign read_first = first_pending;
    assign read_last = issue_last;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_history <= '0;
        end else begin
            issue_history <= {issue_history[2:0], sample_read};
        end
    end

    // REINTEGRATION CHECK
    // With d = SAMPLE_COUNT - REINT_END after this cycle's ring write, back = d - 1 and the rule
    // back + N <= STORED_SAMPLES becomes 1 <= d <= STORED_SAMPLES - N + 1. Both outcomes of the write are
    // prepared, and the write, which is decided late in the cycle, selects one.
    assign end_distance = sample_count - reint_end;
    assign stored_written = (stored_samples == 9'd256) ? stored_samples : stored_samples + 9'd1;
    assign limit_now = 11'(stored_samples) + 11'd1 - 11'(reint_length);
    assign limit_written = 11'(stored_written) - 11'(reint_length);
    assign length_legal = (reint_length != '0) & (reint_length <= 9'd256);
    assign accept_now = length_legal & (end_distance != '0) & ~limit_now[10] & (end_distance <= 32'(limit_now));
    assign accept_written = length_legal & ~limit_written[10] & (end_distance <= 32'(limit_written));

    assign take = reint_pending & engine_quiet & ((state == WINDOW_IDLE) | (state == WINDOW_RUN));
    assign take_accept = take & (sample_write ? accept_written : accept_now);
    assign take_first = reint_end - 32'(reint_length) + 32'd1;
    assign start_refused = reintegration_start & (reint_pending | reint_running | testing);

    assign reintegration_rejected = start_refused | (take & ~take_accept);
    assign reintegrating = reint_pending | reint_running;

    logic command_clock;

    clock_gate u_command_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (command_clock)
    );

    always_ff @(posedge command_clock or negedge reset_n) begin
        if (!reset_n) begin
            reint_first <= '0;
            reint_count <= '0;
        end else if (take_accept) begin
            reint_first <= take_first;
            reint_count <= reint_length;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            reint_pending <= 1'b0;
            reint_running <= 1'b0;
            reint_packing <= 1'b0;
        end else begin
            if (take) begin
                reint_pending <= 1'b0;
            end else if (reintegration_start & ~reint_running & ~testing) begin
                reint_pending <= 1'b1;
            end

            if (take_accept) begin
                reint_running <= 1'b1;
            end else if (factor_written & reint_packing) begin
                reint_running <= 1'b0;
            end

            if (factor_start & current_reint) begin
                reint_packing <= 1'b1;
            end else if (factor_written) begin
                reint_packing <= 1'b0;
            end
        end
    end

    assign reint_protect = reint_running;

    // LIVE WINDOW
    // Clearing LIVE_ENABLE discards the open window at a sample boundary, or at once when it is not in the engine.
    assign discard = (state == WINDOW_RUN) & live_stop & engine_quiet & ~take;
    assign live_close = live_open & ~live_enable & (discard | (state == WINDOW_IDLE) | current_reint);

    logic live_clock;

    // The end of the memory test clears the live window state as a core reset does, so its clear opens the gate.
    clock_gate u_live_gate (
        .clk       (clk),
        .enable    ((live_enable & ~live_open) | (state == FACTOR_PACK) | test_end),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (live_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            live_open <= 1'b0;
        end else if (test_end) begin
            live_open <= 1'b0;
        end else if (live_enable & ~live_open) begin
            live_open <= 1'b1;
        end else if (live_close) begin
            live_open <= 1'b0;
        end
    end

    always_ff @(posedge live_clock or negedge reset_n) begin
        if (!reset_n) begin
            live_first <= '0;
        end else if (test_end) begin
            live_first <= '0;
        end else if (live_enable & ~live_open) begin
            live_first <= sample_count + 32'(sample_write);
        end else if (~live_close & (state == FACTOR_PACK) & factor_done & ~current_reint) begin
            live_first <= next_sample + 32'd1;
        end
    end

    assign live_protect = live_open;

    // WINDOW STATE
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state <= WINDOW_IDLE;
            current_reint <= 1'b0;
            first_pending <= 1'b0;
            next_sample <= '0;
            remaining <= '0;
            factor_length <= '0;
        end else if (test_end) begin
            state <= WINDOW_IDLE;
            current_reint <= 1'b0;
            first_pending <= 1'b0;
            next_sample <= '0;
            remaining <= '0;
            factor_length <= '0;
        end else begin
            case (state)
                WINDOW_IDLE: begin
                    if (take_accept) begin
                        state <= WINDOW_RUN;
                        current_reint <= 1'b1;
                        first_pending <= 1'b1;
                        next_sample <= take_first;
                    end else if (~take & live_open & live_enable) begin
                        state <= WINDOW_RUN;
                        current_reint <= 1'b0;
                        first_pending <= 1'b1;
                        next_sample <= live_first;
                    end
                end

                WINDOW_RUN: begin
                    if (take_accept) begin
                        current_reint <= 1'b1;
                        first_pending <= 1'b1;
                        next_sample <= take_first;
                    end else if (discard) begin
                        state <= WINDOW_IDLE;
                    end else if (sample_read) begin
                        first_pending <= 1'b0;
                        remaining <= (first_pending ? length_source : remaining) - 9'd1;
                        if (first_pending) begin
                            factor_length <= length_source;
                        end
                        // The last sample's number stays, as the end number of the factor.
                        if (issue_last) begin
                            state <= WINDOW_DRAIN;
                        end else begin
                            next_sample <= next_sample + 32'd1;
                        end
                    end
                end

                WINDOW_DRAIN: begin
                    if (window_done) begin
                        state <= FACTOR_WAIT;
                    end
                end

                FACTOR_WAIT: begin
                    if (factor_start) begin
                        state <= FACTOR_PACK;
                    end
                end

                FACTOR_PACK: begin
                    if (factor_done) begin
                        state <= WINDOW_IDLE;
                    end
                end

                default: begin
                    state <= WINDOW_IDLE;
                end
            endcase
        end
    end

    // FACTOR HEADER
    assign factor_start = (state == FACTOR_WAIT) & slot_free & engine_idle;
    assign factor_reintegrated = current_reint;
    assign factor_saturated = window_saturated | saturated;
    assign factor_end_sample = next_sample;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_saturated <= 1'b0;
        end else if (test_end | (sample_read & first_pending)) begin
            window_saturated <= 1'b0;
        end else if (saturated) begin
            window_saturated <= 1'b1;
        end
    end

    // WORKING PARAMETER SET
    // Loaded with the first sample of every window, which keeps writes and commits away from a running window.
    // The gate opens only for that load.
    clock_gate u_working_gate (
        .clk       (clk),
        .enable    (sample_read & first_pending),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (working_clock)
    );

    always_ff @(posedge working_clock) begin
        working_parameters <= pending_parameters;
    end

    // WINDOW_CYCLES
    logic counter_clock;

    clock_gate u_counter_gate (
        .clk       (clk),
        .enable    (take | reint_running),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge reset_n) begin
        if (!reset_n) begin
            window_counter <= '0;
        end else if (take_accept) begin
            window_counter <= 32'd1;
        end else if (reint_running) begin
            window_counter <= window_counter + 32'd1;
        end
    end

    // The measured figures change only at a sample's begin, at a window's first issue and end, and when a
    // reintegrated factor is written.
    logic report_clock;

    clock_gate u_report_gate (
        .clk       (clk),
        .enable    ((factor_written & reint_packing) | window_done | (sample_read & first_pending) | sample_begin),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (report_clock)
    );

    always_ff @(posedge report_clock or negedge reset_n) begin
        if (!reset_n) begin
            window_cycles <= '0;
        end else if (factor_written & reint_packing) begin
            window_cycles <= window_counter;
        end
    end

    // SAMPLE_CYCLES
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_interval <= '0;
            begin_seen <= 1'b0;
        end else begin
            if (sample_begin) begin
                sample_interval <= 16'd1;
            end else if (sample_interval != 16'hFFFF) begin
                sample_interval <= sample_interval + 16'd1;
            end

            if (sample_read & first_pending) begin
                begin_seen <= 1'b0;
            end else if (sample_begin) begin
                begin_seen <= 1'b1;
            end
        end
    end

    always_ff @(posedge report_clock or negedge reset_n) begin
        if (!reset_n) begin
            window_longest <= '0;
            sample_cycles <= '0;
        end else begin
            if (sample_read & first_pending) begin
                window_longest <= '0;
            end else if (sample_begin & begin_seen & (sample_interval > window_longest)) begin
                window_longest <= sample_interval;
            end

            if (window_done) begin
                sample_cycles <= window_longest;
            end
        end
    end

    // ASSERTIONS
    factor_start_when_idle : assert property (@(posedge clk) disable iff (!reset_n)
        factor_start |-> engine_idle && slot_free);

    no_reintegration_in_test : assert property (@(posedge clk) disable iff (!reset_n)
        testing |-> !take && !reint_running && !sample_read);

    issue_only_on_request : assert property (@(posedge clk) disable iff (!reset_n)
        sample_read |-> sample_request && !$past(sample_read));

endmodule
