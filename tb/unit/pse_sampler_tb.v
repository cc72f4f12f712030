module pse_sampler_tb;

    reg clk = 1'b0;

    always #1 clk = ~clk;

    reg          reset = 1'b1;
    reg          tile_start = 1'b0;
    reg  [31:0]  seed = 32'd0;
    reg          plane_start = 1'b0;
    reg  [191:0] unlabelled = 192'd0;
    wire         mem_req;
    reg          mem_grant = 1'b0;
    wire         index_ce;
    wire [7:0]   index_addr;
    reg  [127:0] index_rdata;
    wire [3:0]   bank_ce;
    wire [7:0]   bank_addr;
    reg  [511:0] bank_rdata;
    wire         capture_req;
    reg          pass_start = 1'b0;
    wire         stream_ready;
    reg          strm_valid = 1'b0;
    reg          strm_last = 1'b0;
    reg  [511:0] strm_points = 512'd0;
    wire         hyp_valid;
    reg          hyp_take = 1'b0;
    wire [50:0]  hyp_normal;
    wire [29:0]  hyp_offset;
    wire [3:0]   hyp_cmin;
    wire [11:0]  hyp_m;
    wire         hyp_degenerate;
    wire [4:0]   hyp_index;

    pse_sampler dut (
        .clk            (clk),
        .reset          (reset),
        .tile_start     (tile_start),
        .seed           (seed),
        .plane_start    (plane_start),
        .unlabelled     (unlabelled),
        .mem_req        (mem_req),
        .mem_grant      (mem_grant),
        .index_ce       (index_ce),
        .index_addr     (index_addr),
        .index_rdata    (index_rdata),
        .bank_ce        (bank_ce),
        .bank_addr      (bank_addr),
        .bank_rdata     (bank_rdata),
        .capture_req    (capture_req),
        .pass_start     (pass_start),
        .stream_ready   (stream_ready),
        .strm_valid     (strm_valid),
        .strm_last      (strm_last),
        .strm_points    (strm_points),
        .hyp_valid      (hyp_valid),
        .hyp_take       (hyp_take),
        .hyp_normal     (hyp_normal),
        .hyp_offset     (hyp_offset),
        .hyp_cmin       (hyp_cmin),
        .hyp_m          (hyp_m),
        .hyp_degenerate (hyp_degenerate),
        .hyp_index      (hyp_index)
    );

    // cases from sampler_cases.py
    reg [31:0]  counts [0:2];
    reg [55:0]  tiles [0:255];
    reg [31:0]  planes [0:1279];
    reg [39:0]  points [0:524287];
    reg [15:0]  index_entries [0:524287];
    reg [3:0]   labels [0:2621439];
    reg [255:0] hyps [0:20479];

    integer tile;
    integer label_base;
    integer errors = 0;
    integer resets = 0;
    integer checked = 0;
    integer gap_chance = 0;
    integer worst_tail = 0;
    integer worst_first = 0;
    integer worst_ready = 0;
    integer draw_waits = 0;
    integer form_waits = 0;
    integer grant_time = 0;
    integer last_time = 0;
    integer start_time = 0;
    integer now = 0;

    always @(posedge clk) begin
        now <= now + 1;
    end

    task fail;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR at cycle %0d: %0s", now, what);
            end
        end
    endtask

    // bank slot of a point in the current plane state
    function [63:0] slot_word;
        input integer number;
        reg [39:0] point;
        begin
            point = points[tile * 2048 + number];
            slot_word = {12'd0, point[39:36], labels[label_base + number], 8'ha5, point[35:0]};
        end
    endfunction

    task load_unlabelled;
        integer number;
        integer class_number;
        begin
            unlabelled = 192'd0;
            for (number = 0; number < 2048; number = number + 1) begin
                if (labels[label_base + number] == 4'd0) begin
                    class_number = points[tile * 2048 + number][39:36];
                    unlabelled[12 * class_number +: 12] = unlabelled[12 * class_number +: 12] + 12'd1;
                end
            end
        end
    endtask

    // grant as the core gives it, read data two cycles after a request
    reg       index_read = 1'b0;
    reg [7:0] index_read_address;
    reg [3:0] bank_read = 4'd0;
    reg [7:0] bank_read_address;

    always @(posedge clk) begin
        mem_grant <= mem_req & ~hyp_valid & ~capture_req & ~plane_start & ~reset;
        if (!reset && (index_ce || bank_ce != 4'd0) && !mem_grant) begin
            fail("request without grant");
        end
        if (!reset && (bank_ce & (bank_ce - 4'd1)) != 4'd0) begin
            fail("more than one bank");
        end
        index_read <= index_ce & mem_grant;
        index_read_address <= index_addr;
        bank_read <= bank_ce & {4{mem_grant}};
        bank_read_address <= bank_addr;
    end

    always @(posedge clk) begin : read_data
        integer entry;
        integer bank;
        index_rdata <= {$random, $random, $random, $random};
        if (index_read) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                index_rdata[16 * entry +: 16] <= index_entries[tile * 2048 + 8 * index_read_address + entry];
            end
        end
        bank_rdata <= {16{$random}};
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (bank_read[bank]) begin
                bank_rdata[128 * bank +: 64] <= slot_word(8 * bank_read_address + 2 * bank);
                bank_rdata[128 * bank + 64 +: 64] <= slot_word(8 * bank_read_address + 2 * bank + 1);
            end
        end
    end

    // control outputs are never unknown once reset has been seen
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen && ^{mem_req, index_ce, bank_ce, capture_req, stream_ready, hyp_valid} === 1'bx) begin
            fail("unknown control output");
        end
        if (reset_seen && !reset && ^{hyp_index, hyp_cmin, hyp_m} === 1'bx) begin
            fail("unknown hypothesis index");
        end
    end

    // stream_ready falls with the last beat
    reg last_beat = 1'b0;

    always @(posedge clk) begin
        if (last_beat && stream_ready) begin
            fail("stream_ready after the pass");
        end
        last_beat <= strm_valid & strm_last;
    end

    // waits of the sampler's own interlocks
    always @(posedge clk) begin
        if (dut.state == 4'd5) begin
            draw_waits = draw_waits + 1;
        end
        if (dut.state == 4'd8 && dut.rank_busy) begin
            form_waits = form_waits + 1;
        end
    end

    task pulse_pass;
        begin
            pass_start <= 1'b1;
            start_time = now;
            @(posedge clk);
            pass_start <= 1'b0;
        end
    endtask

    task wait_ready;
        integer waited;
        begin
            waited = 0;
            while (!stream_ready) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 200) begin
                    fail("no stream_ready");
                    $display("  state %0d hyp_index %0d", dut.state, hyp_index);
                    $finish;
                end
            end
            if (now - start_time > worst_ready) begin
                worst_ready = now - start_time;
            end
        end
    endtask

    // one pass, with gaps as with fewer lanes
    task stream_pass;
        integer address;
        integer slot;
        begin
            address = 0;
            while (address < 256) begin
                if (($random & 255) < gap_chance) begin
                    strm_valid <= 1'b0;
                    strm_last <= 1'b0;
                    strm_points <= {16{$random}};
                end else begin
                    strm_valid <= 1'b1;
                    strm_last <= (address == 255);
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        strm_points[64 * slot +: 64] <= slot_word(8 * address + slot);
                    end
                    address = address + 1;
                end
                @(posedge clk);
            end
            strm_valid <= 1'b0;
            strm_last <= 1'b0;
            last_time = now;
        end
    endtask

    task wait_hypothesis;
        integer waited;
        begin
            waited = 0;
            while (!hyp_valid) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 400) begin
                    fail("no hypothesis");
                    $finish;
                end
            end
        end
    endtask

    // record: h 4:0, c_h 8:5, m_h 20:9, ranks 53:21, source 55:54,
    // points 163:56, normal 214:164, offset 244:215, degenerate 245
    task check_hypothesis;
        input [255:0] expected;
        begin
            checked = checked + 1;
            if (hyp_index !== expected[4:0]) begin
                fail("hyp_index");
            end
            if (hyp_cmin !== expected[8:5]) begin
                fail("hyp_cmin");
            end
            if (hyp_m !== expected[20:9]) begin
                fail("hyp_m");
            end
            if (dut.points !== expected[163:56]) begin
                fail("points");
            end
            if (hyp_normal !== expected[214:164]) begin
                fail("hyp_normal");
            end
            if (hyp_offset !== expected[244:215]) begin
                fail("hyp_offset");
            end
            if (hyp_degenerate !== expected[245]) begin
                fail("hyp_degenerate");
            end
        end
    endtask

    // the ranks are seen before the first beat that counts them
    task check_ranks;
        input [255:0] expected;
        begin
            if (dut.pending !== expected[53:21]) begin
                fail("ranks");
            end
        end
    endtask

    task start_plane;
        input integer plane;
        integer waited;
        begin
            label_base = plane * 2048;
            load_unlabelled;
            plane_start <= 1'b1;
            @(posedge clk);
            plane_start <= 1'b0;
            waited = 0;
            while (!mem_req) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 100) begin
                    fail("no mem_req");
                    $finish;
                end
            end
        end
    endtask

    task run_plane;
        input integer plane;
        reg [31:0] entry;
        integer first;
        integer last;
        integer h;
        integer waited;
        begin
            entry = planes[plane];
            first = entry[31:20];
            last = entry[16:12];
            start_plane(plane);
            check_ranks(hyps[first]);

            // hypothesis 1 through the index, or a capture pass
            while (!mem_grant) begin
                @(posedge clk);
            end
            grant_time = now;
            waited = 0;
            while (!hyp_valid && !capture_req) begin
                @(posedge clk);
                waited = waited + 1;
                if (waited > 200) begin
                    fail("no hypothesis 1");
                    $finish;
                end
            end
            if (capture_req) begin
                if (hyps[first][55:54] != 2'd1) begin
                    fail("capture not expected");
                end
                pulse_pass;
                wait_ready;
                stream_pass;
                wait_hypothesis;
                if (now - last_time > worst_tail) begin
                    worst_tail = now - last_time;
                end
            end else begin
                if (hyps[first][55:54] != 2'd0) begin
                    fail("capture expected");
                end
                if (now - grant_time > worst_first) begin
                    worst_first = now - grant_time;
                end
            end
            check_hypothesis(hyps[first]);

            // scoring passes; the plane ends after the last one, at once,
            // after a delay or after hypothesis last + 1 is formed
            for (h = 1; h <= last; h = h + 1) begin
                hyp_take <= 1'b1;
                pulse_pass;
                hyp_take <= 1'b0;
                wait_ready;
                if (h < 16) begin
                    check_ranks(hyps[first + h]);
                end
                stream_pass;
                if (h < last || (h < 16 && entry[9:8] == 2'd1)) begin
                    wait_hypothesis;
                    if (now - last_time > worst_tail) begin
                        worst_tail = now - last_time;
                    end
                    check_hypothesis(hyps[first + h]);
                end else begin
                    for (waited = 0; waited < entry[7:0]; waited = waited + 1) begin
                        @(posedge clk);
                        if (h == 16 && hyp_valid) begin
                            fail("hypothesis after the sixteenth");
                        end
                    end
                end
            end
        end
    endtask

    // a reset during the reads of hypothesis 1 or halfway through a pass
    task reset_in_plane;
        input integer plane;
        input integer during_pass;
        integer address;
        integer slot;
        begin
            start_plane(plane);
            while (!hyp_valid && !capture_req) begin
                @(posedge clk);
            end
            if (during_pass) begin
                hyp_take <= hyp_valid;
                pulse_pass;
                hyp_take <= 1'b0;
                wait_ready;
                for (address = 0; address < 128; address = address + 1) begin
                    strm_valid <= 1'b1;
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        strm_points[64 * slot +: 64] <= slot_word(8 * address + slot);
                    end
                    @(posedge clk);
                end
            end else begin
                repeat (3) @(posedge clk);
            end
            reset <= 1'b1;
            strm_valid <= 1'b0;
            repeat (3) @(posedge clk);
            reset <= 1'b0;
            @(posedge clk);
            if ({mem_req, index_ce, bank_ce, capture_req, stream_ready, hyp_valid} !== 9'd0) begin
                fail("outputs after reset");
            end
            resets = resets + 1;
        end
    endtask

    integer plane_number;
    integer plane_count;

    initial begin
        $readmemh("sampler_counts.hex", counts);
        $readmemh("sampler_tiles.hex", tiles, 0, counts[0] - 1);
        $readmemh("sampler_planes.hex", planes, 0, counts[1] - 1);
        $readmemh("sampler_points.hex", points, 0, 2048 * counts[0] - 1);
        $readmemh("sampler_index.hex", index_entries, 0, 2048 * counts[0] - 1);
        $readmemh("sampler_labels.hex", labels, 0, 2048 * counts[1] - 1);
        $readmemh("sampler_hyps.hex", hyps, 0, counts[2] - 1);

        // a deliberate error, to see the bench fail
        if ($test$plusargs("corrupt")) begin
            hyps[5][170] = ~hyps[5][170];
        end

        repeat (4) @(posedge clk);
        reset <= 1'b0;
        @(posedge clk);
        for (tile = 0; tile < counts[0]; tile = tile + 1) begin
            gap_chance = (tile % 3 == 1) ? 64 : 0;
            seed <= tiles[tile][31:0];
            tile_start <= 1'b1;
            @(posedge clk);
            tile_start <= 1'b0;
            repeat (5) @(posedge clk);
            plane_count = tiles[tile][39:32];
            for (plane_number = 0; plane_number < plane_count; plane_number = plane_number + 1) begin
                if ((tile == 3 || tile == 8) && plane_number == 1) begin
                    reset_in_plane(tiles[tile][55:40] + plane_number, tile == 8);
                    plane_number = plane_count;
                end else begin
                    run_plane(tiles[tile][55:40] + plane_number);
                end
            end
        end

        $display("sampler bench: %0d tiles, %0d hypotheses checked, %0d resets in traffic, %0d errors", tile, checked, resets, errors);
        $display("FIGURE strm_last_to_hyp_valid %0d", worst_tail);
        $display("FIGURE grant_to_hyp_valid %0d", worst_first);
        $display("FIGURE pass_start_to_stream_ready %0d", worst_ready);
        $display("interlock waits: %0d cycles for ranks at a pass, %0d cycles of the plane for the rank engine", draw_waits, form_waits);
        if (errors == 0 && checked > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
