module settings_gate_miter #(
    parameter int NUM_KEYERS = 4
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [23:0] bus_code,
    input  logic        request,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [15:0] write_data
);

    localparam int BANK_WIDTH = 1 + 10 + 4 + 4 + 9 + 9 + NUM_KEYERS * (1 + 1 + 4 + 4 + 10 + 12 + 9);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    logic [BANK_WIDTH-1:0] ungated_bank;
    logic [BANK_WIDTH-1:0] gated_bank;
    logic                  ungated_acknowledge;
    logic                  gated_acknowledge;
    logic [15:0]           ungated_read_data;
    logic [15:0]           gated_read_data;
    logic                  ungated_swap;
    logic                  gated_swap;
    logic [8:0]            ungated_shadow_program_delay;
    logic [8:0]            gated_shadow_program_delay;
    logic [8:0]            ungated_shadow_preset_delay;
    logic [8:0]            gated_shadow_preset_delay;
    logic [NUM_KEYERS*9-1:0] ungated_shadow_keyer_delay;
    logic [NUM_KEYERS*9-1:0] gated_shadow_keyer_delay;

    ungated_settings #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_ungated (
        .clk           (clk),
        .reset_n       (reset_n),
        .bus_code      (bus_code),
        .request       (request),
        .write         (write),
        .address       (address),
        .write_data    (write_data),
        .acknowledge   (ungated_acknowledge),
        .read_data     (ungated_read_data),
        .divide_out    (ungated_bank[0]),
        .mix           (ungated_bank[10:1]),
        .program_source(ungated_bank[14:11]),
        .preset_source (ungated_bank[18:15]),
        .program_delay (ungated_bank[27:19]),
        .preset_delay  (ungated_bank[36:28]),
        .keyer_on      (ungated_bank[37 +: NUM_KEYERS]),
        .keyer_shaped  (ungated_bank[37 + NUM_KEYERS +: NUM_KEYERS]),
        .fill_source   (ungated_bank[37 + 2 * NUM_KEYERS +: 4 * NUM_KEYERS]),
        .key_source    (ungated_bank[37 + 6 * NUM_KEYERS +: 4 * NUM_KEYERS]),
        .clip          (ungated_bank[37 + 10 * NUM_KEYERS +: 10 * NUM_KEYERS]),
        .gain          (ungated_bank[37 + 20 * NUM_KEYERS +: 12 * NUM_KEYERS]),
        .keyer_delay   (ungated_bank[37 + 32 * NUM_KEYERS +: 9 * NUM_KEYERS]),
        .swap          (ungated_swap),
        .shadow_program_delay(ungated_shadow_program_delay),
        .shadow_preset_delay (ungated_shadow_preset_delay),
        .shadow_keyer_delay  (ungated_shadow_keyer_delay)
    );

    me_settings #(
        .NUM_KEYERS(NUM_KEYERS)
    ) u_gated (
        .clk           (clk),
        .reset_n       (reset_n),
        .test_mode     (1'b0),
        .bus_code      (bus_code),
        .request       (request),
        .write         (write),
        .address       (address),
        .write_data    (write_data),
        .acknowledge   (gated_acknowledge),
        .read_data     (gated_read_data),
        .divide_out    (gated_bank[0]),
        .mix           (gated_bank[10:1]),
        .program_source(gated_bank[14:11]),
        .preset_source (gated_bank[18:15]),
        .program_delay (gated_bank[27:19]),
        .preset_delay  (gated_bank[36:28]),
        .keyer_on      (gated_bank[37 +: NUM_KEYERS]),
        .keyer_shaped  (gated_bank[37 + NUM_KEYERS +: NUM_KEYERS]),
        .fill_source   (gated_bank[37 + 2 * NUM_KEYERS +: 4 * NUM_KEYERS]),
        .key_source    (gated_bank[37 + 6 * NUM_KEYERS +: 4 * NUM_KEYERS]),
        .clip          (gated_bank[37 + 10 * NUM_KEYERS +: 10 * NUM_KEYERS]),
        .gain          (gated_bank[37 + 20 * NUM_KEYERS +: 12 * NUM_KEYERS]),
        .keyer_delay   (gated_bank[37 + 32 * NUM_KEYERS +: 9 * NUM_KEYERS]),
        .swap          (gated_swap),
        .shadow_program_delay(gated_shadow_program_delay),
        .shadow_preset_delay (gated_shadow_preset_delay),
        .shadow_keyer_delay  (gated_shadow_keyer_delay)
    );

    // run starts in reset
    // The handshake and the read data have no reset, so both sides start
    // them from one unknown value.
    always_comb begin
        if (!started) begin
            assume (!reset_n);
            assume (u_gated.u_request_synchronizer.first_stage == u_ungated.u_request_synchronizer.first_stage
                    && u_gated.request_sync == u_ungated.request_sync
                    && gated_acknowledge == ungated_acknowledge
                    && gated_read_data == ungated_read_data);
        end
    end

    // active bank, behind u_swap_gate
    always_comb begin
        active_bank_equal: assert (gated_bank == ungated_bank);
    end

    // shadow bank and reference, behind u_write_gate
    always_comb begin
        shadow_bank_equal: assert (
            u_gated.shadow_divide_out == u_ungated.shadow_divide_out
            && u_gated.shadow_mix == u_ungated.shadow_mix
            && u_gated.shadow_program_source == u_ungated.shadow_program_source
            && u_gated.shadow_preset_source == u_ungated.shadow_preset_source
            && u_gated.shadow_keyer_on == u_ungated.shadow_keyer_on
            && u_gated.shadow_keyer_shaped == u_ungated.shadow_keyer_shaped
            && u_gated.shadow_fill_source == u_ungated.shadow_fill_source
            && u_gated.shadow_key_source == u_ungated.shadow_key_source
            && u_gated.shadow_clip == u_ungated.shadow_clip
            && u_gated.shadow_gain == u_ungated.shadow_gain
            && gated_shadow_program_delay == ungated_shadow_program_delay
            && gated_shadow_preset_delay == ungated_shadow_preset_delay
            && gated_shadow_keyer_delay == ungated_shadow_keyer_delay);
        reference_equal: assert (u_gated.reference == u_ungated.reference);
    end

    // read data, behind u_read_gate
    always_comb begin
        read_data_equal: assert (gated_read_data == ungated_read_data);
    end

    // registers on the free-running clock and the swap strobe
    always_comb begin
        request_sync_equal: assert (u_gated.u_request_synchronizer.first_stage == u_ungated.u_request_synchronizer.first_stage
                                    && u_gated.request_sync == u_ungated.request_sync);
        acknowledge_equal: assert (gated_acknowledge == ungated_acknowledge);
        commit_equal: assert (u_gated.commit == u_ungated.commit);
        swap_equal: assert (gated_swap == ungated_swap);
    end

    // cases the proof must reach
    always_comb begin
        update_now_swap: cover (u_gated.update_now && u_gated.shadow_mix != u_gated.mix);
        commit_swap: cover (u_gated.commit_swap && u_gated.shadow_clip != u_gated.clip);
        register_read: cover (u_gated.read_access && u_gated.read_value != gated_read_data);
    end

endmodule
