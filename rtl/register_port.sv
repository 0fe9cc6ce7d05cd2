// Four-phase register port that carries each access from reg_clk into clk.
module register_port (
    // REG_CLK SIDE
    input  logic        reg_clk,
    input  logic        reg_reset_n,         // reg_clk reset, asserted by either reset
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // CLK SIDE
    input  logic        clk,
    input  logic        core_reset_n,
    output logic        access_write,        // one cycle, with the held fields
    output logic [7:0]  access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    logic        request;
    logic        hold_write;
    logic [7:0]  hold_address;
    logic [31:0] hold_data;
    logic        acknowledge_seen;
    logic        request_start;

    logic        request_seen;
    logic        port_active;
    logic        acknowledge;
    logic        access_strobe;
    logic [31:0] read_hold;

    // REG_CLK: REQUEST CAPTURE
    // A new request waits until the clk side has dropped the previous acknowledge.
    assign request_start = reg_req & ~request & ~reg_ack & ~acknowledge_seen;

    always_ff @(posedge reg_clk or negedge reg_reset_n) begin
        if (!reg_reset_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else if (request_start) begin
            request <= 1'b1;
        end else if (request & acknowledge_seen) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= read_hold;
        end else if (reg_ack & ~reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    // Held fields have no reset. A reset on either side must never change data that the clk side may be sampling.
    always_ff @(posedge reg_clk) begin
        if (request_start) begin
            hold_write <= reg_we;
            hold_address <= reg_addr;
            hold_data <= reg_wdata;
        end
    end

    synchronizer u_acknowledge_sync (
        .clk      (reg_clk),
        .reset_n  (reg_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // CLK: REQUEST AND RESET SYNCHRONIZERS
    synchronizer u_request_sync (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    // The reg_clk reset reaches the clk side through a plain synchronizer and clears the handshake on a clk edge.
    // An asynchronous clear here could change the write enables between edges.
    synchronizer u_port_reset_sync (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (reg_reset_n),
        .data_out (port_active)
    );

    // CLK: ACCESS AND ACKNOWLEDGE
    assign access_strobe = port_active & request_seen & ~acknowledge;

    always_ff @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            acknowledge <= 1'b0;
        end else if (!port_active) begin
            acknowledge <= 1'b0;
        end else if (access_strobe) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (access_strobe) begin
            read_hold <= access_read_data;
        end
    end

    assign access_write = access_strobe & hold_write;
    assign access_address = hold_address;
    assign access_write_data = hold_data;

    // ASSERTIONS
    held_fields_stable : assert property (@(posedge reg_clk) disable iff (!reg_reset_n)
        request & $past(request) |-> $stable({hold_write, hold_address, hold_data}));

endmodule
