module register_port_gate_miter (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    input  logic        acknowledge,
    input  logic [15:0] read_data
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    logic        ungated_ack;
    logic        gated_ack;
    logic [15:0] ungated_rdata;
    logic [15:0] gated_rdata;
    logic        ungated_request;
    logic        gated_request;
    logic        ungated_write;
    logic        gated_write;
    logic [7:0]  ungated_address;
    logic [7:0]  gated_address;
    logic [15:0] ungated_write_data;
    logic [15:0] gated_write_data;

    ungated_register_port u_ungated (
        .clk        (clk),
        .reset_n    (reset_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (ungated_ack),
        .reg_rdata  (ungated_rdata),
        .request    (ungated_request),
        .write      (ungated_write),
        .address    (ungated_address),
        .write_data (ungated_write_data),
        .acknowledge(acknowledge),
        .read_data  (read_data)
    );

    me_register_port u_gated (
        .clk        (clk),
        .reset_n    (reset_n),
        .test_mode  (1'b0),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (gated_ack),
        .reg_rdata  (gated_rdata),
        .request    (gated_request),
        .write      (gated_write),
        .address    (gated_address),
        .write_data (gated_write_data),
        .acknowledge(acknowledge),
        .read_data  (read_data)
    );

    // The held transfer has no reset, so both copies start from one
    // unknown value, as one register would.
    always_comb begin
        if (!started) begin
            assume (!reset_n);
            assume (gated_write == ungated_write);
            assume (gated_address == ungated_address);
            assume (gated_write_data == ungated_write_data);
        end
    end

    // held transfer, behind u_transfer_gate
    always_comb begin
        transfer_equal: assert (gated_write == ungated_write
                                && gated_address == ungated_address
                                && gated_write_data == ungated_write_data);
    end

    // pin registers, handshake and acknowledge synchronizer
    always_comb begin
        pins_equal: assert (u_gated.request_pin == u_ungated.request_pin
                            && u_gated.write_pin == u_ungated.write_pin
                            && u_gated.address_pin == u_ungated.address_pin
                            && u_gated.write_data_pin == u_ungated.write_data_pin);
        synchronizer_equal: assert (u_gated.u_acknowledge_synchronizer.first_stage
                                    == u_ungated.u_acknowledge_synchronizer.first_stage
                                    && u_gated.acknowledge_sync == u_ungated.acknowledge_sync);
        handshake_equal: assert (gated_request == ungated_request
                                 && gated_ack == ungated_ack
                                 && gated_rdata == ungated_rdata);
    end

    // cases the proof must reach
    always_comb begin
        write_accepted: cover (started && u_gated.accept && u_gated.write_pin && u_gated.address_pin != gated_address);
        read_completed: cover (started && u_gated.complete && !gated_write && read_data != 16'd0);
    end

endmodule
