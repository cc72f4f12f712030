module pse_ingest (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          port_reset,

    // verilator lint_off UNUSEDSIGNAL
    // bits 63:44 of each point are reserved
    input  wire [127:0]  pts_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire          pts_tvalid,
    input  wire          pts_tlast,
    output reg           pts_tready,

    input  wire [200:0]  cfg_core,
    input  wire [1:0]    buf_empty,

    output reg           fill_start,
    output reg           fill_abort,
    output reg           fill_done,
    output reg           index_done,
    output reg           fill_buf,
    output reg  [200:0]  cfg_buf_a,
    output reg  [200:0]  cfg_buf_b,
    output reg  [15:0]   seq_buf_a,
    output reg  [15:0]   seq_buf_b,
    output reg           err_buf_a,
    output reg           err_buf_b,
    output reg  [191:0]  hist,
    output reg  [15:0]   dropped,

    output wire [3:0]    bank_ce,
    output wire [3:0]    bank_we,
    output wire [31:0]   bank_addr,
    output wire [511:0]  bank_wdata,
    // verilator lint_off UNUSEDSIGNAL
    // the index pass reads back only the class of each slot
    input  wire [511:0]  bank_rdata,
    // verilator lint_on UNUSEDSIGNAL

    output wire          index_ce,
    output wire          index_we,
    output wire [7:0]    index_addr,
    output wire [127:0]  index_wdata,
    input  wire [127:0]  index_rdata
);

    // tile framing at the port
    reg [9:0] frame_beat;
    reg       dropping;
    reg       busy;
    reg [15:0] seq_count;
    reg       discard_seen;

    wire accept = pts_tvalid & pts_tready;
    wire accept_beat = accept & ~dropping;
    wire frame_first = (frame_beat == 10'd0);
    wire frame_final = (frame_beat == 10'd1023);
    wire first_beat = accept_beat & frame_first;
    wire tile_short = accept_beat & pts_tlast & ~frame_final;
    wire tile_long = accept_beat & ~pts_tlast & frame_final;
    wire tile_good = accept_beat & pts_tlast & frame_final;

    wire [9:0] frame_beat_next = (accept_beat & (pts_tlast | frame_final)) ? 10'd0 :
                                 accept_beat ? frame_beat + 10'd1 : frame_beat;
    wire dropping_next = dropping ? ~(accept & pts_tlast) : tile_long;
    wire busy_next = first_beat | (busy & ~fill_abort & ~index_done);
    wire fill_buf_next = fill_buf ^ index_done;

    // busy covers the cycles in which buf_empty does not yet show this unit's own pulses
    wire ready_next = dropping_next | (frame_beat_next != 10'd0) |
                      (~busy_next & buf_empty[fill_buf_next]);

    always @(posedge clk) begin
        if (port_reset)
            pts_tready <= 1'b0;
        else
            pts_tready <= ready_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            frame_beat <= 10'd0;
            dropping <= 1'b0;
            busy <= 1'b0;
            fill_buf <= 1'b0;
            fill_start <= 1'b0;
            discard_seen <= 1'b0;
        end else begin
            frame_beat <= frame_beat_next;
            dropping <= dropping_next;
            busy <= busy_next;
            fill_buf <= fill_buf_next;
            fill_start <= first_beat;
            if (fill_abort)
                discard_seen <= 1'b1;
            else if (fill_done)
                discard_seen <= 1'b0;
        end
    end

    // tile and discard counters
    wire sequence_clk;
    wire dropped_clk;

    pse_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (reset | fill_start),
        .test_enable (scan_en),
        .gclk        (sequence_clk)
    );

    always @(posedge sequence_clk) begin
        if (reset)
            seq_count <= 16'd0;
        else
            seq_count <= seq_count + 16'd1;
    end

    pse_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (reset | fill_abort),
        .test_enable (scan_en),
        .gclk        (dropped_clk)
    );

    always @(posedge dropped_clk) begin
        if (reset)
            dropped <= 16'd0;
        else
            dropped <= dropped + 16'd1;
    end

    // tile configuration, sequence number and error flag
    // The copy of the EMPTY buffer follows them in every cycle in which a first beat can be
    // taken, so that the enable of these 218 flops comes from a flop and not from pts_tvalid.
    wire first_open_next = ~dropping_next & (frame_beat_next == 10'd0) & ~busy_next &
                           buf_empty[fill_buf_next];

    reg capture_a;
    reg capture_b;

    always @(posedge clk) begin
        if (port_reset) begin
            capture_a <= 1'b0;
            capture_b <= 1'b0;
        end else begin
            capture_a <= first_open_next & ~fill_buf_next;
            capture_b <= first_open_next & fill_buf_next;
        end
    end

    wire capture_a_clk;
    wire capture_b_clk;

    pse_clock_gate u_capture_a_gate (
        .clk         (clk),
        .enable      (reset | capture_a),
        .test_enable (scan_en),
        .gclk        (capture_a_clk)
    );

    always @(posedge capture_a_clk) begin
        cfg_buf_a <= cfg_core;
        seq_buf_a <= seq_count;
        err_buf_a <= discard_seen;
    end

    pse_clock_gate u_capture_b_gate (
        .clk         (clk),
        .enable      (reset | capture_b),
        .test_enable (scan_en),
        .gclk        (capture_b_clk)
    );

    always @(posedge capture_b_clk) begin
        cfg_buf_b <= cfg_core;
        seq_buf_b <= seq_count;
        err_buf_b <= discard_seen;
    end

    // input register
    reg        in_valid;
    reg [43:0] in_point0;
    reg [43:0] in_point1;
    reg [9:0]  in_beat;
    reg        in_first;
    reg        in_abort;
    reg        in_done;

    always @(posedge clk) begin
        if (reset)
            in_valid <= 1'b0;
        else
            in_valid <= accept_beat;
        in_point0 <= pts_tdata[43:0];
        in_point1 <= pts_tdata[107:64];
        in_beat <= frame_beat;
        in_first <= frame_first;
        in_abort <= tile_short | tile_long;
        in_done <= tile_good;
    end

    // threshold compares
    wire [119:0] thresholds = fill_buf ? cfg_buf_b[119:0] : cfg_buf_a[119:0];

    reg        cmp_valid;
    reg [14:0] cmp_ge0;
    reg [14:0] cmp_ge1;
    reg [43:0] cmp_point0;
    reg [43:0] cmp_point1;
    reg [9:0]  cmp_beat;
    reg        cmp_first;
    reg        cmp_abort;
    reg        cmp_done;

    integer t;

    always @(posedge clk) begin
        if (reset)
            cmp_valid <= 1'b0;
        else
            cmp_valid <= in_valid;
        for (t = 0; t < 15; t = t + 1) begin
            cmp_ge0[t] <= (in_point0[43:36] >= thresholds[8*t +: 8]);
            cmp_ge1[t] <= (in_point1[43:36] >= thresholds[8*t +: 8]);
        end
        cmp_point0 <= in_point0;
        cmp_point1 <= in_point1;
        cmp_beat <= in_beat;
        cmp_first <= in_first;
        cmp_abort <= in_abort;
        cmp_done <= in_done;
    end

    // classes, counted as a tree
    function [3:0] count15;
        input [14:0] bits;
        reg   [1:0]  sum0;
        reg   [1:0]  sum1;
        reg   [1:0]  sum2;
        reg   [1:0]  sum3;
        reg   [1:0]  sum4;
        begin
            sum0 = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
            sum1 = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
            sum2 = {1'b0, bits[6]} + {1'b0, bits[7]} + {1'b0, bits[8]};
            sum3 = {1'b0, bits[9]} + {1'b0, bits[10]} + {1'b0, bits[11]};
            sum4 = {1'b0, bits[12]} + {1'b0, bits[13]} + {1'b0, bits[14]};
            count15 = (({2'd0, sum0} + {2'd0, sum1}) + ({2'd0, sum2} + {2'd0, sum3})) + {2'd0, sum4};
        end
    endfunction

    wire [3:0] class0 = count15(cmp_ge0);
    wire [3:0] class1 = count15(cmp_ge1);

    // bank requests, fill writes and index-pass reads
    reg         index_pass;
    reg [1:0]   read_phase;
    reg [10:0]  read_beat;

    wire fill_write = cmp_valid & ~cmp_abort;
    wire read_issue = index_pass & (read_phase == 2'd0) & ~read_beat[10];

    reg [3:0]   req_ce;
    reg         req_we;
    reg [7:0]   req_addr;
    reg [127:0] req_wdata;
    reg         req_read;
    reg         hist_first;

    always @(posedge clk) begin
        if (reset) begin
            req_ce <= 4'd0;
            req_we <= 1'b0;
            req_read <= 1'b0;
            fill_abort <= 1'b0;
            fill_done <= 1'b0;
        end else begin
            req_ce[0] <= fill_write ? (cmp_beat[1:0] == 2'd0) : read_issue & (read_beat[1:0] == 2'd0);
            req_ce[1] <= fill_write ? (cmp_beat[1:0] == 2'd1) : read_issue & (read_beat[1:0] == 2'd1);
            req_ce[2] <= fill_write ? (cmp_beat[1:0] == 2'd2) : read_issue & (read_beat[1:0] == 2'd2);
            req_ce[3] <= fill_write ? (cmp_beat[1:0] == 2'd3) : read_issue & (read_beat[1:0] == 2'd3);
            req_we <= fill_write;
            req_read <= read_issue;
            fill_abort <= cmp_valid & cmp_abort;
            fill_done <= cmp_valid & cmp_done;
        end
        req_addr <= fill_write ? cmp_beat[9:2] : read_beat[9:2];
        hist_first <= cmp_first;
    end

    wire write_data_clk;

    pse_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (reset | fill_write),
        .test_enable (scan_en),
        .gclk        (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        req_wdata <= {12'd0, class1, 4'd0, cmp_point1, 12'd0, class0, 4'd0, cmp_point0};
    end

    assign bank_ce = req_ce;
    assign bank_we = {4{req_we}};
    assign bank_addr = {4{req_addr}};
    assign bank_wdata = {4{req_wdata}};

    // class histogram, cleared by the first beat of the next tile
    wire hist_clk;

    pse_clock_gate u_hist_gate (
        .clk         (clk),
        .enable      (reset | req_we),
        .test_enable (scan_en),
        .gclk        (hist_clk)
    );

    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_hist
            wire [1:0] hits = {1'b0, req_wdata[51:48] == c} + {1'b0, req_wdata[115:112] == c};

            always @(posedge hist_clk) begin
                hist[12*c +: 12] <= (hist_first ? 12'd0 : hist[12*c +: 12]) + {10'd0, hits};
            end
        end
    endgenerate

    // index base of each class, one class a cycle
    reg        base_pass;
    reg [3:0]  base_class;
    reg [11:0] base_count;
    reg        base_write;
    reg [3:0]  base_write_class;
    reg [11:0] base_sum;

    always @(posedge clk) begin
        if (reset) begin
            base_pass <= 1'b0;
            base_write <= 1'b0;
            index_pass <= 1'b0;
        end else begin
            if (fill_done)
                base_pass <= 1'b1;
            else if (base_class == 4'd0)
                base_pass <= 1'b0;
            base_write <= base_pass;
            if (base_write & (base_write_class == 4'd0))
                index_pass <= 1'b1;
            else if (index_done)
                index_pass <= 1'b0;
        end
        base_count <= hist[12*base_class +: 12];
        base_write_class <= base_class;
        if (fill_done) begin
            base_class <= 4'd15;
            base_sum <= 12'd0;
        end else begin
            if (base_pass)
                base_class <= base_class - 4'd1;
            if (base_write)
                base_sum <= base_sum + base_count;
        end
        if (~index_pass) begin
            read_phase <= 2'd0;
            read_beat <= 11'd0;
        end else begin
            read_phase <= read_phase + 2'd1;
            if (read_issue)
                read_beat <= read_beat + 11'd1;
        end
    end

    // index-pass read data, classes of the eight slots of one beat
    reg        read_wait1;
    reg        read_wait2;
    reg        class_valid;
    reg        class_next;
    reg        class_second;
    reg [31:0] class_word;

    always @(posedge clk) begin
        if (reset) begin
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
            class_valid <= 1'b0;
            class_next <= 1'b0;
            class_second <= 1'b0;
        end else begin
            read_wait1 <= req_read;
            read_wait2 <= read_wait1;
            class_valid <= read_wait2;
            class_next <= class_valid;
            class_second <= class_next;
        end
    end

    wire class_clk;

    pse_clock_gate u_class_gate (
        .clk         (clk),
        .enable      (reset | read_wait2),
        .test_enable (scan_en),
        .gclk        (class_clk)
    );

    always @(posedge class_clk) begin
        class_word <= {bank_rdata[499:496], bank_rdata[435:432], bank_rdata[371:368], bank_rdata[307:304],
                       bank_rdata[243:240], bank_rdata[179:176], bank_rdata[115:112], bank_rdata[51:48]};
    end

    // entries in arrival order, one every two cycles
    wire entry_take = class_valid | class_second;

    reg [10:0] entry_point;
    reg        e1_valid;
    reg        e1_last;
    reg [3:0]  e1_class;
    reg [10:0] e1_point;

    always @(posedge clk) begin
        if (reset)
            e1_valid <= 1'b0;
        else
            e1_valid <= entry_take;
        if (fill_done)
            entry_point <= 11'd0;
        else if (entry_take)
            entry_point <= entry_point + 11'd1;
        e1_class <= class_word[4*entry_point[2:0] +: 4];
        e1_point <= entry_point;
        e1_last <= (entry_point == 11'd2047);
    end

    // position in the quality order
    reg  [191:0] next_pos;
    wire [11:0]  class_pos = next_pos[12*e1_class +: 12];
    wire         position_clk;

    pse_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (reset | (base_write | e1_valid)),
        .test_enable (scan_en),
        .gclk        (position_clk)
    );

    generate
        for (c = 0; c < 16; c = c + 1) begin : g_pos
            always @(posedge position_clk) begin
                if (base_write & (base_write_class == c))
                    next_pos[12*c +: 12] <= base_sum;
                else if (e1_valid & (e1_class == c))
                    next_pos[12*c +: 12] <= class_pos + 12'd1;
            end
        end
    endgenerate

    reg        e2_valid;
    reg        e2_last;
    reg [10:0] e2_pos;
    reg [15:0] e2_entry;

    always @(posedge clk) begin
        if (reset)
            e2_valid <= 1'b0;
        else
            e2_valid <= e1_valid;
        e2_last <= e1_last;
        e2_pos <= class_pos[10:0];
        e2_entry <= {e1_class, e1_point, 1'b0};
    end

    // read-modify-write of the index word
    // The read of entry e+1 reaches the memory before the write of entry e, so a word that
    // repeats is taken from the last write instead.
    reg        s1_valid;
    reg        s1_last;
    reg [10:0] s1_pos;
    reg [15:0] s1_entry;
    reg        s2_valid;
    reg        s2_last;
    reg [10:0] s2_pos;
    reg [15:0] s2_entry;
    reg        s3_valid;
    reg        s3_last;
    reg [10:0] s3_pos;
    reg [15:0] s3_entry;
    reg        s3_bypass;
    reg [127:0] read_word;
    reg         last_valid;
    reg [7:0]   last_addr;
    reg [127:0] last_word;

    wire [127:0] base_word = s3_bypass ? last_word : read_word;
    reg  [127:0] merged_word;
    integer      slot;

    // entry insert, by slot compare to keep every part-select constant
    always @(*) begin
        merged_word = base_word;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if ({29'd0, s3_pos[2:0]} == slot)
                merged_word[16*slot +: 16] = s3_entry;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            index_done <= 1'b0;
        end else begin
            s1_valid <= e2_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            index_done <= s3_valid & s3_last;
        end
        s1_last <= e2_last;
        s1_pos <= e2_pos;
        s1_entry <= e2_entry;
        s2_last <= s1_last;
        s2_pos <= s1_pos;
        s2_entry <= s1_entry;
        s3_last <= s2_last;
        s3_pos <= s2_pos;
        s3_entry <= s2_entry;
        s3_bypass <= last_valid & (s2_pos[10:3] == last_addr);
        read_word <= index_rdata;
        if (fill_done)
            last_valid <= 1'b0;
        else if (s3_valid)
            last_valid <= 1'b1;
    end

    wire last_clk;

    pse_clock_gate u_last_gate (
        .clk         (clk),
        .enable      (reset | s3_valid),
        .test_enable (scan_en),
        .gclk        (last_clk)
    );

    always @(posedge last_clk) begin
        last_addr <= s3_pos[10:3];
        last_word <= merged_word;
    end

    assign index_ce = e2_valid | s3_valid;
    assign index_we = s3_valid;
    assign index_addr = s3_valid ? s3_pos[10:3] : e2_pos[10:3];
    assign index_wdata = merged_word;

endmodule
