module me_settings #(
    parameter int NUM_KEYERS = 4
) (
    input  logic                       clk,
    input  logic                       reset_n,

    input  logic [23:0]                bus_code,

    input  logic                       request,
    input  logic                       write,
    input  logic [7:0]                 address,
    input  logic [15:0]                write_data,
    output logic                       acknowledge,
    output logic [15:0]                read_data,

    output logic                       divide_out,
    output logic [9:0]                 mix,
    output logic [3:0]                 program_source,
    output logic [3:0]                 preset_source,
    output logic [8:0]                 program_delay,
    output logic [8:0]                 preset_delay,
    output logic [NUM_KEYERS-1:0]      keyer_on,
    output logic [NUM_KEYERS-1:0]      keyer_shaped,
    output logic [NUM_KEYERS*4-1:0]    fill_source,
    output logic [NUM_KEYERS*4-1:0]    key_source,
    output logic [NUM_KEYERS*10-1:0]   clip,
    output logic [NUM_KEYERS*12-1:0]   gain,
    output logic [NUM_KEYERS*9-1:0]    keyer_delay,

    output logic                       swap,
    output logic [8:0]                 shadow_program_delay,
    output logic [8:0]                 shadow_preset_delay,
    output logic [NUM_KEYERS*9-1:0]    shadow_keyer_delay
);

    localparam logic [15:0] IDENTITY = 16'h4D00 + 16'(NUM_KEYERS);

    logic        request_sync;
    logic        access;
    logic        write_access;
    logic        control_write;
    logic        update_now;
    logic        reference_frame_start;
    logic        commit_swap;
    logic        commit;
    logic [3:0]  reference;
    logic [15:0] read_value;

    logic                         shadow_divide_out;
    logic [9:0]                   shadow_mix;
    logic [3:0]                   shadow_program_source;
    logic [3:0]                   shadow_preset_source;
    logic [NUM_KEYERS-1:0]        shadow_keyer_on;
    logic [NUM_KEYERS-1:0]        shadow_keyer_shaped;
    logic [NUM_KEYERS-1:0][3:0]   shadow_fill_source;
    logic [NUM_KEYERS-1:0][3:0]   shadow_key_source;
    logic [NUM_KEYERS-1:0][9:0]   shadow_clip;
    logic [NUM_KEYERS-1:0][11:0]  shadow_gain;

    me_synchronizer u_request_synchronizer (
        .clk     (clk),
        .reset_n (reset_n),
        .async_in(request),
        .sync_out(request_sync)
    );

    // one access on each rising request
    assign access = request_sync && !acknowledge;
    assign write_access = access && write;
    assign control_write = write_access && (address == 8'h00);
    assign update_now = control_write && write_data[1];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_sync;
        end
    end

    // commit at the reference frame start
    always_comb begin
        reference_frame_start = 1'b0;
        for (int i = 0; i < 12; i++) begin
            if (reference == 4'(i)) begin
                reference_frame_start = (bus_code[2*i +: 2] == 2'b11);
            end
        end
    end

    assign commit_swap = commit && reference_frame_start;
    assign swap = commit_swap || update_now;

    // Update-now clears a pending commit, a commit written in the swap cycle
    // stays set, and a write of commit 0 leaves a pending commit as it is.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            commit <= 1'b0;
            reference <= '0;
        end else begin
            if (update_now) begin
                commit <= 1'b0;
            end else if (control_write && write_data[0]) begin
                commit <= 1'b1;
            end else if (commit_swap) begin
                commit <= 1'b0;
            end
            if (write_access && (address == 8'h01)) begin
                reference <= write_data[3:0];
            end
        end
    end

    // shadow bank writes
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_divide_out <= 1'b0;
            shadow_mix <= '0;
            shadow_program_source <= '0;
            shadow_preset_source <= '0;
            shadow_program_delay <= '0;
            shadow_preset_delay <= '0;
            shadow_keyer_on <= '0;
            shadow_keyer_shaped <= '0;
            shadow_fill_source <= '0;
            shadow_key_source <= '0;
            shadow_clip <= '0;
            shadow_gain <= {NUM_KEYERS{12'h100}};
            shadow_keyer_delay <= '0;
        end else if (write_access) begin
            case (address)
                8'h02: shadow_divide_out <= write_data[0];
                8'h03: shadow_mix <= write_data[9:0];
                8'h04: shadow_program_source <= write_data[3:0];
                8'h05: shadow_preset_source <= write_data[3:0];
                8'h06: shadow_program_delay <= write_data[8:0];
                8'h07: shadow_preset_delay <= write_data[8:0];
                default: ;
            endcase
            for (int i = 0; i < NUM_KEYERS; i++) begin
                if (address[7:4] == 4'(i + 1)) begin
                    case (address[3:0])
                        4'h0: begin
                            shadow_keyer_on[i] <= write_data[0];
                            shadow_keyer_shaped[i] <= write_data[1];
                        end
                        4'h1: shadow_fill_source[i] <= write_data[3:0];
                        4'h2: shadow_key_source[i] <= write_data[3:0];
                        4'h3: shadow_clip[i] <= write_data[9:0];
                        4'h4: shadow_gain[i] <= write_data[11:0];
                        4'h5: shadow_keyer_delay[9*i +: 9] <= write_data[8:0];
                        default: ;
                    endcase
                end
            end
        end
    end

    // A swap takes the shadow as it stood before a write in the same cycle,
    // so that write waits for the next swap.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            divide_out <= 1'b0;
            mix <= '0;
            program_source <= '0;
            preset_source <= '0;
            program_delay <= '0;
            preset_delay <= '0;
            keyer_on <= '0;
            keyer_shaped <= '0;
            fill_source <= '0;
            key_source <= '0;
            clip <= '0;
            gain <= {NUM_KEYERS{12'h100}};
            keyer_delay <= '0;
        end else if (swap) begin
            divide_out <= shadow_divide_out;
            mix <= shadow_mix;
            program_source <= shadow_program_source;
            preset_source <= shadow_preset_source;
            program_delay <= shadow_program_delay;
            preset_delay <= shadow_preset_delay;
            keyer_on <= shadow_keyer_on;
            keyer_shaped <= shadow_keyer_shaped;
            fill_source <= shadow_fill_source;
            key_source <= shadow_key_source;
            clip <= shadow_clip;
            gain <= shadow_gain;
            keyer_delay <= shadow_keyer_delay;
        end
    end

    // register reads
    always_comb begin
        read_value = '0;
        case (address)
            8'h00: read_value[0] = commit;
            8'h01: read_value[3:0] = reference;
            8'h02: read_value[0] = shadow_divide_out;
            8'h03: read_value[9:0] = shadow_mix;
            8'h04: read_value[3:0] = shadow_program_source;
            8'h05: read_value[3:0] = shadow_preset_source;
            8'h06: read_value[8:0] = shadow_program_delay;
            8'h07: read_value[8:0] = shadow_preset_delay;
            8'h0F: read_value = IDENTITY;
            default: ;
        endcase
        for (int i = 0; i < NUM_KEYERS; i++) begin
            if (address[7:4] == 4'(i + 1)) begin
                case (address[3:0])
                    4'h0: read_value[1:0] = {shadow_keyer_shaped[i], shadow_keyer_on[i]};
                    4'h1: read_value[3:0] = shadow_fill_source[i];
                    4'h2: read_value[3:0] = shadow_key_source[i];
                    4'h3: read_value[9:0] = shadow_clip[i];
                    4'h4: read_value[11:0] = shadow_gain[i];
                    4'h5: read_value[8:0] = shadow_keyer_delay[9*i +: 9];
                    default: ;
                endcase
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= '0;
        end else if (access && !write) begin
            read_data <= read_value;
        end
    end

endmodule
