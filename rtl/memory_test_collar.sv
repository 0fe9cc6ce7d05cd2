// Memory-test collar that drives one macro's test port and checks what the macro reads back.
module memory_test_collar (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    // CONTROLLER
    input  logic        test_clock_enable,
    input  logic [15:0] test_command,       // enable, memory enable, write, read, address, data and mask phases
    input  logic        test_flip,          // invert one expected bit of this read
    input  logic [5:0]  test_flip_bit,
    output logic        test_fail,
    output logic [15:0] test_fold,

    // MACRO
    input  logic [47:0] read_register,
    output logic        bist_enable,
    output logic        bist_memory_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [7:0]  bist_address,
    output logic [47:0] bist_data,
    output logic [47:0] bist_mask
);

    logic        collar_clock;
    logic        enable_register;           // test port enable, on the scan chain
    logic        compare_enable;            // opens the read copy while a test runs
    logic        data_even;
    logic        data_odd;
    logic        mask_even;
    logic        mask_odd;
    logic        flip;
    logic [1:0]  compare;                   // a read result is in expected stage one, two
    logic [1:0]  expected_even;
    logic [1:0]  expected_odd;
    logic [1:0]  expected_flip;
    logic [47:0] read_copy;
    logic [47:0] expected;
    logic [47:0] flip_mask;
    logic [47:0] mismatch;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (test_clock_enable),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .gated_clk (collar_clock)
    );

    // COMMAND REGISTER
    // The asynchronous reset lowers the test enable at once, which hands the macro back to its functional port.
    always_ff @(posedge collar_clock or negedge reset_n) begin
        if (!reset_n) begin
            enable_register <= 1'b0;
            bist_memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= '0;
            data_even <= 1'b0;
            data_odd <= 1'b0;
            mask_even <= 1'b0;
            mask_odd <= 1'b0;
            flip <= 1'b0;
        end else begin
            enable_register <= test_command[0];
            bist_memory_enable <= test_command[1];
            bist_write <= test_command[2];
            bist_read <= test_command[3];
            bist_address <= test_command[11:4];
            data_even <= test_command[12];
            data_odd <= test_command[13];
            mask_even <= test_command[14];
            mask_odd <= test_command[15];
            flip <= test_flip;
        end
    end

    // Scan shift and capture load the enable flop at random, so scan_mode holds the pin low to keep every
    // macro on its functional port.
    assign bist_enable = enable_register & ~scan_mode;

    assign bist_data = {24{data_odd, data_even}};
    assign bist_mask = {24{mask_odd, mask_even}};

    // EXPECTED VALUE
    // A read's data phases are its expected value. They travel beside the macro access and the read register.
    always_ff @(posedge collar_clock or negedge reset_n) begin
        if (!reset_n) begin
            compare <= '0;
        end else begin
            compare <= {compare[0], bist_enable & bist_memory_enable & bist_read};
        end
    end

    always_ff @(posedge collar_clock) begin
        expected_even <= {expected_even[0], data_even};
        expected_odd <= {expected_odd[0], data_odd};
        expected_flip <= {expected_flip[0], flip};
    end

    // COMPARE
    // The comparator and the fold take the read register through AND cells of their own, so the loads of the
    // functional read data don't grow, and the compare logic stays still while the read register changes in
    // functional use. The enable covers the test port's use and the compare of the last read after it.
    always_ff @(posedge collar_clock or negedge reset_n) begin
        if (!reset_n) begin
            compare_enable <= 1'b0;
        end else begin
            compare_enable <= bist_enable | compare[0];
        end
    end

    for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_read_copy
        sg13g2_and2_1 u_gate (
            .A (read_register[bit_index]),
            .B (compare_enable),
            .X (read_copy[bit_index])
        );
    end

    always_comb begin
        for (int bit_index = 0; bit_index < 48; bit_index++) begin
            flip_mask[bit_index] = expected_flip[1] & (test_flip_bit == 6'(bit_index));
        end
    end

    assign expected = {24{expected_odd[1], expected_even[1]}} ^ flip_mask;
    assign mismatch = read_copy ^ expected;

    // RETURN REGISTER
    always_ff @(posedge collar_clock or negedge reset_n) begin
        if (!reset_n) begin
            test_fail <= 1'b0;
        end else begin
            test_fail <= compare[1] & (|mismatch);
        end
    end

    always_ff @(posedge collar_clock) begin
        test_fold <= read_copy[15:0] ^ read_copy[31:16] ^ read_copy[47:32];
    end

    // ASSERTIONS
    compare_enabled_for_reads : assert property (@(posedge clk) disable iff (!reset_n)
        compare[1] |-> compare_enable);

    compare_closed_after_test : assert property (@(posedge clk) disable iff (!reset_n)
        !test_clock_enable |-> !compare_enable);

endmodule
