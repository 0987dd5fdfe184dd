module survivor_miter #(
    parameter bit BIST_IDLE = 1'b0,
    parameter bit KEYER_ON = 1'b0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        gate_opening,
    input  logic [31:0] word_in,
    input  logic [8:0]  delay,
    input  logic [8:0]  shadow_delay,
    input  logic        swap,
    input  logic        test_mbist_enable
);

    logic        started = 1'b0;
    logic        restart;

    logic        bist_clock_enable;
    logic        bist_hold;
    logic        bist_enable;
    logic [7:0]  bist_address;
    logic        bist_read;
    logic        bist_write;
    logic        bist_data;
    logic        bist_restart;

    logic [31:0] line_word;
    logic [31:0] mutant_word;
    logic        line_fail;
    logic        mutant_fail;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Every step of the miter is an edge of keyer 2's gated clock, and
    // gate_opening marks the first edge after its gate was closed, at which
    // the top level restarts the line. As in the clock gate proof, the
    // sequencer runs on the same edges, because during a run its clock
    // enable holds every keyer's gate open.
    assign restart = gate_opening || bist_restart;

    me_bist_sequencer #(
        .NUM_KEYERS(1)
    ) u_bist_sequencer (
        .clk              (clk),
        .bist_clk         (clk),
        .reset_n          (reset_n),
        .test_mbist_enable(test_mbist_enable),
        .clock_request    (),
        .bist_clock_enable(bist_clock_enable),
        .bist_hold        (bist_hold),
        .bist_enable      (bist_enable),
        .bist_address     (bist_address),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_data        (bist_data),
        .bist_restart     (bist_restart),
        .pair_fail        ({2'b00, line_fail}),
        .test_mbist_done  (),
        .test_mbist_fail  ()
    );

    me_delay_line u_line (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (test_mode),
        .restart     (restart),
        .word_in     (word_in),
        .delay       (delay),
        .shadow_delay(shadow_delay),
        .swap        (swap),
        .word_out    (line_word),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (line_fail)
    );

    survivor_delay_line u_mutant (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (test_mode),
        .restart     (restart),
        .word_in     (word_in),
        .delay       (delay),
        .shadow_delay(shadow_delay),
        .swap        (swap),
        .word_out    (mutant_word),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (mutant_fail)
    );

    // assumptions
    always_comb begin
        // Run starts in reset, and the macros' output registers, which have
        // no reset, start from one unknown word in both lines.
        if (!started) begin
            assume (!reset_n);
            assume (u_line.u_ram_low.read_data == u_mutant.u_ram_low.read_data);
            assume (u_line.u_ram_high.read_data == u_mutant.u_ram_high.read_data);
        end

        // functional mode
        if (BIST_IDLE) begin
            assume (!test_mbist_enable);
        end

        // Hold the keyer on, so that its gate stays open and no opening
        // restarts the line, and test_mode low as in the func and bist modes.
        // A difference found so cannot come from the miter's free openings.
        if (KEYER_ON) begin
            assume (!gate_opening);
            assume (!test_mode);
        end

        // Both macros of a kind see the same pins at every edge, as checked
        // below, so a read returns the same word.
        assume (u_line.u_ram_low.stored_word == u_mutant.u_ram_low.stored_word);
        assume (u_line.u_ram_high.stored_word == u_mutant.u_ram_high.stored_word);
    end

    // outputs
    always_comb begin
        word_out_equal: assert (mutant_word == line_word);
        bist_fail_equal: assert (mutant_fail == line_fail);
    end

    // macro pins
    always_comb begin
        low_macro_pins_equal: assert (u_mutant.u_ram_low.write_now == u_line.u_ram_low.write_now
                                      && u_mutant.u_ram_low.write_at == u_line.u_ram_low.write_at
                                      && u_mutant.u_ram_low.written_word == u_line.u_ram_low.written_word
                                      && u_mutant.u_ram_low.read_now == u_line.u_ram_low.read_now
                                      && u_mutant.u_ram_low.read_at == u_line.u_ram_low.read_at
                                      && u_mutant.u_ram_low.bist_enable == u_line.u_ram_low.bist_enable);
        high_macro_pins_equal: assert (u_mutant.u_ram_high.write_now == u_line.u_ram_high.write_now
                                       && u_mutant.u_ram_high.write_at == u_line.u_ram_high.write_at
                                       && u_mutant.u_ram_high.written_word == u_line.u_ram_high.written_word
                                       && u_mutant.u_ram_high.read_now == u_line.u_ram_high.read_now
                                       && u_mutant.u_ram_high.read_at == u_line.u_ram_high.read_at
                                       && u_mutant.u_ram_high.bist_enable == u_line.u_ram_high.bist_enable);
    end

    // Every register that the stuck enable cannot reach is equal in every
    // mode, which lets induction start from any pair of equal states.
    always_comb begin
        registers_equal: assert (u_mutant.write_word == u_line.write_word
                                 && u_mutant.write_pointer == u_line.write_pointer
                                 && u_mutant.fill_count == u_line.fill_count
                                 && u_mutant.read_pointer == u_line.read_pointer
                                 && u_mutant.line_delay == u_line.line_delay
                                 && u_mutant.read_active == u_line.read_active
                                 && u_mutant.write_enable_low == u_line.write_enable_low
                                 && u_mutant.write_enable_high == u_line.write_enable_high
                                 && u_mutant.read_enable_low == u_line.read_enable_low
                                 && u_mutant.read_enable_high == u_line.read_enable_high
                                 && u_mutant.read_bypass == u_line.read_bypass
                                 && u_mutant.read_bank == u_line.read_bank
                                 && u_mutant.bypass_word == u_line.bypass_word
                                 && u_mutant.capture_low == u_line.capture_low
                                 && u_mutant.capture_high == u_line.capture_high
                                 && u_mutant.capture_bypass == u_line.capture_bypass
                                 && u_mutant.capture_bank == u_line.capture_bank
                                 && u_mutant.capture_bypass_word == u_line.capture_bypass_word
                                 && u_mutant.u_ram_low.read_data == u_line.u_ram_low.read_data
                                 && u_mutant.u_ram_high.read_data == u_line.u_ram_high.read_data);
        engine_equal: assert (u_mutant.u_bist_engine.port_enable == u_line.u_bist_engine.port_enable
                              && u_mutant.u_bist_engine.macro_bist_enable == u_line.u_bist_engine.macro_bist_enable
                              && u_mutant.u_bist_engine.macro_read_enable == u_line.u_bist_engine.macro_read_enable
                              && u_mutant.u_bist_engine.macro_read_address == u_line.u_bist_engine.macro_read_address
                              && u_mutant.u_bist_engine.write_pending == u_line.u_bist_engine.write_pending
                              && u_mutant.u_bist_engine.operation_data == u_line.u_bist_engine.operation_data
                              && u_mutant.u_bist_engine.macro_write_enable == u_line.u_bist_engine.macro_write_enable
                              && u_mutant.u_bist_engine.macro_write_address == u_line.u_bist_engine.macro_write_address
                              && u_mutant.u_bist_engine.macro_write_data == u_line.u_bist_engine.macro_write_data
                              && u_mutant.u_bist_engine.compare_pending == u_line.u_bist_engine.compare_pending
                              && u_mutant.u_bist_engine.expected_pending == u_line.u_bist_engine.expected_pending
                              && u_mutant.u_bist_engine.compare_enable == u_line.u_bist_engine.compare_enable
                              && u_mutant.u_bist_engine.compare_expected == u_line.u_bist_engine.compare_expected);
    end

    // In functional mode the sequencer stays idle, and the port enable is low
    // only before the first edge after reset, while the fill count is still
    // 0, so the stuck enable changes no read-valid decision. A BIST run
    // breaks all three, so only the functional tasks state them.
    if (BIST_IDLE) begin : g_functional
        always_comb begin
            sequencer_idle: assert (u_bist_sequencer.u_enable_synchronizer.first_stage == 1'b0
                                    && u_bist_sequencer.enable_sync == 1'b0
                                    && u_bist_sequencer.state == 4'd0
                                    && !bist_hold && !bist_restart && !bist_clock_enable);
            port_enable_after_fill: assert (u_line.u_bist_engine.port_enable || u_line.fill_count == 10'd0);
            valid_equal: assert (u_mutant.read_valid == u_line.read_valid
                                 && u_mutant.capture_valid == u_line.capture_valid);
        end
    end

    // cases the proof must reach
    always_comb begin
        macro_word: cover (started && reset_n && u_line.capture_valid && !u_line.capture_bypass && !restart);
        bypass_word: cover (started && reset_n && u_line.capture_valid && u_line.capture_bypass && !restart);
        restart_in_traffic: cover (started && reset_n && restart && u_line.capture_valid);
    end

endmodule
