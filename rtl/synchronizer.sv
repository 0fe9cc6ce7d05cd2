// Two-flop synchronizer for signals from another clock domain.
module synchronizer #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_one;
    logic [WIDTH-1:0] stage_two;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_one <= RESET_VALUE;
            stage_two <= RESET_VALUE;
        end else begin
            stage_one <= data_in;
            stage_two <= stage_one;
        end
    end

    assign data_out = stage_two;

endmodule
