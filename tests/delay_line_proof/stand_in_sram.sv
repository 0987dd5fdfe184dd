module me_sram_2p_256x32 (
    input  logic        clk,

    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,

    input  logic        bist_enable,
    input  logic        bist_write_enable,
    input  logic [7:0]  bist_write_address,
    input  logic [31:0] bist_write_data,
    input  logic        bist_read_enable,
    input  logic [7:0]  bist_read_address
);

    logic        write_now;
    logic [7:0]  write_at;
    logic [31:0] written_word;
    logic        read_now;
    logic [7:0]  read_at;
    logic [31:0] stored_word;

    // The words held are not modelled. The word found at a read is free, and
    // the miter makes it equal in both designs where they read one address of
    // one macro at one edge, after writes that it checks are equal.
    free_word u_stored_word (
        .value(stored_word)
    );

    // the BIST pins take over while the BIST enable is high
    assign write_now = bist_enable ? bist_write_enable : write_enable;
    assign write_at = bist_enable ? bist_write_address : write_address;
    assign written_word = bist_enable ? bist_write_data : write_data;
    assign read_now = bist_enable ? bist_read_enable : read_enable;
    assign read_at = bist_enable ? bist_read_address : read_address;

    // read data holds between reads
    always_ff @(posedge clk) begin
        if (read_now) begin
            read_data <= stored_word;
        end
    end

endmodule
