module donousa_me #(
    parameter int NUM_KEYERS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [239:0] src_data,
    input  logic [11:0]  src_valid,
    input  logic [11:0]  src_line_start,
    input  logic [11:0]  src_frame_start,
    output logic [19:0]  out_video,
    output logic [9:0]   out_key,
    output logic         out_valid,
    output logic         out_line_start,
    output logic         out_frame_start,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic         reg_ack,
    output logic [15:0]  reg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,
    input  logic         test_mbist_enable,
    output logic         test_mbist_done,
    output logic         test_mbist_fail
);

    localparam int NUM_PATHS = NUM_KEYERS + 2;

    logic                         core_reset_n;
    logic                         port_reset_n;

    logic [119:0]                 bus_y;
    logic [119:0]                 bus_c;
    logic [23:0]                  bus_code;
    logic [NUM_PATHS*32-1:0]      path_word;
    logic [NUM_PATHS*32-1:0]      delayed_word;
    logic [NUM_PATHS-1:0]         pair_fail;

    logic                         settings_request;
    logic                         settings_write;
    logic [7:0]                   settings_address;
    logic [15:0]                  settings_write_data;
    logic                         settings_acknowledge;
    logic [15:0]                  settings_read_data;

    logic                         divide_out;
    logic [9:0]                   mix;
    logic [3:0]                   program_source;
    logic [3:0]                   preset_source;
    logic [8:0]                   program_delay;
    logic [8:0]                   preset_delay;
    logic [NUM_KEYERS-1:0]        keyer_on;
    logic [NUM_KEYERS-1:0]        keyer_shaped;
    logic [NUM_KEYERS*4-1:0]      fill_source;
    logic [NUM_KEYERS*4-1:0]      key_source;
    logic [NUM_KEYERS*10-1:0]     clip;
    logic [NUM_KEYERS*12-1:0]     gain;
    logic [NUM_KEYERS*9-1:0]      keyer_delay;
    logic                         bank_swap;
    logic [8:0]                   shadow_program_delay;
    logic [8:0]                   shadow_preset_delay;
    logic [NUM_KEYERS*9-1:0]      shadow_keyer_delay;

    logic [NUM_KEYERS-1:0]        keyer_clock_enable;
    logic [NUM_KEYERS-1:0]        keyer_clk;

    logic                         bist_clk;
    logic                         bist_clock_request;
    logic                         bist_clock_enable;
    logic                         bist_hold;
    logic                         bist_enable;
    logic [7:0]                   bist_address;
    logic                         bist_read;
    logic                         bist_write;
    logic                         bist_data;
    logic                         bist_restart;

    // resets
    me_reset_synchronizer u_core_reset (
        .clk          (clk),
        .async_reset_n(rst_n),
        .test_mode    (test_mode),
        .reset_n      (core_reset_n)
    );

    me_reset_synchronizer u_port_reset (
        .clk          (reg_clk),
        .async_reset_n(reg_rst_n),
        .test_mode    (test_mode),
        .reset_n      (port_reset_n)
    );

    // source capture and crosspoint
    me_source_input u_source_input (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .src_data       (src_data),
        .src_valid      (src_valid),
        .src_line_start (src_line_start),
        .src_frame_start(src_frame_start),
        .bus_y          (bus_y),
        .bus_c          (bus_c),
        .bus_code       (bus_code)
    );

    me_crosspoint #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_crosspoint (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .bus_y         (bus_y),
        .bus_c         (bus_c),
        .bus_code      (bus_code),
        .program_source(program_source),
        .preset_source (preset_source),
        .fill_source   (fill_source),
        .key_source    (key_source),
        .path_word     (path_word)
    );

    // program and preset delay lines on the core clock
    me_delay_line u_program_delay (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .restart     (bist_restart),
        .word_in     (path_word[31:0]),
        .delay       (program_delay),
        .shadow_delay(shadow_program_delay),
        .swap        (bank_swap),
        .word_out    (delayed_word[31:0]),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (pair_fail[0])
    );

    me_delay_line u_preset_delay (
        .clk         (clk),
        .reset_n     (core_reset_n),
        .test_mode   (test_mode),
        .restart     (bist_restart),
        .word_in     (path_word[63:32]),
        .delay       (preset_delay),
        .shadow_delay(shadow_preset_delay),
        .swap        (bank_swap),
        .word_out    (delayed_word[63:32]),
        .bist_hold   (bist_hold),
        .bist_enable (bist_enable),
        .bist_address(bist_address),
        .bist_read   (bist_read),
        .bist_write  (bist_write),
        .bist_data   (bist_data),
        .bist_fail   (pair_fail[1])
    );

    // keyer delay lines behind their clock gates
    for (genvar i = 0; i < NUM_KEYERS; i++) begin : g_keyer
        localparam int PATH = i + 2;

        logic gate_enable;
        logic gate_was_open;
        logic restart;

        assign gate_enable = keyer_clock_enable[i] || bist_clock_enable;

        me_clock_gate u_gate (
            .clk        (clk),
            .enable     (gate_enable),
            .test_enable(test_mode),
            .gated_clk  (keyer_clk[i])
        );

        // The gate opening is seen on the free-running clock, because the
        // gated clock has no edge before it.
        always_ff @(posedge clk or negedge core_reset_n) begin
            if (!core_reset_n) begin
                gate_was_open <= 1'b0;
            end else begin
                gate_was_open <= gate_enable;
            end
        end

        assign restart = (gate_enable && !gate_was_open) || bist_restart;

        me_delay_line u_delay_line (
            .clk         (keyer_clk[i]),
            .reset_n     (core_reset_n),
            .test_mode   (test_mode),
            .restart     (restart),
            .word_in     (path_word[32*PATH +: 32]),
            .delay       (keyer_delay[9*i +: 9]),
            .shadow_delay(shadow_keyer_delay[9*i +: 9]),
            .swap        (bank_swap),
            .word_out    (delayed_word[32*PATH +: 32]),
            .bist_hold   (bist_hold),
            .bist_enable (bist_enable),
            .bist_address(bist_address),
            .bist_read   (bist_read),
            .bist_write  (bist_write),
            .bist_data   (bist_data),
            .bist_fail   (pair_fail[PATH])
        );
    end

    // memory BIST
    me_clock_gate u_bist_gate (
        .clk        (clk),
        .enable     (bist_clock_request),
        .test_enable(test_mode),
        .gated_clk  (bist_clk)
    );

    me_bist_sequencer #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_bist_sequencer (
        .clk              (clk),
        .bist_clk         (bist_clk),
        .reset_n          (core_reset_n),
        .test_mbist_enable(test_mbist_enable),
        .clock_request    (bist_clock_request),
        .bist_clock_enable(bist_clock_enable),
        .bist_hold        (bist_hold),
        .bist_enable      (bist_enable),
        .bist_address     (bist_address),
        .bist_read        (bist_read),
        .bist_write       (bist_write),
        .bist_data        (bist_data),
        .bist_restart     (bist_restart),
        .pair_fail        (pair_fail),
        .test_mbist_done  (test_mbist_done),
        .test_mbist_fail  (test_mbist_fail)
    );

    // compositing chain and output
    me_compositor #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_compositor (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .test_mode         (test_mode),
        .keyer_clk         (keyer_clk),
        .path_word         (delayed_word),
        .divide_out        (divide_out),
        .mix               (mix),
        .keyer_on          (keyer_on),
        .keyer_shaped      (keyer_shaped),
        .clip              (clip),
        .gain              (gain),
        .keyer_clock_enable(keyer_clock_enable),
        .out_video         (out_video),
        .out_key           (out_key),
        .out_valid         (out_valid),
        .out_line_start    (out_line_start),
        .out_frame_start   (out_frame_start)
    );

    // register port and settings
    me_register_port u_register_port (
        .clk        (reg_clk),
        .reset_n    (port_reset_n),
        .test_mode  (test_mode),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .request    (settings_request),
        .write      (settings_write),
        .address    (settings_address),
        .write_data (settings_write_data),
        .acknowledge(settings_acknowledge),
        .read_data  (settings_read_data)
    );

    me_settings #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_settings (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .test_mode     (test_mode),
        .bus_code      (bus_code),
        .request       (settings_request),
        .write         (settings_write),
        .address       (settings_address),
        .write_data    (settings_write_data),
        .acknowledge   (settings_acknowledge),
        .read_data     (settings_read_data),
        .divide_out    (divide_out),
        .mix           (mix),
        .program_source(program_source),
        .preset_source (preset_source),
        .program_delay (program_delay),
        .preset_delay  (preset_delay),
        .keyer_on      (keyer_on),
        .keyer_shaped  (keyer_shaped),
        .fill_source   (fill_source),
        .key_source    (key_source),
        .clip          (clip),
        .gain          (gain),
        .keyer_delay   (keyer_delay),
        .swap          (bank_swap),
        .shadow_program_delay(shadow_program_delay),
        .shadow_preset_delay (shadow_preset_delay),
        .shadow_keyer_delay  (shadow_keyer_delay)
    );

    // scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
