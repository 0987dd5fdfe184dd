module me_delay_line (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        restart,
    input  logic [31:0] word_in,
    input  logic [8:0]  delay,
    input  logic [8:0]  shadow_delay,
    input  logic        swap,
    output logic [31:0] word_out,

    input  logic        bist_hold,
    input  logic        bist_enable,
    input  logic [7:0]  bist_address,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic        bist_data,
    output logic        bist_fail
);

    localparam logic [31:0] BLANK_WORD = {10'd64, 10'd512, 10'd0, 2'b00};

    logic [31:0] write_word;
    logic [8:0]  write_pointer;
    logic [9:0]  fill_count;
    logic [8:0]  next_write_pointer;
    logic [8:0]  next_delay;
    logic [8:0]  next_read_pointer;
    logic [8:0]  line_delay;
    logic [8:0]  read_pointer;
    logic        read_active;
    logic        read_valid;
    logic        read_bypass;
    logic        read_bank;
    logic [31:0] bypass_word;
    logic [31:0] capture_low;
    logic [31:0] capture_high;
    logic [31:0] read_data_low;
    logic [31:0] read_data_high;
    logic        capture_valid;
    logic        capture_bypass;
    logic        capture_bank;
    logic [31:0] capture_bypass_word;

    logic        port_enable;
    logic        macro_bist_enable;
    logic        macro_write_enable;
    logic [7:0]  macro_write_address;
    logic        macro_write_data;
    logic        macro_read_enable;
    logic [7:0]  macro_read_address;

    logic        write_enable_low;
    logic        write_enable_high;
    logic        read_enable_low;
    logic        read_enable_high;

    logic        fill_enable;
    logic        delay_enable;
    logic        engine_enable;
    logic        fill_clk;
    logic        delay_clk;
    logic        engine_clk;

    // write register and pointer
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_word <= '0;
            write_pointer <= '0;
        end else begin
            write_word <= word_in;
            write_pointer <= next_write_pointer;
        end
    end

    // fill count, clocked while it counts, at a restart and in reset
    assign fill_enable = restart || !fill_count[9] || !reset_n;

    me_clock_gate u_fill_gate (
        .clk        (clk),
        .enable     (fill_enable),
        .test_enable(test_mode),
        .gated_clk  (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_count <= '0;
        end else begin
            if (restart) begin
                fill_count <= 10'd1;
            end else if (!fill_count[9]) begin
                fill_count <= fill_count + 10'd1;
            end
        end
    end

    // pointers and delay for the next edge
    assign next_write_pointer = write_pointer + 9'd1;

    // The swap selects last, so that the subtractions start from registers and
    // only the swap decision arrives late from the centre band.
    assign next_delay = swap ? shadow_delay : delay;
    assign next_read_pointer = swap ? next_write_pointer - shadow_delay
                                    : next_write_pointer - delay;

    // Sample the active delay one edge ahead, beside the macros, so that no
    // macro input depends on a setting register in the centre band. Behind a
    // closed clock gate these registers keep the delay of the last gated edge,
    // and the first gated edge is a restart, whose read leaves as the blank word.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= next_read_pointer;
        end
    end

    // The copies of the delay change only at a swap, and at a restart after
    // swaps that a closed keyer gate hid, so only those edges clock them.
    // Like every gate here, the gate is also open in reset.
    assign delay_enable = swap || restart || !reset_n;

    me_clock_gate u_delay_gate (
        .clk        (clk),
        .enable     (delay_enable),
        .test_enable(test_mode),
        .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge reset_n) begin
        if (!reset_n) begin
            line_delay <= '0;
            read_active <= 1'b0;
        end else begin
            line_delay <= next_delay;
            read_active <= next_delay != 9'd0;
        end
    end

    // Register the port enables beside the macros too, from the same hold
    // that loads the BIST engine's port enable at this edge. They are off in
    // reset and while the BIST holds the macros.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_enable_low <= 1'b0;
            write_enable_high <= 1'b0;
            read_enable_low <= 1'b0;
            read_enable_high <= 1'b0;
        end else begin
            write_enable_low <= !bist_hold && !next_write_pointer[8];
            write_enable_high <= !bist_hold && next_write_pointer[8];
            read_enable_low <= !bist_hold && next_delay != 9'd0 && !next_read_pointer[8];
            read_enable_high <= !bist_hold && next_delay != 9'd0 && next_read_pointer[8];
        end
    end

    me_sram_2p_256x32 u_ram_low (
        .clk               (clk),
        .write_enable      (write_enable_low),
        .write_address     (write_pointer[7:0]),
        .write_data        (write_word),
        .read_enable       (read_enable_low),
        .read_address      (read_pointer[7:0]),
        .read_data         (read_data_low),
        .bist_enable       (macro_bist_enable),
        .bist_write_enable (macro_write_enable),
        .bist_write_address(macro_write_address),
        .bist_write_data   ({32{macro_write_data}}),
        .bist_read_enable  (macro_read_enable),
        .bist_read_address (macro_read_address)
    );

    me_sram_2p_256x32 u_ram_high (
        .clk               (clk),
        .write_enable      (write_enable_high),
        .write_address     (write_pointer[7:0]),
        .write_data        (write_word),
        .read_enable       (read_enable_high),
        .read_address      (read_pointer[7:0]),
        .read_data         (read_data_high),
        .bist_enable       (macro_bist_enable),
        .bist_write_enable (macro_write_enable),
        .bist_write_address(macro_write_address),
        .bist_write_data   ({32{macro_write_data}}),
        .bist_read_enable  (macro_read_enable),
        .bist_read_address (macro_read_address)
    );

    // read stage
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            read_bypass <= 1'b0;
            read_bank <= 1'b0;
            bypass_word <= '0;
        end else begin
            read_valid <= !restart && port_enable && {1'b0, line_delay} < fill_count;
            read_bypass <= !read_active;
            read_bank <= read_pointer[8];
            bypass_word <= write_word;
        end
    end

    // capture at the macro pins
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_low <= '0;
            capture_high <= '0;
            capture_valid <= 1'b0;
            capture_bypass <= 1'b0;
            capture_bank <= 1'b0;
            capture_bypass_word <= '0;
        end else begin
            capture_low <= read_data_low;
            capture_high <= read_data_high;
            capture_valid <= read_valid && !restart;
            capture_bypass <= read_bypass;
            capture_bank <= read_bank;
            capture_bypass_word <= bypass_word;
        end
    end

    // output
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_out <= BLANK_WORD;
        end else if (restart || !capture_valid) begin
            word_out <= BLANK_WORD;
        end else if (capture_bypass) begin
            word_out <= capture_bypass_word;
        end else if (capture_bank) begin
            word_out <= capture_high;
        end else begin
            word_out <= capture_low;
        end
    end

    // The engine follows the sequencer's broadcast, which changes only while
    // the BIST holds the macros. Its clock runs through the hold, until its
    // port enable has returned, until its fail flag has cleared and in reset.
    assign engine_enable = bist_hold || !port_enable || bist_fail || !reset_n;

    me_clock_gate u_engine_gate (
        .clk        (clk),
        .enable     (engine_enable),
        .test_enable(test_mode),
        .gated_clk  (engine_clk)
    );

    me_bist_engine u_bist_engine (
        .clk                (engine_clk),
        .reset_n            (reset_n),
        .bist_hold          (bist_hold),
        .bist_enable        (bist_enable),
        .bist_address       (bist_address),
        .bist_read          (bist_read),
        .bist_write         (bist_write),
        .bist_data          (bist_data),
        .port_enable        (port_enable),
        .macro_bist_enable  (macro_bist_enable),
        .macro_write_enable (macro_write_enable),
        .macro_write_address(macro_write_address),
        .macro_write_data   (macro_write_data),
        .macro_read_enable  (macro_read_enable),
        .macro_read_address (macro_read_address),
        .read_data_low      (capture_low),
        .read_data_high     (capture_high),
        .bist_fail          (bist_fail)
    );

endmodule
