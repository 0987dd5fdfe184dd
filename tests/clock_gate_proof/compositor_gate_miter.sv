module compositor_gate_miter #(
    parameter int NUM_KEYERS = 4
) (
    input  logic                         clk,
    input  logic                         reset_n,
    input  logic [(NUM_KEYERS+2)*32-1:0] path_word,
    input  logic                         divide_out,
    input  logic [9:0]                   mix,
    input  logic [NUM_KEYERS-1:0]        keyer_on,
    input  logic [NUM_KEYERS-1:0]        keyer_shaped,
    input  logic [NUM_KEYERS*10-1:0]     clip,
    input  logic [NUM_KEYERS*12-1:0]     gain
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    logic [NUM_KEYERS-1:0] ungated_clock_enable;
    logic [NUM_KEYERS-1:0] gated_clock_enable;

    // The keyers' own gates are not under test, so their clocks run. The
    // settings are free at every edge, because the new gates take no rule
    // from the settings.
    ungated_compositor #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_ungated (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_mode         (1'b0),
        .keyer_clk         ({NUM_KEYERS{clk}}),
        .path_word         (path_word),
        .divide_out        (divide_out),
        .mix               (mix),
        .keyer_on          (keyer_on),
        .keyer_shaped      (keyer_shaped),
        .clip              (clip),
        .gain              (gain),
        .keyer_clock_enable(ungated_clock_enable),
        .out_video         (),
        .out_key           (),
        .out_valid         (),
        .out_line_start    (),
        .out_frame_start   ()
    );

    me_compositor #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_gated (
        .clk               (clk),
        .reset_n           (reset_n),
        .test_mode         (1'b0),
        .keyer_clk         ({NUM_KEYERS{clk}}),
        .path_word         (path_word),
        .divide_out        (divide_out),
        .mix               (mix),
        .keyer_on          (keyer_on),
        .keyer_shaped      (keyer_shaped),
        .clip              (clip),
        .gain              (gain),
        .keyer_clock_enable(gated_clock_enable),
        .out_video         (),
        .out_key           (),
        .out_valid         (),
        .out_line_start    (),
        .out_frame_start   ()
    );

    // run starts in reset
    always_comb begin
        if (!started) begin
            assume (!reset_n);
        end
    end

    // timing code, behind u_timing_gate
    always_comb begin
        timing_code_equal: assert (u_gated.timing_code == u_ungated.timing_code);
    end

    // carried settings, behind u_stage_gate, and the keyer gates they open
    for (genvar i = 0; i < NUM_KEYERS; i++) begin : g_keyer
        always_comb begin
            on_stage_equal: assert (u_gated.g_keyer[i].on_stage == u_ungated.g_keyer[i].on_stage);
        end
    end

    always_comb begin
        divide_stage_equal: assert (u_gated.divide_stage == u_ungated.divide_stage);
        keyer_clock_enable_equal: assert (gated_clock_enable == ungated_clock_enable);
    end

    // mix scale, behind u_mix.u_scale_gate
    always_comb begin
        mix_scale_equal: assert (u_gated.u_mix.mix_scale == u_ungated.u_mix.mix_scale);
    end

    // cases the proof must reach
    always_comb begin
        keyer_turned_off: cover (started && !keyer_on[3] && u_gated.g_keyer[3].on_stage[0] && gated_clock_enable[3]);
        line_start_moving: cover (started && u_gated.timing_code[5] == 2'b10 && u_gated.timing_code[4] == 2'b01);
        mix_changed: cover (started && u_gated.u_mix.scale_enable && u_gated.u_mix.mix_scale != 11'd0);
    end

endmodule
