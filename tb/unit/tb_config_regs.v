`timescale 1ns/1ps
module tb_config_regs;
    localparam [200:0] CFG_RESET = {1'b0, 16'd64, 16'd32440, 32'd1, 16'd32,
                                    120'hF0E0D0_C0B0A090_80706050_40302010};

    reg ahb_clk = 0, core_clk = 0;
    real core_half = 0.5555;
    integer phase_seed;
    initial begin
        if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
        #(0.001 * (phase_seed * 397 % 1111));
        forever #(core_half) core_clk = ~core_clk;
    end
    always #1.25 ahb_clk = ~ahb_clk;

    reg ahb_rst_n = 0;
    reg core_rst_n = 0;
    wire rst_early_n, rst_n;
    pse_reset_sync u_rs (.clk(core_clk), .rst_in_n(core_rst_n), .scan_mode(1'b0),
                         .rst_early_n(rst_early_n), .rst_n(rst_n));
    wire core_reset = ~rst_n;
    wire ahb_reset = ~ahb_rst_n;

    reg hsel = 0, hwrite = 0, hready = 1;
    reg [11:0] haddr = 0;
    reg [1:0] htrans = 0;
    reg [31:0] hwdata = 0;
    wire [31:0] hrdata;
    wire hreadyout, hresp;
    wire [200:0] cfg_shadow, cfg_core;
    wire commit_req, commit_busy;
    wire [32:0] status_ahb;
    reg [32:0] status_core = 0;

    pse_ahb_regs #(.LANES(8)) u_regs (
        .clk(ahb_clk), .reset(ahb_reset), .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans),
        .ahb_hwrite(hwrite), .ahb_hsize(3'd2), .ahb_hburst(3'd0), .ahb_hprot(4'd3), .ahb_hwdata(hwdata),
        .ahb_hready(hready), .ahb_hrdata(hrdata), .ahb_hreadyout(hreadyout), .ahb_hresp(hresp),
        .cfg_shadow(cfg_shadow), .commit_req(commit_req), .commit_busy(commit_busy), .status(status_ahb));

    pse_config_cdc u_cdc (
        .ahb_clk(ahb_clk), .ahb_reset(ahb_reset), .core_clk(core_clk), .core_reset(core_reset),
        .cfg_shadow(cfg_shadow), .commit_req(commit_req), .commit_busy(commit_busy), .cfg_core(cfg_core),
        .status_core(status_core), .status_ahb(status_ahb));

    integer errors = 0;
    integer seed = 1;
    task fail(input [8*72-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 30) $display("ERROR %0t: %0s", $time, what);
        end
    endtask

    // core status source, tiles and core_active derived from dropped to expose a mixture
    reg [15:0] source = 0;
    reg counting = 0;
    real changed_at [0:65535];
    always @(posedge core_clk) begin
        if (counting && ($random(seed) & 31) == 0) begin
            changed_at[source] = $realtime;
            source = source + 1;
        end
        status_core <= {source[0], source * 16'd3, source};
    end

    always @(posedge ahb_clk) begin
        if (!hreadyout || hresp) fail("hreadyout low or hresp high");
    end

    // sets sent to the core
    reg [200:0] legal [0:1023];
    integer legal_count = 0;
    integer j, found;
    always @(posedge ahb_clk) begin
        if (u_cdc.cfg_start) begin
            legal[legal_count] = cfg_shadow;
            legal_count = legal_count + 1;
        end
    end
    reg [200:0] cfg_seen = 0;
    always @(posedge core_clk) begin
        #0.01;
        if (!core_reset && ^cfg_core !== 1'bx && cfg_core !== cfg_seen) begin
            cfg_seen = cfg_core;
            found = (cfg_core === CFG_RESET);
            for (j = 0; j < legal_count; j = j + 1)
                if (legal[j] === cfg_core) found = 1;
            if (!found) fail("core configuration never sent");
        end
    end

    // status copy age and consistency
    real quiet_until = 0;
    real age, age_max = 0;
    always @(posedge ahb_clk) begin
        #0.01;
        if (status_ahb[31:16] !== status_ahb[15:0] * 16'd3 || status_ahb[32] !== status_ahb[0])
            fail("status copy mixes two values");
        if (ahb_reset || core_reset || !ahb_rst_n || !core_rst_n)
            quiet_until = $realtime + 60.0;
        else if ($realtime > quiet_until && status_ahb[15:0] != source) begin
            age = $realtime - changed_at[status_ahb[15:0]];
            if (age > age_max) age_max = age;
            if (age > 50.0) fail("status copy older than 20 ahb cycles");
        end
    end

    // ahb master
    task align;
        integer ps;
        begin
            ps = $realtime * 1000.0;
            if ((ps - 1350) % 2500 != 0) begin
                @(posedge ahb_clk) #0.1;
            end
        end
    endtask

    task ahb_write(input [11:0] a, input [31:0] d);
        begin
            align;
            hsel = 1; htrans = 2'b10; hwrite = 1; haddr = a;
            @(posedge ahb_clk) #0.1;
            hsel = 0; htrans = 2'b00; hwrite = 0; hwdata = d;
            @(posedge ahb_clk) #0.1;
        end
    endtask

    task ahb_read(input [11:0] a, output [31:0] d);
        begin
            align;
            hsel = 1; htrans = 2'b10; hwrite = 0; haddr = a;
            @(posedge ahb_clk) #0.1;
            hsel = 0; htrans = 2'b00;
            @(negedge ahb_clk);
            d = hrdata;
            @(posedge ahb_clk) #0.1;
        end
    endtask

    task expect_read(input [11:0] a, input [31:0] e, input [8*32-1:0] what);
        reg [31:0] d;
        begin
            ahb_read(a, d);
            if (d !== e) begin
                fail(what);
                $display("  read %h got %h expected %h", a, d, e);
            end
        end
    endtask

    task wait_idle;
        reg [31:0] d;
        integer n;
        begin
            n = 0;
            d = 1;
            while (d[0] && n < 200) begin
                ahb_read(12'h008, d);
                n = n + 1;
            end
            if (d[0]) fail("commit never completed");
        end
    endtask

    task write_set(input [31:0] r0, input [31:0] r1, input [31:0] r2, input [31:0] r3,
                   input [31:0] dist, input [31:0] sd, input [31:0] merge, input [31:0] ctrl);
        begin
            ahb_write(12'h020, r0);
            ahb_write(12'h024, r1);
            ahb_write(12'h028, r2);
            ahb_write(12'h02C, r3);
            ahb_write(12'h030, dist);
            ahb_write(12'h034, sd);
            ahb_write(12'h038, merge);
            ahb_write(12'h004, ctrl);
        end
    endtask

    reg [200:0] new_set, old_set;
    task random_set;
        begin
            write_set($random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                      $random(seed), $random(seed), $random(seed));
            #0.2 new_set = cfg_shadow;
        end
    endtask

    task core_reset_pulse(input integer cycles);
        begin
            @(negedge core_clk);
            core_rst_n = 0;
            repeat (cycles) @(posedge core_clk);
            #0.2 core_rst_n = 1;
        end
    endtask

    reg [31:0] d;
    reg req_at_release;
    reg [3:0] hs_state;
    integer k, n, trial;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        repeat (20) @(posedge ahb_clk);
        @(posedge ahb_clk) #0.2 ahb_rst_n = 1;
        core_rst_n = 1;
        repeat (10) @(posedge ahb_clk);

        // reset values and map
        expect_read(12'h000, 32'h5053_0108, "ID");
        expect_read(12'h004, 0, "CTRL reset");
        expect_read(12'h008, 0, "COMMIT reset");
        expect_read(12'h010, 0, "ERROR reset");
        expect_read(12'h020, 32'h4030_2010, "THRESH0 reset");
        expect_read(12'h024, 32'h8070_6050, "THRESH1 reset");
        expect_read(12'h028, 32'hC0B0_A090, "THRESH2 reset");
        expect_read(12'h02C, 32'h00F0_E0D0, "THRESH3 reset");
        expect_read(12'h030, 32'h20, "DIST reset");
        expect_read(12'h034, 32'h1, "SEED reset");
        expect_read(12'h038, 32'h0040_7EB8, "MERGE reset");
        expect_read(12'h01C, 0, "unmapped 0x01C");
        expect_read(12'h03C, 0, "unmapped 0x03C");
        expect_read(12'h040, 0, "unmapped 0x040");
        expect_read(12'h820, 0, "unmapped 0x820");
        if (cfg_shadow !== CFG_RESET) fail("shadow reset value");
        if (cfg_core !== CFG_RESET) fail("core set reset value");
        counting = 1;

        // write and read back
        ahb_write(12'h02C, 32'hFFFF_FFFF);
        expect_read(12'h02C, 32'h00FF_FFFF, "THRESH3 width");
        ahb_write(12'h030, 32'h1234_5678);
        expect_read(12'h030, 32'h0000_5678, "DIST width");
        ahb_write(12'h004, 32'hFFFF_FFFF);
        expect_read(12'h004, 32'h1, "CTRL width");
        ahb_write(12'h000, 32'h0);
        expect_read(12'h000, 32'h5053_0108, "ID written");
        ahb_write(12'h01C, 32'hFFFF_FFFF);
        ahb_write(12'h820, 32'hFFFF_FFFF);
        expect_read(12'h020, 32'h4030_2010, "unmapped write reached THRESH0");
        ahb_write(12'h023, 32'hAABB_CCDD);
        expect_read(12'h020, 32'hAABB_CCDD, "byte address bits");
        if (cfg_core !== CFG_RESET) fail("shadow write reached the core");

        // read in the data phase of a write to the same register
        @(posedge ahb_clk) #0.1;
        hsel = 1; htrans = 2'b10; hwrite = 1; haddr = 12'h034;
        @(posedge ahb_clk) #0.1;
        hwdata = 32'hCAFE_F00D; hwrite = 0; htrans = 2'b11;
        @(posedge ahb_clk) #0.1;
        hsel = 1; htrans = 2'b11; haddr = 12'h034;
        @(negedge ahb_clk);
        if (hrdata !== 32'h1) fail("read in the write's data phase");
        @(posedge ahb_clk) #0.1;
        hsel = 0; htrans = 0;
        @(negedge ahb_clk);
        if (hrdata !== 32'hCAFE_F00D) fail("read after the write");

        // commit
        random_set;
        ahb_write(12'h008, 1);
        expect_read(12'h008, 1, "BUSY after commit");
        wait_idle;
        if (cfg_core !== new_set) fail("committed set");
        ahb_write(12'h008, 0);
        expect_read(12'h008, 0, "COMMIT write 0");

        // pending and merged commits
        random_set;
        n = legal_count;
        ahb_write(12'h008, 1);
        ahb_write(12'h008, 1);
        ahb_write(12'h024, 32'h0506_0708);
        if (!u_cdc.cfg_pending) fail("second commit not pending");
        ahb_write(12'h008, 1);
        #0.2 new_set = cfg_shadow;
        wait_idle;
        if (cfg_core !== new_set) fail("pending commit");
        if (legal_count - n != 2) fail("third commit did not merge");

        // tile length error
        expect_read(12'h010, 1, "ERROR set by DROPPED");
        ahb_write(12'h010, 0);
        expect_read(12'h010, 1, "ERROR cleared by 0");
        ahb_write(12'h010, 1);
        expect_read(12'h010, 0, "ERROR clear");
        // set and clear in one cycle
        for (trial = 0; trial < 3; trial = trial + 1) begin
            @(posedge ahb_clk) #0.1;
            while (!(u_cdc.status_req_ahb && !u_cdc.status_ack && u_cdc.status_xfer[15:0] != status_ahb[15:0])) begin
                @(posedge ahb_clk) #0.1;
            end
            hsel = 1; htrans = 2'b10; hwrite = 1; haddr = 12'h010;
            @(posedge ahb_clk) #0.1;
            hsel = 0; htrans = 0; hwrite = 0; hwdata = 1;
            if (!u_regs.error_set) fail("set and clear not in one cycle");
            @(posedge ahb_clk);
            expect_read(12'h010, 1, "set and clear in one cycle");
            ahb_write(12'h010, 1);
        end
        expect_read(12'h014, {16'd0, status_ahb[15:0]}, "DROPPED");

        // ahb reset at each cycle after a commit
        for (k = 0; k < 14; k = k + 1) begin
            old_set = cfg_core;
            random_set;
            ahb_write(12'h008, 1);
            repeat (k) @(posedge ahb_clk);
            #0.2 ahb_rst_n = 0;
            hs_state = {u_cdc.cfg_req, u_cdc.cfg_req_core, u_cdc.cfg_ack, u_cdc.cfg_ack_ahb};
            // write during the reset
            @(posedge ahb_clk) #0.1;
            hsel = 1; htrans = 2'b10; hwrite = 1; haddr = 12'h020;
            @(posedge ahb_clk) #0.1;
            hsel = 0; htrans = 0; hwrite = 0; hwdata = 32'hDEAD_BEEF;
            repeat (16 + ($random(seed) & 7)) @(posedge ahb_clk);
            #0.2 ahb_rst_n = 1;
            // access in the first cycle after the release
            hsel = 1; htrans = 2'b10; hwrite = 1; haddr = 12'h024;
            @(posedge ahb_clk) #0.1;
            hwdata = 32'h1122_3344; hwrite = 0; haddr = 12'h020;
            @(posedge ahb_clk) #0.1;
            hsel = 0; htrans = 0;
            @(negedge ahb_clk);
            if (hrdata !== 32'h4030_2010) fail("read after AHB reset");
            @(posedge ahb_clk);
            expect_read(12'h024, 32'h1122_3344, "write after AHB reset");
            expect_read(12'h008, 0, "BUSY after AHB reset");
            repeat (20) @(posedge ahb_clk);
            // the status copy restarts from 0, so a nonzero DROPPED sets the error again
            expect_read(12'h010, {31'd0, status_ahb[15:0] != 0}, "ERROR after AHB reset");
            if (cfg_core !== old_set && cfg_core !== new_set) fail("AHB reset split a commit");
            if (k == 0 && cfg_core !== old_set) fail("commit survived a reset before it left");
            if (k >= 12 && cfg_core !== new_set) fail("commit taken before the reset was lost");
            $display("ahb reset %0d cycles after commit: req/req_core/ack/ack_ahb %b at assertion, %0s", k, hs_state,
                     cfg_core === new_set ? "taken" : "not taken");
            random_set;
            ahb_write(12'h008, 1);
            wait_idle;
            if (cfg_core !== new_set) fail("commit after AHB reset");
        end

        // core reset swept across the handshake
        for (k = 0; k < 48; k = k + 1) begin
            random_set;
            ahb_write(12'h008, 1);
            #(0.29 * k) core_rst_n = 0;
            fork
                begin
                    repeat (36 + ($random(seed) & 7)) @(posedge core_clk);
                    #0.2 core_rst_n = 1;
                end
                begin
                    @(posedge core_reset);
                    hs_state = {u_cdc.cfg_req, u_cdc.cfg_req_core, u_cdc.cfg_ack, u_cdc.cfg_ack_ahb};
                    @(negedge core_reset);
                    req_at_release = u_cdc.cfg_req;
                end
            join
            wait_idle;
            repeat (10) @(posedge core_clk);
            if (cfg_core !== (req_at_release ? new_set : CFG_RESET)) fail("core reset and commit");
            $display("core reset %0d steps after commit: req/req_core/ack/ack_ahb %b at assertion, request %0s at release, set %0s",
                     k, hs_state, req_at_release ? "open" : "closed", cfg_core === new_set ? "new" : "reset values");
        end

        // both resets
        for (k = 0; k < 12; k = k + 1) begin
            old_set = cfg_core;
            random_set;
            ahb_write(12'h008, 1);
            repeat ($random(seed) & 7) @(posedge core_clk);
            fork
                core_reset_pulse(36 + ($random(seed) & 15));
                begin
                    repeat ($random(seed) & 15) @(posedge core_clk);
                    #0.2 ahb_rst_n = 0;
                    repeat (16 + ($random(seed) & 7)) @(posedge ahb_clk);
                    #0.2 ahb_rst_n = 1;
                end
            join
            repeat (30) @(posedge ahb_clk);
            expect_read(12'h008, 0, "BUSY after both resets");
            expect_read(12'h020, 32'h4030_2010, "shadow after both resets");
            if (cfg_core !== CFG_RESET && cfg_core !== new_set) fail("both resets");
            random_set;
            ahb_write(12'h008, 1);
            wait_idle;
            if (cfg_core !== new_set) fail("commit after both resets");
        end

        repeat (100) @(posedge ahb_clk);
        $display("status copy age max %0.1f ns", age_max);
        if (errors == 0) $display("PASS regs: %0d sets sent", legal_count);
        else $display("FAIL regs: %0d errors", errors);
        $finish;
    end
    initial begin
        #2000000;
        $display("FAIL regs: timeout");
        $finish;
    end
endmodule
