// Single-port 256x48 SRAM macro with its read register and memory-test collar.
module sram_256x48 (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    // FUNCTIONAL PORT
    input  logic        enable,             // memory enable for this cycle
    input  logic        write,              // write (1) or read (0)
    input  logic        read_request,       // the unit's own read strobe, enable and not write
    input  logic [7:0]  address,
    input  logic [47:0] write_data,
    input  logic [47:0] write_mask,         // 1 writes the bit
    output logic [47:0] read_data,          // the read register

    // MEMORY TEST
    input  logic        test_clock_enable,  // the test is running
    input  logic [15:0] test_command,
    input  logic        test_flip,
    input  logic [5:0]  test_flip_bit,
    output logic        test_fail,
    output logic [15:0] test_fold
);

    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic [47:0] bist_data;
    logic [47:0] bist_mask;
    logic [47:0] ram_data;
    logic [47:0] read_register;
    logic        read_done;
    logic        read_clock;

    // MACRO
    // Both ports take the same clock net. The functional inputs are driven as the units drive them.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (ram_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_memory_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    // READ REGISTER
    // The macro holds its last read data until the next read on either port, so the register is clocked only
    // in the cycle after such a read. It takes the macro outputs straight, to keep the read path free.
    // The functional half comes from the unit's own strobe, so the nets to the macro pins get no new load.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read_request | (bist_enable & bist_memory_enable & bist_read);
        end
    end

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_register <= ram_data;
    end

    assign read_data = read_register;

    // COLLAR
    memory_test_collar u_collar (
        .clk                (clk),
        .reset_n            (reset_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .test_clock_enable  (test_clock_enable),
        .test_command       (test_command),
        .test_flip          (test_flip),
        .test_flip_bit      (test_flip_bit),
        .read_register      (read_register),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_mask          (bist_mask),
        .test_fail          (test_fail),
        .test_fold          (test_fold)
    );

    // ASSERTIONS
    // The macro takes no access on either port in the cycle before and the cycle after its test enable changes.
    idle_around_test_enable : assert property (@(posedge clk) disable iff (!reset_n)
        (bist_enable != $past(bist_enable)) |-> !enable && !bist_memory_enable
                                                && !$past(enable) && !$past(bist_memory_enable));

    test_port_idle : assert property (@(posedge clk) disable iff (!reset_n)
        !test_clock_enable |-> !bist_enable && !bist_memory_enable);

    no_functional_access_in_test : assert property (@(posedge clk) disable iff (!reset_n)
        bist_enable |-> !enable);

    read_request_matches_port : assert property (@(posedge clk) disable iff (!reset_n)
        read_request == (enable & ~write));

endmodule
