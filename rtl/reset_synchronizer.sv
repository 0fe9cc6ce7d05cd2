// Asynchronous-assert, synchronous-release reset with a scan bypass.
module reset_synchronizer (
    input  logic clk,
    input  logic scan_mode,
    input  logic reset_in_n,
    output logic reset_n
);

    logic stage_one;
    logic stage_two;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage_one <= 1'b0;
            stage_two <= 1'b0;
        end else begin
            stage_one <= 1'b1;
            stage_two <= stage_one;
        end
    end

    // The tester drives every reset directly in scan mode.
    assign reset_n = scan_mode ? reset_in_n : stage_two;

endmodule
