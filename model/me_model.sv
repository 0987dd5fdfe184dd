package me_model;

    localparam int MAX_KEYERS = 8;
    localparam int MAX_PATHS = MAX_KEYERS + 2;
    localparam int NUM_BUSES = 12;
    localparam int NEVER = 32'h7fff_ffff;

    localparam logic [1:0] CODE_BLANK = 2'b00;
    localparam logic [1:0] CODE_ACTIVE = 2'b01;
    localparam logic [1:0] CODE_LINE_START = 2'b10;
    localparam logic [1:0] CODE_FRAME_START = 2'b11;

    localparam logic [7:0] ADDR_CONTROL = 8'h00;
    localparam logic [7:0] ADDR_REFERENCE = 8'h01;
    localparam logic [7:0] ADDR_OUTPUT_CONTROL = 8'h02;
    localparam logic [7:0] ADDR_MIX = 8'h03;
    localparam logic [7:0] ADDR_PROGRAM_SOURCE = 8'h04;
    localparam logic [7:0] ADDR_PRESET_SOURCE = 8'h05;
    localparam logic [7:0] ADDR_PROGRAM_DELAY = 8'h06;
    localparam logic [7:0] ADDR_PRESET_DELAY = 8'h07;
    localparam logic [7:0] ADDR_IDENTITY = 8'h0f;
    localparam logic [3:0] OFFSET_KEYER_CONTROL = 4'h0;
    localparam logic [3:0] OFFSET_FILL_SOURCE = 4'h1;
    localparam logic [3:0] OFFSET_KEY_SOURCE = 4'h2;
    localparam logic [3:0] OFFSET_CLIP = 4'h3;
    localparam logic [3:0] OFFSET_GAIN = 4'h4;
    localparam logic [3:0] OFFSET_DELAY = 4'h5;
    localparam logic [3:0] REVISION = 4'd1;

    // path word and output pixel
    typedef struct packed {
        logic [9:0] y;
        logic [9:0] c;
        logic [9:0] key;
        logic [1:0] code;
    } path_word_t;

    localparam path_word_t BLANK_WORD = {10'd64, 10'd512, 10'd0, CODE_BLANK};

    typedef struct packed {
        logic [9:0] y;
        logic [9:0] c;
        logic [9:0] key;
        logic valid;
        logic line_start;
        logic frame_start;
    } pixel_t;

    localparam pixel_t BLACK_PIXEL = {10'd64, 10'd512, 10'd0, 3'b000};

    // one bank of settings, keyer i at index i - 1
    typedef struct packed {
        logic [MAX_KEYERS-1:0] keyer_on;
        logic [MAX_KEYERS-1:0] keyer_shaped;
        logic [MAX_KEYERS-1:0][3:0] fill_source;
        logic [MAX_KEYERS-1:0][3:0] key_source;
        logic [MAX_KEYERS-1:0][9:0] clip;
        logic [MAX_KEYERS-1:0][11:0] gain;
        logic [MAX_KEYERS-1:0][8:0] keyer_delay;
        logic divide_out;
        logic [9:0] mix;
        logic [3:0] program_source;
        logic [3:0] preset_source;
        logic [8:0] program_delay;
        logic [8:0] preset_delay;
    } bank_t;

    // arithmetic
    function automatic int e(int x);
        return x + (x >>> 9);
    endfunction

    function automatic int mul(int a, int x);
        return (a * e(x) + 512) >>> 10;
    endfunction

    function automatic int inv(int x);
        return 1024 - e(x);
    endfunction

    function automatic int mulinv(int a, int x);
        return (a * inv(x) + 512) >>> 10;
    endfunction

    function automatic int clamp_y(int v);
        if (v < 64) return 64;
        if (v > 940) return 940;
        return v;
    endfunction

    function automatic int clamp_c(int v);
        if (v < 64) return 64;
        if (v > 960) return 960;
        return v;
    endfunction

    function automatic int min_1023(int v);
        return (v > 1023) ? 1023 : v;
    endfunction

    function automatic int keyer_key(int key, int clip, int gain);
        int t;
        t = key - clip;
        if (t < 0) t = 0;
        return min_1023((t * gain + 128) >>> 8);
    endfunction

    function automatic int blend_key(int k, int a);
        return min_1023(k + ((a * inv(k) + 512) >>> 10));
    endfunction

    function automatic int divide(int a, int composite);
        int ea;
        int magnitude;
        int quotient;
        ea = e(composite);
        magnitude = (a < 0) ? -a : a;
        quotient = (magnitude * 1024 + (ea >>> 1)) / ea;
        if (quotient > 1023) quotient = 1023;
        return (a < 0) ? -quotient : quotient;
    endfunction

    function automatic int mix_value(int program_value, int preset_value, int m);
        return program_value + mul(preset_value - program_value, m);
    endfunction

    // compositing of one pixel from its path words at edge o
    typedef struct {
        int num_keyers;
        path_word_t program_word;
        path_word_t preset_word;
        path_word_t keyer_word[MAX_KEYERS];
        int k[MAX_KEYERS];
        int kc[MAX_KEYERS];
        bit on[MAX_KEYERS];
        bit shaped[MAX_KEYERS];
        int mix;
        bit divide_out;
        bit odd_divide;
        int composite_previous;
    } composite_in_t;

    function automatic pixel_t composite(composite_in_t in, output int composite_key);
        int vy;
        int vc;
        int a;
        int fy;
        int fc;
        int k;
        int kc;
        int ay;
        int ac;
        pixel_t out;

        // background mix
        if (in.divide_out) begin
            vy = 64;
            vc = 512;
        end else begin
            vy = mix_value(in.program_word.y, in.preset_word.y, in.mix);
            vc = mix_value(in.program_word.c, in.preset_word.c, in.mix);
        end
        a = 0;

        // blends in series
        for (int i = 0; i < in.num_keyers; i++) begin
            if (in.on[i]) begin
                k = in.k[i];
                kc = in.kc[i];
                if (in.shaped[i]) begin
                    fy = in.keyer_word[i].y;
                    fc = in.keyer_word[i].c;
                end else begin
                    fy = 64 + mul(int'(in.keyer_word[i].y) - 64, k);
                    fc = 512 + mul(int'(in.keyer_word[i].c) - 512, kc);
                end
            end else begin
                k = 0;
                kc = 0;
                fy = 64;
                fc = 512;
            end
            vy = clamp_y(fy + mulinv(vy - 64, k));
            vc = clamp_c(fc + mulinv(vc - 512, kc));
            a = blend_key(k, a);
        end
        composite_key = a;

        // divide-out
        if (in.divide_out) begin
            ay = a;
            ac = in.odd_divide ? in.composite_previous : a;
            vy = (ay == 0) ? 64 : clamp_y(64 + divide(vy - 64, ay));
            vc = (ac == 0) ? 512 : clamp_c(512 + divide(vc - 512, ac));
        end

        // output timing from the program code
        if (in.program_word.code == CODE_BLANK) return BLACK_PIXEL;
        out.y = vy[9:0];
        out.c = vc[9:0];
        out.key = a[9:0];
        out.valid = 1'b1;
        out.line_start = in.program_word.code[1];
        out.frame_start = (in.program_word.code == CODE_FRAME_START);
        return out;
    endfunction

    // register map
    function automatic bank_t default_bank();
        bank_t bank;
        bank = '0;
        for (int i = 0; i < MAX_KEYERS; i++) bank.gain[i] = 12'h100;
        return bank;
    endfunction

    function automatic int keyer_of(logic [7:0] address, int num_keyers);
        int index;
        index = int'(address[7:4]);
        if (index < 1 || index > num_keyers || address[3:0] > OFFSET_DELAY) return -1;
        return index - 1;
    endfunction

    function automatic bank_t write_register(bank_t bank, logic [7:0] address, logic [15:0] data,
                                             int num_keyers);
        int i;
        case (address)
            ADDR_OUTPUT_CONTROL: bank.divide_out = data[0];
            ADDR_MIX: bank.mix = data[9:0];
            ADDR_PROGRAM_SOURCE: bank.program_source = data[3:0];
            ADDR_PRESET_SOURCE: bank.preset_source = data[3:0];
            ADDR_PROGRAM_DELAY: bank.program_delay = data[8:0];
            ADDR_PRESET_DELAY: bank.preset_delay = data[8:0];
            default: begin
                i = keyer_of(address, num_keyers);
                if (i >= 0) begin
                    case (address[3:0])
                        OFFSET_KEYER_CONTROL: begin
                            bank.keyer_on[i] = data[0];
                            bank.keyer_shaped[i] = data[1];
                        end
                        OFFSET_FILL_SOURCE: bank.fill_source[i] = data[3:0];
                        OFFSET_KEY_SOURCE: bank.key_source[i] = data[3:0];
                        OFFSET_CLIP: bank.clip[i] = data[9:0];
                        OFFSET_GAIN: bank.gain[i] = data[11:0];
                        default: bank.keyer_delay[i] = data[8:0];
                    endcase
                end
            end
        endcase
        return bank;
    endfunction

    function automatic logic [15:0] read_register(bank_t bank, bit commit_pending, logic [3:0] reference,
                                                 logic [7:0] address, int num_keyers);
        int i;
        case (address)
            ADDR_CONTROL: return {15'd0, commit_pending};
            ADDR_REFERENCE: return {12'd0, reference};
            ADDR_OUTPUT_CONTROL: return {15'd0, bank.divide_out};
            ADDR_MIX: return {6'd0, bank.mix};
            ADDR_PROGRAM_SOURCE: return {12'd0, bank.program_source};
            ADDR_PRESET_SOURCE: return {12'd0, bank.preset_source};
            ADDR_PROGRAM_DELAY: return {7'd0, bank.program_delay};
            ADDR_PRESET_DELAY: return {7'd0, bank.preset_delay};
            ADDR_IDENTITY: return {8'h4d, REVISION, 4'(num_keyers)};
            default: begin
                i = keyer_of(address, num_keyers);
                if (i < 0) return 16'h0000;
                case (address[3:0])
                    OFFSET_KEYER_CONTROL: return {14'd0, bank.keyer_shaped[i], bank.keyer_on[i]};
                    OFFSET_FILL_SOURCE: return {12'd0, bank.fill_source[i]};
                    OFFSET_KEY_SOURCE: return {12'd0, bank.key_source[i]};
                    OFFSET_CLIP: return {6'd0, bank.clip[i]};
                    OFFSET_GAIN: return {4'd0, bank.gain[i]};
                    default: return {7'd0, bank.keyer_delay[i]};
                endcase
            end
        endcase
    endfunction

    function automatic int path_delay(bank_t bank, int path);
        if (path == 0) return int'(bank.program_delay);
        if (path == 1) return int'(bank.preset_delay);
        return int'(bank.keyer_delay[path-2]);
    endfunction

    function automatic int path_source(bank_t bank, int path);
        if (path == 0) return int'(bank.program_source);
        if (path == 1) return int'(bank.preset_source);
        return int'(bank.fill_source[path-2]);
    endfunction

    // worked numbers of the specification
    function automatic int self_check();
        int errors;
        int key;
        composite_in_t in;
        pixel_t out;

        errors = 0;
        if (e(0) != 0 || e(1023) != 1024 || e(512) != 513) begin
            $display("MODEL ERROR e(x): e(0)=%0d e(1023)=%0d e(512)=%0d", e(0), e(1023), e(512));
            errors++;
        end
        if (mul(-100, 1023) != -100 || mul(100, 0) != 0 || inv(1023) != 0 || mulinv(-7, 0) != -7) begin
            $display("MODEL ERROR mul or mulinv at the key limits");
            errors++;
        end
        if (mix_value(300, 700, 0) != 300 || mix_value(300, 700, 1023) != 700) begin
            $display("MODEL ERROR mix limits");
            errors++;
        end
        if (keyer_key(1023, 0, 12'h100) != 1023 || keyer_key(500, 600, 12'hfff) != 0 ||
            keyer_key(400, 0, 12'h200) != 800 || keyer_key(600, 0, 12'h200) != 1023 ||
            keyer_key(900, 100, 12'h000) != 0) begin
            $display("MODEL ERROR keyer clip and gain");
            errors++;
        end

        // shaped black fill with key 0 over grey leaves the grey
        in = '{default: 0};
        in.num_keyers = 4;
        in.program_word = {10'd502, 10'd512, 10'd0, CODE_ACTIVE};
        in.preset_word = BLANK_WORD;
        for (int i = 0; i < 4; i++) begin
            in.keyer_word[i] = {10'd64, 10'd512, 10'd0, CODE_ACTIVE};
            in.on[i] = 1'b1;
            in.shaped[i] = 1'b1;
        end
        out = composite(in, key);
        if (out.y != 502 || out.c != 512 || out.key != 0) begin
            $display("MODEL ERROR shaped fill with key 0: Y %0d C %0d key %0d", out.y, out.c, out.key);
            errors++;
        end

        // black fill at half key with divide-out gives black, not a grey halo
        in = '{default: 0};
        in.num_keyers = 1;
        in.program_word = {10'd502, 10'd512, 10'd0, CODE_ACTIVE};
        in.preset_word = BLANK_WORD;
        in.keyer_word[0] = {10'd64, 10'd512, 10'd512, CODE_ACTIVE};
        in.on[0] = 1'b1;
        in.k[0] = 512;
        in.kc[0] = 512;
        in.divide_out = 1'b1;
        out = composite(in, key);
        if (out.y != 64 || key != 512) begin
            $display("MODEL ERROR divide-out of a black soft edge: Y %0d key %0d", out.y, key);
            errors++;
        end

        // odd pixel of a pair divided by the even pixel's composite key
        in = '{default: 0};
        in.num_keyers = 1;
        in.program_word = {10'd502, 10'd300, 10'd0, CODE_ACTIVE};
        in.preset_word = BLANK_WORD;
        in.keyer_word[0] = {10'd600, 10'd712, 10'd256, CODE_ACTIVE};
        in.on[0] = 1'b1;
        in.k[0] = 256;
        in.kc[0] = 1023;
        in.divide_out = 1'b1;
        in.odd_divide = 1'b1;
        in.composite_previous = 1023;
        out = composite(in, key);
        if (out.c != 712) begin
            $display("MODEL ERROR divide-out of Cr 712 at odd k 256: C %0d", out.c);
            errors++;
        end
        in.keyer_word[0].key = 10'd0;
        in.k[0] = 0;
        out = composite(in, key);
        if (out.c != 712 || out.y != 64 || out.key != 0) begin
            $display("MODEL ERROR divide-out at odd k 0: Y %0d C %0d key %0d", out.y, out.c, out.key);
            errors++;
        end

        // hard key edge on an odd pixel keeps the pair on the background colour
        in = '{default: 0};
        in.num_keyers = 1;
        in.program_word = {10'd200, 10'd900, 10'd0, CODE_ACTIVE};
        in.preset_word = BLANK_WORD;
        in.keyer_word[0] = {10'd300, 10'd700, 10'd1023, CODE_ACTIVE};
        in.on[0] = 1'b1;
        in.k[0] = 1023;
        in.kc[0] = 0;
        out = composite(in, key);
        if (out.y != 300 || out.c != 900 || out.key != 1023) begin
            $display("MODEL ERROR hard key edge on an odd pixel: Y %0d C %0d key %0d", out.y, out.c, out.key);
            errors++;
        end
        return errors;
    endfunction

    // records of the bench
    typedef struct {
        bit is_write;
        logic [7:0] address;
        logic [15:0] write_data;
        logic [15:0] read_data;
        int first_edge;
        int last_edge;
        bit last_known;
        bit may_never;
        bit check_read;
    } transfer_t;

    typedef struct {
        int assert_edge;
        int first_edge;
    } reset_t;

    typedef struct {
        int rise_edge;
        int fall_edge;
    } bist_t;

    // a transfer lands at one edge of its window, and a read matches the registers at one of them
    typedef enum int {
        WINDOW_WRITE,
        WINDOW_READ
    } window_kind_t;

    typedef struct {
        window_kind_t kind;
        int argument;
        int first_edge;
        int last_edge;
        bit allow_none;
        bit done;
    } window_t;

    typedef struct {
        int clock_edge;
        bank_t bank;
    } history_t;

    // A restart lies at one edge from low to high, which the predictor narrows where a word depends on it.
    // Words of capture edge n with n + 3 before the restart leave blank. Path -1 restarts every path.
    typedef struct {
        int path;
        int low;
        int high;
    } restart_t;

    // every path is blank from the hold's start at o to its release, which also restarts every path
    typedef struct {
        int start_low;
        int start_high;
        int end_low;
        int end_high;
    } hold_t;

    // One consistent account of the edges that the specification bounds but does not fix: where each
    // transfer landed, when each keyer gate opened, and when each BIST hold began and ended.
    class me_hypothesis;
        bank_t shadow;
        bank_t active;
        bit commit_pending;
        logic [3:0] reference;
        history_t history[$];
        restart_t restarts[$];
        hold_t holds[$];
        window_t windows[$];
        int landing;
        bit odd_keyer;
        bit odd_divide;
        int key_previous[MAX_KEYERS];
        int composite_previous;
        int keyer_off_edge[MAX_KEYERS];
        bit mismatch;
        string choices;

        function new();
            shadow = default_bank();
            active = default_bank();
            commit_pending = 1'b0;
            reference = 4'd0;
            history = {};
            history.push_back('{clock_edge: 0, bank: default_bank()});
            restarts = {};
            holds = {};
            windows = {};
            landing = -1;
            odd_keyer = 1'b0;
            odd_divide = 1'b0;
            for (int i = 0; i < MAX_KEYERS; i++) begin
                key_previous[i] = 0;
                keyer_off_edge[i] = -1000000;
            end
            composite_previous = 0;
            mismatch = 1'b0;
            choices = "";
        endfunction

        function me_hypothesis copy();
            me_hypothesis h;
            h = new();
            h.shadow = shadow;
            h.active = active;
            h.commit_pending = commit_pending;
            h.reference = reference;
            h.history = history;
            h.restarts = restarts;
            h.holds = holds;
            h.windows = windows;
            h.landing = landing;
            h.odd_keyer = odd_keyer;
            h.odd_divide = odd_divide;
            h.key_previous = key_previous;
            h.composite_previous = composite_previous;
            h.keyer_off_edge = keyer_off_edge;
            h.mismatch = mismatch;
            h.choices = choices;
            return h;
        endfunction

        // equal in everything but the candidate edges of restarts and holds
        function bit same_state(me_hypothesis h);
            if (shadow != h.shadow || active != h.active || commit_pending != h.commit_pending ||
                reference != h.reference || landing != h.landing || odd_keyer != h.odd_keyer ||
                odd_divide != h.odd_divide || composite_previous != h.composite_previous)
                return 0;
            if (history.size() != h.history.size() || restarts.size() != h.restarts.size() ||
                holds.size() != h.holds.size() || windows.size() != h.windows.size())
                return 0;
            foreach (history[i])
                if (history[i].clock_edge != h.history[i].clock_edge || history[i].bank != h.history[i].bank)
                    return 0;
            foreach (windows[i])
                if (windows[i].kind != h.windows[i].kind || windows[i].argument != h.windows[i].argument ||
                    windows[i].first_edge != h.windows[i].first_edge ||
                    windows[i].last_edge != h.windows[i].last_edge ||
                    windows[i].allow_none != h.windows[i].allow_none || windows[i].done != h.windows[i].done)
                    return 0;
            foreach (key_previous[i])
                if (key_previous[i] != h.key_previous[i] || keyer_off_edge[i] != h.keyer_off_edge[i]) return 0;
            return 1;
        endfunction

        // a digest of the state that same_state() compares, so that merge() compares only likely pairs
        function int signature();
            int digest;
            digest = int'(active[31:0]) ^ int'(shadow[63:32]) ^ (composite_previous << 3) ^ (landing << 14) ^
                     {odd_keyer, odd_divide, commit_pending, reference};
            digest = digest ^ (history.size() << 20) ^ (restarts.size() << 24) ^ (holds.size() << 27) ^
                     (windows.size() << 29);
            foreach (key_previous[i]) digest = digest ^ (key_previous[i] << i);
            return digest;
        endfunction

        // Takes in a hypothesis that is equal but for one candidate interval next to this one's: neither
        // was ruled out, so the union of both stands.
        function bit absorb(me_hypothesis h);
            int restart_index;
            int hold_index;
            if (!same_state(h)) return 0;
            restart_index = -1;
            hold_index = -1;
            foreach (restarts[i])
                if (restarts[i].path != h.restarts[i].path) return 0;
                else if (restarts[i].low != h.restarts[i].low || restarts[i].high != h.restarts[i].high) begin
                    if (restart_index >= 0) return 0;
                    restart_index = i;
                end
            foreach (holds[i])
                if (holds[i].start_low != h.holds[i].start_low || holds[i].start_high != h.holds[i].start_high ||
                    holds[i].end_low != h.holds[i].end_low || holds[i].end_high != h.holds[i].end_high) begin
                    if (hold_index >= 0 || restart_index >= 0) return 0;
                    hold_index = i;
                end
            if (restart_index >= 0) begin
                if (restarts[restart_index].high + 1 < h.restarts[restart_index].low ||
                    h.restarts[restart_index].high + 1 < restarts[restart_index].low)
                    return 0;
                if (h.restarts[restart_index].low < restarts[restart_index].low)
                    restarts[restart_index].low = h.restarts[restart_index].low;
                if (h.restarts[restart_index].high > restarts[restart_index].high)
                    restarts[restart_index].high = h.restarts[restart_index].high;
                return 1;
            end
            if (hold_index >= 0) begin
                if (holds[hold_index].end_low == h.holds[hold_index].end_low &&
                    holds[hold_index].end_high == h.holds[hold_index].end_high) begin
                    if (holds[hold_index].start_high + 1 < h.holds[hold_index].start_low ||
                        h.holds[hold_index].start_high + 1 < holds[hold_index].start_low)
                        return 0;
                    if (h.holds[hold_index].start_low < holds[hold_index].start_low)
                        holds[hold_index].start_low = h.holds[hold_index].start_low;
                    if (h.holds[hold_index].start_high > holds[hold_index].start_high)
                        holds[hold_index].start_high = h.holds[hold_index].start_high;
                    return 1;
                end
                if (holds[hold_index].start_low == h.holds[hold_index].start_low &&
                    holds[hold_index].start_high == h.holds[hold_index].start_high) begin
                    if (holds[hold_index].end_high + 1 < h.holds[hold_index].end_low ||
                        h.holds[hold_index].end_high + 1 < holds[hold_index].end_low)
                        return 0;
                    if (h.holds[hold_index].end_low < holds[hold_index].end_low)
                        holds[hold_index].end_low = h.holds[hold_index].end_low;
                    if (h.holds[hold_index].end_high > holds[hold_index].end_high)
                        holds[hold_index].end_high = h.holds[hold_index].end_high;
                    return 1;
                end
                return 0;
            end
            return 1;
        endfunction

        // active bank after edge x
        function bank_t active_after(int x);
            for (int i = history.size() - 1; i >= 0; i--)
                if (history[i].clock_edge <= x) return history[i].bank;
            return history[0].bank;
        endfunction

        function bit hold_open();
            foreach (holds[i])
                if (holds[i].end_high == NEVER) return 1;
            return 0;
        endfunction
    endclass

    // cycle-level predictor of the outputs
    class me_predictor;
        localparam int RING = 8192;
        localparam int HORIZON = 580;
        localparam int HYPOTHESIS_LIMIT = 256;
        localparam int GATE_WINDOW = 6;
        localparam int BIST_WINDOW = 16;

        int num_keyers;
        int next_edge;
        int errors;
        int reported;
        int report_limit;

        logic [1:0] bus_code[RING][NUM_BUSES];
        logic [19:0] bus_data[RING][NUM_BUSES];
        pixel_t observed[RING];
        bit observed_known[RING];

        transfer_t transfers[$];
        int next_transfer;
        reset_t resets[$];
        bist_t bists[$];
        me_hypothesis hypotheses[$];

        pixel_t expected;
        int expected_program_pixel;
        int expected_program_delay;
        int expected_program_source;
        int max_hypotheses;
        bit debug;
        int debug_threshold;
        int swap_edges[$];

        function new(int keyers);
            me_hypothesis h;
            num_keyers = keyers;
            next_edge = 1;
            errors = 0;
            reported = 0;
            report_limit = 12;
            next_transfer = 0;
            transfers = {};
            resets = {};
            bists = {};
            h = new();
            hypotheses = {h};
            max_hypotheses = 1;
            debug = 1'b0;
            debug_threshold = 40;
            expected = BLACK_PIXEL;
            expected_program_pixel = 0;
            expected_program_delay = 0;
            expected_program_source = 0;
            for (int i = 0; i < RING; i++) observed_known[i] = 1'b0;
        endfunction

        // recording
        function void record_capture(int clock_edge, logic [1:0] code[NUM_BUSES], logic [19:0] data[NUM_BUSES]);
            for (int b = 0; b < NUM_BUSES; b++) begin
                bus_code[clock_edge % RING][b] = code[b];
                bus_data[clock_edge % RING][b] = data[b];
            end
        endfunction

        function void record_output(int clock_edge, pixel_t pixel);
            observed[clock_edge % RING] = pixel;
            observed_known[clock_edge % RING] = 1'b1;
        endfunction

        function int transfer_start(bit is_write, logic [7:0] address, logic [15:0] data, int first_edge);
            transfer_t t;
            t.is_write = is_write;
            t.address = address;
            t.write_data = data;
            t.read_data = 16'h0000;
            t.first_edge = first_edge;
            t.last_edge = NEVER;
            t.last_known = 1'b0;
            t.may_never = 1'b0;
            t.check_read = 1'b0;
            transfers.push_back(t);
            return transfers.size() - 1;
        endfunction

        function void transfer_done(int id, int last_edge, logic [15:0] read_data);
            transfers[id].last_edge = last_edge;
            transfers[id].read_data = read_data;
            transfers[id].check_read = !transfers[id].is_write;
            transfers[id].last_known = 1'b1;
        endfunction

        // a transfer that a port reset abandoned may land up to the last edge or never
        function void transfer_abandoned(int id, int last_edge);
            transfers[id].last_edge = last_edge;
            transfers[id].may_never = 1'b1;
            transfers[id].check_read = 1'b0;
            transfers[id].last_known = 1'b1;
        endfunction

        function void reset_asserted(int assert_edge);
            resets.push_back('{assert_edge: assert_edge, first_edge: NEVER});
        endfunction

        function void reset_released(int first_edge);
            resets[resets.size()-1].first_edge = first_edge;
        endfunction

        function void bist_rise(int clock_edge);
            bists.push_back('{rise_edge: clock_edge, fall_edge: NEVER});
        endfunction

        function void bist_fall(int clock_edge);
            if (bists.size() > 0) bists[bists.size()-1].fall_edge = clock_edge;
        endfunction

        // writes whose landing window held a commit swap, so that the order of the two was open
        function int writes_across_swaps();
            int count;
            count = 0;
            foreach (transfers[i])
                if (transfers[i].is_write && transfers[i].last_known)
                    foreach (swap_edges[j])
                        if (swap_edges[j] >= transfers[i].first_edge && swap_edges[j] <= transfers[i].last_edge) begin
                            count++;
                            break;
                        end
            return count;
        endfunction

        function bit in_reset(int c);
            foreach (resets[i])
                if (resets[i].assert_edge < c && c < resets[i].first_edge) return 1;
            return 0;
        endfunction

        function bit can_step(int newest_edge, int lag);
            if (num_keyers == 0 || next_edge > newest_edge - lag) return 0;
            if (next_transfer < transfers.size())
                if (transfers[next_transfer].first_edge <= next_edge && !transfers[next_transfer].last_known)
                    return 0;
            return 1;
        endfunction

        // crosspoint word of capture edge n, before any blanking of the delay line
        function path_word_t raw_word(me_hypothesis h, int path, int n);
            bank_t bank;
            int source;
            int key_source;
            int slot;
            path_word_t word;
            if (n < 1) return BLANK_WORD;
            bank = h.active_after(n + 1);
            source = path_source(bank, path);
            slot = n % RING;
            if (source >= NUM_BUSES) return BLANK_WORD;
            if (bus_code[slot][source] == CODE_BLANK) return BLANK_WORD;
            word.y = bus_data[slot][source][19:10];
            word.c = bus_data[slot][source][9:0];
            word.code = bus_code[slot][source];
            word.key = 10'd0;
            if (path >= 2) begin
                key_source = int'(bank.key_source[path-2]);
                if (key_source < NUM_BUSES && bus_code[slot][key_source] != CODE_BLANK)
                    word.key = bus_data[slot][key_source][19:10];
            end
            return word;
        endfunction

        function bit raw_blank(me_hypothesis h, int path, int n);
            if (path < 0) begin
                for (int p = 0; p < num_keyers + 2; p++)
                    if (raw_word(h, p, n).code != CODE_BLANK) return 0;
                return 1;
            end
            return raw_word(h, path, n).code == CODE_BLANK;
        endfunction

        function bit raw_blank_range(me_hypothesis h, int path, int first, int last);
            for (int n = first; n <= last; n++)
                if (!raw_blank(h, path, n)) return 0;
            return 1;
        endfunction

        function bit reset_blank(int n, int o);
            foreach (resets[i])
                if (n < resets[i].first_edge && resets[i].assert_edge < o) return 1;
            return 0;
        endfunction

        // capture edge of the word that path p leaves its delay line with at edge o
        function int capture_of(me_hypothesis h, int path, int o);
            return o - 6 - path_delay(h.active_after(o - 3), path);
        endfunction

        // path word at edge o, once restarts and holds are decided for it
        function path_word_t path_word(me_hypothesis h, int path, int o, output int capture_edge);
            int n;
            n = capture_of(h, path, o);
            capture_edge = n;
            if (reset_blank(n, o)) return BLANK_WORD;
            foreach (h.restarts[i])
                if ((h.restarts[i].path < 0 || h.restarts[i].path == path) && n + 3 < h.restarts[i].low)
                    return BLANK_WORD;
            foreach (h.holds[i])
                if (h.holds[i].start_high <= o && n + 3 < h.holds[i].end_low) return BLANK_WORD;
            return raw_word(h, path, n);
        endfunction

        // split hypotheses wherever a word at edge o depends on an edge that is not yet known
        function void resolve(int o);
            me_hypothesis work[$];
            me_hypothesis done[$];
            me_hypothesis h;
            me_hypothesis other;
            bit split;
            int n;

            work = hypotheses;
            done = {};
            while (work.size() > 0) begin
                h = work.pop_front();
                split = 0;
                for (int path = 0; path < num_keyers + 2 && !split; path++) begin
                    n = capture_of(h, path, o);
                    if (reset_blank(n, o) || raw_blank(h, path, n)) continue;
                    foreach (h.restarts[i]) begin
                        if (h.restarts[i].path >= 0 && h.restarts[i].path != path) continue;
                        if (h.restarts[i].low <= n + 3 && n + 3 < h.restarts[i].high) begin
                            other = h.copy();
                            h.restarts[i].high = n + 3;
                            other.restarts[i].low = n + 4;
                            other.choices = {other.choices, $sformatf(" restart%0d>%0d", path, n + 3)};
                            h.choices = {h.choices, $sformatf(" restart%0d<=%0d", path, n + 3)};
                            work.push_back(other);
                            split = 1;
                            break;
                        end
                    end
                    if (split) break;
                    foreach (h.holds[i]) begin
                        if (h.holds[i].start_low <= o && o < h.holds[i].start_high) begin
                            other = h.copy();
                            h.holds[i].start_high = o;
                            other.holds[i].start_low = o + 1;
                            other.choices = {other.choices, $sformatf(" hold>%0d", o)};
                            h.choices = {h.choices, $sformatf(" hold<=%0d", o)};
                            work.push_back(other);
                            split = 1;
                            break;
                        end
                        if (h.holds[i].start_high <= o && h.holds[i].end_low <= n + 3 &&
                            n + 3 < h.holds[i].end_high) begin
                            other = h.copy();
                            h.holds[i].end_high = n + 3;
                            other.holds[i].end_low = n + 4;
                            other.choices = {other.choices, $sformatf(" release>%0d", n + 3)};
                            h.choices = {h.choices, $sformatf(" release<=%0d", n + 3)};
                            work.push_back(other);
                            split = 1;
                            break;
                        end
                    end
                end
                if (split) work.push_front(h);
                else done.push_back(h);
            end
            hypotheses = done;
        endfunction

        // settings at edge c
        function void settings_step(me_hypothesis h, int c, bank_t previous_bank);
            bank_t next_active;
            bit next_commit;
            logic [3:0] next_reference;
            transfer_t t;
            int ref_slot;

            if (in_reset(c)) begin
                h.shadow = default_bank();
                h.active = default_bank();
                h.commit_pending = 1'b0;
                h.reference = 4'd0;
                h.landing = -1;
                foreach (h.holds[i])
                    if (h.holds[i].end_high == NEVER) begin
                        h.holds[i].end_low = c;
                        h.holds[i].end_high = c;
                    end
                for (int i = 0; i < MAX_KEYERS; i++) h.keyer_off_edge[i] = -1000000;
            end else begin
                next_active = h.active;
                next_commit = h.commit_pending;
                next_reference = h.reference;
                ref_slot = (c - 1) % RING;
                if (h.commit_pending && h.reference < NUM_BUSES &&
                    bus_code[ref_slot][h.reference] == CODE_FRAME_START) begin
                    next_active = h.shadow;
                    next_commit = 1'b0;
                    if (h == hypotheses[0] && (swap_edges.size() == 0 || swap_edges[$] != c)) swap_edges.push_back(c);
                end
                if (h.landing >= 0) begin
                    t = transfers[h.landing];
                    if (t.is_write) begin
                        if (t.address == ADDR_CONTROL) begin
                            if (t.write_data[1]) begin
                                next_active = h.shadow;
                                next_commit = 1'b0;
                            end else if (t.write_data[0]) begin
                                next_commit = 1'b1;
                            end else begin
                                // A cancel at the swap edge comes too late, so the swap taken above stands.
                                next_commit = 1'b0;
                            end
                        end else if (t.address == ADDR_REFERENCE) begin
                            next_reference = t.write_data[3:0];
                        end else begin
                            h.shadow = write_register(h.shadow, t.address, t.write_data, num_keyers);
                        end
                    end
                    h.landing = -1;
                end
                h.active = next_active;
                h.commit_pending = next_commit;
                h.reference = next_reference;
            end

            if (h.active != previous_bank) h.history.push_back('{clock_edge: c, bank: h.active});

            // A keyer's clock gate opens a few edges after the swap that turns it on; it may still be open
            // when the keyer was off for less than its pixels take to drain.
            for (int i = 0; i < num_keyers; i++) begin
                if (h.active.keyer_on[i] && !previous_bank.keyer_on[i] && !h.hold_open()) begin
                    if (c - h.keyer_off_edge[i] <= 2 * num_keyers + 24)
                        h.restarts.push_back('{path: i + 2, low: -1000000, high: c + GATE_WINDOW});
                    else
                        h.restarts.push_back('{path: i + 2, low: c + 1, high: c + GATE_WINDOW});
                end
                if (!h.active.keyer_on[i] && previous_bank.keyer_on[i]) h.keyer_off_edge[i] = c;
            end
        endfunction

        // each open transfer either lands at this edge in a copy, or waits
        function void expand(int c);
            me_hypothesis list[$];
            me_hypothesis group[$];
            me_hypothesis h;
            window_t w;
            int count;
            bit dead;

            dead = in_reset(c);
            list = {};
            foreach (hypotheses[x]) begin
                group = {hypotheses[x]};
                for (int j = 0; j < hypotheses[x].windows.size(); j++) begin
                    w = hypotheses[x].windows[j];
                    if (w.kind != WINDOW_WRITE || w.done || c < w.first_edge || c > w.last_edge || dead) continue;
                    count = group.size();
                    for (int g = 0; g < count; g++) begin
                        if (group[g].windows[j].done) continue;
                        if (c == w.last_edge && !w.allow_none) begin
                            group[g].landing = w.argument;
                            group[g].windows[j].done = 1'b1;
                        end else begin
                            h = group[g].copy();
                            h.landing = w.argument;
                            h.windows[j].done = 1'b1;
                            h.choices = {h.choices, $sformatf(" transfer%0d@%0d", w.argument, c)};
                            group.push_back(h);
                            if (c == w.last_edge) group[g].windows[j].done = 1'b1;
                        end
                    end
                end
                foreach (group[g]) list.push_back(group[g]);
            end
            hypotheses = list;
        endfunction

        function void open_windows(int c);
            while (next_transfer < transfers.size() && transfers[next_transfer].first_edge <= c) begin
                transfer_t t;
                t = transfers[next_transfer];
                foreach (hypotheses[x])
                    hypotheses[x].windows.push_back('{kind: t.is_write ? WINDOW_WRITE : WINDOW_READ,
                                                       argument: next_transfer, first_edge: c,
                                                       last_edge: t.last_edge, allow_none: t.may_never,
                                                       done: 1'b0});
                next_transfer++;
            end
            foreach (bists[i]) begin
                if (bists[i].rise_edge + 1 == c)
                    foreach (hypotheses[x])
                        if (!in_reset(c))
                            hypotheses[x].holds.push_back('{start_low: c, start_high: c + BIST_WINDOW - 1,
                                                             end_low: NEVER, end_high: NEVER});
                if (bists[i].fall_edge != NEVER && bists[i].fall_edge + 1 == c)
                    foreach (hypotheses[x])
                        foreach (hypotheses[x].holds[k])
                            if (hypotheses[x].holds[k].end_high == NEVER) begin
                                hypotheses[x].holds[k].end_low = c;
                                hypotheses[x].holds[k].end_high = c + BIST_WINDOW - 1;
                                for (int j = 0; j < MAX_KEYERS; j++)
                                    if (!hypotheses[x].active.keyer_on[j])
                                        hypotheses[x].keyer_off_edge[j] = c + BIST_WINDOW;
                            end
            end
        endfunction

        function string describe(pixel_t p);
            return $sformatf("Y %0d C %0d key %0d valid %0d line %0d frame %0d",
                             p.y, p.c, p.key, p.valid, p.line_start, p.frame_start);
        endfunction

        // expected output at edge c, and the pixel state for the next edge
        function pixel_t predict(me_hypothesis h, int c, output string context_text);
            composite_in_t in;
            bank_t bank_on;
            bank_t bank_clip;
            bank_t bank_gain;
            bank_t bank_shaped;
            bank_t bank_divide;
            int o;
            int n_program;
            int n_path;
            int k_now[MAX_KEYERS];
            int composite_key;
            pixel_t p;

            o = c - 10 - 2 * num_keyers;
            in = '{default: 0};
            in.num_keyers = num_keyers;
            in.program_word = path_word(h, 0, o, n_program);
            in.preset_word = path_word(h, 1, o, n_path);
            bank_on = h.active_after(o - 1);
            bank_clip = h.active_after(o + 1);
            bank_gain = h.active_after(o + 2);
            bank_shaped = h.active_after(o + 4);
            bank_divide = h.active_after(o + 5);

            // parity of the pair from the program code
            if (in.program_word.code[1]) begin
                h.odd_keyer = 1'b0;
                h.odd_divide = 1'b0;
            end else begin
                h.odd_keyer = !h.odd_keyer;
                h.odd_divide = !h.odd_divide;
            end

            for (int i = 0; i < num_keyers; i++) begin
                in.keyer_word[i] = path_word(h, i + 2, o, n_path);
                k_now[i] = keyer_key(in.keyer_word[i].key, bank_clip.clip[i], bank_gain.gain[i]);
                in.k[i] = k_now[i];
                in.kc[i] = h.odd_keyer ? h.key_previous[i] : k_now[i];
                in.on[i] = bank_on.keyer_on[i];
                in.shaped[i] = bank_shaped.keyer_shaped[i];
            end
            in.mix = bank_gain.mix;
            in.divide_out = bank_divide.divide_out;
            in.odd_divide = h.odd_divide;
            in.composite_previous = h.composite_previous;
            p = composite(in, composite_key);

            // a pixel taken with the keyer off counts as k = 0 for the chroma key of the next one
            for (int i = 0; i < num_keyers; i++) h.key_previous[i] = in.on[i] ? k_now[i] : 0;
            h.composite_previous = composite_key;

            foreach (resets[i])
                if (resets[i].assert_edge <= c && n_program < resets[i].first_edge) p = BLACK_PIXEL;

            expected_program_pixel = n_program;
            expected_program_delay = path_delay(h.active_after(o - 3), 0);
            expected_program_source = int'(h.active_after(n_program + 1).program_source);
            context_text = $sformatf("o %0d program pixel %0d delay %0d source %0d code %0d odd %0d/%0d%s",
                                     o, n_program, expected_program_delay, expected_program_source,
                                     in.program_word.code, h.odd_keyer, h.odd_divide, h.choices);
            return p;
        endfunction

        function void report(string text);
            errors++;
            if (reported < report_limit) $display("ERROR %s", text);
            else if (reported == report_limit) $display("ERROR further mismatches are not printed");
            reported++;
        endfunction

        // Hypotheses that differ only where no later output can tell them apart are brought to one form,
        // so that merge() joins them: an edge is moved over words that leave blank anyway, and facts that no
        // later word can reach are dropped.
        function void canonical(int c);
            int o_next;
            me_hypothesis h;
            o_next = c + 1 - 10 - 2 * num_keyers;
            foreach (hypotheses[x]) begin
                h = hypotheses[x];
                while (h.history.size() > 1 && h.history[1].clock_edge <= c - HORIZON) h.history.pop_front();
                h.history[0].clock_edge = 0;

                for (int i = h.restarts.size() - 1; i >= 0; i--) begin
                    if (h.restarts[i].high <= c - HORIZON) begin
                        h.restarts.delete(i);
                        continue;
                    end
                    if (h.restarts[i].low < h.restarts[i].high && h.restarts[i].low > c - HORIZON &&
                        h.restarts[i].high - 2 <= c &&
                        raw_blank_range(h, h.restarts[i].path, h.restarts[i].low - 3, h.restarts[i].high - 4))
                        h.restarts[i].low = h.restarts[i].high;
                    while (h.restarts[i].low == h.restarts[i].high && h.restarts[i].high - 2 <= c &&
                           raw_blank(h, h.restarts[i].path, h.restarts[i].high - 3)) begin
                        h.restarts[i].low++;
                        h.restarts[i].high++;
                    end
                end
                for (int i = h.restarts.size() - 1; i >= 0; i--)
                    for (int j = 0; j < h.restarts.size(); j++)
                        if (j != i && h.restarts[j].low >= h.restarts[i].high &&
                            (h.restarts[j].path < 0 || h.restarts[j].path == h.restarts[i].path) &&
                            !(h.restarts[j].low == h.restarts[i].low && h.restarts[j].high == h.restarts[i].high &&
                              h.restarts[j].path == h.restarts[i].path && j > i)) begin
                            h.restarts.delete(i);
                            break;
                        end

                for (int i = h.holds.size() - 1; i >= 0; i--) begin
                    if (h.holds[i].end_high != NEVER && h.holds[i].end_high <= c - HORIZON) begin
                        h.holds.delete(i);
                        continue;
                    end
                    if (h.holds[i].start_high < o_next) begin
                        h.holds[i].start_low = 0;
                        h.holds[i].start_high = 0;
                    end
                    if (h.holds[i].end_high == NEVER) continue;
                    if (h.holds[i].end_low < h.holds[i].end_high && h.holds[i].end_high - 2 <= c &&
                        raw_blank_range(h, -1, h.holds[i].end_low - 3, h.holds[i].end_high - 4))
                        h.holds[i].end_low = h.holds[i].end_high;
                    while (h.holds[i].end_low == h.holds[i].end_high && h.holds[i].end_high - 2 <= c &&
                           h.holds[i].end_high < o_next && raw_blank(h, -1, h.holds[i].end_high - 3)) begin
                        h.holds[i].end_low++;
                        h.holds[i].end_high++;
                    end
                end

                for (int i = h.windows.size() - 1; i >= 0; i--)
                    if (h.windows[i].last_edge <= c) h.windows.delete(i);
                for (int i = 0; i < MAX_KEYERS; i++)
                    if (c - h.keyer_off_edge[i] > 2 * num_keyers + 24) h.keyer_off_edge[i] = -1000000;
            end
        endfunction

        function void merge();
            me_hypothesis kept[$];
            int kept_signature[$];
            int digest;
            bit absorbed;
            bit again;
            if (hypotheses.size() < 2) return;
            again = 1;
            while (again) begin
                again = 0;
                kept = {};
                kept_signature = {};
                foreach (hypotheses[x]) begin
                    absorbed = 0;
                    digest = hypotheses[x].signature();
                    foreach (kept[y])
                        if (kept_signature[y] == digest && kept[y].absorb(hypotheses[x])) begin
                            absorbed = 1;
                            again = 1;
                            break;
                        end
                    if (!absorbed) begin
                        kept.push_back(hypotheses[x]);
                        kept_signature.push_back(digest);
                    end
                end
                hypotheses = kept;
            end
        endfunction

        function void drop_mismatches();
            me_hypothesis survivors[$];
            survivors = {};
            foreach (hypotheses[x])
                if (!hypotheses[x].mismatch) survivors.push_back(hypotheses[x]);
            if (survivors.size() > 0) hypotheses = survivors;
        endfunction

        function bit all_mismatch();
            foreach (hypotheses[x])
                if (!hypotheses[x].mismatch) return 0;
            return 1;
        endfunction

        function bit read_matches(me_hypothesis h, int id);
            return read_register(h.shadow, h.commit_pending, h.reference, transfers[id].address, num_keyers) ==
                   transfers[id].read_data;
        endfunction

        // one edge of every hypothesis, compared with the recorded output
        function void step();
            int c;
            int o;
            bank_t previous_bank;
            pixel_t p;
            pixel_t got;
            string context_text;
            string first_text;
            me_hypothesis h;
            me_hypothesis list[$];
            window_t w;

            c = next_edge;
            o = c - 10 - 2 * num_keyers;
            open_windows(c);
            expand(c);

            // settings; a read matches the registers as they stand at any edge of its window
            foreach (hypotheses[x]) begin
                h = hypotheses[x];
                h.mismatch = 1'b0;
                previous_bank = h.active;
                foreach (h.windows[j])
                    if (h.windows[j].kind == WINDOW_READ && c == h.windows[j].first_edge &&
                        read_matches(h, h.windows[j].argument))
                        h.windows[j].done = 1'b1;
                settings_step(h, c, previous_bank);
                foreach (h.windows[j]) begin
                    w = h.windows[j];
                    if (w.kind != WINDOW_READ || c > w.last_edge) continue;
                    if (!w.done && !in_reset(c) && read_matches(h, w.argument)) h.windows[j].done = 1'b1;
                    if (c == w.last_edge && !h.windows[j].done && transfers[w.argument].check_read) h.mismatch = 1'b1;
                end
            end
            if (all_mismatch()) begin
                h = hypotheses[0];
                foreach (h.windows[j]) begin
                    w = h.windows[j];
                    if (w.kind == WINDOW_READ && c == w.last_edge && !w.done)
                        report($sformatf("edge %0d: read of 0x%02h returned 0x%04h, the registers hold 0x%04h",
                                         c, transfers[w.argument].address, transfers[w.argument].read_data,
                                         read_register(h.shadow, h.commit_pending, h.reference,
                                                       transfers[w.argument].address, num_keyers)));
                end
            end
            drop_mismatches();

            // outputs
            resolve(o);
            got = observed[c % RING];
            first_text = "";
            foreach (hypotheses[x]) begin
                p = predict(hypotheses[x], c, context_text);
                if (x == 0) begin
                    expected = p;
                    first_text = context_text;
                end
                hypotheses[x].mismatch = (p != got);
            end
            if (!observed_known[c % RING]) begin
                report($sformatf("edge %0d: no output was recorded", c));
            end else if (all_mismatch()) begin
                report($sformatf("edge %0d: expected %s, got %s (%0d hypotheses; first: %s)",
                                 c, describe(expected), describe(got), hypotheses.size(), first_text));
            end
            drop_mismatches();

            // the first pixel after a core reset that is not a line start is odd
            foreach (resets[i])
                if (resets[i].first_edge - 1 == o) begin
                    list = {};
                    foreach (hypotheses[x])
                        for (int phase = 0; phase < 4; phase++) begin
                            h = hypotheses[x].copy();
                            h.odd_keyer = phase[0];
                            h.odd_divide = phase[1];
                            list.push_back(h);
                        end
                    hypotheses = list;
                end

            canonical(c);
            merge();
            if (hypotheses.size() > max_hypotheses) max_hypotheses = hypotheses.size();
            if (debug && hypotheses.size() > debug_threshold) begin
                $display("edge %0d: %0d hypotheses", c, hypotheses.size());
                foreach (hypotheses[x])
                    if (x < 6) begin
                        $display("  %s", hypotheses[x].choices);
                        foreach (hypotheses[x].restarts[i])
                            $display("    restart path %0d %0d..%0d", hypotheses[x].restarts[i].path,
                                     hypotheses[x].restarts[i].low, hypotheses[x].restarts[i].high);
                        foreach (hypotheses[x].holds[i])
                            $display("    hold %0d..%0d to %0d..%0d", hypotheses[x].holds[i].start_low,
                                     hypotheses[x].holds[i].start_high, hypotheses[x].holds[i].end_low,
                                     hypotheses[x].holds[i].end_high);
                        foreach (hypotheses[x].windows[i])
                            $display("    window %0d %0d %0d..%0d done %0d", hypotheses[x].windows[i].kind,
                                     hypotheses[x].windows[i].argument, hypotheses[x].windows[i].first_edge,
                                     hypotheses[x].windows[i].last_edge, hypotheses[x].windows[i].done);
                        $display("    odd %0d %0d landing %0d commit %0d history %0d", hypotheses[x].odd_keyer,
                                 hypotheses[x].odd_divide, hypotheses[x].landing, hypotheses[x].commit_pending,
                                 hypotheses[x].history.size());
                    end
            end
            if (hypotheses.size() > HYPOTHESIS_LIMIT) begin
                report($sformatf("edge %0d: %0d hypotheses remain open, the first %0d are kept",
                                 c, hypotheses.size(), HYPOTHESIS_LIMIT));
                hypotheses = hypotheses[0:HYPOTHESIS_LIMIT-1];
            end
            observed_known[c % RING] = 1'b0;
            next_edge++;
        endfunction
    endclass

endpackage
