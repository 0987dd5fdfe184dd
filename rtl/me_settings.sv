module me_settings #(
    parameter int NUM_KEYERS = 4
) (
    input  logic                       clk,
    input  logic                       reset_n,
    input  logic                       test_mode,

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

    // bits 7 to 4 give the revision
    localparam logic [3:0]  REVISION = 4'd1;
    localparam logic [15:0] IDENTITY = {8'h4D, REVISION, 4'(NUM_KEYERS)};

    logic        request_sync;
    logic        access;
    logic        write_access;
    logic        read_access;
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

    logic                         write_clk;
    logic                         read_clk;
    logic                         swap_clk;

    // The core's side of the handshake has no core reset. A reset that
    // withdrew an acknowledge which the port had already synchronized would
    // let the core serve the request again after the reset and load the read
    // data while the port captures it. In reset the core acknowledges no new
    // request, and an acknowledged request falls as usual.
    me_synchronizer u_request_synchronizer (
        .clk     (clk),
        .reset_n (1'b1),
        .async_in(request),
        .sync_out(request_sync)
    );

    // one access on each rising request, outside reset
    assign access = request_sync && !acknowledge && reset_n;
    assign write_access = access && write;
    assign read_access = access && !write;
    assign control_write = write_access && (address == 8'h00);
    assign update_now = control_write && write_data[1];

    always_ff @(posedge clk) begin
        acknowledge <= request_sync && (acknowledge || reset_n);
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

    // Update-now clears a pending commit, and a commit written in the swap
    // cycle stays set. A write of commit 0 cancels a pending commit. In the
    // swap cycle the cancel comes too late for the swap, which is taken.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            commit <= 1'b0;
        end else begin
            if (update_now) begin
                commit <= 1'b0;
            end else if (control_write) begin
                commit <= write_data[0];
            end else if (commit_swap) begin
                commit <= 1'b0;
            end
        end
    end

    // The banks, the reference and the read data are clocked only in the
    // cycles in which they load. Each register keeps its load condition, so
    // it behaves as before when test mode holds its gate open. The write and
    // swap gates are also open in reset, so that the banks and the reference
    // take their reset values at the edges of the reset, even where a
    // simulation starts with the reset low and gives it no falling edge.
    me_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (write_access || !reset_n),
        .test_enable(test_mode),
        .gated_clk  (write_clk)
    );

    me_clock_gate u_swap_gate (
        .clk        (clk),
        .enable     (swap || !reset_n),
        .test_enable(test_mode),
        .gated_clk  (swap_clk)
    );

    me_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_access),
        .test_enable(test_mode),
        .gated_clk  (read_clk)
    );

    // reference bus
    always_ff @(posedge write_clk or negedge reset_n) begin
        if (!reset_n) begin
            reference <= '0;
        end else if (write_access && (address == 8'h01)) begin
            reference <= write_data[3:0];
        end
    end

    // shadow bank writes
    always_ff @(posedge write_clk or negedge reset_n) begin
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
    always_ff @(posedge swap_clk or negedge reset_n) begin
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

    // The read data has no reset, since the port can capture it after a core
    // reset on an acknowledge from before the reset.
    always_ff @(posedge read_clk) begin
        if (read_access) begin
            read_data <= read_value;
        end
    end

endmodule
