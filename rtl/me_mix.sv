module me_mix (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               test_mode,

    input  logic [9:0]         program_y,
    input  logic [9:0]         program_c,
    input  logic [9:0]         preset_y,
    input  logic [9:0]         preset_c,
    input  logic [9:0]         mix,

    output logic signed [10:0] background_y,
    output logic signed [9:0]  background_c
);

    // differences, and the program taken about black and the chroma midpoint
    logic signed [10:0] difference_y;
    logic signed [10:0] difference_c;
    logic signed [10:0] base_y;
    logic signed [9:0]  base_c;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            difference_y <= '0;
            difference_c <= '0;
            base_y <= '0;
            base_c <= '0;
        end else begin
            difference_y <= signed'({1'b0, preset_y}) - signed'({1'b0, program_y});
            difference_c <= signed'({1'b0, preset_c}) - signed'({1'b0, program_c});
            base_y <= signed'({1'b0, program_y}) - 11'sd64;
            base_c <= {~program_c[9], program_c[8:0]};
        end
    end

    // The mix is sampled as its scale e(m) = m + (m >> 9), so that the
    // multipliers start from registers.
    logic [10:0]        mix_scale;
    logic [10:0]        next_mix_scale;
    logic               scale_enable;
    logic               scale_clk;
    logic signed [10:0] scale_difference_y;
    logic signed [10:0] scale_difference_c;
    logic signed [10:0] scale_base_y;
    logic signed [9:0]  scale_base_c;

    // The mix changes only at a swap, so its scale is clocked only when the
    // scale of the active mix differs from the one held, and in reset.
    assign next_mix_scale = {1'b0, mix} + {10'd0, mix[9]};
    assign scale_enable = (mix_scale != next_mix_scale) || !reset_n;

    me_clock_gate u_scale_gate (
        .clk        (clk),
        .enable     (scale_enable),
        .test_enable(test_mode),
        .gated_clk  (scale_clk)
    );

    always_ff @(posedge scale_clk or negedge reset_n) begin
        if (!reset_n) begin
            mix_scale <= '0;
        end else begin
            mix_scale <= next_mix_scale;
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scale_difference_y <= '0;
            scale_difference_c <= '0;
            scale_base_y <= '0;
            scale_base_c <= '0;
        end else begin
            scale_difference_y <= difference_y;
            scale_difference_c <= difference_c;
            scale_base_y <= base_y;
            scale_base_c <= base_c;
        end
    end

    // products with rounding; a scale of 1024 (m = 1023) gives the preset,
    // so the multipliers need only 10 bits of scale
    logic signed [21:0] product_y;
    logic signed [21:0] product_c;

    assign product_y = scale_difference_y * signed'({1'b0, mix_scale[9:0]}) + 22'sd512;
    assign product_c = scale_difference_c * signed'({1'b0, mix_scale[9:0]}) + 22'sd512;

    // chroma keeps ten bits of its product, because the sum is within ten bits
    logic signed [10:0] scaled_y;
    logic signed [9:0]  scaled_c;
    logic signed [10:0] product_base_y;
    logic signed [9:0]  product_base_c;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scaled_y <= '0;
            scaled_c <= '0;
            product_base_y <= '0;
            product_base_c <= '0;
        end else begin
            if (mix_scale[10]) begin
                scaled_y <= scale_difference_y;
                scaled_c <= scale_difference_c[9:0];
            end else begin
                scaled_y <= product_y[20:10];
                scaled_c <= product_c[19:10];
            end
            product_base_y <= scale_base_y;
            product_base_c <= scale_base_c;
        end
    end

    // sums
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            background_y <= '0;
            background_c <= '0;
        end else begin
            background_y <= product_base_y + scaled_y;
            background_c <= product_base_c + scaled_c;
        end
    end

endmodule
