module pse_output (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          port_reset,

    output reg  [63:0]   dsc_tdata,
    output reg           dsc_tvalid,
    output reg           dsc_tlast,
    output reg           dsc_tuser,
    input  wire          dsc_tready,

    input  wire          take,
    output reg           busy,
    input  wire [15:0]   hdr_seq,
    input  wire          hdr_err,
    input  wire [4:0]    tbl_valid,
    input  wire [59:0]   tbl_count,
    input  wire [254:0]  tbl_normal,
    // verilator lint_off UNUSEDSIGNAL
    // the descriptor carries offset bits 28:0 of each plane
    input  wire [149:0]  tbl_offset,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [79:0]   tbl_flat_mant,
    input  wire [24:0]   tbl_flat_exp,
    input  wire [14:0]   tbl_remap,

    output reg           drain_done,
    output reg  [15:0]   tiles_sent,

    output wire          bank_ce,
    output wire [7:0]    bank_addr,
    // verilator lint_off UNUSEDSIGNAL
    // only the label field of each slot leaves the block
    input  wire [511:0]  bank_rdata
    // verilator lint_on UNUSEDSIGNAL
);

    localparam [1:0] PHASE_HEADER = 2'd0;
    localparam [1:0] PHASE_DESC   = 2'd1;
    localparam [1:0] PHASE_LABEL  = 2'd2;
    localparam [1:0] PHASE_TAIL   = 2'd3;

    // copy of the finished tile
    reg [15:0]  copy_seq;
    reg         copy_err;
    reg [4:0]   copy_valid;
    reg [314:0] copy_beat0;
    reg [249:0] copy_beat1;
    reg [14:0]  copy_remap;

    integer i;

    wire copy_clk;

    pse_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (reset | take),
        .test_enable (scan_en),
        .gclk        (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy_seq <= hdr_seq;
        copy_err <= hdr_err;
        copy_valid <= tbl_valid;
        copy_remap <= tbl_remap;
        for (i = 0; i < 5; i = i + 1) begin
            copy_beat0[63*i +: 63] <= {tbl_normal[51*i +: 51], tbl_count[12*i +: 12]};
            copy_beat1[50*i +: 50] <= {tbl_flat_mant[16*i +: 16], tbl_offset[30*i +: 29],
                                       tbl_flat_exp[5*i +: 5]};
        end
    end

    // beat sequence
    reg [1:0] phase;
    reg [4:0] desc_left;
    reg       desc_second;

    wire [4:0] desc_pick;

    assign desc_pick[0] = desc_left[0];
    assign desc_pick[1] = desc_left[1] & ~desc_left[0];
    assign desc_pick[2] = desc_left[2] & ~|desc_left[1:0];
    assign desc_pick[3] = desc_left[3] & ~|desc_left[2:0];
    assign desc_pick[4] = desc_left[4] & ~|desc_left[3:0];

    wire [4:0] desc_rest = desc_left & ~desc_pick;

    wire [2:0] plane_count = {2'd0, copy_valid[0]} + {2'd0, copy_valid[1]} + {2'd0, copy_valid[2]} +
                             {2'd0, copy_valid[3]} + {2'd0, copy_valid[4]};

    reg [62:0] desc_beat0;
    reg [49:0] desc_beat1;
    reg [2:0]  desc_label;

    always @(*) begin
        desc_beat0 = 63'd0;
        desc_beat1 = 50'd0;
        desc_label = 3'd0;
        for (i = 0; i < 5; i = i + 1) begin
            desc_beat0 = desc_beat0 | ({63{desc_pick[i]}} & copy_beat0[63*i +: 63]);
            desc_beat1 = desc_beat1 | ({50{desc_pick[i]}} & copy_beat1[50*i +: 50]);
            desc_label = desc_label | ({3{desc_pick[i]}} & (i[2:0] + 3'd1));
        end
    end

    // label reads, two a beat, issued only when the beat will have room
    reg [8:0] read_addr;
    reg       read_second;
    reg [1:0] occupancy;

    wire read_first = busy & (phase == PHASE_LABEL) & ~read_second & (occupancy != 2'd3) & ~read_addr[8];

    assign bank_ce = read_first | read_second;
    assign bank_addr = read_addr[7:0];

    reg read_wait1;
    reg read_wait1_odd;
    reg read_wait1_last;
    reg read_wait2;
    reg read_wait2_odd;
    reg read_wait2_last;

    always @(posedge clk) begin
        if (reset) begin
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
        end else begin
            read_wait1 <= bank_ce;
            read_wait2 <= read_wait1;
        end
        read_wait1_odd <= read_addr[0];
        read_wait1_last <= (read_addr[7:0] == 8'd255);
        read_wait2_odd <= read_wait1_odd;
        read_wait2_last <= read_wait1_last;
    end

    // raw labels of eight points, then the even half of a beat
    reg [31:0] label_word;
    reg        label_valid;
    reg        label_odd;
    reg        label_last;
    reg [31:0] label_even;

    wire beat_ready = label_valid & label_odd;

    // upstream beat into the output register pair
    reg        up_valid;
    reg [63:0] up_data;
    reg        up_last;
    reg        up_user;
    reg        skid_valid;

    wire up_take = up_valid & ~skid_valid;

    function [3:0] remap_label;
        input [3:0]  raw;
        input [14:0] remap;
        begin
            case (raw)
                4'd1:    remap_label = {1'b0, remap[2:0]};
                4'd2:    remap_label = {1'b0, remap[5:3]};
                4'd3:    remap_label = {1'b0, remap[8:6]};
                4'd4:    remap_label = {1'b0, remap[11:9]};
                4'd5:    remap_label = {1'b0, remap[14:12]};
                default: remap_label = 4'd0;
            endcase
        end
    endfunction

    reg [63:0] label_beat;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            label_beat[4*i +: 4] = remap_label(label_even[4*i +: 4], copy_remap);
            label_beat[32 + 4*i +: 4] = remap_label(label_word[4*i +: 4], copy_remap);
        end
    end

    always @(*) begin
        up_valid = 1'b0;
        up_data = label_beat;
        up_last = 1'b0;
        up_user = 1'b1;
        case (phase)
            PHASE_HEADER: begin
                up_valid = busy;
                up_data = {39'd0, copy_err, 5'd0, plane_count, copy_seq};
            end
            PHASE_DESC: begin
                up_valid = busy;
                up_data = desc_second ? {11'd0, desc_beat1, desc_label} : {1'b0, desc_beat0};
            end
            PHASE_LABEL: begin
                up_valid = busy & beat_ready;
                up_last = label_last;
                up_user = 1'b0;
            end
            default: begin
                up_user = 1'b0;
            end
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            label_valid <= 1'b0;
        end else if (read_wait2) begin
            label_valid <= 1'b1;
        end else if (label_valid & (~label_odd | up_take)) begin
            label_valid <= 1'b0;
        end
    end

    // label word and even half, each on its own gate
    wire word_clk;
    wire even_clk;

    pse_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (reset | read_wait2),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    pse_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (reset | (label_valid & ~label_odd)),
        .test_enable (scan_en),
        .gclk        (even_clk)
    );

    always @(posedge word_clk) begin
        for (i = 0; i < 8; i = i + 1)
            label_word[4*i +: 4] <= bank_rdata[64*i + 44 +: 4];
        label_odd <= read_wait2_odd;
        label_last <= read_wait2_last;
    end

    always @(posedge even_clk) begin
        label_even <= label_word;
    end

    // sequence state
    wire port_take = dsc_tvalid & dsc_tready;
    wire tile_sent = port_take & dsc_tlast;
    wire beat_added = (up_take & (phase != PHASE_LABEL)) | read_first;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            phase <= PHASE_HEADER;
            read_second <= 1'b0;
            occupancy <= 2'd0;
            drain_done <= 1'b0;
        end else begin
            if (take)
                busy <= 1'b1;
            else if (tile_sent)
                busy <= 1'b0;

            if (take) begin
                phase <= PHASE_HEADER;
            end else if (up_take) begin
                case (phase)
                    PHASE_HEADER: phase <= (copy_valid != 5'd0) ? PHASE_DESC : PHASE_LABEL;
                    PHASE_DESC:   phase <= (desc_second & (desc_rest == 5'd0)) ? PHASE_LABEL : PHASE_DESC;
                    PHASE_LABEL:  phase <= label_last ? PHASE_TAIL : PHASE_LABEL;
                    default:      phase <= phase;
                endcase
            end

            read_second <= read_first;
            occupancy <= occupancy + {1'b0, beat_added} - {1'b0, port_take};
            drain_done <= tile_sent;
        end

        if (take) begin
            desc_left <= tbl_valid;
            desc_second <= 1'b0;
            read_addr <= 9'd0;
        end else begin
            if (up_take & (phase == PHASE_DESC)) begin
                desc_second <= ~desc_second;
                if (desc_second)
                    desc_left <= desc_rest;
            end
            if (bank_ce)
                read_addr <= read_addr + 9'd1;
        end
    end

    // tile counter
    // The counter counts the registered drain_done, so the port's ready reaches only single flops.
    wire count_clk;

    pse_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (reset | drain_done),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    always @(posedge count_clk) begin
        if (reset)
            tiles_sent <= 16'd0;
        else
            tiles_sent <= tiles_sent + 16'd1;
    end

    // output register and skid register
    reg [63:0] skid_data;
    reg        skid_last;
    reg        skid_user;

    wire out_load = ~dsc_tvalid | dsc_tready;

    always @(posedge clk) begin
        if (port_reset) begin
            dsc_tvalid <= 1'b0;
            dsc_tlast <= 1'b0;
            dsc_tuser <= 1'b0;
        end else if (out_load) begin
            dsc_tvalid <= skid_valid | up_valid;
            dsc_tlast <= skid_valid ? skid_last : up_last;
            dsc_tuser <= skid_valid ? skid_user : up_user;
        end
        if (out_load)
            dsc_tdata <= skid_valid ? skid_data : up_data;
    end

    always @(posedge clk) begin
        if (reset)
            skid_valid <= 1'b0;
        else if (out_load)
            skid_valid <= 1'b0;
        else if (up_take)
            skid_valid <= 1'b1;
        if (~skid_valid) begin
            skid_data <= up_data;
            skid_last <= up_last;
            skid_user <= up_user;
        end
    end

endmodule
