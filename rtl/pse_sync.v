module pse_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_out;

    always @(posedge clk) begin
        if (reset) begin
            sync_meta <= {WIDTH{1'b0}};
            sync_out <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= d;
            sync_out <= sync_meta;
        end
    end

    assign q = sync_out;

endmodule
