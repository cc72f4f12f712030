module pse #(
    parameter LANES = 6
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ahb_clk,
    input  wire         ahb_rst_n,

    input  wire [127:0] pts_tdata,
    input  wire         pts_tvalid,
    input  wire         pts_tlast,
    output wire         pts_tready,

    output wire [63:0]  dsc_tdata,
    output wire         dsc_tvalid,
    output wire         dsc_tlast,
    output wire         dsc_tuser,
    input  wire         dsc_tready,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         scan_mode,
    input  wire         scan_en,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    localparam CFG_W = 201;
    localparam STATUS_W = 33;

    // resets
    wire core_rst_sync_n;
    wire core_rst_early_n;
    wire core_reset;
    wire port_reset;
    wire ahb_reset;

    pse_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .rst_in_n    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_early_n (core_rst_early_n),
        .rst_n       (core_rst_sync_n)
    );

    assign core_reset = ~core_rst_sync_n;
    assign port_reset = ~core_rst_early_n;
    assign ahb_reset = ~ahb_rst_n;

    assign scan_out = 8'd0;

    // registers and configuration crossing
    wire [CFG_W-1:0]    cfg_shadow;
    wire                commit_req;
    wire                commit_busy;
    wire [STATUS_W-1:0] status_ahb;
    wire [STATUS_W-1:0] status_core;
    wire [CFG_W-1:0]    cfg_core;

    pse_ahb_regs #(
        .LANES (LANES)
    ) u_ahb_regs (
        .clk           (ahb_clk),
        .reset         (ahb_reset),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .cfg_shadow    (cfg_shadow),
        .commit_req    (commit_req),
        .commit_busy   (commit_busy),
        .status        (status_ahb)
    );

    pse_config_cdc u_config_cdc (
        .ahb_clk     (ahb_clk),
        .ahb_reset   (ahb_reset),
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .cfg_shadow  (cfg_shadow),
        .commit_req  (commit_req),
        .commit_busy (commit_busy),
        .cfg_core    (cfg_core),
        .status_core (status_core),
        .status_ahb  (status_ahb)
    );

    // memories
    wire [7:0]    bank_ce;
    wire [7:0]    bank_we;
    wire [63:0]   bank_addr;
    wire [1023:0] bank_wdata;
    wire [1023:0] bank_rdata;
    wire [1:0]    index_ce;
    wire [1:0]    index_we;
    wire [15:0]   index_addr;
    wire [255:0]  index_wdata;
    wire [255:0]  index_rdata;

    pse_sram u_bank_a0 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[0]),
        .we        (bank_we[0]),
        .addr      (bank_addr[7:0]),
        .wdata     (bank_wdata[127:0]),
        .rdata     (bank_rdata[127:0])
    );

    pse_sram u_bank_a1 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[1]),
        .we        (bank_we[1]),
        .addr      (bank_addr[15:8]),
        .wdata     (bank_wdata[255:128]),
        .rdata     (bank_rdata[255:128])
    );

    pse_sram u_bank_a2 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[2]),
        .we        (bank_we[2]),
        .addr      (bank_addr[23:16]),
        .wdata     (bank_wdata[383:256]),
        .rdata     (bank_rdata[383:256])
    );

    pse_sram u_bank_a3 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[3]),
        .we        (bank_we[3]),
        .addr      (bank_addr[31:24]),
        .wdata     (bank_wdata[511:384]),
        .rdata     (bank_rdata[511:384])
    );

    pse_sram u_bank_b0 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[4]),
        .we        (bank_we[4]),
        .addr      (bank_addr[39:32]),
        .wdata     (bank_wdata[639:512]),
        .rdata     (bank_rdata[639:512])
    );

    pse_sram u_bank_b1 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[5]),
        .we        (bank_we[5]),
        .addr      (bank_addr[47:40]),
        .wdata     (bank_wdata[767:640]),
        .rdata     (bank_rdata[767:640])
    );

    pse_sram u_bank_b2 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[6]),
        .we        (bank_we[6]),
        .addr      (bank_addr[55:48]),
        .wdata     (bank_wdata[895:768]),
        .rdata     (bank_rdata[895:768])
    );

    pse_sram u_bank_b3 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (bank_ce[7]),
        .we        (bank_we[7]),
        .addr      (bank_addr[63:56]),
        .wdata     (bank_wdata[1023:896]),
        .rdata     (bank_rdata[1023:896])
    );

    pse_sram u_index_a (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (index_ce[0]),
        .we        (index_we[0]),
        .addr      (index_addr[7:0]),
        .wdata     (index_wdata[127:0]),
        .rdata     (index_rdata[127:0])
    );

    pse_sram u_index_b (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .ce        (index_ce[1]),
        .we        (index_we[1]),
        .addr      (index_addr[15:8]),
        .wdata     (index_wdata[255:128]),
        .rdata     (index_rdata[255:128])
    );

    // buffer states: 0 empty, 1 filling, 2 indexing, 3 ready, 4 processing, 5 draining
    wire [2:0] buf_state_a;
    wire [2:0] buf_state_b;
    wire [1:0] buf_empty;

    assign buf_empty[0] = (buf_state_a == 3'd0);
    assign buf_empty[1] = (buf_state_b == 3'd0);

    // ingest
    wire             fill_start;
    wire             fill_abort;
    wire             fill_done;
    wire             index_done;
    wire             fill_buf;
    wire [CFG_W-1:0] cfg_buf_a;
    wire [CFG_W-1:0] cfg_buf_b;
    wire [15:0]      seq_buf_a;
    wire [15:0]      seq_buf_b;
    wire             err_buf_a;
    wire             err_buf_b;
    wire [191:0]     hist;
    wire [15:0]      dropped;
    wire [3:0]       ing_bank_ce;
    wire [3:0]       ing_bank_we;
    wire [31:0]      ing_bank_addr;
    wire [511:0]     ing_bank_wdata;
    wire [511:0]     ing_bank_rdata;
    wire             ing_index_ce;
    wire             ing_index_we;
    wire [7:0]       ing_index_addr;
    wire [127:0]     ing_index_wdata;
    wire [127:0]     ing_index_rdata;

    pse_ingest u_ingest (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .port_reset      (port_reset),
        .pts_tdata       (pts_tdata),
        .pts_tvalid      (pts_tvalid),
        .pts_tlast       (pts_tlast),
        .pts_tready      (pts_tready),
        .cfg_core        (cfg_core),
        .buf_empty       (buf_empty),
        .fill_start      (fill_start),
        .fill_abort      (fill_abort),
        .fill_done       (fill_done),
        .index_done      (index_done),
        .fill_buf        (fill_buf),
        .cfg_buf_a       (cfg_buf_a),
        .cfg_buf_b       (cfg_buf_b),
        .seq_buf_a       (seq_buf_a),
        .seq_buf_b       (seq_buf_b),
        .err_buf_a       (err_buf_a),
        .err_buf_b       (err_buf_b),
        .hist            (hist),
        .dropped         (dropped),
        .bank_ce         (ing_bank_ce),
        .bank_we         (ing_bank_we),
        .bank_addr       (ing_bank_addr),
        .bank_wdata      (ing_bank_wdata),
        .bank_rdata      (ing_bank_rdata),
        .index_ce        (ing_index_ce),
        .index_we        (ing_index_we),
        .index_addr      (ing_index_addr),
        .index_wdata     (ing_index_wdata),
        .index_rdata     (ing_index_rdata)
    );

    // plane table, refit unit and its clock gate
    wire             tile_start;
    wire [31:0]      tile_seed;
    wire [15:0]      merge_cos;
    wire [15:0]      merge_dist;
    wire [191:0]     unlabelled;
    wire [11:0]      unlabelled_total;
    wire [1:0]       dec_valid;
    wire [7:0]       dec_class;
    wire             mom_start;
    wire [2:0]       mom_plane;
    wire [1:0]       mom_valid;
    wire [71:0]      mom_point;
    wire             mom_end;
    wire             refit_busy;
    wire [4:0]       tbl_valid;
    wire [59:0]      tbl_count;
    wire [254:0]     tbl_normal;
    wire [149:0]     tbl_offset;
    wire [79:0]      tbl_flat_mant;
    wire [24:0]      tbl_flat_exp;
    wire [14:0]      tbl_remap;

    pse_plane_table u_plane_table (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .tile_start       (tile_start),
        .hist             (hist),
        .merge_cos        (merge_cos),
        .merge_dist       (merge_dist),
        .unlabelled       (unlabelled),
        .unlabelled_total (unlabelled_total),
        .dec_valid        (dec_valid),
        .dec_class        (dec_class),
        .mom_start        (mom_start),
        .mom_plane        (mom_plane),
        .mom_valid        (mom_valid),
        .mom_point        (mom_point),
        .mom_end          (mom_end),
        .refit_busy       (refit_busy),
        .tbl_valid        (tbl_valid),
        .tbl_count        (tbl_count),
        .tbl_normal       (tbl_normal),
        .tbl_offset       (tbl_offset),
        .tbl_flat_mant    (tbl_flat_mant),
        .tbl_flat_exp     (tbl_flat_exp),
        .tbl_remap        (tbl_remap)
    );

    // sampler
    wire             plane_start;
    wire             samp_mem_req;
    wire             samp_mem_grant;
    wire             samp_index_ce;
    wire [7:0]       samp_index_addr;
    wire [3:0]       samp_bank_ce;
    wire [7:0]       samp_bank_addr;
    wire [127:0]     core_index_rdata;
    wire [511:0]     core_bank_rdata;
    wire             capture_req;
    wire             pass_start;
    wire             stream_ready;
    wire             strm_valid;
    wire             strm_last;
    wire [511:0]     strm_points;
    wire             hyp_valid;
    wire             hyp_take;
    wire [50:0]      hyp_normal;
    wire [29:0]      hyp_offset;
    wire [3:0]       hyp_cmin;
    wire [11:0]      hyp_m;
    wire             hyp_degenerate;
    wire [4:0]       hyp_index;

    pse_sampler u_sampler (
        .clk            (core_clk),
        .reset          (core_reset),
        .tile_start     (tile_start),
        .seed           (tile_seed),
        .plane_start    (plane_start),
        .unlabelled     (unlabelled),
        .mem_req        (samp_mem_req),
        .mem_grant      (samp_mem_grant),
        .index_ce       (samp_index_ce),
        .index_addr     (samp_index_addr),
        .index_rdata    (core_index_rdata),
        .bank_ce        (samp_bank_ce),
        .bank_addr      (samp_bank_addr),
        .bank_rdata     (core_bank_rdata),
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

    // output
    wire             out_take;
    wire             out_busy;
    wire [15:0]      hdr_seq;
    wire             hdr_err;
    wire             drain_done;
    wire [15:0]      tiles_sent;
    wire             out_bank_ce;
    wire [7:0]       out_bank_addr;
    wire [511:0]     out_bank_rdata;

    pse_output u_output (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .port_reset    (port_reset),
        .dsc_tdata     (dsc_tdata),
        .dsc_tvalid    (dsc_tvalid),
        .dsc_tlast     (dsc_tlast),
        .dsc_tuser     (dsc_tuser),
        .dsc_tready    (dsc_tready),
        .take          (out_take),
        .busy          (out_busy),
        .hdr_seq       (hdr_seq),
        .hdr_err       (hdr_err),
        .tbl_valid     (tbl_valid),
        .tbl_count     (tbl_count),
        .tbl_normal    (tbl_normal),
        .tbl_offset    (tbl_offset),
        .tbl_flat_mant (tbl_flat_mant),
        .tbl_flat_exp  (tbl_flat_exp),
        .tbl_remap     (tbl_remap),
        .drain_done    (drain_done),
        .tiles_sent    (tiles_sent),
        .bank_ce       (out_bank_ce),
        .bank_addr     (out_bank_addr),
        .bank_rdata    (out_bank_rdata)
    );

    // status for the AHB side
    assign status_core = {~(buf_empty[0] & buf_empty[1]), tiles_sent, dropped};

    // processing core control
    wire                  early_stop_disable;
    wire                  lane_enable;
    wire [50:0]           lane_normal;
    wire [29:0]           lane_offset;
    wire [26:0]           lane_limit;
    wire [3:0]            lane_cmin;
    wire                  lane_degenerate;
    wire                  point_clear;
    wire                  point_valid;
    wire                  point_ready;
    wire [LANES-1:0]      lane_out_valid;
    wire [LANES-1:0]      lane_out_inlier;
    wire [LANES-1:0]      lane_out_in_sub;
    wire                  score_clear;
    wire                  result_valid;
    wire [4:0]            result_index;
    wire [11:0]           result_m;
    wire                  decision_valid;
    wire [1:0]            decision;
    wire [50:0]           best_normal;
    wire [29:0]           best_offset;
    wire                  label_start;
    wire [2:0]            label_plane;
    wire                  label_busy;
    wire                  label_done;
    wire                  label_ce;
    wire                  label_we;
    wire [7:0]            label_addr;
    wire [511:0]          label_wdata;
    wire                  label_word_valid;
    wire [3:0]            core_bank_ce;
    wire                  core_bank_we;
    wire [7:0]            core_bank_addr;
    wire                  core_index_ce;
    wire [7:0]            core_index_addr;

    pse_control #(
        .LANES (LANES)
    ) u_control (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .fill_start         (fill_start),
        .fill_abort         (fill_abort),
        .fill_done          (fill_done),
        .index_done         (index_done),
        .fill_buf           (fill_buf),
        .cfg_buf_a          (cfg_buf_a),
        .cfg_buf_b          (cfg_buf_b),
        .seq_buf_a          (seq_buf_a),
        .seq_buf_b          (seq_buf_b),
        .err_buf_a          (err_buf_a),
        .err_buf_b          (err_buf_b),
        .buf_state_a        (buf_state_a),
        .buf_state_b        (buf_state_b),
        .tile_start         (tile_start),
        .tile_seed          (tile_seed),
        .merge_cos          (merge_cos),
        .merge_dist         (merge_dist),
        .early_stop_disable (early_stop_disable),
        .unlabelled_total   (unlabelled_total),
        .refit_busy         (refit_busy),
        .plane_start        (plane_start),
        .samp_mem_req       (samp_mem_req),
        .samp_mem_grant     (samp_mem_grant),
        .samp_index_ce      (samp_index_ce),
        .samp_index_addr    (samp_index_addr),
        .samp_bank_ce       (samp_bank_ce),
        .samp_bank_addr     (samp_bank_addr),
        .capture_req        (capture_req),
        .pass_start         (pass_start),
        .stream_ready       (stream_ready),
        .strm_valid         (strm_valid),
        .strm_last          (strm_last),
        .strm_points        (strm_points),
        .hyp_valid          (hyp_valid),
        .hyp_take           (hyp_take),
        .hyp_normal         (hyp_normal),
        .hyp_offset         (hyp_offset),
        .hyp_cmin           (hyp_cmin),
        .hyp_m              (hyp_m),
        .hyp_degenerate     (hyp_degenerate),
        .hyp_index          (hyp_index),
        .lane_enable        (lane_enable),
        .lane_normal        (lane_normal),
        .lane_offset        (lane_offset),
        .lane_limit         (lane_limit),
        .lane_cmin          (lane_cmin),
        .lane_degenerate    (lane_degenerate),
        .point_clear        (point_clear),
        .point_valid        (point_valid),
        .point_ready        (point_ready),
        .lane_out_valid     (lane_out_valid),
        .score_clear        (score_clear),
        .result_valid       (result_valid),
        .result_index       (result_index),
        .result_m           (result_m),
        .decision_valid     (decision_valid),
        .decision           (decision),
        .best_normal        (best_normal),
        .best_offset        (best_offset),
        .label_start        (label_start),
        .label_plane        (label_plane),
        .label_done         (label_done),
        .label_ce           (label_ce),
        .label_we           (label_we),
        .label_addr         (label_addr),
        .label_word_valid   (label_word_valid),
        .out_take           (out_take),
        .out_busy           (out_busy),
        .hdr_seq            (hdr_seq),
        .hdr_err            (hdr_err),
        .drain_done         (drain_done),
        .core_bank_ce       (core_bank_ce),
        .core_bank_we       (core_bank_we),
        .core_bank_addr     (core_bank_addr),
        .core_bank_rdata    (core_bank_rdata),
        .core_index_ce      (core_index_ce),
        .core_index_addr    (core_index_addr)
    );

    // bank multiplexer
    pse_bank_mux u_bank_mux (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .buf_state_a      (buf_state_a),
        .buf_state_b      (buf_state_b),
        .fill_buf         (fill_buf),
        .ing_bank_ce      (ing_bank_ce),
        .ing_bank_we      (ing_bank_we),
        .ing_bank_addr    (ing_bank_addr),
        .ing_bank_wdata   (ing_bank_wdata),
        .ing_bank_rdata   (ing_bank_rdata),
        .ing_index_ce     (ing_index_ce),
        .ing_index_we     (ing_index_we),
        .ing_index_addr   (ing_index_addr),
        .ing_index_wdata  (ing_index_wdata),
        .ing_index_rdata  (ing_index_rdata),
        .core_bank_ce     (core_bank_ce),
        .core_bank_we     (core_bank_we),
        .core_bank_addr   (core_bank_addr),
        .core_bank_wdata  (label_wdata),
        .core_bank_rdata  (core_bank_rdata),
        .core_index_ce    (core_index_ce),
        .core_index_addr  (core_index_addr),
        .core_index_rdata (core_index_rdata),
        .out_bank_ce      (out_bank_ce),
        .out_bank_addr    (out_bank_addr),
        .out_bank_rdata   (out_bank_rdata),
        .bank_ce          (bank_ce),
        .bank_we          (bank_we),
        .bank_addr        (bank_addr),
        .bank_wdata       (bank_wdata),
        .bank_rdata       (bank_rdata),
        .index_ce         (index_ce),
        .index_we         (index_we),
        .index_addr       (index_addr),
        .index_wdata      (index_wdata),
        .index_rdata      (index_rdata)
    );

    // point buffer between the read register and the lanes
    wire [LANES-1:0]      point_out_valid;
    wire [64*LANES-1:0]   point_out_points;

    pse_point_buffer #(
        .LANES (LANES)
    ) u_point_buffer (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .clear      (point_clear),
        .in_valid   (point_valid),
        .in_points  (strm_points),
        .in_ready   (point_ready),
        .out_valid  (point_out_valid),
        .out_points (point_out_points)
    );

    // lanes, each behind its own clock gate
    // a label pass feeds the lanes from the label unit and a scoring pass
    // from the point buffer, both of which carry the read register at eight
    wire [LANES-1:0]      label_lane_valid;
    wire [64*LANES-1:0]   label_lane_points;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire        lane_clk;
            wire        in_valid = point_out_valid[lane] | label_lane_valid[lane];
            wire [63:0] in_point = label_busy ? label_lane_points[64 * lane +: 64] : point_out_points[64 * lane +: 64];

            pse_clock_gate u_lane_gate (
                .clk         (core_clk),
                .enable      (lane_enable),
                .test_enable (scan_en),
                .gclk        (lane_clk)
            );

            pse_lane u_lane (
                .clk            (lane_clk),
                .reset          (core_reset),
                .hyp_normal     (lane_normal),
                .hyp_offset     (lane_offset),
                .hyp_limit      (lane_limit),
                .hyp_cmin       (lane_cmin),
                .hyp_degenerate (lane_degenerate),
                .in_valid       (in_valid),
                .in_point       (in_point),
                .out_valid      (lane_out_valid[lane]),
                .out_inlier     (lane_out_inlier[lane]),
                .out_in_sub     (lane_out_in_sub[lane])
            );
        end
    endgenerate

    // inlier counts and stop rule
    wire [11:0] inliers;
    wire [11:0] inliers_sub;

    pse_score #(
        .LANES (LANES)
    ) u_score (
        .clk         (core_clk),
        .reset       (core_reset),
        .clear       (score_clear),
        .lane_valid  (lane_out_valid),
        .lane_inlier (lane_out_inlier),
        .lane_in_sub (lane_out_in_sub),
        .inliers     (inliers),
        .inliers_sub (inliers_sub)
    );

    // the label pass recounts the inliers, so I(b) is not needed here
    /* verilator lint_off PINCONNECTEMPTY */
    pse_stop u_stop (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .plane_start        (plane_start),
        .early_stop_disable (early_stop_disable),
        .unlabelled_total   (unlabelled_total),
        .result_valid       (result_valid),
        .result_index       (result_index),
        .inliers            (inliers),
        .inliers_sub        (inliers_sub),
        .result_m           (result_m),
        .result_normal      (lane_normal),
        .result_offset      (lane_offset),
        .decision_valid     (decision_valid),
        .decision           (decision),
        .best_normal        (best_normal),
        .best_offset        (best_offset),
        .best_inliers       ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // label pass
    pse_label #(
        .LANES (LANES)
    ) u_label (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .start           (label_start),
        .plane           (label_plane),
        .busy            (label_busy),
        .done            (label_done),
        .mem_ce          (label_ce),
        .mem_we          (label_we),
        .mem_addr        (label_addr),
        .mem_wdata       (label_wdata),
        .word_valid      (label_word_valid),
        .word            (strm_points),
        .lane_valid      (label_lane_valid),
        .lane_points     (label_lane_points),
        .lane_out_valid  (lane_out_valid[0]),
        .lane_out_inlier (lane_out_inlier),
        .mom_start       (mom_start),
        .mom_plane       (mom_plane),
        .mom_valid       (mom_valid),
        .mom_point       (mom_point),
        .mom_end         (mom_end),
        .dec_valid       (dec_valid),
        .dec_class       (dec_class)
    );

endmodule
