module me_compositor #(
    parameter int NUM_KEYERS = 4
) (
    input  logic                           clk,
    input  logic                           reset_n,
    input  logic                           test_mode,
    input  logic [NUM_KEYERS-1:0]          keyer_clk,

    input  logic [(NUM_KEYERS+2)*32-1:0]   path_word,

    input  logic                           divide_out,
    input  logic [9:0]                     mix,
    input  logic [NUM_KEYERS-1:0]          keyer_on,
    input  logic [NUM_KEYERS-1:0]          keyer_shaped,
    input  logic [NUM_KEYERS*10-1:0]       clip,
    input  logic [NUM_KEYERS*12-1:0]       gain,

    output logic [NUM_KEYERS-1:0]          keyer_clock_enable,

    output logic [19:0]                    out_video,
    output logic [9:0]                     out_key,
    output logic                           out_valid,
    output logic                           out_line_start,
    output logic                           out_frame_start
);

    // Registers are named by the edge that loads them, counted from the edge
    // o at which the delay lines load the path words.
    localparam int OUTPUT_STAGE = 2 * NUM_KEYERS + 10;
    localparam int DIVIDE_STAGE = 2 * NUM_KEYERS + 6;

    // keyer result as it waits for its blend: fill Y, fill C, k, inv(k), inv(kc)
    localparam int RESULT_WIDTH = 53;
    localparam logic [RESULT_WIDTH-1:0] RESULT_IDLE = {11'd0, 10'd0, 10'd0, 11'd1024, 11'd1024};

    // program timing code, carried to the output
    logic [OUTPUT_STAGE-1:1][1:0] timing_code;
    logic [OUTPUT_STAGE-1:1][1:0] timing_next;
    logic                         timing_enable;
    logic                         timing_clk;

    // The code changes only at line boundaries and in blanking, so its stages
    // are clocked only while a change moves through them, and in reset.
    assign timing_next = {timing_code[OUTPUT_STAGE-2:1], path_word[1:0]};
    assign timing_enable = (timing_code != timing_next) || !reset_n;

    me_clock_gate u_timing_gate (
        .clk        (clk),
        .enable     (timing_enable),
        .test_enable(test_mode),
        .gated_clk  (timing_clk)
    );

    always_ff @(posedge timing_clk or negedge reset_n) begin
        if (!reset_n) begin
            timing_code <= '0;
        end else begin
            timing_code <= timing_next;
        end
    end

    // Parity is judged where the keyers form the chroma key (edge o + 4).
    // The divide-out judges it again 2N + 2 edges later, an even distance,
    // so both judgements agree on every pixel, including those after a reset.
    logic keyer_previous_even;
    logic keyer_pixel_even;

    assign keyer_pixel_even = timing_code[3][1] || !keyer_previous_even;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            keyer_previous_even <= 1'b1;
        end else begin
            keyer_previous_even <= keyer_pixel_even;
        end
    end

    // program and preset transport
    logic [9:0] program_y;
    logic [9:0] program_c;
    logic [9:0] preset_y;
    logic [9:0] preset_c;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            program_y <= 10'd64;
            program_c <= 10'd512;
            preset_y <= 10'd64;
            preset_c <= 10'd512;
        end else begin
            program_y <= path_word[31:22];
            program_c <= path_word[21:12];
            preset_y <= path_word[63:54];
            preset_c <= path_word[53:44];
        end
    end

    // background mix
    logic signed [10:0] background_y;
    logic signed [9:0]  background_c;

    me_mix u_mix (
        .clk         (clk),
        .reset_n     (reset_n),
        .test_mode   (test_mode),
        .program_y   (program_y),
        .program_c   (program_c),
        .preset_y    (preset_y),
        .preset_c    (preset_c),
        .mix         (mix),
        .background_y(background_y),
        .background_c(background_c)
    );

    // The divide-out setting is sampled at edge o + 6, where blend 1 takes
    // either the background or black as the picture below.
    logic [NUM_KEYERS:0][10:0] chain_y;
    logic [NUM_KEYERS:0][9:0]  chain_c;
    logic [NUM_KEYERS:0][9:0]  chain_key;

    logic [NUM_KEYERS-1:0]     below_black;

    assign chain_y[0] = background_y;
    assign chain_c[0] = background_c;
    assign chain_key[0] = 10'd0;
    assign below_black = {{(NUM_KEYERS - 1){1'b0}}, divide_out};

    // Settings carried with the pixels change only after a swap, so their
    // stages are clocked only while a new value moves through them, and in
    // reset. Each carried setting holds while all its stages equal the
    // active bank.
    logic [NUM_KEYERS-1:0] on_stage_moving;
    logic                  divide_stage_moving;
    logic                  stage_enable;
    logic                  stage_clk;

    assign stage_enable = (|on_stage_moving) || divide_stage_moving || !reset_n;

    me_clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (stage_enable),
        .test_enable(test_mode),
        .gated_clk  (stage_clk)
    );

    // divide-out bit of each pixel, on its way to the divide-out
    logic [DIVIDE_STAGE-1:6] divide_stage;

    assign divide_stage_moving = divide_stage != {(DIVIDE_STAGE - 6){divide_out}};

    always_ff @(posedge stage_clk or negedge reset_n) begin
        if (!reset_n) begin
            divide_stage <= '0;
        end else begin
            divide_stage <= {divide_stage[DIVIDE_STAGE-2:6], divide_out};
        end
    end

    for (genvar i = 0; i < NUM_KEYERS; i++) begin : g_keyer
        localparam int WORD = 32 * (i + 2);
        localparam int BLEND_STAGE = 2 * i + 5;

        // The on bit is sampled with the path word and travels to the blend.
        // The keyer's clock runs while the keyer is on and until the last pixel
        // keyed with it on has reached the register that the blend reads.
        logic [BLEND_STAGE:0] on_stage;

        assign on_stage_moving[i] = on_stage != {(BLEND_STAGE + 1){keyer_on[i]}};

        always_ff @(posedge stage_clk or negedge reset_n) begin
            if (!reset_n) begin
                on_stage <= '0;
            end else begin
                on_stage <= {on_stage[BLEND_STAGE-1:0], keyer_on[i]};
            end
        end

        assign keyer_clock_enable[i] = keyer_on[i] || (|on_stage[BLEND_STAGE-1:0]);

        // Transport on the keyer's clock. A pixel taken with the keyer off
        // enters with key 0, so the chroma key of the next pixel never comes
        // from a word that the gated delay line left behind.
        logic [9:0] fill_y;
        logic [9:0] fill_c;
        logic [9:0] key;

        always_ff @(posedge keyer_clk[i] or negedge reset_n) begin
            if (!reset_n) begin
                fill_y <= 10'd64;
                fill_c <= 10'd512;
                key <= '0;
            end else begin
                fill_y <= path_word[WORD+31:WORD+22];
                fill_c <= path_word[WORD+21:WORD+12];
                key <= on_stage[0] ? path_word[WORD+11:WORD+2] : 10'd0;
            end
        end

        logic signed [10:0] result_fill_y;
        logic signed [9:0]  result_fill_c;
        logic [9:0]         result_key;
        logic [10:0]        result_key_inverse;
        logic [10:0]        result_chroma_key_inverse;

        me_keyer u_keyer (
            .clk               (keyer_clk[i]),
            .reset_n           (reset_n),
            .fill_y_in         (fill_y),
            .fill_c_in         (fill_c),
            .key_in            (key),
            .pixel_even        (keyer_pixel_even),
            .clip              (clip[10*i+9:10*i]),
            .gain              (gain[12*i+11:12*i]),
            .shaped            (keyer_shaped[i]),
            .fill_y            (result_fill_y),
            .fill_c            (result_fill_c),
            .key               (result_key),
            .key_inverse       (result_key_inverse),
            .chroma_key_inverse(result_chroma_key_inverse)
        );

        // the result waits two cycles for each blend ahead of its own
        logic [RESULT_WIDTH-1:0] result;
        logic [RESULT_WIDTH-1:0] operands;

        assign result = {result_fill_y, result_fill_c, result_key, result_key_inverse, result_chroma_key_inverse};

        if (i == 0) begin : g_direct
            assign operands = result;
        end else begin : g_wait
            localparam int WAIT_WIDTH = 2 * i * RESULT_WIDTH;

            logic [WAIT_WIDTH-1:0] wait_stage;

            always_ff @(posedge keyer_clk[i] or negedge reset_n) begin
                if (!reset_n) begin
                    wait_stage <= {(2 * i){RESULT_IDLE}};
                end else begin
                    wait_stage <= {wait_stage[WAIT_WIDTH-RESULT_WIDTH-1:0], result};
                end
            end

            assign operands = wait_stage[WAIT_WIDTH-1:WAIT_WIDTH-RESULT_WIDTH];
        end

        me_blend u_blend (
            .clk              (clk),
            .reset_n          (reset_n),
            .video_y_in       (chain_y[i]),
            .video_c_in       (chain_c[i]),
            .composite_key_in (chain_key[i]),
            .below_black      (below_black[i]),
            .keyer_on         (on_stage[BLEND_STAGE]),
            .fill_y           (operands[52:42]),
            .fill_c           (operands[41:32]),
            .key              (operands[31:22]),
            .key_inverse      (operands[21:11]),
            .chroma_key_inverse(operands[10:0]),
            .video_y_out      (chain_y[i+1]),
            .video_c_out      (chain_c[i+1]),
            .composite_key_out(chain_key[i+1])
        );
    end

    // divide-out and output register
    logic [9:0] video_y;
    logic [9:0] video_c;
    logic [9:0] composite_key;

    me_divide_out u_divide_out (
        .clk             (clk),
        .reset_n         (reset_n),
        .test_mode       (test_mode),
        .divide_out      (divide_out),
        .pixel_divide    (divide_stage[DIVIDE_STAGE-1]),
        .line_start      (timing_code[DIVIDE_STAGE-1][1]),
        .video_y_in      (chain_y[NUM_KEYERS][9:0]),
        .video_c_in      (chain_c[NUM_KEYERS]),
        .composite_key_in(chain_key[NUM_KEYERS]),
        .video_y         (video_y),
        .video_c         (video_c),
        .composite_key   (composite_key)
    );

    me_output u_output (
        .clk            (clk),
        .reset_n        (reset_n),
        .timing_code    (timing_code[OUTPUT_STAGE-1]),
        .video_y        (video_y),
        .video_c        (video_c),
        .composite_key  (composite_key),
        .out_video      (out_video),
        .out_key        (out_key),
        .out_valid      (out_valid),
        .out_line_start (out_line_start),
        .out_frame_start(out_frame_start)
    );

endmodule
