module me_register_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    output logic        request,
    output logic        write,
    output logic [7:0]  address,
    output logic [15:0] write_data,
    input  logic        acknowledge,
    input  logic [15:0] read_data
);

    logic        request_pin;
    logic        write_pin;
    logic [7:0]  address_pin;
    logic [15:0] write_data_pin;
    logic        acknowledge_sync;
    logic        accept;
    logic        complete;
    logic        ack_held;
    logic        transfer_clk;

    // pin registers
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_pin <= 1'b0;
            write_pin <= 1'b0;
            address_pin <= '0;
            write_data_pin <= '0;
        end else begin
            request_pin <= reg_req;
            write_pin <= reg_write;
            address_pin <= reg_addr;
            write_data_pin <= reg_wdata;
        end
    end

    me_synchronizer u_acknowledge_synchronizer (
        .clk     (clk),
        .reset_n (reset_n),
        .async_in(acknowledge),
        .sync_out(acknowledge_sync)
    );

    assign accept = request_pin && !request && !reg_ack && !acknowledge_sync;
    assign complete = request && acknowledge_sync;
    assign ack_held = reg_ack && request_pin;

    // handshake
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            request <= accept || (request && !acknowledge_sync);
            reg_ack <= complete || ack_held;
            if (complete && !write) begin
                reg_rdata <= read_data;
            end else if (!ack_held) begin
                reg_rdata <= '0;
            end
        end
    end

    // The held transfer has no reset, so a port reset cannot alter a write
    // that the core has already started. The core reads it only while the
    // request is high, which follows an accept.
    me_clock_gate u_transfer_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(test_mode),
        .gated_clk  (transfer_clk)
    );

    always_ff @(posedge transfer_clk) begin
        if (accept) begin
            write <= write_pin;
            address <= address_pin;
            write_data <= write_data_pin;
        end
    end

endmodule
