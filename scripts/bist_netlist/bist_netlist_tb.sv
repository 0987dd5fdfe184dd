`timescale 1ns / 1ps

module bist_netlist_tb;

    localparam real CLK_PERIOD_NS = 6.734;
    localparam real REG_CLK_PERIOD_NS = 40.0;
    localparam int RUN_LIMIT = 4000;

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

    initial begin
        #(REG_CLK_PERIOD_NS / 3);
        forever #(REG_CLK_PERIOD_NS / 2) reg_clk = !reg_clk;
    end

    // clk edges counted from the first one after the enable rises
    int  edges = 0;
    int  done_edge = -1;
    int  fail_edge = -1;
    bit  running = 1'b0;

    always @(posedge clk) begin
        if (running) begin
            edges++;
        end
    end

    always @(negedge clk) begin
        if (running) begin
            if (test_mbist_done && done_edge < 0) begin
                done_edge = edges;
            end
            if (test_mbist_fail && fail_edge < 0) begin
                fail_edge = edges;
            end
        end
    end

    initial begin
        int expect_fail;
        int expect_done;
        if (!$value$plusargs("expect_fail=%d", expect_fail)) begin
            expect_fail = 0;
        end
        if (!$value$plusargs("expect_done=%d", expect_done)) begin
            expect_done = -1;
        end

        // both resets, then the defaults, in which every keyer is off
        #0.001;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #50.3;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (20) @(posedge clk);

        // enable between clk edges, as an asynchronous pin
        #2.3;
        test_mbist_enable = 1'b1;
        running = 1'b1;
        while (done_edge < 0 && edges < RUN_LIMIT) begin
            @(posedge clk);
        end
        @(negedge clk);

        if (done_edge < 0) begin
            $display("BIST FAIL test_mbist_done stayed low for %0d cycles", RUN_LIMIT);
        end else begin
            // The first edge counted is edge a, at which the synchronizer takes the enable.
            $display("test_mbist_done at edge a + %0d, test_mbist_fail %0d%s", done_edge - 1, test_mbist_fail,
                     fail_edge < 0 ? "" : $sformatf(" from edge a + %0d", fail_edge - 1));
            if (test_mbist_fail != expect_fail[0]) begin
                $display("BIST FAIL test_mbist_fail is %0d where %0d was expected", test_mbist_fail, expect_fail);
            end else if (expect_done >= 0 && done_edge - 1 != expect_done) begin
                $display("BIST FAIL test_mbist_done at edge a + %0d where a + %0d was expected", done_edge - 1,
                         expect_done);
            end else begin
                $display("BIST PASS test_mbist_fail %0d as expected, done at edge a + %0d", test_mbist_fail,
                         done_edge - 1);
            end
        end

        // release, after which done and fail hold until the next run
        test_mbist_enable = 1'b0;
        repeat (20) @(posedge clk);
        $finish;
    end

endmodule
