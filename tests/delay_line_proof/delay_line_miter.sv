module delay_line_miter #(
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
    logic        delay_swapped;

    logic        bist_hold;
    logic        hold_sampled;
    logic        bist_enable;
    logic [7:0]  bist_address;
    logic        bist_read;
    logic        bist_write;
    logic        bist_data;
    logic        bist_restart;

    logic [31:0] reference_word;
    logic [31:0] line_word;
    logic        reference_fail;
    logic        line_fail;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Every step of the miter is an edge of the delay line's clock. On the
    // gated clock, gate_opening marks the first edge after a closed gate,
    // before which the settings can have swapped any number of times unseen.
    // The top level restarts the line at that edge.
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
        .pair_fail        ('0),
        .test_mbist_done  (),
        .test_mbist_fail  ()
    );

    reference_delay_line u_reference (
        .clk         (clk),
        .reset_n     (reset_n),
        .restart     (restart),
        .word_in     (word_in),
        .delay       (delay),
        .word_out    (reference_word),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (reference_fail)
    );

    me_delay_line u_line (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (1'b0),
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

    // assumptions
    always_comb begin
        // run starts in reset
        if (!started) begin
            assume (!reset_n);
        end

        // active delay follows the swap rule
        if (!gap_end) begin
            assume (delay == active_delay);
        end

        // one word per address and edge
        if (u_line.u_ram_low.read_now && u_reference.u_ram_low.read_now
                && u_line.u_ram_low.read_at == u_reference.u_ram_low.read_at) begin
            assume (u_line.u_ram_low.stored_word == u_reference.u_ram_low.stored_word);
        end
        if (u_line.u_ram_high.read_now && u_reference.u_ram_high.read_now
                && u_line.u_ram_high.read_at == u_reference.u_ram_high.read_at) begin
            assume (u_line.u_ram_high.stored_word == u_reference.u_ram_high.stored_word);
        end
    end

    // outputs
    always_comb begin
        word_out_equal: assert (line_word == reference_word);
        bist_fail_equal: assert (line_fail == reference_fail);
    end

    // macro read pins, except at the first edge after a closed gate
    always_comb begin
        if (!gap_end) begin
            low_read_enable_equal: assert (u_line.u_ram_low.read_enable == u_reference.u_ram_low.read_enable);
            high_read_enable_equal: assert (u_line.u_ram_high.read_enable == u_reference.u_ram_high.read_enable);
            if (u_reference.u_ram_low.read_enable) begin
                low_read_address_equal: assert (u_line.u_ram_low.read_address == u_reference.u_ram_low.read_address);
            end
            if (u_reference.u_ram_high.read_enable) begin
                high_read_address_equal: assert (u_line.u_ram_high.read_address == u_reference.u_ram_high.read_address);
            end
        end
    end

    // Check the writes of both designs equal at every edge, because the words
    // that the assumption above takes as equal are those they wrote.
    always_comb begin
        low_write_enable_equal: assert (u_line.u_ram_low.write_now == u_reference.u_ram_low.write_now);
        high_write_enable_equal: assert (u_line.u_ram_high.write_now == u_reference.u_ram_high.write_now);
        if (u_line.u_ram_low.write_now) begin
            low_write_address_equal: assert (u_line.u_ram_low.write_at == u_reference.u_ram_low.write_at);
            low_write_data_equal: assert (u_line.u_ram_low.written_word == u_reference.u_ram_low.written_word);
        end
        if (u_line.u_ram_high.write_now) begin
            high_write_address_equal: assert (u_line.u_ram_high.write_at == u_reference.u_ram_high.write_at);
            high_write_data_equal: assert (u_line.u_ram_high.written_word == u_reference.u_ram_high.written_word);
        end
    end

    // Memory BIST section: every functional port is off while the BIST
    // holds the macros, from the edge after the hold is sampled.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            hold_sampled <= 1'b0;
        end else begin
            hold_sampled <= bist_hold;
        end
    end

    always_comb begin
        if (hold_sampled) begin
            ports_off_in_hold: assert (!u_line.u_ram_low.write_enable && !u_line.u_ram_high.write_enable
                                       && !u_line.u_ram_low.read_enable && !u_line.u_ram_high.read_enable);
        end
    end

    // no read and write of one address of one macro
    always_comb begin
        low_no_collision: assert (!(u_line.u_ram_low.read_enable && u_line.u_ram_low.write_enable
                                    && u_line.u_ram_low.read_address == u_line.u_ram_low.write_address));
        high_no_collision: assert (!(u_line.u_ram_high.read_enable && u_line.u_ram_high.write_enable
                                     && u_line.u_ram_high.read_address == u_line.u_ram_high.write_address));
    end

    // cases the proof must reach
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            delay_swapped <= 1'b0;
        end else if (swap && shadow_delay != delay) begin
            delay_swapped <= 1'b1;
        end
    end

    always_comb begin
        macro_word_after_swap: cover (delay_swapped && u_line.capture_valid && !u_line.capture_bypass);
        bist_release: cover (delay_swapped && bist_restart);
        if (GATED_CLOCK) begin
            stale_read_after_gap: cover (gap_end && u_line.u_ram_low.read_enable
                                         && u_line.u_ram_low.read_address != u_reference.u_ram_low.read_address);
        end
    end

    // induction invariants
    always_comb begin
        write_pointer_equal: assert (u_line.write_pointer == u_reference.write_pointer);
        fill_count_equal: assert (u_line.fill_count == u_reference.fill_count);
        line_delay_active: assert (u_line.line_delay == active_delay);
        read_pointer_behind: assert (u_line.read_pointer == u_line.write_pointer - u_line.line_delay);
        read_active_nonzero: assert (u_line.read_active == (u_line.line_delay != 9'd0));
        engine_equal: assert (u_line.u_bist_engine.port_enable == u_reference.u_bist_engine.port_enable
                              && u_line.u_bist_engine.macro_bist_enable == u_reference.u_bist_engine.macro_bist_enable
                              && u_line.u_bist_engine.macro_read_enable == u_reference.u_bist_engine.macro_read_enable
                              && u_line.u_bist_engine.macro_read_address == u_reference.u_bist_engine.macro_read_address
                              && u_line.u_bist_engine.write_pending == u_reference.u_bist_engine.write_pending
                              && u_line.u_bist_engine.operation_data == u_reference.u_bist_engine.operation_data
                              && u_line.u_bist_engine.macro_write_enable == u_reference.u_bist_engine.macro_write_enable
                              && u_line.u_bist_engine.macro_write_address == u_reference.u_bist_engine.macro_write_address
                              && u_line.u_bist_engine.macro_write_data == u_reference.u_bist_engine.macro_write_data
                              && u_line.u_bist_engine.compare_pending == u_reference.u_bist_engine.compare_pending
                              && u_line.u_bist_engine.expected_pending == u_reference.u_bist_engine.expected_pending
                              && u_line.u_bist_engine.compare_enable == u_reference.u_bist_engine.compare_enable
                              && u_line.u_bist_engine.compare_expected == u_reference.u_bist_engine.compare_expected);
    end

endmodule
