module donousa_me_tb;

    import me_model::*;

    localparam int LAG = 160;
    localparam int RING = me_predictor::RING;
    localparam real SOURCE_DELAY_NS = 1.0;
    localparam real REG_CLOCK_PHASE_NS = 13.3;
    localparam real WATCHDOG_NS = 2_000_000.0;

    localparam int RASTER_NORMAL = 0;
    localparam int RASTER_ALWAYS = 1;
    localparam int RASTER_NEVER = 2;
    localparam int STYLE_RANDOM = 0;
    localparam int STYLE_TABLE = 1;

    localparam int RULE_VALUE = 0;
    localparam int RULE_BACKGROUND = 1;
    localparam int RULE_NO_VALID = 2;
    localparam int RULE_BLACK_WHERE_KEYED = 3;
    localparam int RULE_VALID = 4;
    localparam int RULE_BLACK_INVALID = 5;

    localparam int BIST_IDLE = 0;
    localparam int BIST_RUNNING = 1;
    localparam int BIST_DONE = 2;

    // pins
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [239:0] src_data = '0;
    logic [11:0] src_valid = '0;
    logic [11:0] src_line_start = '0;
    logic [11:0] src_frame_start = '0;
    logic [19:0] out_video;
    logic [9:0] out_key;
    logic out_valid;
    logic out_line_start;
    logic out_frame_start;
    logic reg_clk = 1'b0;
    logic reg_rst_n = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [15:0] reg_wdata = '0;
    logic reg_ack;
    logic [15:0] reg_rdata;
    logic scan_en = 1'b0;
    logic test_mode = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;
    logic test_mbist_enable = 1'b0;
    logic test_mbist_done;
    logic test_mbist_fail;

    donousa_me dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .src_data         (src_data),
        .src_valid        (src_valid),
        .src_line_start   (src_line_start),
        .src_frame_start  (src_frame_start),
        .out_video        (out_video),
        .out_key          (out_key),
        .out_valid        (out_valid),
        .out_line_start   (out_line_start),
        .out_frame_start  (out_frame_start),
        .reg_clk          (reg_clk),
        .reg_rst_n        (reg_rst_n),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out),
        .test_mbist_enable(test_mbist_enable),
        .test_mbist_done  (test_mbist_done),
        .test_mbist_fail  (test_mbist_fail)
    );

    // run state
    string test_name = "workload";
    int seed = 1;
    real period_ns = 7.142;
    int cycle = 0;
    int reg_posedge_cycle = 0;
    int num_keyers = 0;
    int errors = 0;
    me_predictor predictor = new(0);
    bit predictor_ready = 1'b0;
    logic [31:0] random_state = 32'h1234_5678;

    // raster shared by the buses, each with its own offset
    int raster_active = 64;
    int raster_hblank = 16;
    int raster_lines = 4;
    int raster_vblank = 560;
    int raster_origin = 0;

    // Bus and rule settings live in classes, because Verilator copies a module-level function into every
    // caller and the test sequence calls these hundreds of times.
    class source_setup;
        int raster[NUM_BUSES];
        int offset[NUM_BUSES];
        int style[NUM_BUSES];
        int y_low[NUM_BUSES];
        int y_high[NUM_BUSES];
        int c_low[NUM_BUSES];
        int c_high[NUM_BUSES];
        int table_y[NUM_BUSES][256];
        int table_c[NUM_BUSES][256];

        function new();
            for (int b = 0; b < NUM_BUSES; b++) begin
                raster[b] = RASTER_NORMAL;
                offset[b] = 0;
                legal(b);
                for (int x = 0; x < 256; x++) begin
                    table_y[b][x] = 64;
                    table_c[b][x] = 512;
                end
            end
        endfunction

        function void random_values(int b, int y_first, int y_last, int c_first, int c_last);
            style[b] = STYLE_RANDOM;
            y_low[b] = y_first;
            y_high[b] = y_last;
            c_low[b] = c_first;
            c_high[b] = c_last;
        endfunction

        function void legal(int b);
            random_values(b, 64, 940, 64, 960);
        endfunction

        function void full(int b);
            random_values(b, 0, 1023, 0, 1023);
        endfunction

        // constant Y with Cb on even and Cr on odd pixels
        function void constant(int b, int y, int cb, int cr);
            style[b] = STYLE_TABLE;
            for (int x = 0; x < 256; x++) begin
                table_y[b][x] = y;
                table_c[b][x] = (x % 2 == 0) ? cb : cr;
            end
        endfunction
    endclass

    source_setup sources = new();

    // position of each capture edge in the raster of bus 0
    int meta_frame[RING];
    int meta_line[RING];
    int meta_x[RING];
    bit meta_active[RING];
    int source_frame = 0;
    int source_line = 0;
    int source_x = 0;
    bit source_active = 1'b0;

    // directed checks
    typedef struct {
        int kind;
        string name;
        int frame_first;
        int frame_last;
        int edge_first;
        int edge_last;
        int x_first;
        int x_last;
        int x_step;
        int y;
        int c;
        int key;
        int bus;
        int hits;
        int misses;
    } rule_t;

    class rule_book;
        rule_t list[$];

        function void add(int kind, string name, int frame_first, int frame_last, int edge_first, int edge_last,
                           int x_first, int x_last, int x_step, int y, int c, int key, int bus);
            rule_t r;
            r.kind = kind;
            r.name = name;
            r.frame_first = frame_first;
            r.frame_last = frame_last;
            r.edge_first = edge_first;
            r.edge_last = edge_last;
            r.x_first = x_first;
            r.x_last = x_last;
            r.x_step = x_step;
            r.y = y;
            r.c = c;
            r.key = key;
            r.bus = bus;
            r.hits = 0;
            r.misses = 0;
            list.push_back(r);
        endfunction
    endclass

    rule_book rules = new();

    // register port host
    bit host_busy = 1'b0;
    bit host_read = 1'b0;
    bit host_holding = 1'b0;
    int transfer_count = 0;
    int ack_cycles_max = 0;
    int acknowledge_limit = 12;
    int release_cycles_max = 0;
    int reg_cycles_request = 0;
    bit reg_request_in_reset = 1'b0;
    bit previous_req = 1'b0;
    bit previous_ack = 1'b0;
    int ack_low_wait = 0;

    // core reset bookkeeping
    int reset_first_edge = 0;
    bit core_in_reset = 1'b1;

    // throughput and latency
    bit throughput_on = 1'b0;
    bit line_open = 1'b0;
    int line_first = 0;
    int line_last = 0;
    int line_pixels = 0;
    longint total_pixels = 0;
    longint total_cycles = 0;
    int active_cycles = 0;
    int latency_max = -1;
    int latency_count = 0;
    int latency_wrong = 0;

    // memory BIST expectations
    int bist_state = BIST_IDLE;
    bit bist_done_expected = 1'b0;
    int bist_start_cycle = 0;

    // random numbers that repeat for a seed
    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(next_random() % 32'(high - low + 1));
    endfunction

    function automatic void error(string text);
        errors++;
        if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // raster position of capture edge c for a bus delayed by offset
    function automatic void raster_position(int c, int offset, output bit active, output int frame,
                                            output int line, output int x);
        int t;
        int frame_length;
        int position;
        t = c - raster_origin - offset;
        frame_length = raster_lines * (raster_active + raster_hblank) + raster_vblank;
        active = 1'b0;
        frame = 0;
        line = 0;
        x = 0;
        if (t < 0) return;
        frame = t / frame_length;
        position = t % frame_length;
        line = position / (raster_active + raster_hblank);
        x = position % (raster_active + raster_hblank);
        active = (line < raster_lines) && (x < raster_active);
    endfunction

    function automatic int frame_length();
        return raster_lines * (raster_active + raster_hblank) + raster_vblank;
    endfunction

    // capture edge of the next frame start of bus 0 after edge c
    function automatic int next_frame_start(int c);
        int t;
        t = c - raster_origin;
        if (t < 0) return raster_origin;
        return raster_origin + (t / frame_length() + 1) * frame_length();
    endfunction

    // sources for capture edge c
    function automatic void drive_sources(int c);
        logic [1:0] code[NUM_BUSES];
        logic [19:0] data[NUM_BUSES];
        bit active;
        int frame;
        int line;
        int x;
        int y;
        int chroma;

        for (int b = 0; b < NUM_BUSES; b++) begin
            raster_position(c, sources.offset[b], active, frame, line, x);
            if (sources.raster[b] == RASTER_NEVER) active = 1'b0;
            if (sources.raster[b] == RASTER_ALWAYS) active = 1'b1;
            if (active) begin
                if (sources.style[b] == STYLE_TABLE) begin
                    y = sources.table_y[b][x % 256];
                    chroma = sources.table_c[b][x % 256];
                end else begin
                    y = random_range(sources.y_low[b], sources.y_high[b]);
                    chroma = random_range(sources.c_low[b], sources.c_high[b]);
                end
                data[b] = {y[9:0], chroma[9:0]};
                src_valid[b] = 1'b1;
                if (sources.raster[b] == RASTER_ALWAYS) begin
                    src_line_start[b] = 1'b0;
                    src_frame_start[b] = 1'b0;
                end else begin
                    src_line_start[b] = (x == 0);
                    src_frame_start[b] = (x == 0) && (line == 0);
                end
            end else begin
                // blanking carries random values, never zeros
                data[b] = 20'(random_range(1, 20'hfffff));
                src_valid[b] = 1'b0;
                src_line_start[b] = next_random() % 2 == 0;
                src_frame_start[b] = next_random() % 4 == 0;
            end
            src_data[20*b +: 20] = data[b];
            code[b] = !src_valid[b] ? CODE_BLANK : src_frame_start[b] ? CODE_FRAME_START :
                      src_line_start[b] ? CODE_LINE_START : CODE_ACTIVE;
        end
        predictor.record_capture(c, code, data);

        raster_position(c, 0, active, frame, line, x);
        meta_frame[c % RING] = frame;
        meta_line[c % RING] = line;
        meta_x[c % RING] = x;
        meta_active[c % RING] = active;
        source_frame = frame;
        source_line = line;
        source_x = x;
        source_active = active;
    endfunction

    function automatic void check_rules(int clock_edge, pixel_t got, int pixel);
        int slot;
        int frame;
        int x;
        bit active;
        logic [19:0] source;
        int errors_before;

        slot = pixel % RING;
        frame = meta_frame[slot];
        x = meta_x[slot];
        active = meta_active[slot] && pixel > 0;
        foreach (rules.list[i]) begin
            if (clock_edge < rules.list[i].edge_first || clock_edge > rules.list[i].edge_last) continue;
            errors_before = errors;
            case (rules.list[i].kind)
                RULE_NO_VALID: begin
                    rules.list[i].hits++;
                    if (got.valid)
                        error($sformatf("rule %s: output valid at edge %0d", rules.list[i].name, clock_edge));
                end
                RULE_VALID: begin
                    rules.list[i].hits++;
                    if (!got.valid)
                        error($sformatf("rule %s: output not valid at edge %0d", rules.list[i].name, clock_edge));
                end
                RULE_BLACK_INVALID: begin
                    rules.list[i].hits++;
                    if (got != BLACK_PIXEL)
                        error($sformatf("rule %s: edge %0d expected black and invalid, got %s", rules.list[i].name,
                                        clock_edge, predictor.describe(got)));
                end
                RULE_VALUE: begin
                    if (!active || frame < rules.list[i].frame_first || frame > rules.list[i].frame_last) continue;
                    if (x < rules.list[i].x_first || x > rules.list[i].x_last) continue;
                    if ((x - rules.list[i].x_first) % rules.list[i].x_step != 0) continue;
                    rules.list[i].hits++;
                    if (!got.valid || (rules.list[i].y >= 0 && got.y != rules.list[i].y) ||
                        (rules.list[i].c >= 0 && got.c != rules.list[i].c) ||
                        (rules.list[i].key >= 0 && got.key != rules.list[i].key))
                        error($sformatf("rule %s: edge %0d frame %0d x %0d expected Y %0d C %0d key %0d, got %s",
                                        rules.list[i].name, clock_edge, frame, x, rules.list[i].y, rules.list[i].c,
                                        rules.list[i].key,
                                        predictor.describe(got)));
                end
                RULE_BACKGROUND: begin
                    if (!active || frame < rules.list[i].frame_first || frame > rules.list[i].frame_last) continue;
                    source = predictor.bus_data[slot][rules.list[i].bus];
                    rules.list[i].hits++;
                    if (!got.valid || got.y != source[19:10] || got.c != source[9:0] || got.key != 0)
                        error($sformatf("rule %s: edge %0d frame %0d line %0d x %0d expected background %s, got %s",
                                        rules.list[i].name, clock_edge, frame, meta_line[slot], x,
                                        $sformatf("Y %0d C %0d", source[19:10], source[9:0]),
                                        predictor.describe(got)));
                end
                RULE_BLACK_WHERE_KEYED: begin
                    if (!active || frame < rules.list[i].frame_first || frame > rules.list[i].frame_last) continue;
                    rules.list[i].hits++;
                    if (!got.valid || got.y != 64 || got.c != 512)
                        error($sformatf("rule %s: edge %0d frame %0d x %0d expected black, got %s",
                                        rules.list[i].name, clock_edge, frame, x, predictor.describe(got)));
                end
                default: ;
            endcase
            if (errors != errors_before) rules.list[i].misses++;
        end
    endfunction

    // fixed latency, measured from the program bus's frame start on the pins to out_frame_start
    function automatic void measure_latency(int clock_edge, pixel_t got);
        int source;
        int value;
        if (!got.frame_start) return;
        source = predictor.expected_program_source;
        if (source >= NUM_BUSES) return;
        for (int n = clock_edge; n > clock_edge - 1200 && n > 0; n--) begin
            if (predictor.bus_code[n % RING][source] == CODE_FRAME_START) begin
                value = clock_edge - n + 1 - predictor.expected_program_delay;
                if (value > latency_max) latency_max = value;
                latency_count++;
                if (value != 17 + 2 * num_keyers) latency_wrong++;
                return;
            end
        end
    endfunction

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
        forever #(period_ns / 2.0) clk = !clk;
    end

    initial begin
        #(REG_CLOCK_PHASE_NS);
        forever #20.0 reg_clk = !reg_clk;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR watchdog: the run did not finish in %0.0f ns", WATCHDOG_NS);
        $display("BENCH FAIL");
        $finish;
    end

    // core side: count edges and drive the sources of the next capture edge
    initial begin
        forever begin
            @(posedge clk);
            cycle = cycle + 1;
            if (&src_valid) active_cycles++;
            #(SOURCE_DELAY_NS);
            drive_sources(cycle + 1);
        end
    end

    initial begin
        forever begin
            @(posedge reg_clk);
            reg_posedge_cycle = cycle;
        end
    end

    // output side: record, run the predictor behind by LAG edges
    initial begin
        pixel_t got;
        forever begin
            @(negedge clk);
            got.y = out_video[19:10];
            got.c = out_video[9:0];
            got.key = out_key;
            got.valid = out_valid;
            got.line_start = out_line_start;
            got.frame_start = out_frame_start;
            predictor.record_output(cycle, got);
            check_bist_flags();
            if (throughput_on) count_throughput(got);
            while (predictor_ready && predictor.can_step(cycle, LAG)) begin
                int clock_edge;
                clock_edge = predictor.next_edge;
                predictor.step();
                measure_latency(clock_edge, predictor.observed[clock_edge % RING]);
                check_rules(clock_edge, predictor.observed[clock_edge % RING], predictor.expected_program_pixel);
            end
        end
    end

    function automatic void count_throughput(pixel_t got);
        if (got.valid && got.line_start) begin
            if (line_open) begin
                total_pixels += line_pixels;
                total_cycles += line_last - line_first + 1;
            end
            line_open = 1'b1;
            line_first = cycle;
            line_pixels = 0;
        end
        if (got.valid && line_open) begin
            line_pixels++;
            line_last = cycle;
        end
    endfunction

    function automatic void close_throughput();
        if (line_open) begin
            total_pixels += line_pixels;
            total_cycles += line_last - line_first + 1;
        end
        line_open = 1'b0;
    endfunction

    // memory BIST outputs
    function automatic void check_bist_flags();
        if (test_mbist_fail !== 1'b0) error("test_mbist_fail is high with fault-free macros");
        if (!rst_n || core_in_reset) begin
            if (test_mbist_done !== 1'b0) error("test_mbist_done is high in core reset");
            return;
        end
        case (bist_state)
            BIST_IDLE:
                if (test_mbist_done !== bist_done_expected)
                    error($sformatf("test_mbist_done is %0b, expected %0b", test_mbist_done, bist_done_expected));
            // a = bist_start_cycle + 1, the edge at which the synchronizer takes the rise
            BIST_RUNNING:
                if (cycle < bist_start_cycle + 3) begin
                    if (test_mbist_done !== bist_done_expected)
                        error($sformatf("test_mbist_done is %0b at edge a + %0d, before the run starts",
                                        test_mbist_done, cycle - bist_start_cycle - 1));
                end else if (cycle < bist_start_cycle + 1552) begin
                    if (test_mbist_done !== 1'b0)
                        error($sformatf("test_mbist_done is high at edge a + %0d of a run",
                                        cycle - bist_start_cycle - 1));
                end else begin
                    if (test_mbist_done !== 1'b1) error("test_mbist_done is not high at edge a + 1551");
                    bist_state = BIST_DONE;
                end
            default:
                if (test_mbist_done !== 1'b1) error("test_mbist_done fell before a new run or a reset");
        endcase
    endfunction

    // register port monitor, sampled half a reg_clk cycle after each edge
    initial begin
        forever begin
            @(negedge reg_clk);
            if (!reg_rst_n) begin
                if (reg_ack !== 1'b0 || reg_rdata !== 16'h0000)
                    error($sformatf("reg_ack %0b reg_rdata 0x%04h while reg_rst_n is low", reg_ack, reg_rdata));
            end else begin
                if (reg_ack && !previous_ack && !previous_req)
                    error("reg_ack rose without a request");
                if (!reg_ack && previous_ack && reg_req && previous_req)
                    error("reg_ack fell while reg_req was high");
                if (reg_rdata !== 16'h0000 && !(reg_ack && host_read))
                    error($sformatf("reg_rdata is 0x%04h outside the acknowledge of a read", reg_rdata));
                if (reg_ack && !reg_req) begin
                    ack_low_wait++;
                    if (ack_low_wait > 12) error("reg_ack stays high after reg_req fell");
                end else begin
                    ack_low_wait = 0;
                end
            end
            previous_req = reg_req;
            previous_ack = reg_ack;
        end
    end

    // register transfers, served one at a time by the host process
    localparam int REQUEST_TRANSFER = 0;
    localparam int REQUEST_RELEASE = 1;
    localparam int REQUEST_COMMIT = 2;

    typedef struct {
        int kind;
        bit write;
        logic [7:0] address;
        logic [15:0] data;
        real late_ns;
        bit hold_request;
        int hold_cycles;
    } request_t;

    class request_book;
        request_t queue[$];
        int posted;
        int num_keyers;
        me_model::bank_t shadow;

        function new();
            queue = {};
            posted = 0;
            num_keyers = 0;
            shadow = me_model::default_bank();
        endfunction

        function void post(int kind, bit write, logic [7:0] address, logic [15:0] data, real late_ns = 12.0,
                           bit hold_request = 1'b0, int hold_cycles = 0);
            queue.push_back('{kind: kind, write: write, address: address, data: data, late_ns: late_ns,
                              hold_request: hold_request, hold_cycles: hold_cycles});
            posted++;
            if (kind == REQUEST_TRANSFER && write)
                shadow = me_model::write_register(shadow, address, data, num_keyers);
        endfunction

        // keyer and background settings, written only where the shadow differs
        function void set_register(logic [7:0] address, logic [15:0] data);
            if (me_model::read_register(shadow, 1'b0, 4'd0, address, num_keyers) != data)
                post(REQUEST_TRANSFER, 1'b1, address, data);
        endfunction

        function void set_keyer(int keyer, bit on, bit shaped, int fill, int key, int clip, int gain, int delay);
            set_register(8'(16 * keyer + 1), 16'(fill));
            set_register(8'(16 * keyer + 2), 16'(key));
            set_register(8'(16 * keyer + 3), 16'(clip));
            set_register(8'(16 * keyer + 4), 16'(gain));
            set_register(8'(16 * keyer + 5), 16'(delay));
            set_register(8'(16 * keyer), {14'd0, shaped, on});
        endfunction

        function void set_background(int program_source, int preset_source, int mix, int program_delay,
                                     int preset_delay, bit divide_out);
            set_register(ADDR_PROGRAM_SOURCE, 16'(program_source));
            set_register(ADDR_PRESET_SOURCE, 16'(preset_source));
            set_register(ADDR_MIX, 16'(mix));
            set_register(ADDR_PROGRAM_DELAY, 16'(program_delay));
            set_register(ADDR_PRESET_DELAY, 16'(preset_delay));
            set_register(ADDR_OUTPUT_CONTROL, {15'd0, divide_out});
        endfunction

        function void keyers_off();
            for (int i = 1; i <= num_keyers; i++) set_register(8'(16 * i), 16'h0000);
        endfunction
    endclass

    request_book host = new();
    int requests_served = 0;
    logic [15:0] request_result = 16'h0000;
    int commit_frame = 0;

    task automatic serve_transfer(input request_t r);
        int id;
        int waited;
        request_result = 16'h0000;
        @(posedge reg_clk);
        #0.2;
        reg_req = 1'b1;
        reg_write = next_random() % 2 == 0;
        reg_addr = 8'(next_random());
        reg_wdata = 16'(next_random());
        host_busy = 1'b1;
        host_read = !r.write;
        id = predictor.transfer_start(r.write, r.address, r.write ? r.data : 16'h0000, cycle + 1);
        #(r.late_ns - 0.2);
        reg_write = r.write;
        reg_addr = r.address;
        reg_wdata = r.write ? r.data : 16'(next_random());

        waited = 0;
        forever begin
            @(negedge reg_clk);
            if (!reg_rst_n) begin
                predictor.transfer_abandoned(id, cycle + 8);
                reg_req = 1'b0;
                host_busy = 1'b0;
                host_read = 1'b0;
                return;
            end
            if (rst_n && !core_in_reset) waited++;
            if (reg_ack) break;
            if (waited > acknowledge_limit) begin
                error($sformatf("transfer to 0x%02h not acknowledged within %0d reg_clk cycles", r.address,
                                acknowledge_limit));
                predictor.transfer_abandoned(id, cycle);
                reg_req = 1'b0;
                host_busy = 1'b0;
                host_read = 1'b0;
                return;
            end
        end
        request_result = reg_rdata;
        if (waited > ack_cycles_max) ack_cycles_max = waited;
        predictor.transfer_done(id, reg_posedge_cycle, reg_rdata);
        transfer_count++;
        if (r.hold_request) begin
            host_holding = 1'b1;
            return;
        end
        repeat (r.hold_cycles) @(posedge reg_clk);
        serve_release();
    endtask

    task automatic serve_release();
        @(posedge reg_clk);
        #0.2;
        reg_req = 1'b0;
        host_holding = 1'b0;
        reg_write = next_random() % 2 == 0;
        reg_addr = 8'(next_random());
        reg_wdata = 16'(next_random());
        begin
            int released;
            released = 0;
            while (reg_ack) begin
                @(negedge reg_clk);
                released++;
            end
            if (released > release_cycles_max) release_cycles_max = released;
        end
        host_busy = 1'b0;
        host_read = 1'b0;
    endtask

    // commit, and poll until the swap cleared it
    task automatic serve_commit();
        request_t r;
        int polls;
        r = '{kind: REQUEST_TRANSFER, write: 1'b1, address: ADDR_CONTROL, data: 16'h0001, late_ns: 12.0,
              hold_request: 1'b0, hold_cycles: 0};
        serve_transfer(r);
        r.write = 1'b0;
        r.data = 16'h0000;
        polls = 0;
        forever begin
            serve_transfer(r);
            if (request_result[0] == 1'b0) break;
            polls++;
            if (polls > 200) begin
                error("commit did not clear within 200 polls");
                break;
            end
        end
        commit_frame = source_frame;
    endtask

    initial begin
        request_t r;
        forever begin
            wait (host.queue.size() > 0);
            r = host.queue[0];
            case (r.kind)
                REQUEST_RELEASE: serve_release();
                REQUEST_COMMIT: serve_commit();
                default: serve_transfer(r);
            endcase
            void'(host.queue.pop_front());
            requests_served++;
        end
    end

    task automatic sync_host();
        wait (requests_served >= host.posted);
    endtask

    task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                              output logic [15:0] read_data, input real late_ns = 12.0,
                              input bit hold_request = 1'b0, input int hold_cycles = 0);
        host.post(REQUEST_TRANSFER, write, address, data, late_ns, hold_request, hold_cycles);
        sync_host();
        read_data = request_result;
    endtask

    task automatic reg_release();
        host.post(REQUEST_RELEASE, 1'b0, 8'h00, 16'h0000, 0.0, 1'b0, 0);
        sync_host();
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] data);
        host.post(REQUEST_TRANSFER, 1'b1, address, data);
        sync_host();
    endtask

    task automatic read_register(input logic [7:0] address, output logic [15:0] data);
        host.post(REQUEST_TRANSFER, 1'b0, address, 16'h0000);
        sync_host();
        data = request_result;
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] data;
        read_register(address, data);
        if (data !== expected)
            error($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, data, expected));
    endtask

    function automatic logic [7:0] keyer_address(int keyer, logic [3:0] offset);
        return 8'(16 * keyer) + 8'(offset);
    endfunction

    task automatic update_now();
        write_register(ADDR_CONTROL, 16'h0002);
    endtask

    // A swap that changes nothing visible leaves the predictor unsure of its edge. The mix therefore steps
    // at each such update-now, so that the background fixes the swap edge.
    task automatic update_now_with_mix(input int mix);
        host.set_register(ADDR_MIX, 16'(mix));
        update_now();
    endtask

    // keyer off by update-now, then long enough for its clock gate to close
    task automatic close_keyer(input int keyer);
        host.set_register(keyer_address(keyer, 4'h0), 16'h0000);
        update_now();
        wait_cycles(80);
    endtask

    // commit, and wait until the swap cleared it; returns the frame of bus 0 that took it
    task automatic commit(output int frame);
        host.post(REQUEST_COMMIT, 1'b0, 8'h00, 16'h0000);
        sync_host();
        frame = commit_frame;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_edge(input int clock_edge);
        while (cycle < clock_edge) @(posedge clk);
    endtask

    task automatic wait_frame(input int frame);
        while (source_frame < frame) @(posedge clk);
    endtask

    // wait until the next capture edge of bus 0 is at a line and pixel of the raster
    task automatic wait_position(input int line, input int x);
        forever begin
            @(posedge clk);
            #(SOURCE_DELAY_NS + 0.1);
            if (source_line == line && source_x == x) break;
        end
    endtask

    // output luma at an edge, -1 where the output is not valid
    task automatic output_luma(input int clock_edge, output int luma);
        wait_edge(clock_edge);
        @(negedge clk);
        luma = out_valid ? int'(out_video[19:10]) : -1;
    endtask

    // resets
    task automatic core_reset(input int low_cycles, input bit align_frame = 1'b0);
        @(posedge clk);
        #1.5;
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        predictor.reset_asserted(cycle);
        #0.3;
        if (out_valid !== 1'b0 || out_line_start !== 1'b0 || out_frame_start !== 1'b0 ||
            out_video !== {10'd64, 10'd512} || out_key !== 10'd0)
            error("the output is not black and invalid at once in core reset");
        bist_state = BIST_IDLE;
        bist_done_expected = 1'b0;
        host.shadow = me_model::default_bank();
        repeat (low_cycles) @(posedge clk);
        #1.5;
        rst_n = 1'b1;
        reset_first_edge = cycle + 3;
        if (align_frame) raster_origin = reset_first_edge;
        predictor.reset_released(reset_first_edge);
        wait_edge(reset_first_edge - 1);
        core_in_reset = 1'b0;
    endtask

    task automatic port_reset(input int low_cycles);
        @(posedge reg_clk);
        #2.0;
        reg_rst_n = 1'b0;
        #0.3;
        if (reg_ack !== 1'b0 || reg_rdata !== 16'h0000) error("reg_ack or reg_rdata is not low at once in port reset");
        repeat (low_cycles) @(posedge reg_clk);
        #2.0;
        reg_rst_n = 1'b1;
        @(posedge reg_clk);
    endtask

    task automatic bist_enable(input bit value);
        @(posedge clk);
        #2.0;
        test_mbist_enable = value;
        if (value) begin
            predictor.bist_rise(cycle);
            if (bist_state == BIST_DONE) bist_done_expected = 1'b1;
            bist_state = BIST_RUNNING;
            bist_start_cycle = cycle;
        end else begin
            predictor.bist_fall(cycle);
            if (bist_state == BIST_RUNNING) begin
                bist_state = BIST_IDLE;
                bist_done_expected = 1'b0;
            end
        end
    endtask

    // start of every run
    task automatic start_run();
        logic [15:0] identity;
        if (me_model::self_check() != 0) error("the reference model fails the specification's worked numbers");
        host.shadow = me_model::default_bank();
        predictor.reset_asserted(0);
        predictor.next_edge = 2;
        #(REG_CLOCK_PHASE_NS + 77.1);
        reg_rst_n = 1'b1;
        wait_cycles(12);
        #1.5;
        rst_n = 1'b1;
        reset_first_edge = cycle + 3;
        predictor.reset_released(reset_first_edge);
        wait_edge(reset_first_edge - 1);
        core_in_reset = 1'b0;
        read_register(ADDR_IDENTITY, identity);
        num_keyers = int'(identity[3:0]);
        if (identity[15:8] != 8'h4d || num_keyers < 3 || num_keyers > 5 || identity[7:4] != 4'h1) begin
            error($sformatf("IDENTITY reads 0x%04h", identity));
            if (num_keyers < 1 || num_keyers > MAX_KEYERS) num_keyers = 4;
        end
        predictor.num_keyers = num_keyers;
        host.num_keyers = num_keyers;
        predictor_ready = 1'b1;
        $display("run %s: %0d keyers, fixed latency %0d", test_name, num_keyers, 17 + 2 * num_keyers);
    endtask

    task automatic finish_run();
        int limit;
        close_throughput();
        throughput_on = 1'b0;
        wait_cycles(LAG + 40);
        limit = 0;
        while (predictor.next_edge < cycle - LAG - 4 && limit < 4000) begin
            @(posedge clk);
            limit++;
        end
        if (predictor.next_edge < cycle - LAG - 4) error("the predictor stalled behind the outputs");
        foreach (rules.list[i])
            if (rules.list[i].hits == 0) error($sformatf("rule %s never applied", rules.list[i].name));
            else if (rules.list[i].misses > 0)
                $display("rule %s: missed at %0d of %0d edges", rules.list[i].name, rules.list[i].misses,
                         rules.list[i].hits);
        if (host_busy) error("a register transfer is still open at the end");
        $display("run %s: %0d edges compared, %0d transfers, %0d writes with a commit swap in their window",
                 test_name, predictor.next_edge, transfer_count, predictor.writes_across_swaps());
        $display("run %s: acknowledge within %0d reg_clk cycles, released within %0d, %0d hypotheses at most",
                 test_name, ack_cycles_max, release_cycles_max, predictor.max_hypotheses);
        if (latency_count > 0) begin
            $display("FIGURE latency_cycles %0d", latency_max);
            if (latency_wrong > 0)
                error($sformatf("%0d of %0d frames left with a latency other than %0d",
                                latency_wrong, latency_count, 17 + 2 * num_keyers));
        end
        if (test_name == "workload") begin
            $display("run workload: every source valid at %0d of %0d edges, %0.1f ns simulated", active_cycles, cycle,
                     $realtime);
            $display("FIGURE active_cycles_pct %0.2f", 100.0 * real'(active_cycles) / real'(cycle));
        end
        errors += predictor.errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // runs
    task automatic run_workload();
        int frame;
        int swap;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        for (int i = 0; i < 4; i++) sources.full(3 + 2 * i);
        host.set_background(0, 1, 300, 4, 4, 1'b1);
        for (int i = 1; i <= num_keyers; i++)
            host.set_keyer(i, 1'b1, 1'b0, (2 * i) % NUM_BUSES, (2 * i + 1) % NUM_BUSES, 40 + 10 * i,
                           12'h140 + 12'(i * 16), 4);
        update_now();
        throughput_on = 1'b1;
        $display("run workload: settings in place at edge %0d", cycle);

        // the mix steps at the next frame start, committed late in the frame to keep the polling short
        write_register(ADDR_MIX, 16'd430);
        swap = next_frame_start(cycle);
        wait_edge(swap - 600);
        commit(frame);
        wait_edge(swap + 200);
        close_throughput();
        throughput_on = 1'b0;
        if (total_cycles == 0) error("no output line was counted");
        else $display("FIGURE pixels_per_cycle %0.4f", real'(total_pixels) / real'(total_cycles));
        $display("run workload: %0d output pixels in %0d line cycles", total_pixels, total_cycles);
    endtask

    task automatic run_keyers();
        int frame;
        int grey;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.full(3);
        sources.full(6);
        sources.full(7);
        sources.full(8);
        sources.constant(9, 64, 512, 512);
        sources.constant(10, 0, 512, 512);
        grey = 502;
        sources.constant(11, grey, 512, 512);
        host.set_background(0, 1, 0, 0, 0, 1'b0);

        // each keyer alone, unshaped and shaped, clip and gain
        for (int i = 1; i <= num_keyers; i++) begin
            host.keyers_off();
            host.set_keyer(i, 1'b1, 1'b0, 2, 6, 0, 12'h100, 0);
            commit(frame);
            host.set_keyer(i, 1'b1, 1'b1, 3, 7, 300, 12'h400, 0);
            commit(frame);
        end
        host.keyers_off();
        host.set_keyer(1, 1'b1, 1'b0, 4, 8, 0, 12'hfff, 0);
        commit(frame);
        host.set_keyer(1, 1'b1, 1'b0, 4, 8, 100, 12'h000, 0);
        commit(frame);
        host.set_keyer(1, 1'b1, 1'b1, 5, 8, 1023, 12'hfff, 0);
        commit(frame);

        // stacked, with a mix
        for (int i = 1; i <= num_keyers; i++)
            host.set_keyer(i, 1'b1, i % 2 == 0, 1 + i, 5 + i, 50 * i, 12'h100 + 12'(i * 96), 0);
        host.set_register(ADDR_MIX, 16'd700);
        commit(frame);
        for (int i = 1; i <= num_keyers; i++)
            host.set_keyer(i, 1'b1, i % 2 == 1, 2 + i, 6 + (i % 3), 10 * i, 12'h1c0, 0);
        commit(frame);

        // a shaped black fill with key 0 over grey leaves the grey exactly
        host.set_background(11, 1, 0, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b1, 9, 10, 0, 12'h100, 0);
        commit(frame);
        rules.add(RULE_VALUE, "shaped fill with key 0 over grey", frame, frame, 0, NEVER, 0, 255, 1, grey, 512, 0, 0);
        wait_frame(frame + 1);
        wait_position(0, 10);
    endtask

    task automatic run_delays();
        int frame;
        int program_delays[6] = '{0, 511, 256, 1, 255, 0};
        int preset_delays[6] = '{1, 0, 255, 511, 256, 1};
        int keyer_delays[6][5] = '{'{255, 256, 511, 0, 1}, '{0, 1, 255, 256, 511}, '{511, 511, 0, 1, 255},
                                   '{1, 0, 256, 255, 0}, '{256, 255, 1, 511, 256}, '{0, 0, 0, 0, 0}};
        int swap_program_delays[8] = '{1, 0, 511, 0, 256, 255, 511, 1};
        int swap_preset_delays[8] = '{511, 0, 1, 0, 255, 256, 1, 511};
        int swap_keyer_delays[8][5] = '{'{1, 511, 0, 256, 255}, '{0, 0, 1, 0, 511}, '{511, 1, 0, 511, 0},
                                        '{0, 0, 511, 1, 1}, '{256, 255, 0, 0, 0}, '{255, 256, 256, 511, 256},
                                        '{511, 1, 255, 0, 1}, '{1, 511, 0, 255, 0}};
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.full(6);
        sources.full(7);
        host.set_background(0, 1, 400, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 1 + i, 6 + (i % 2), 20, 12'h180, 0);
        commit(frame);
        for (int f = 0; f < 6; f++) begin
            host.set_register(ADDR_PROGRAM_DELAY, 16'(program_delays[f]));
            host.set_register(ADDR_PRESET_DELAY, 16'(preset_delays[f]));
            for (int i = 1; i <= num_keyers; i++)
                host.set_register(keyer_address(i, 4'h5), 16'(keyer_delays[f][(i - 1) % 5]));
            commit(frame);
            wait_position(2, 0);
        end
        wait_frame(frame + 1);

        // Every path now takes a bus that is valid on every edge, so the words read on both sides of a swap
        // are pixels and not blanking. Bus 0 keeps its raster as the reference.
        for (int b = 2; b < NUM_BUSES; b++) sources.raster[b] = RASTER_ALWAYS;
        sources.random_values(6, 64, 700, 64, 960);
        sources.random_values(7, 64, 700, 64, 960);
        host.set_background(2, 3, 400, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 3 + i, 6 + (i % 2), 20, 12'h100, 0);
        update_now();
        wait_cycles(600);

        // each path steps between 0, 1, 255, 256 and 511 at commit swaps
        for (int f = 0; f < 8; f++) begin
            host.set_register(ADDR_PROGRAM_DELAY, 16'(swap_program_delays[f]));
            host.set_register(ADDR_PRESET_DELAY, 16'(swap_preset_delays[f]));
            for (int i = 1; i <= num_keyers; i++)
                host.set_register(keyer_address(i, 4'h5), 16'(swap_keyer_delays[f][(i - 1) % 5]));
            commit(frame);
            wait_position(2, 0);
        end

        // The same steps backwards by update-now in mid-line. The mix changes at each swap as well, so the
        // swap edge is fixed by the background and each delay must change at that same edge.
        for (int f = 6; f >= -1; f--) begin
            host.set_register(ADDR_PROGRAM_DELAY, 16'(f < 0 ? 0 : swap_program_delays[f]));
            host.set_register(ADDR_PRESET_DELAY, 16'(f < 0 ? 0 : swap_preset_delays[f]));
            for (int i = 1; i <= num_keyers; i++)
                host.set_register(keyer_address(i, 4'h5), 16'(f < 0 ? 0 : swap_keyer_delays[f][(i - 1) % 5]));
            host.set_register(ADDR_MIX, 16'(200 + 90 * (f + 1)));
            sync_host();
            wait_position(1 + (f + 1) % 3, 5 + 7 * (f + 1));
            update_now();
        end
        wait_cycles(700);
    endtask

    task automatic run_crosspoint();
        int frame;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        raster_lines = 2;
        sources.raster[11] = RASTER_NEVER;
        sources.offset[10] = 3;
        sources.offset[9] = 1;
        host.set_background(0, 1, 400, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 2, 3, 0, 12'h100, 0);
        commit(frame);

        // every bus on every path
        for (int f = 0; f < NUM_BUSES; f++) begin
            host.set_register(ADDR_PROGRAM_SOURCE, 16'(f));
            host.set_register(ADDR_PRESET_SOURCE, 16'((f + 1) % NUM_BUSES));
            for (int i = 1; i <= num_keyers; i++) begin
                host.set_register(keyer_address(i, 4'h1), 16'((f + 1 + i) % NUM_BUSES));
                host.set_register(keyer_address(i, 4'h2), 16'((f + 6 + i) % NUM_BUSES));
            end
            commit(frame);
        end

        // selects 12 to 15 give the blank word, an invalid key bus gives key 0
        host.set_background(12, 13, 500, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 14, 15, 0, 12'h100, 0);
        commit(frame);
        host.set_background(0, 15, 500, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, i % 2 == 0, 12 + (i % 4), 2 + i, 0, 12'h100, 0);
        commit(frame);
        host.set_register(ADDR_MIX, 16'd0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 2 + i, 11, 0, 12'h100, 0);
        commit(frame);
        rules.add(RULE_BACKGROUND, "key bus invalid gives key 0", frame, frame, 0, NEVER, 0, 0, 1, 0, 0, 0, 0);
        host.set_background(0, 11, 0, 0, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b1, 11, 3 + i, 0, 12'h100, 0);
        commit(frame);
        rules.add(RULE_BACKGROUND, "fill bus invalid gives the blank word", frame, frame, 0, NEVER, 0, 0, 1,
                  0, 0, 0, 0);
        wait_frame(frame + 1);
        wait_position(1, 0);
    endtask

    // a write timed to land near the swap of a pending commit
    task automatic write_near_swap(input logic [7:0] address, input logic [15:0] data, input int lead_cycles);
        int swap;
        swap = next_frame_start(cycle);
        wait_edge(swap - lead_cycles);
        write_register(address, data);
    endtask

    task automatic run_settings();
        int frame;
        int cancel_active_mix;
        int cancel_kept;
        int cancel_taken;
        logic [7:0] unmapped[8];
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.full(7);
        raster_lines = 2;
        sources.offset[5] = 300;
        sources.raster[11] = RASTER_NEVER;
        host.set_background(0, 1, 0, 0, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b0, 2, 7, 0, 12'h100, 0);
        commit(frame);

        // clip and gain in two transfers with a frame start between them
        write_register(keyer_address(1, 4'h3), 16'd400);
        expect_register(ADDR_CONTROL, 16'h0000, "no commit pending after a shadow write");
        wait_frame(source_frame + 1);
        wait_position(0, 30);
        write_register(keyer_address(1, 4'h4), 16'h800);
        expect_register(keyer_address(1, 4'h3), 16'd400, "reads return the shadow");
        wait_frame(source_frame + 1);
        wait_position(0, 30);
        write_register(ADDR_CONTROL, 16'h0001);
        expect_register(ADDR_CONTROL, 16'h0001, "commit reads 1 while pending");
        commit(frame);

        // writes swept across the swap of a pending commit
        for (int k = 0; k < 10; k++) begin
            write_register(ADDR_MIX, 16'(100 + 50 * k));
            write_register(ADDR_CONTROL, 16'h0001);
            write_near_swap(ADDR_MIX, 16'(600 + 30 * k), 4 + 4 * k);
            wait_position(1, 0);
        end
        for (int k = 0; k < 10; k++) begin
            write_register(ADDR_MIX, 16'(900 - 50 * k));
            write_register(ADDR_CONTROL, 16'h0001);
            write_near_swap(ADDR_CONTROL, 16'h0001, 4 + 4 * k);
            wait_position(1, 0);
        end
        commit(frame);

        // commit and update-now in one write
        write_register(ADDR_MIX, 16'd333);
        write_register(ADDR_CONTROL, 16'h0003);
        expect_register(ADDR_CONTROL, 16'h0000, "commit reads 0 after commit with update-now");

        // the reference moves to bus 5, a pending commit waits for it
        wait_frame(source_frame + 1);
        wait_position(0, 20);
        write_register(ADDR_MIX, 16'd111);
        write_register(ADDR_CONTROL, 16'h0001);
        write_register(ADDR_REFERENCE, 16'h0005);
        expect_register(ADDR_REFERENCE, 16'h0005, "REFERENCE reads back");
        commit(frame);
        write_register(ADDR_MIX, 16'd222);
        commit(frame);
        write_register(ADDR_REFERENCE, 16'h0000);

        // commit set in line 0 of each reference bus waits past the start of line 1 for the frame start
        for (int b = 1; b < NUM_BUSES - 1; b++) begin
            if (b == 5) continue;
            write_register(ADDR_REFERENCE, 16'(b));
            write_register(ADDR_MIX, 16'(30 + 90 * b));
            wait_position(0, 5);
            commit(frame);
        end
        write_register(ADDR_REFERENCE, 16'h0000);

        // a reference bus with no frame start holds a commit until update-now
        write_register(ADDR_REFERENCE, 16'h000b);
        write_register(ADDR_MIX, 16'd444);
        write_register(ADDR_CONTROL, 16'h0001);
        wait_frame(source_frame + 2);
        expect_register(ADDR_CONTROL, 16'h0001, "commit waits on a reference without frame starts");
        update_now();
        expect_register(ADDR_CONTROL, 16'h0000, "update-now clears a pending commit");
        write_register(ADDR_REFERENCE, 16'h000e);
        write_register(ADDR_MIX, 16'd555);
        write_register(ADDR_CONTROL, 16'h0001);
        wait_frame(source_frame + 2);
        expect_register(ADDR_CONTROL, 16'h0001, "commit waits on reference select 14");
        write_register(ADDR_REFERENCE, 16'h0000);
        commit(frame);

        // Program and preset carry constant luma 200 and 800 with keyers off, so the output luma tells
        // which mix the active bank holds.
        sources.constant(0, 200, 512, 512);
        sources.constant(1, 800, 512, 512);
        host.keyers_off();
        host.set_background(0, 1, 0, 0, 0, 1'b0);
        commit(frame);

        // a commit cancelled in mid-frame: no swap, and the shadow waits for a later swap
        write_register(ADDR_MIX, 16'd512);
        wait_position(1, 0);
        write_register(ADDR_CONTROL, 16'h0001);
        expect_register(ADDR_CONTROL, 16'h0001, "commit reads 1 before the cancel");
        write_register(ADDR_CONTROL, 16'h0000);
        expect_register(ADDR_CONTROL, 16'h0000, "commit reads 0 after a cancel");
        frame = source_frame;
        rules.add(RULE_VALUE, "no swap at the frame start after a cancel", frame + 1, frame + 1, 0, NEVER, 0, 255, 1,
                  200, 512, 0, 0);
        wait_frame(frame + 1);
        wait_position(1, 70);
        expect_register(ADDR_CONTROL, 16'h0000, "commit reads 0 after the frame start that follows a cancel");
        expect_register(ADDR_MIX, 16'd512, "the shadow keeps a cancelled value");
        update_now();
        rules.add(RULE_VALUE, "update-now takes the shadow after a cancel", frame + 2, frame + 2, 0, NEVER, 0, 255, 1,
                  mix_value(200, 800, 512), 512, 0, 0);
        wait_frame(frame + 2);
        wait_position(1, 0);

        // a second cancel, then a commit that swaps at the next frame start
        write_register(ADDR_MIX, 16'd300);
        write_register(ADDR_CONTROL, 16'h0001);
        write_register(ADDR_CONTROL, 16'h0000);
        expect_register(ADDR_CONTROL, 16'h0000, "commit reads 0 after a second cancel");
        write_register(ADDR_MIX, 16'd360);
        commit(frame);
        rules.add(RULE_VALUE, "a commit after a cancel swaps at the next frame start", frame, frame, 0, NEVER, 0, 255, 1,
                  mix_value(200, 800, 360), 512, 0, 0);
        wait_position(1, 0);

        // Cancels swept across the swap edge of a pending commit. A cancel that lands before the swap edge
        // keeps the active bank, and one that lands at the swap edge or later is too late, so the swap is
        // taken. Commit reads 0 in both cases. The ports cannot tell a cancel at the swap edge from one an
        // edge later, so the sweep requires both outcomes and nothing else.
        cancel_active_mix = 360;
        cancel_kept = 0;
        cancel_taken = 0;
        for (int k = 0; k < 16; k++) begin
            int mix;
            int swap;
            int luma;
            mix = 400 + 37 * k;
            write_register(ADDR_MIX, 16'(mix));
            write_register(ADDR_CONTROL, 16'h0001);
            swap = next_frame_start(cycle);
            fork
                begin
                    write_near_swap(ADDR_CONTROL, 16'h0000, 8 + k);
                    expect_register(ADDR_CONTROL, 16'h0000, "commit reads 0 after a cancel near the swap");
                end
                output_luma(swap + 16 + 2 * num_keyers + 16, luma);
            join
            if (luma == mix_value(200, 800, mix)) begin
                cancel_taken++;
                cancel_active_mix = mix;
            end else if (luma == mix_value(200, 800, cancel_active_mix)) begin
                cancel_kept++;
            end else begin
                error($sformatf("cancel %0d cycles before the swap: output luma %0d is neither mix %0d nor mix %0d",
                                8 + k, luma, mix, cancel_active_mix));
            end
            wait_position(1, 0);
        end
        $display("run settings: of 16 cancels near a swap, %0d came in time and %0d too late", cancel_kept,
                 cancel_taken);
        if (cancel_kept == 0) error("no cancel of the sweep landed before the swap edge");
        if (cancel_taken == 0) error("no cancel of the sweep landed at or after the swap edge");

        // identity, unmapped addresses and bits that are not listed
        expect_register(ADDR_IDENTITY, 16'h4d10 + 16'(num_keyers), "IDENTITY");
        write_register(ADDR_IDENTITY, 16'h1234);
        expect_register(ADDR_IDENTITY, 16'h4d10 + 16'(num_keyers), "IDENTITY ignores writes");
        unmapped = '{8'h08, 8'h0b, 8'h0e, 8'h16, 8'h1f, keyer_address(num_keyers + 1, 4'h0),
                     keyer_address(num_keyers + 1, 4'h3), 8'hff};
        foreach (unmapped[i]) begin
            write_register(unmapped[i], 16'hffff);
            expect_register(unmapped[i], 16'h0000, "an unmapped address reads 0");
        end
        write_register(ADDR_MIX, 16'hffff);
        expect_register(ADDR_MIX, 16'h03ff, "MIX keeps 10 bits");
        write_register(ADDR_REFERENCE, 16'hfff0);
        expect_register(ADDR_REFERENCE, 16'h0000, "REFERENCE keeps 4 bits");
        write_register(keyer_address(2, 4'h4), 16'hffff);
        expect_register(keyer_address(2, 4'h4), 16'h0fff, "GAIN keeps 12 bits");
        write_register(keyer_address(2, 4'h5), 16'hffff);
        expect_register(keyer_address(2, 4'h5), 16'h01ff, "DELAY keeps 9 bits");
        write_register(ADDR_PROGRAM_SOURCE, 16'hfff3);
        expect_register(ADDR_PROGRAM_SOURCE, 16'h0003, "PROGRAM_SOURCE keeps 4 bits");
        commit(frame);
        wait_frame(frame + 1);
    endtask

    task automatic run_register_port();
        int frame;
        real nominal_period_ns;
        logic [7:0] back_to_back_address[8] = '{8'h03, 8'h06, 8'h13, 8'h14, 8'h07, 8'h25, 8'h04, 8'h05};
        logic [15:0] back_to_back_value[8] = '{16'h02a5, 16'h013c, 16'h01d7, 16'h0b46, 16'h00e9, 16'h0171,
                                               16'h0003, 16'h0006};
        logic [15:0] data;
        logic [7:0] address;
        logic [7:0] addresses[10];
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        raster_lines = 2;
        addresses = '{8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h13, 8'h14, 8'h21, 8'h25};
        for (int t = 0; t < 160; t++) begin
            address = addresses[random_range(0, 9)];
            if (next_random() % 3 == 0) begin
                reg_access(1'b0, address, 16'h0000, data, 0.5 + real'(random_range(0, 150)) / 10.0,
                           1'b0, random_range(0, 3));
            end else begin
                reg_access(1'b1, address, 16'(next_random()), data, 0.5 + real'(random_range(0, 150)) / 10.0,
                           1'b0, random_range(0, 3));
            end
            if (t % 40 == 39) commit(frame);
        end

        // With the core clock at 12.5 MHz its acknowledge is still high when the fastest host raises the next
        // request, so each transfer below relies on the port waiting for the synchronized acknowledge to fall.
        // The interface's limit of 12 reg_clk cycles assumes the 140 MHz core, so 16 stands here.
        nominal_period_ns = period_ns;
        period_ns = 80.0;
        acknowledge_limit = 16;
        for (int t = 0; t < 8; t++) begin
            write_register(back_to_back_address[t], back_to_back_value[t]);
            if (t > 0)
                expect_register(back_to_back_address[t - 1], back_to_back_value[t - 1],
                                "a read right after a write at a slow core clock");
        end
        expect_register(back_to_back_address[7], back_to_back_value[7], "the last back-to-back write");
        period_ns = nominal_period_ns;
        acknowledge_limit = 12;
        commit(frame);
        wait_frame(frame + 1);
    endtask

    task automatic run_core_reset();
        int frame;
        int first;
        int landed;
        logic [15:0] data;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.full(6);
        host.set_background(0, 1, 200, 300, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 1 + i, 6, 10, 12'h140, 3 * i);
        commit(frame);
        wait_frame(frame + 1);
        wait_position(1, 20);

        // in mid-traffic, with a register write in flight
        fork
            write_register(ADDR_MIX, 16'd900);
            begin
                wait_cycles(8);
                core_reset(5);
            end
        join
        read_register(ADDR_MIX, data);
        if (data != 16'd0 && data != 16'd900) error($sformatf("MIX reads 0x%04h after a reset in a write", data));
        host.shadow.mix = data[9:0];

        // a frame start and a request in the first cycle after the reset ends, with every word in the
        // program delay line valid before the reset
        sources.raster[0] = RASTER_ALWAYS;
        wait_cycles(600);
        core_reset(3, 1'b1);
        sources.raster[0] = RASTER_NORMAL;
        first = reset_first_edge;
        rules.add(RULE_VALUE, "frame start captured at the first edge after reset", 0, NEVER,
                  first + 16 + 2 * num_keyers, first + 16 + 2 * num_keyers, 0, 0, 1, -1, -1, -1, 0);
        expect_register(ADDR_PROGRAM_DELAY, 16'h0000, "PROGRAM_DELAY default after core reset");

        // a long delay set at once after reset leaves every old word out
        write_register(ADDR_PROGRAM_DELAY, 16'd300);
        update_now();
        landed = cycle;
        rules.add(RULE_NO_VALID, "no old word after reset with delay 300", 0, NEVER, landed + 40,
                 first + 16 + 2 * num_keyers + 300 - 1, 0, 0, 1, 0, 0, 0, 0);
        wait_edge(first + 600);

        // a reset after the acknowledge with reg_req still high
        reg_access(1'b1, ADDR_MIX, 16'h0155, data, 12.0, 1'b1);
        core_reset(4);
        wait_cycles(10);
        reg_release();
        expect_register(ADDR_MIX, 16'h0000, "a write acknowledged before a core reset is not repeated");

        // a read requested during reset waits and returns the default
        fork
            core_reset(30);
            begin
                wait_cycles(6);
                expect_register(keyer_address(1, 4'h4), 16'h0100, "a read during core reset returns the default");
            end
        join

        // A core reset is swept across a read in flight, one clk cycle further each time. The read
        // returns the value from before the reset or the default, and never a third value.
        for (int offset = 0; offset < 48; offset++) begin
            write_register(keyer_address(1, 4'h4), 16'h0298);
            fork
                read_register(keyer_address(1, 4'h4), data);
                begin
                    wait_cycles(offset);
                    core_reset(2);
                end
            join
            if (data !== 16'h0298 && data !== 16'h0100)
                error($sformatf("a read with a core reset %0d cycles after it was posted returns 0x%04h", offset, data));
        end
        raster_origin = reset_first_edge + 100;
        host.set_background(0, 1, 600, 20, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b0, 3, 6, 0, 12'h100, 0);
        update_now();
        wait_frame(source_frame + 2);

        // Keyer 1's delay is changed and swapped while its gate is closed, and the core is reset in
        // mid-traffic. After the reset its delay is set with the keyer still off, and then it is turned on.
        for (int b = 9; b < NUM_BUSES; b++) sources.raster[b] = RASTER_ALWAYS;
        sources.full(11);
        host.set_background(9, 10, 300, 0, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b0, 10, 11, 0, 12'h100, 200);
        update_now();
        wait_cycles(700);
        close_keyer(1);
        host.set_register(keyer_address(1, 4'h5), 16'd0);
        update_now_with_mix(700);
        wait_cycles(40);
        core_reset(4);
        host.set_background(9, 10, 0, 5, 0, 1'b0);
        host.set_keyer(1, 1'b0, 1'b0, 10, 11, 0, 12'h100, 3);
        update_now_with_mix(400);
        host.set_register(keyer_address(1, 4'h0), 16'h0001);
        update_now_with_mix(800);
        wait_cycles(400);
    endtask

    task automatic run_port_reset();
        int frame;
        logic [15:0] data;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.full(6);
        host.set_background(0, 1, 300, 7, 0, 1'b0);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, i == 2, 1 + i, 6, 30, 12'h150, 2);
        commit(frame);
        wait_position(1, 5);

        // in mid-transfer and mid-traffic; the host abandons the write
        fork
            write_register(ADDR_MIX, 16'd777);
            begin
                @(posedge reg_clk);
                @(posedge reg_clk);
                @(posedge reg_clk);
                port_reset(2);
            end
        join
        read_register(ADDR_MIX, data);
        if (data != 16'd300 && data != 16'd777) error($sformatf("MIX reads %0d after an abandoned write", data));
        host.shadow.mix = data[9:0];
        commit(frame);

        // alone, and a request in the first cycle after it ends
        wait_position(2, 40);
        port_reset(3);
        expect_register(keyer_address(2, 4'h0), 16'h0003, "settings kept through a port reset");

        // a request still high when the port leaves reset is served as a new transfer
        @(posedge reg_clk);
        #0.2;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_PRESET_DELAY;
        reg_wdata = 16'd9;
        host_busy = 1'b1;
        host_read = 1'b0;
        begin
            int id;
            int waited;
            id = predictor.transfer_start(1'b1, ADDR_PRESET_DELAY, 16'd9, cycle + 1);
            @(posedge reg_clk);
            #2.0;
            reg_rst_n = 1'b0;
            repeat (2) @(posedge reg_clk);
            #2.0;
            reg_rst_n = 1'b1;
            waited = 0;
            while (!reg_ack && waited < 20) begin
                @(negedge reg_clk);
                waited++;
            end
            if (!reg_ack) error("a request held through a port reset was not served");
            predictor.transfer_done(id, reg_posedge_cycle, 16'h0000);
            reg_release();
        end
        expect_register(ADDR_PRESET_DELAY, 16'd9, "the request held through a port reset lands");
        commit(frame);
        wait_frame(frame + 1);
    endtask

    task automatic run_bist();
        int frame;
        int waited;
        int rise;
        int first;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        raster_active = 128;
        raster_lines = 8;

        // every keyer off, traffic running, run to completion
        wait_position(1, 30);
        bist_enable(1'b1);
        waited = 0;
        while (test_mbist_done !== 1'b1 && waited < 12000) begin
            @(posedge clk);
            waited++;
        end
        if (test_mbist_done !== 1'b1) error("the memory BIST did not complete");
        else $display("run bist: done after %0d cycles", cycle - bist_start_cycle);
        wait_position(2, 50);
        bist_enable(1'b0);
        wait_cycles(900);
        if (test_mbist_done !== 1'b1) error("test_mbist_done did not hold after the enable fell");

        // a stopped run after the fill count saturated with delay 300
        sources.full(3);
        host.set_background(0, 1, 0, 300, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b1, 2, 3, 0, 12'h100, 300);
        update_now();
        wait_frame(source_frame + 1);
        wait_position(3, 10);
        bist_enable(1'b1);
        wait_position(5, 100);
        bist_enable(1'b0);
        wait_frame(source_frame + 1);
        wait_position(6, 0);

        // a core reset aborts a run
        host.keyers_off();
        update_now();
        bist_enable(1'b1);
        wait_cycles(500);
        fork
            core_reset(6);
            begin
                wait_cycles(2);
                bist_enable(1'b0);
            end
        join
        wait_cycles(40);
        if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0) error("done or fail set after an aborted run");
        raster_origin = reset_first_edge + 20;
        wait_frame(source_frame + 1);

        // Keyer 2's delay is changed while its gate is closed, and the keyer is turned on during the hold,
        // so the release is its restart. With a background valid on every edge the output shows the hold
        // and the release at the edges of the run timing table.
        for (int b = 9; b < NUM_BUSES; b++) sources.raster[b] = RASTER_ALWAYS;
        sources.full(11);
        host.set_background(9, 10, 300, 0, 0, 1'b0);
        host.set_keyer(2, 1'b1, 1'b0, 10, 11, 0, 12'h100, 150);
        update_now();
        wait_cycles(700);
        close_keyer(2);
        host.set_register(keyer_address(2, 4'h5), 16'd0);
        update_now_with_mix(700);

        // stopped within an element, so the hold is withdrawn at a + 7
        bist_enable(1'b1);
        rise = cycle + 1;
        expect_hold(rise);
        wait_cycles(60);
        host.set_register(keyer_address(2, 4'h0), 16'h0001);
        update_now_with_mix(200);
        wait_cycles(120);
        bist_enable(1'b0);
        expect_release(rise, cycle + 1 + 8, 0);
        wait_cycles(600);

        // complete, with the keyer closed again at delay 37 and the program delay changed during the hold
        close_keyer(2);
        host.set_register(keyer_address(2, 4'h5), 16'd37);
        host.set_register(ADDR_MIX, 16'd900);
        commit(frame);
        bist_enable(1'b1);
        rise = cycle + 1;
        expect_hold(rise);
        wait_cycles(100);
        host.set_register(ADDR_PROGRAM_DELAY, 16'd9);
        host.set_register(keyer_address(2, 4'h0), 16'h0001);
        update_now_with_mix(100);
        waited = 0;
        while (test_mbist_done !== 1'b1 && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        wait_cycles(30);
        bist_enable(1'b0);
        expect_release(rise, cycle + 1 + 3, 9);
        wait_cycles(700);

        // With the program bus valid on every edge, every output edge from the first blank word out of the
        // delay lines to the first word after the restart must be black and invalid. Only the program path
        // can show a word kept through the hold here, since the output is black wherever its word is blank.
        // Keyer 2 stays off through the run at delay 0, with a fill far from black on its path.
        close_keyer(2);
        sources.constant(10, 900, 200, 800);
        host.set_background(9, 10, 0, 0, 0, 1'b0);
        host.set_keyer(2, 1'b0, 1'b1, 10, 11, 0, 12'h100, 0);
        update_now();
        wait_cycles(100);
        bist_enable(1'b1);
        rise = cycle + 1;
        expect_hold(rise);
        wait_cycles(200);
        bist_enable(1'b0);
        expect_release(rise, cycle + 1 + 8, 0);
        expect_black_hold(rise, cycle + 1 + 8, 0);
        wait_cycles(300);

        // Keyer 2's path carried the blank word through the hold, so its gated registers keep only blank
        // words after the release. Turned on shaped, the keyer must pass the background unchanged until its
        // delay line has refilled, whereas a kept fill word would be added to the picture.
        wait_position(1, 10);
        host.set_keyer(2, 1'b1, 1'b1, 10, 11, 0, 12'h100, 100);
        sync_host();
        first = cycle;
        update_now();
        rules.add(RULE_BACKGROUND, "keyer off through a BIST run is neutral when turned on", 0, NEVER, first,
                  first + 103 + 10 + 2 * num_keyers, 0, 0, 1, 0, 0, 0, 9);
        wait_cycles(600);
    endtask

    // Output edges of a hold from a rise at edge a to a restart at edge r, with the program path valid on
    // every edge and its delay d after the release. The last word before the hold leaves the delay line at
    // a + 5, and the first one after it at r + 3 + d.
    function automatic void expect_hold(int rise);
        int last_before;
        last_before = rise + 5 + 10 + 2 * num_keyers;
        rules.add(RULE_VALID, $sformatf("last word before the hold of edge %0d", rise), 0, NEVER,
                  last_before - 20, last_before, 0, 0, 1, 0, 0, 0, 0);
    endfunction

    function automatic void expect_release(int rise, int restart, int delay);
        int first_after;
        first_after = restart + 3 + delay + 10 + 2 * num_keyers;
        rules.add(RULE_NO_VALID, $sformatf("hold of edge %0d", rise), 0, NEVER, rise + 16 + 2 * num_keyers,
                  first_after - 1, 0, 0, 1, 0, 0, 0, 0);
        rules.add(RULE_VALID, $sformatf("first word after the restart of edge %0d", restart), 0, NEVER,
                  first_after, first_after + 20, 0, 0, 1, 0, 0, 0, 0);
    endfunction

    function automatic void expect_black_hold(int rise, int restart, int delay);
        rules.add(RULE_BLACK_INVALID, $sformatf("output through the hold of edge %0d", rise), 0, NEVER,
                  rise + 16 + 2 * num_keyers, restart + 3 + delay + 10 + 2 * num_keyers - 1, 0, 0, 1, 0, 0, 0, 0);
    endfunction

    task automatic run_divide_out();
        int frame;
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);

        // soft edges with a mix in progress
        for (int x = 0; x < 256; x++) begin
            sources.table_y[6][x] = (x * 16) % 1024;
            sources.table_c[6][x] = 512;
            sources.table_y[7][x] = 1023 - (x * 24) % 1024;
            sources.table_c[7][x] = 512;
        end
        sources.style[6] = STYLE_TABLE;
        sources.style[7] = STYLE_TABLE;
        host.set_background(0, 1, 400, 0, 0, 1'b1);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, i == 3, 1 + i, 6 + (i % 2), 0, 12'h100, 0);
        commit(frame);
        host.set_register(ADDR_MIX, 16'd650);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, i == 2, 1 + i, 6 + (i % 2), 30, 12'h180, 0);
        commit(frame);

        // a black fill with a soft edge stays black
        sources.constant(8, 64, 512, 512);
        host.keyers_off();
        host.set_keyer(1, 1'b1, 1'b0, 8, 6, 0, 12'h100, 0);
        commit(frame);
        rules.add(RULE_BLACK_WHERE_KEYED, "black soft edge with divide-out", frame, frame, 0, NEVER, 0, 0, 1,
                  0, 0, 0, 0);

        // a hard key edge on an odd pixel
        sources.constant(0, 100, 900, 480);
        sources.constant(9, 250, 410, 960);
        for (int x = 0; x < 256; x++) begin
            sources.table_y[10][x] = (x >= 33) ? 1023 : 0;
            sources.table_c[10][x] = 512;
        end
        sources.style[10] = STYLE_TABLE;
        host.set_background(0, 1, 0, 0, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b0, 9, 10, 0, 12'h100, 0);
        commit(frame);
        rules.add(RULE_VALUE, "hard edge, even pixel before it", frame, frame, 0, NEVER, 32, 32, 1, 100, 900, 0, 0);
        rules.add(RULE_VALUE, "hard edge on an odd pixel", frame, frame, 0, NEVER, 33, 33, 1, 250, 480, 1023, 0);
        rules.add(RULE_VALUE, "hard edge, next pair", frame, frame, 0, NEVER, 34, 35, 1, 250, -1, 1023, 0);
        wait_frame(frame + 1);

        // Cr 712 divided by the even pixel's composite key
        for (int x = 0; x < 256; x++) begin
            sources.table_y[10][x] = (x % 4 == 1) ? 256 : (x % 4 == 3) ? 0 : 1023;
            sources.table_y[9][x] = 600;
            sources.table_c[9][x] = (x % 2 == 0) ? 300 : 712;
        end
        host.set_register(ADDR_OUTPUT_CONTROL, 16'h0001);
        commit(frame);
        rules.add(RULE_VALUE, "odd k 256 with divide-out", frame, frame, 0, NEVER, 1, 255, 4, 600, 712, 256, 0);
        rules.add(RULE_VALUE, "odd k 0 keeps the pair's colour", frame, frame, 0, NEVER, 3, 255, 4, 64, 712, 0, 0);
        rules.add(RULE_VALUE, "even k 1023 with divide-out", frame, frame, 0, NEVER, 0, 255, 2, 600, 300, 1023, 0);
        wait_frame(frame + 1);

        // stacked keyers on random fills
        sources.legal(0);
        sources.full(10);
        for (int i = 1; i <= num_keyers; i++) host.set_keyer(i, 1'b1, 1'b0, 1 + i, 10, 20 * i, 12'h120, 0);
        host.set_register(ADDR_MIX, 16'd512);
        commit(frame);
        wait_frame(frame + 1);
    endtask

    task automatic run_keyer_gating();
        int frame;
        int first;
        int reopen_delays[8] = '{37, 0, 511, 0, 1, 0, 256, 255};
        for (int b = 0; b < NUM_BUSES; b++) sources.legal(b);
        sources.offset[7] = frame_length() - 200;
        sources.raster[8] = RASTER_ALWAYS;
        sources.constant(8, 1023, 512, 512);
        sources.full(10);
        sources.raster[9] = RASTER_ALWAYS;
        sources.raster[10] = RASTER_ALWAYS;

        // keyer 2 fills its delay line with valid words, then goes off
        host.set_background(0, 1, 0, 0, 0, 1'b0);
        host.set_keyer(2, 1'b1, 1'b1, 9, 10, 0, 12'h100, 300);
        commit(frame);
        wait_frame(frame + 1);
        host.set_register(keyer_address(2, 4'h0), 16'h0000);

        // off by commit while the key source carries white across the swap
        host.set_keyer(1, 1'b1, 1'b0, 7, 8, 0, 12'h100, 0);
        commit(frame);
        wait_frame(frame + 1);
        host.set_register(keyer_address(1, 4'h0), 16'h0000);
        commit(frame);
        rules.add(RULE_BACKGROUND, "keyer off by commit leaves the background", frame, frame + 2, 0, NEVER,
                 0, 0, 1, 0, 0, 0, 0);
        wait_frame(frame + 3);

        // on again with delay 100 while its ring still holds the words written before the off
        host.set_keyer(1, 1'b1, 1'b0, 7, 8, 0, 12'h100, 100);
        commit(frame);
        wait_frame(frame + 1);
        host.set_register(keyer_address(1, 4'h0), 16'h0000);
        commit(frame);

        // on by update-now in mid-picture, shaped, delay 300: blank and neutral at first
        host.set_keyer(2, 1'b1, 1'b1, 9, 10, 0, 12'h100, 300);
        wait_frame(source_frame + 1);
        wait_position(1, 10);
        first = cycle;
        update_now();
        rules.add(RULE_BACKGROUND, "keyer on by update-now is neutral while blank", 0, NEVER, first,
                 first + 303 + 10 + 2 * num_keyers, 0, 0, 1, 0, 0, 0, 0);
        wait_frame(source_frame + 2);

        // off by update-now in mid-picture while its key is white
        host.set_keyer(3, 1'b1, 1'b0, 4, 8, 0, 12'h100, 0);
        commit(frame);
        host.set_register(keyer_address(2, 4'h0), 16'h0000);
        host.set_register(keyer_address(3, 4'h0), 16'h0000);
        wait_frame(frame + 1);
        wait_position(2, 30);
        first = cycle;
        update_now();
        rules.add(RULE_BACKGROUND, "keyer off by update-now leaves the background", 0, NEVER, cycle + 60,
                 cycle + 2 * frame_length(), 0, 0, 1, 0, 0, 0, 0);
        wait_frame(source_frame + 2);
        wait_frame(source_frame + 1);

        // Keyer 1 keys a random fill over a mix, all on buses valid on every edge. Each time its gate is
        // closed its delay is changed and swapped, so the delay line's read registers still hold the old
        // delay when the gate opens. The read at the restart must leave blank, and the new delay must hold
        // exactly from the next read on.
        sources.raster[6] = RASTER_ALWAYS;
        sources.raster[11] = RASTER_ALWAYS;
        host.set_background(9, 6, 500, 0, 0, 1'b0);
        host.set_keyer(1, 1'b1, 1'b0, 11, 10, 0, 12'h100, 100);
        update_now();
        wait_cycles(600);
        foreach (reopen_delays[k]) begin
            close_keyer(1);
            host.set_register(keyer_address(1, 4'h5), 16'(reopen_delays[k]));
            if (k % 2 == 0) begin
                update_now_with_mix(100 + 40 * k);
            end else begin
                host.set_register(ADDR_MIX, 16'(100 + 40 * k));
                commit(frame);
            end
            wait_cycles(40);
            host.set_register(keyer_address(1, 4'h0), 16'h0001);
            update_now_with_mix(600 + 40 * k);
            wait_cycles(reopen_delays[k] + 120);
        end

        // a delay raised past the fill count soon after the restart reads blank until the ring holds it
        close_keyer(1);
        host.set_register(keyer_address(1, 4'h5), 16'd2);
        update_now_with_mix(50);
        host.set_register(keyer_address(1, 4'h0), 16'h0001);
        update_now_with_mix(950);
        host.set_register(keyer_address(1, 4'h5), 16'd450);
        update_now_with_mix(300);
        wait_cycles(700);
    endtask

    task automatic run_random();
        int frame;
        for (int b = 0; b < NUM_BUSES; b++) begin
            sources.legal(b);
            if (b > 0) sources.offset[b] = random_range(0, 2);
        end
        sources.full(10);
        sources.full(11);
        for (int f = 0; f < 12; f++) begin
            int changes;
            changes = (f % 4 == 3) ? 0 : random_range(1, 8);
            for (int k = 0; k < changes; k++) begin
                case (random_range(0, 9))
                    0: host.set_register(ADDR_PROGRAM_SOURCE, 16'(random_range(0, 9)));
                    1: host.set_register(ADDR_PRESET_SOURCE, 16'(random_range(0, 15)));
                    2: host.set_register(ADDR_MIX, 16'(random_range(0, 1023)));
                    3: host.set_register(ADDR_PROGRAM_DELAY, 16'(random_range(0, 511)));
                    4: host.set_register(ADDR_PRESET_DELAY, 16'(random_range(0, 511)));
                    5: host.set_register(ADDR_OUTPUT_CONTROL, 16'(random_range(0, 1)));
                    default: begin
                        int keyer;
                        keyer = random_range(1, num_keyers);
                        host.set_keyer(keyer, next_random() % 4 != 0, next_random() % 2 == 0, random_range(0, 15),
                                  random_range(0, 15), random_range(0, 400), random_range(0, 12'hfff),
                                  random_range(0, 511));
                    end
                endcase
            end
            if (f % 4 == 3) begin
                wait_position(1, random_range(0, raster_active - 1));
                for (int i = 1; i <= num_keyers; i++)
                    if (next_random() % 3 == 0) host.set_register(keyer_address(i, 4'h3), 16'(random_range(0, 300)));
                host.set_register(keyer_address(1, 4'h0), 16'h0001);
                update_now();
            end else begin
                commit(frame);
            end
        end
        wait_frame(source_frame + 2);
    endtask

    // main sequence
    initial begin
        predictor.debug = $value$plusargs("debug=%d", predictor.debug_threshold);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = 32'h9e37_79b9 ^ 32'(seed * 32'h0001_0003);
        for (int i = 0; i < test_name.len(); i++) random_state = random_state * 33 + 32'(test_name[i]);
        if (random_state == 0) random_state = 1;

        // The workload runs the 1080p59.94 line at 140 MHz (2,076 cycles, 1,920 active) from the first edge,
        // so its set-up falls in line 0 and the sources are valid in 90% of all its cycles.
        if (test_name == "workload") begin
            raster_active = 1920;
            raster_hblank = 156;
            raster_lines = 10;
            raster_vblank = 560;
        end

        start_run();
        case (test_name)
            "workload": run_workload();
            "keyers": run_keyers();
            "delays": run_delays();
            "crosspoint": run_crosspoint();
            "settings": run_settings();
            "register_port": run_register_port();
            "core_reset": run_core_reset();
            "port_reset": run_port_reset();
            "bist": run_bist();
            "divide_out": run_divide_out();
            "keyer_gating": run_keyer_gating();
            "random": run_random();
            default: error($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
