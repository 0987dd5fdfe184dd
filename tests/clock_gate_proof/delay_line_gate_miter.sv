module delay_line_gate_miter #(
    parameter bit GATED_CLOCK = 1'b0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [31:0] word_in,
    input  logic [8:0]  delay,
    input  logic [8:0]  shadow_delay,
    input  logic        swap,
    input  logic        gate_opening,
    input  logic        test_mbist_enable
);

    logic        started = 1'b0;
    logic        gap_end;
    logic        restart;
    logic [8:0]  active_delay;

    logic        bist_hold;
    logic        bist_enable;
    logic [7:0]  bist_address;
    logic        bist_read;
    logic        bist_write;
    logic        bist_data;
    logic        bist_restart;

    logic [31:0] ungated_word;
    logic [31:0] gated_word;
    logic        ungated_fail;
    logic        gated_fail;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Every step of the miter is an edge of the delay line's clock. On the
    // gated clock, gate_opening marks the first edge after a closed keyer
    // gate, before which the settings can have swapped any number of times
    // unseen. The top level restarts the line at that edge.
    assign gap_end = GATED_CLOCK && gate_opening;
    assign restart = gap_end || bist_restart;

    // active delay of the settings, loaded from the shadow at a swap
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            active_delay <= '0;
        end else if (swap) begin
            active_delay <= shadow_delay;
        end else begin
            active_delay <= delay;
        end
    end

    // The BIST sequencer's own gate stops it only in idle, where its outputs
    // are constant, so it runs on the miter's clock. During a run its clock
    // enable also holds every keyer's gate open.
    me_bist_sequencer #(
        .NUM_KEYERS(1)
    ) u_bist_sequencer (
        .clk              (clk),
        .bist_clk         (clk),
        .reset_n          (reset_n),
        .test_mbist_enable(test_mbist_enable),
        .clock_request    (),
        .bist_clock_enable(),
        .bist_hold        (bist_hold),
        .bist_enable      (bist_enable),
        .bist_address     (bist_address),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_data        (bist_data),
        .bist_restart     (bist_restart),
        .pair_fail        ({2'b00, gated_fail}),
        .test_mbist_done  (),
        .test_mbist_fail  ()
    );

    ungated_delay_line u_ungated (
        .clk         (clk),
        .reset_n     (reset_n),
        .restart     (restart),
        .word_in     (word_in),
        .delay       (delay),
        .shadow_delay(shadow_delay),
        .swap        (swap),
        .word_out    (ungated_word),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (ungated_fail)
    );

    me_delay_line u_gated (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (1'b0),
        .restart     (restart),
        .word_in     (word_in),
        .delay       (delay),
        .shadow_delay(shadow_delay),
        .swap        (swap),
        .word_out    (gated_word),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (gated_fail)
    );

    // assumptions
    always_comb begin
        // Run starts in reset, and the macros' output registers, which have
        // no reset, start from one unknown word in both designs.
        if (!started) begin
            assume (!reset_n);
            assume (u_gated.u_ram_low.read_data == u_ungated.u_ram_low.read_data);
            assume (u_gated.u_ram_high.read_data == u_ungated.u_ram_high.read_data);
        end

        // active delay follows the swap rule
        if (!gap_end) begin
            assume (delay == active_delay);
        end

        // Both macros of a kind see the same pins at every edge, as checked
        // below, so a read returns the same word.
        assume (u_gated.u_ram_low.stored_word == u_ungated.u_ram_low.stored_word);
        assume (u_gated.u_ram_high.stored_word == u_ungated.u_ram_high.stored_word);
    end

    // fill count, behind u_fill_gate
    always_comb begin
        fill_count_equal: assert (u_gated.fill_count == u_ungated.fill_count);
    end

    // copies of the delay, behind u_delay_gate
    always_comb begin
        line_delay_equal: assert (u_gated.line_delay == u_ungated.line_delay);
        read_active_equal: assert (u_gated.read_active == u_ungated.read_active);
    end

    // BIST engine, behind u_engine_gate
    always_comb begin
        engine_port_equal: assert (u_gated.u_bist_engine.port_enable == u_ungated.u_bist_engine.port_enable
                                   && u_gated.u_bist_engine.macro_bist_enable == u_ungated.u_bist_engine.macro_bist_enable
                                   && u_gated.u_bist_engine.macro_read_enable == u_ungated.u_bist_engine.macro_read_enable
                                   && u_gated.u_bist_engine.macro_read_address == u_ungated.u_bist_engine.macro_read_address
                                   && u_gated.u_bist_engine.write_pending == u_ungated.u_bist_engine.write_pending
                                   && u_gated.u_bist_engine.operation_data == u_ungated.u_bist_engine.operation_data);
        engine_write_equal: assert (u_gated.u_bist_engine.macro_write_enable == u_ungated.u_bist_engine.macro_write_enable
                                    && u_gated.u_bist_engine.macro_write_address == u_ungated.u_bist_engine.macro_write_address
                                    && u_gated.u_bist_engine.macro_write_data == u_ungated.u_bist_engine.macro_write_data
                                    && u_gated.u_bist_engine.compare_pending == u_ungated.u_bist_engine.compare_pending
                                    && u_gated.u_bist_engine.expected_pending == u_ungated.u_bist_engine.expected_pending);
        engine_compare_equal: assert (u_gated.u_bist_engine.compare_enable == u_ungated.u_bist_engine.compare_enable
                                      && u_gated.u_bist_engine.compare_expected == u_ungated.u_bist_engine.compare_expected);
        bist_fail_equal: assert (gated_fail == ungated_fail);
    end

    // registers on the line's own clock, the output and every macro pin
    always_comb begin
        write_side_equal: assert (u_gated.write_word == u_ungated.write_word
                                  && u_gated.write_pointer == u_ungated.write_pointer
                                  && u_gated.read_pointer == u_ungated.read_pointer);
        port_enables_equal: assert (u_gated.write_enable_low == u_ungated.write_enable_low
                                    && u_gated.write_enable_high == u_ungated.write_enable_high
                                    && u_gated.read_enable_low == u_ungated.read_enable_low
                                    && u_gated.read_enable_high == u_ungated.read_enable_high);
        read_stage_equal: assert (u_gated.read_valid == u_ungated.read_valid
                                  && u_gated.read_bypass == u_ungated.read_bypass
                                  && u_gated.read_bank == u_ungated.read_bank
                                  && u_gated.bypass_word == u_ungated.bypass_word);
        capture_equal: assert (u_gated.capture_low == u_ungated.capture_low
                               && u_gated.capture_high == u_ungated.capture_high
                               && u_gated.capture_valid == u_ungated.capture_valid
                               && u_gated.capture_bypass == u_ungated.capture_bypass
                               && u_gated.capture_bank == u_ungated.capture_bank
                               && u_gated.capture_bypass_word == u_ungated.capture_bypass_word);
        word_out_equal: assert (gated_word == ungated_word);
        low_macro_pins_equal: assert (u_gated.u_ram_low.write_now == u_ungated.u_ram_low.write_now
                                      && u_gated.u_ram_low.write_at == u_ungated.u_ram_low.write_at
                                      && u_gated.u_ram_low.written_word == u_ungated.u_ram_low.written_word
                                      && u_gated.u_ram_low.read_now == u_ungated.u_ram_low.read_now
                                      && u_gated.u_ram_low.read_at == u_ungated.u_ram_low.read_at
                                      && u_gated.u_ram_low.bist_enable == u_ungated.u_ram_low.bist_enable
                                      && u_gated.u_ram_low.read_data == u_ungated.u_ram_low.read_data);
        high_macro_pins_equal: assert (u_gated.u_ram_high.write_now == u_ungated.u_ram_high.write_now
                                       && u_gated.u_ram_high.write_at == u_ungated.u_ram_high.write_at
                                       && u_gated.u_ram_high.written_word == u_ungated.u_ram_high.written_word
                                       && u_gated.u_ram_high.read_now == u_ungated.u_ram_high.read_now
                                       && u_gated.u_ram_high.read_at == u_ungated.u_ram_high.read_at
                                       && u_gated.u_ram_high.bist_enable == u_ungated.u_ram_high.bist_enable
                                       && u_gated.u_ram_high.read_data == u_ungated.u_ram_high.read_data);
    end

    // cases the proof must reach
    always_comb begin
        delay_swapped: cover (started && swap && shadow_delay != delay && u_gated.capture_valid);
        macro_word: cover (started && u_gated.capture_valid && !u_gated.capture_bypass);
        bist_release: cover (started && bist_restart && !u_gated.u_bist_engine.port_enable);
        if (GATED_CLOCK) begin
            delay_after_gap: cover (gap_end && delay != u_gated.line_delay);
        end
    end

endmodule
