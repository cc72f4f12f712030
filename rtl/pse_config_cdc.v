module pse_config_cdc (
    input  wire         ahb_clk,
    input  wire         ahb_reset,
    input  wire         core_clk,
    input  wire         core_reset,

    input  wire [200:0] cfg_shadow,
    input  wire         commit_req,
    output wire         commit_busy,
    output reg  [200:0] cfg_core,

    input  wire [32:0]  status_core,
    output reg  [32:0]  status_ahb
);

    // reset values of the configuration set
    localparam [200:0] CFG_RESET = {1'b0, 16'd64, 16'd32440, 32'd1, 16'd32,
                                    120'hF0E0D0_C0B0A090_80706050_40302010};

    // configuration, AHB side
    // The transfer bank has no reset and is loaded only while the handshake is idle, so a
    // reset of either side never changes it under a request.
    reg [200:0] cfg_xfer;
    reg         cfg_req;
    reg         cfg_pending;
    wire        cfg_ack_ahb;

    wire cfg_idle = ~cfg_req & ~cfg_ack_ahb;
    wire cfg_start = cfg_idle & (commit_req | cfg_pending);

    always @(posedge ahb_clk) begin
        if (cfg_start)
            cfg_xfer <= cfg_shadow;
    end

    always @(posedge ahb_clk) begin
        if (ahb_reset) begin
            cfg_req <= 1'b0;
            cfg_pending <= 1'b0;
        end else begin
            if (cfg_start)
                cfg_req <= 1'b1;
            else if (cfg_ack_ahb)
                cfg_req <= 1'b0;

            if (cfg_start)
                cfg_pending <= 1'b0;
            else if (commit_req)
                cfg_pending <= 1'b1;
        end
    end

    assign commit_busy = cfg_req | cfg_ack_ahb | cfg_pending;

    // configuration, core side
    wire cfg_req_core;
    reg  cfg_ack;

    pse_sync u_cfg_req_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (cfg_req),
        .q     (cfg_req_core)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            cfg_ack <= 1'b0;
            cfg_core <= CFG_RESET;
        end else begin
            cfg_ack <= cfg_req_core;
            if (cfg_req_core & ~cfg_ack)
                cfg_core <= cfg_xfer;
        end
    end

    pse_sync u_cfg_ack_sync (
        .clk   (ahb_clk),
        .reset (ahb_reset),
        .d     (cfg_ack),
        .q     (cfg_ack_ahb)
    );

    // status, core side
    reg  [32:0] status_xfer;
    reg         status_req;
    wire        status_ack_core;

    wire status_idle = ~status_req & ~status_ack_core;

    // The bank holds still during a core reset, because the AHB side can still be taking it
    // from a request that the reset has just withdrawn.
    always @(posedge core_clk) begin
        if (status_idle & ~core_reset)
            status_xfer <= status_core;
    end

    always @(posedge core_clk) begin
        if (core_reset)
            status_req <= 1'b0;
        else if (status_idle)
            status_req <= 1'b1;
        else if (status_ack_core)
            status_req <= 1'b0;
    end

    // status, AHB side
    wire status_req_ahb;
    reg  status_ack;

    pse_sync u_status_req_sync (
        .clk   (ahb_clk),
        .reset (ahb_reset),
        .d     (status_req),
        .q     (status_req_ahb)
    );

    always @(posedge ahb_clk) begin
        if (ahb_reset) begin
            status_ack <= 1'b0;
            status_ahb <= 33'd0;
        end else begin
            status_ack <= status_req_ahb;
            if (status_req_ahb & ~status_ack)
                status_ahb <= status_xfer;
        end
    end

    pse_sync u_status_ack_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     (status_ack),
        .q     (status_ack_core)
    );

endmodule
