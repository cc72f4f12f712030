`timescale 1ns/1ps
module tb_wrappers;
    reg clk = 0;
    always #5 clk = ~clk;
    integer errors = 0;
    integer i;

    // reset synchronizer
    reg rst_in_n = 0, scan_mode = 0;
    wire rst_early_n, rst_n;
    pse_reset_sync u_rs (.clk(clk), .rst_in_n(rst_in_n), .scan_mode(scan_mode),
                         .rst_early_n(rst_early_n), .rst_n(rst_n));

    // synchronizer
    reg sync_reset = 1;
    reg [3:0] sync_d = 0;
    wire [3:0] sync_q;
    pse_sync #(.WIDTH(4)) u_sync (.clk(clk), .reset(sync_reset), .d(sync_d), .q(sync_q));

    // clock gate
    reg enable = 0, test_enable = 0;
    wire gclk;
    pse_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gclk(gclk));
    integer gated_edges = 0;
    always @(posedge gclk) gated_edges = gated_edges + 1;
    integer glitches = 0;
    always @(gclk) if (clk !== 1'b1 && gclk === 1'b1) glitches = glitches + 1;

    // memory wrapper
    reg ce = 0, we = 0;
    reg [7:0] addr = 0;
    reg [127:0] wdata = 0;
    wire [127:0] rdata;
    pse_sram u_sram (.clk(clk), .scan_mode(scan_mode), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));

    task check(input ok, input [8*48-1:0] what);
        begin
            if (!ok) begin
                errors = errors + 1;
                $display("ERROR %0t: %0s", $time, what);
            end
        end
    endtask

    initial begin
        // reset synchronizer
        repeat (4) @(posedge clk);
        check(rst_early_n === 0 && rst_n === 0, "reset held");
        #2 rst_in_n = 1;
        @(posedge clk); #1;
        check(rst_early_n === 0, "early release after one edge");
        @(posedge clk); #1;
        check(rst_early_n === 1 && rst_n === 0, "early release after two edges");
        @(posedge clk); #1;
        check(rst_n === 1, "release after three edges");
        #2 rst_in_n = 0;
        @(posedge clk); #1;
        check(rst_early_n === 1, "assertion is synchronized");
        @(posedge clk); #1;
        check(rst_early_n === 0 && rst_n === 1, "early assertion after two edges");
        @(posedge clk); #1;
        check(rst_n === 0, "assertion after three edges");
        scan_mode = 1;
        #1 check(rst_early_n === 1 && rst_n === 1, "scan_mode releases");
        scan_mode = 0;

        // synchronizer
        @(posedge clk); #1 sync_reset = 0; sync_d = 4'hA;
        @(posedge clk); #1 check(sync_q === 4'h0, "sync one edge");
        @(posedge clk); #1 check(sync_q === 4'hA, "sync two edges");
        sync_reset = 1;
        @(posedge clk); #1 check(sync_q === 4'h0, "sync reset");

        // clock gate
        gated_edges = 0;
        repeat (3) @(posedge clk);
        check(gated_edges == 0, "gate closed");
        @(posedge clk); #1 enable = 1;
        @(negedge clk); #1;
        check(gated_edges == 0, "no edge from enable in the high phase");
        repeat (4) @(posedge clk); #1;
        check(gated_edges == 4, "gate open");
        enable = 0;
        repeat (3) @(posedge clk); #1;
        check(gated_edges == 4, "gate closed again");
        @(negedge clk); #1 test_enable = 1;
        repeat (2) @(posedge clk); #1;
        check(gated_edges == 6, "test_enable opens the gate");
        test_enable = 0;
        @(posedge clk); #1 enable = 1;
        #2 enable = 0;
        @(posedge clk); #1;
        check(gated_edges == 6, "enable pulse inside the high phase is ignored");
        check(glitches == 0, "gated clock high while the clock is low");

        // memory wrapper
        @(negedge clk) ce = 1; we = 1; addr = 8'h12; wdata = {4{32'hF0F0_F0F0}};
        @(negedge clk) wdata = {4{32'h0F0F_0F0F}};
        @(negedge clk) we = 0;
        @(negedge clk);
        check(rdata === {4{32'h0F0F_0F0F}}, "write replaces the word");
        we = 1; wdata = {4{32'h1234_5678}};
        @(negedge clk);
        check(rdata === {4{32'h0F0F_0F0F}}, "read in a write cycle returns the old word");
        we = 0;
        scan_mode = 1; we = 1; wdata = 0;
        @(negedge clk);
        scan_mode = 0; we = 0;
        @(negedge clk);
        check(rdata === {4{32'h1234_5678}}, "scan_mode blocks the write");
        ce = 0;
        @(negedge clk);
        check(rdata !== {4{32'h1234_5678}}, "read data kept with ce low");

        if (errors == 0) $display("PASS wrappers");
        else $display("FAIL wrappers: %0d errors", errors);
        $finish;
    end
endmodule
