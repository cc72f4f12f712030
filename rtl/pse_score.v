module pse_score #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             clear,
    input  wire [LANES-1:0] lane_valid,
    input  wire [LANES-1:0] lane_inlier,
    input  wire [LANES-1:0] lane_in_sub,
    output reg  [11:0]      inliers,
    output reg  [11:0]      inliers_sub
);

    wire [LANES-1:0] hit = lane_valid & lane_inlier;
    wire [LANES-1:0] hit_sub = hit & lane_in_sub;

    // popcount
    reg [3:0] hit_count;
    reg [3:0] hit_sub_count;
    integer   lane;

    always @* begin
        hit_count = 4'd0;
        hit_sub_count = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            hit_count = hit_count + {3'd0, hit[lane]};
            hit_sub_count = hit_sub_count + {3'd0, hit_sub[lane]};
        end
    end

    reg [3:0] hits;
    reg [3:0] hits_sub;

    always @(posedge clk) begin
        if (reset || clear) begin
            hits <= 4'd0;
            hits_sub <= 4'd0;
        end else begin
            hits <= hit_count;
            hits_sub <= hit_sub_count;
        end
    end

    // running counts
    always @(posedge clk) begin
        if (reset || clear) begin
            inliers <= 12'd0;
            inliers_sub <= 12'd0;
        end else begin
            inliers <= inliers + {8'd0, hits};
            inliers_sub <= inliers_sub + {8'd0, hits_sub};
        end
    end

endmodule
