module pse_subset_walk (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire         halt,
    input  wire         advance,
    input  wire [191:0] unlabelled,
    output wire         valid,
    output reg  [4:0]   index,
    output reg  [3:0]   cmin,
    output reg  [11:0]  size
);

    // The walk goes down the classes once per plane. The schedule only
    // grows, so the subset of each hypothesis starts where the last one ended.
    reg        done;
    reg [11:0] need;
    reg [11:0] below;

    always @* begin
        case (index)
            5'd1: need = 12'd16;
            5'd2: need = 12'd24;
            5'd3: need = 12'd32;
            5'd4: need = 12'd48;
            5'd5: need = 12'd64;
            5'd6: need = 12'd96;
            5'd7: need = 12'd128;
            5'd8: need = 12'd192;
            5'd9: need = 12'd256;
            5'd10: need = 12'd384;
            5'd11: need = 12'd512;
            5'd12: need = 12'd768;
            5'd13: need = 12'd1024;
            5'd14: need = 12'd1536;
            default: need = 12'd2048;
        endcase
    end

    // unlabelled count of the class below cmin
    integer class_number;

    always @* begin
        below = 12'd0;
        for (class_number = 1; class_number < 16; class_number = class_number + 1) begin
            if (cmin == class_number[3:0]) begin
                below = unlabelled[12 * class_number - 12 +: 12];
            end
        end
    end

    wire active = (index != 5'd17);
    wire reached = (size >= need) | (cmin == 4'd0);
    wire descend = active & ~done & ~reached & ~advance;

    always @(posedge clk) begin
        if (reset) begin
            index <= 5'd17;
            done <= 1'b0;
        end else if (start) begin
            index <= 5'd1;
            done <= 1'b0;
        end else if (halt) begin
            index <= 5'd17;
            done <= 1'b0;
        end else if (advance) begin
            index <= index + 5'd1;
            done <= 1'b0;
        end else if (active & ~done) begin
            done <= reached;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            cmin <= 4'd0;
            size <= 12'd0;
        end else if (start) begin
            cmin <= 4'd15;
            size <= unlabelled[191:180];
        end else if (descend) begin
            cmin <= cmin - 4'd1;
            size <= size + below;
        end
    end

    assign valid = active & done;

endmodule
