// Two clk flop stages that carry the camera feature bus across the block.
module feature_pipe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic         feat_in_valid,
    input  logic [127:0] feat_in_data,
    output logic         feat_out_valid,
    output logic [127:0] feat_out_data
);

    logic         stage_one_valid;
    logic [127:0] stage_one_data;
    logic         stage_two_valid;
    logic [127:0] stage_two_data;

    // VALID FLOPS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_one_valid <= 1'b0;
            stage_two_valid <= 1'b0;
        end else begin
            stage_one_valid <= feat_in_valid;
            stage_two_valid <= stage_one_valid;
        end
    end

    // DATA FLOPS
    // The first stage loads in every cycle, because its only valid is the input port's. The second loads only
    // with a valid feature.
    logic stage_two_clk;

    clock_gate u_stage_two_gate (
        .clk       (clk),
        .enable    (stage_one_valid),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (stage_two_clk)
    );

    always_ff @(posedge clk) begin
        stage_one_data <= feat_in_data;
    end

    always_ff @(posedge stage_two_clk) begin
        if (stage_one_valid) begin
            stage_two_data <= stage_one_data;
        end
    end

    assign feat_out_valid = stage_two_valid;
    assign feat_out_data = stage_two_data;

endmodule
