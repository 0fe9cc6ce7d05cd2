// Latch-based clock gate for a register group, opened by scan shift.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic scan_mode,
    output logic gated_clk
);

    (* keep *) logic gate_observed;  // scan observation of the gated clock, read by nothing but the scan chain

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

    // GATE OBSERVATION
    // The flop sits behind the gate and toggles on every gated pulse in scan capture, so an enable, a GATE pin
    // or a latch stuck at either value leaves it with the wrong value. It holds in functional use and needs no
    // reset.
    always_ff @(posedge gated_clk) begin
        gate_observed <= gate_observed ^ scan_mode;
    end

endmodule
