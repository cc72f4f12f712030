`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 32768;
    localparam real PERIOD = 10.0;

    // clocks and controls
    logic core_clk = 1'b0;
    logic ahb_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ahb_rst_n = 1'b0;
    logic scan_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    always #(PERIOD / 2.0) core_clk = ~core_clk;

    // The fabric clock runs at the same rate with an odd phase, so neither clock's edges line up with the other's.
    initial begin
        #(PERIOD * 0.37);
        forever #(PERIOD / 2.0) ahb_clk = ~ahb_clk;
    end

    pse dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .ahb_clk       (ahb_clk),
        .ahb_rst_n     (ahb_rst_n),
        .pts_tdata     (128'd0),
        .pts_tvalid    (1'b0),
        .pts_tlast     (1'b0),
        .pts_tready    (),
        .dsc_tdata     (),
        .dsc_tvalid    (),
        .dsc_tlast     (),
        .dsc_tuser     (),
        .dsc_tready    (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     (),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // chain lengths from the stitching report
    int lengths [CHAINS];
    int longest;
    int flush_cycles;
    int pattern_cycles;
    int total_cycles;
    string length_list;

    initial begin
        if (!$value$plusargs("lengths=%s", length_list)) begin
            $display("SCAN SHIFT FAIL: no +lengths=L0,...,L7");
            $fatal(1);
        end
        if ($sscanf(length_list, "%d,%d,%d,%d,%d,%d,%d,%d", lengths[0], lengths[1], lengths[2], lengths[3],
                    lengths[4], lengths[5], lengths[6], lengths[7]) != CHAINS) begin
            $display("SCAN SHIFT FAIL: +lengths=%s does not hold eight lengths", length_list);
            $fatal(1);
        end
        longest = 0;
        foreach (lengths[chain]) begin
            if (lengths[chain] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has length %0d", chain, lengths[chain]);
                $fatal(1);
            end
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        flush_cycles = longest + 16;
        pattern_cycles = longest + 256;
        total_cycles = flush_cycles + pattern_cycles + longest;
        if (total_cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: %0d shift cycles exceed the bench's %0d", total_cycles, MAX_CYCLES);
            $fatal(1);
        end
    end

    // stimulus
    // Each chain gets zeros to flush it, then a marker run of ones, a run of zeros and a PRBS-15 sequence seeded by
    // the chain number, so that two chains swapped or joined do not give the same bits.
    bit stream [CHAINS][MAX_CYCLES];

    task automatic build_streams();
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [14:0] lfsr;
            lfsr = 15'h1 + 15'(chain * 1237);
            for (int cycle = 0; cycle < total_cycles; cycle++) begin
                int position = cycle - flush_cycles;
                if (position < 0 || position >= pattern_cycles)
                    stream[chain][cycle] = 1'b0;
                else if (position < 24)
                    stream[chain][cycle] = 1'b1;
                else if (position < 48)
                    stream[chain][cycle] = 1'b0;
                else begin
                    stream[chain][cycle] = lfsr[14];
                    lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
                end
            end
        end
    endtask

    // shift and check
    // At the falling edge of cycle n, scan_out shows the bit that entered at cycle n - length, inverted once for
    // every flop on the chain. The length actually seen is the first cycle after the flush at which scan_out leaves
    // its flush value, because the pattern opens with a one.
    int checked [CHAINS];
    int errors [CHAINS];
    int measured [CHAINS];
    logic flush_value [CHAINS];

    task automatic observe(input int chain, input int cycle);
        int length = lengths[chain];
        logic expected;
        logic seen = scan_out[chain];

        if (cycle == flush_cycles) begin
            flush_value[chain] = seen;
            measured[chain] = -1;
        end else if (cycle > flush_cycles && measured[chain] < 0 && seen !== flush_value[chain])
            measured[chain] = cycle - flush_cycles;

        if (cycle >= length) begin
            expected = stream[chain][cycle - length] ^ length[0];
            checked[chain]++;
            if (seen !== expected) begin
                errors[chain]++;
                if (errors[chain] <= 4)
                    $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
            end
        end
    endtask

    task automatic shift_core();
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < 7; chain++) begin
                observe(chain, cycle);
                scan_in[chain] = stream[chain][cycle];
            end
        end
    endtask

    task automatic shift_fabric();
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            @(negedge ahb_clk);
            observe(7, cycle);
            scan_in[7] = stream[7][cycle];
        end
    endtask

    initial begin
        #1;
        build_streams();

        // reset, then released for the shift
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        ahb_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);

        fork
            shift_core();
            shift_fabric();
        join

        report();
    end

    function automatic void report();
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string result = "pass";
            if (measured[chain] != lengths[chain] || errors[chain] != 0 || checked[chain] == 0) begin
                result = "FAIL";
                failed++;
            end
            $display("chain %0d  %s  length %0d  measured %0d  bits %0d  errors %0d  %s", chain,
                     chain == 7 ? "ahb_clk " : "core_clk", lengths[chain], measured[chain], checked[chain],
                     errors[chain], result);
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    endfunction

    // watchdog
    initial begin
        #(PERIOD * (MAX_CYCLES + 100) * 1.0);
        $display("SCAN SHIFT FAIL: watchdog at %0t", $time);
        $fatal(1);
    end

endmodule
