module pse_ahb_regs #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         ahb_hsel,
    // verilator lint_off UNUSEDSIGNAL
    // every access acts on the whole register, so the byte address, size, burst and
    // protection are ignored, and NONSEQ and SEQ are served alike
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    output wire [200:0] cfg_shadow,
    output reg          commit_req,
    input  wire         commit_busy,
    input  wire [32:0]  status
);

    localparam [3:0] REG_ID      = 4'd0;
    localparam [3:0] REG_CTRL    = 4'd1;
    localparam [3:0] REG_COMMIT  = 4'd2;
    localparam [3:0] REG_STATUS  = 4'd3;
    localparam [3:0] REG_ERROR   = 4'd4;
    localparam [3:0] REG_DROPPED = 4'd5;
    localparam [3:0] REG_TILES   = 4'd6;
    localparam [3:0] REG_THRESH0 = 4'd8;
    localparam [3:0] REG_THRESH1 = 4'd9;
    localparam [3:0] REG_THRESH2 = 4'd10;
    localparam [3:0] REG_THRESH3 = 4'd11;
    localparam [3:0] REG_DIST    = 4'd12;
    localparam [3:0] REG_SEED    = 4'd13;
    localparam [3:0] REG_MERGE   = 4'd14;

    localparam [7:0] LANE_COUNT = LANES;

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // address phase
    wire       transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire       mapped = (ahb_haddr[11:6] == 6'd0);
    wire [3:0] index = ahb_haddr[5:2];

    reg       write_pending;
    reg [3:0] write_index;

    always @(posedge clk) begin
        if (reset)
            write_pending <= 1'b0;
        else
            write_pending <= transfer & ahb_hwrite & mapped;
        write_index <= index;
    end

    wire write_ctrl    = write_pending & (write_index == REG_CTRL);
    wire write_commit  = write_pending & (write_index == REG_COMMIT);
    wire write_error   = write_pending & (write_index == REG_ERROR);
    wire write_thresh0 = write_pending & (write_index == REG_THRESH0);
    wire write_thresh1 = write_pending & (write_index == REG_THRESH1);
    wire write_thresh2 = write_pending & (write_index == REG_THRESH2);
    wire write_thresh3 = write_pending & (write_index == REG_THRESH3);
    wire write_dist    = write_pending & (write_index == REG_DIST);
    wire write_seed    = write_pending & (write_index == REG_SEED);
    wire write_merge   = write_pending & (write_index == REG_MERGE);

    // shadow set
    reg        early_stop_disable;
    reg [31:0] thresh0;
    reg [31:0] thresh1;
    reg [31:0] thresh2;
    reg [23:0] thresh3;
    reg [15:0] dist_thr;
    reg [31:0] seed;
    reg [15:0] merge_cos;
    reg [15:0] merge_dist;

    always @(posedge clk) begin
        if (reset) begin
            early_stop_disable <= 1'b0;
            thresh0 <= 32'h4030_2010;
            thresh1 <= 32'h8070_6050;
            thresh2 <= 32'hC0B0_A090;
            thresh3 <= 24'hF0_E0D0;
            dist_thr <= 16'd32;
            seed <= 32'd1;
            merge_cos <= 16'd32440;
            merge_dist <= 16'd64;
        end else begin
            if (write_ctrl)
                early_stop_disable <= ahb_hwdata[0];
            if (write_thresh0)
                thresh0 <= ahb_hwdata;
            if (write_thresh1)
                thresh1 <= ahb_hwdata;
            if (write_thresh2)
                thresh2 <= ahb_hwdata;
            if (write_thresh3)
                thresh3 <= ahb_hwdata[23:0];
            if (write_dist)
                dist_thr <= ahb_hwdata[15:0];
            if (write_seed)
                seed <= ahb_hwdata;
            if (write_merge) begin
                merge_cos <= ahb_hwdata[15:0];
                merge_dist <= ahb_hwdata[31:16];
            end
        end
    end

    assign cfg_shadow = {early_stop_disable, merge_dist, merge_cos, seed, dist_thr,
                         thresh3, thresh2, thresh1, thresh0};

    // commit, one cycle after the data phase
    always @(posedge clk) begin
        if (reset)
            commit_req <= 1'b0;
        else
            commit_req <= write_commit & ahb_hwdata[0];
    end

    // tile length error
    wire [15:0] dropped = status[15:0];
    wire [15:0] tiles = status[31:16];
    wire        core_active = status[32];

    reg [15:0] dropped_seen;
    reg        tile_length_error;

    wire error_set = (dropped != dropped_seen) & (dropped != 16'd0);
    wire error_clear = write_error & ahb_hwdata[0];

    always @(posedge clk) begin
        if (reset) begin
            dropped_seen <= 16'd0;
            tile_length_error <= 1'b0;
        end else begin
            dropped_seen <= dropped;
            tile_length_error <= error_set | (tile_length_error & ~error_clear);
        end
    end

    // read data, taken at the end of the address phase
    reg [31:0] read_value;

    always @(*) begin
        case (index)
            REG_ID:      read_value = {16'h5053, 8'h01, LANE_COUNT};
            REG_CTRL:    read_value = {31'd0, early_stop_disable};
            REG_COMMIT:  read_value = {31'd0, commit_busy | commit_req};
            REG_STATUS:  read_value = {31'd0, core_active};
            REG_ERROR:   read_value = {31'd0, tile_length_error};
            REG_DROPPED: read_value = {16'd0, dropped};
            REG_TILES:   read_value = {16'd0, tiles};
            REG_THRESH0: read_value = thresh0;
            REG_THRESH1: read_value = thresh1;
            REG_THRESH2: read_value = thresh2;
            REG_THRESH3: read_value = {8'd0, thresh3};
            REG_DIST:    read_value = {16'd0, dist_thr};
            REG_SEED:    read_value = seed;
            REG_MERGE:   read_value = {merge_dist, merge_cos};
            default:     read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (reset)
            ahb_hrdata <= 32'd0;
        else if (transfer & ~ahb_hwrite)
            ahb_hrdata <= mapped ? read_value : 32'd0;
    end

endmodule
