`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLK_PERIOD_NS = 6.734;
    localparam real REG_CLK_PERIOD_NS = 40.0;
    localparam int ACTIVE_PIXELS = 96;
    localparam int BLANK_PIXELS = 24;
    localparam int LINES = 6;
    localparam int PROGRAM_DELAY = 300;
    localparam int KEYER_DELAY = 200;
    localparam int HANDSHAKE_LIMIT = 40;
    localparam int REPORT_LIMIT = 10;

    // registers of the interface's map, keyer 1
    localparam logic [7:0] CONTROL = 8'h00;
    localparam logic [7:0] MIX = 8'h03;
    localparam logic [7:0] PROGRAM_DELAY_REGISTER = 8'h06;
    localparam logic [7:0] KEYER_CONTROL = 8'h10;
    localparam logic [7:0] FILL_SOURCE = 8'h11;
    localparam logic [7:0] KEY_SOURCE = 8'h12;
    localparam logic [7:0] KEYER_DELAY_REGISTER = 8'h15;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic [239:0] src_data = '0;
    logic [11:0]  src_valid = '0;
    logic [11:0]  src_line_start = '0;
    logic [11:0]  src_frame_start = '0;
    logic [19:0]  out_video;
    logic [9:0]   out_key;
    logic         out_valid;
    logic         out_line_start;
    logic         out_frame_start;
    logic         reg_clk = 1'b0;
    logic         reg_rst_n = 1'b1;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [15:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [15:0]  reg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic         test_mbist_enable = 1'b0;
    logic         test_mbist_done;
    logic         test_mbist_fail;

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

    always #(CLK_PERIOD_NS / 2) clk = !clk;

    // the register clock starts a third of a period late, asynchronous to clk
    initial begin
        #(REG_CLK_PERIOD_NS / 3);
        forever #(REG_CLK_PERIOD_NS / 2) reg_clk = !reg_clk;
    end

    // sources, every bus valid on the same raster with its own data
    int          pixel = 0;
    int          line = 0;
    logic [31:0] noise = 32'h1234_5678;

    always @(posedge clk) begin
        #1;
        for (int bus = 0; bus < 12; bus++) begin
            noise ^= noise << 13;
            noise ^= noise >> 17;
            noise ^= noise << 5;
            src_data[20*bus +: 20] <= {10'd64 + 10'(noise[9:0] % 877), 10'd64 + 10'(noise[19:10] % 897)};
        end
        src_valid <= {12{pixel < ACTIVE_PIXELS}};
        src_line_start <= {12{pixel == 0}};
        src_frame_start <= {12{pixel == 0 && line == 0}};
        if (pixel == ACTIVE_PIXELS + BLANK_PIXELS - 1) begin
            pixel <= 0;
            line <= line == LINES - 1 ? 0 : line + 1;
        end else begin
            pixel <= pixel + 1;
        end
    end

    // outputs, judged from the first nanosecond, since both resets act at once
    int  violations = 0;
    int  samples = 0;
    int  valid_pixels = 0;
    bit  checking = 1'b0;

    task automatic judge(input string name, input logic [31:0] value, input int width);
        logic [31:0] mask = width == 32 ? '1 : (32'd1 << width) - 1;
        if ($isunknown(value & mask)) begin
            violations++;
            if (violations <= REPORT_LIMIT) begin
                $display("at %0.3f ns %s is %b", $realtime, name, value[19:0]);
            end
        end
    endtask

    task automatic judge_outputs();
        samples++;
        judge("out_valid", 32'(out_valid), 1);
        judge("out_line_start", 32'(out_line_start), 1);
        judge("out_frame_start", 32'(out_frame_start), 1);
        judge("reg_ack", 32'(reg_ack), 1);
        judge("reg_rdata", 32'(reg_rdata), 16);
        judge("test_mbist_done", 32'(test_mbist_done), 1);
        judge("test_mbist_fail", 32'(test_mbist_fail), 1);
        judge("scan_out", 32'(scan_out), 8);
        judge("out_video", 32'(out_video), 20);
        judge("out_key", 32'(out_key), 10);
    endtask

    int trace;

    always @(negedge clk) begin
        if (checking) begin
            judge_outputs();
            if (out_valid === 1'b1) begin
                valid_pixels++;
            end
            if (trace) begin
                $fdisplay(trace, "%0d %b %b %b %h %h", samples, out_valid, out_line_start, out_frame_start,
                          out_video, out_key);
            end
        end
    end

    always @(negedge reg_clk) begin
        if (checking) begin
            judge_outputs();
        end
    end

    // register port, four-phase
    task automatic register_write(input logic [7:0] address, input logic [15:0] data);
        int cycles = 0;
        @(posedge reg_clk);
        #2;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        while (reg_ack !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
            @(posedge reg_clk);
            cycles++;
        end
        #2;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0 && cycles < HANDSHAKE_LIMIT) begin
            @(posedge reg_clk);
            cycles++;
        end
        if (cycles >= HANDSHAKE_LIMIT) begin
            $display("RESET XCHECK FAIL no handshake for a write of 0x%04h to 0x%02h", data, address);
            $finish;
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    int valid_after_power_up;
    int valid_after_core_reset;

    initial begin
        string trace_file;
        trace = 0;
        if ($value$plusargs("trace=%s", trace_file)) begin
            trace = $fopen(trace_file, "w");
        end

        // Both resets fall in the first picosecond, with every register still unknown, because a fall at
        // time 0 can come before the flip-flop models wait for it.
        #0.001;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #0.999;
        checking = 1'b1;
        judge_outputs();
        #30.3;
        rst_n = 1'b1;
        #60.4;
        reg_rst_n = 1'b1;

        // Long delays taken at once after reset read ring words from before the reset, which are unknown
        // here, unless the fill count blanks them.
        wait_cycles(8);
        register_write(PROGRAM_DELAY_REGISTER, 16'(PROGRAM_DELAY));
        register_write(KEYER_CONTROL, 16'h0001);
        register_write(FILL_SOURCE, 16'd3);
        register_write(KEY_SOURCE, 16'd4);
        register_write(KEYER_DELAY_REGISTER, 16'(KEYER_DELAY));
        register_write(CONTROL, 16'h0002);
        wait_cycles(PROGRAM_DELAY + 300);
        valid_after_power_up = valid_pixels;

        // core reset alone, in mid-traffic
        #0.9;
        rst_n = 1'b0;
        wait_cycles(4);
        #2.2;
        rst_n = 1'b1;
        wait_cycles(120);
        valid_after_core_reset = valid_pixels - valid_after_power_up;

        // register port reset alone, with a write in flight
        fork
            register_write(MIX, 16'd512);
            begin
                @(posedge reg_clk);
                @(posedge reg_clk);
                #7.5;
                reg_rst_n = 1'b0;
                #(2 * REG_CLK_PERIOD_NS);
                reg_rst_n = 1'b1;
            end
        join
        wait_cycles(100);

        $display("%0d samples, %0d valid output pixels after power-up, %0d after the core reset",
                 samples, valid_after_power_up, valid_after_core_reset);
        if (violations != 0) begin
            $display("RESET XCHECK FAIL %0d unknown output samples", violations);
        end else if (valid_after_power_up == 0 || valid_after_core_reset == 0) begin
            $display("RESET XCHECK FAIL the output never became valid, so the data path went untested");
        end else begin
            $display("RESET XCHECK PASS no unknown output in %0d samples", samples);
        end
        $finish;
    end

endmodule
