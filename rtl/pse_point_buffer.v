module pse_point_buffer #(
    parameter LANES = 8
) (
    // the eight-lane buffer is a wire and uses no clock
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  scan_en,
    input  wire                  clear,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                  in_valid,
    input  wire [511:0]          in_points,
    output wire                  in_ready,
    output wire [LANES-1:0]      out_valid,
    output wire [64*LANES-1:0]   out_points
);

    genvar lane;
    genvar run_value;

    generate
        if (LANES == 8) begin : g_direct
            assign in_ready = 1'b1;
            assign out_valid = {8{in_valid}};
            assign out_points = in_points;
        end else begin : g_paced
            localparam LEFT = 8 - LANES;
            localparam [2:0] LANE_COUNT = LANES[2:0];
            localparam [2:0] SURPLUS = LEFT[2:0];
            localparam RUNS = LANES / LEFT;
            localparam RUN_BITS = (RUNS > 3) ? 3 : 2;

            // read pacing
            // The pattern does not depend on the data, so a constant delay
            // from in_ready to in_valid never lets more than LANES points wait.
            reg [2:0] pace;

            always @(posedge clk) begin
                if (reset || clear) begin
                    pace <= 3'd0;
                end else begin
                    pace <= pace + SURPLUS;
                end
            end

            assign in_ready = (pace < LANE_COUNT);

            // reads in a row, each leaving 8 - LANES points held over
            reg [RUN_BITS-1:0] run;

            always @(posedge clk) begin
                if (reset || clear) begin
                    run <= {RUN_BITS{1'b0}};
                end else if (in_valid) begin
                    run <= run + 1'b1;
                end else begin
                    run <= {RUN_BITS{1'b0}};
                end
            end

            // tail of the last read
            reg [64*LANES-1:0] held;
            wire               held_clk;

            pse_clock_gate u_held_gate (
                .clk         (clk),
                .enable      (reset | in_valid),
                .test_enable (scan_en),
                .gclk        (held_clk)
            );

            always @(posedge held_clk) begin
                held <= in_points[511 -: 64*LANES];
            end

            // held points go out first, then the new read in order
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                localparam LAST_NEW_RUN = lane / LEFT;
                localparam [RUN_BITS-1:0] LAST_NEW = LAST_NEW_RUN[RUN_BITS-1:0];

                wire [64*(RUNS+1)-1:0] source;

                for (run_value = 0; run_value <= RUNS; run_value = run_value + 1) begin : g_source
                    if (run_value * LEFT <= lane) begin : g_new
                        assign source[64*run_value +: 64] = in_points[64*(lane-run_value*LEFT) +: 64];
                    end else begin : g_held
                        assign source[64*run_value +: 64] = held[64*(LANES-run_value*LEFT+lane) +: 64];
                    end
                end

                assign out_valid[lane] = in_valid | (run > LAST_NEW);
                assign out_points[64*lane +: 64] = source[64*run +: 64];
            end
        end
    endgenerate

endmodule
