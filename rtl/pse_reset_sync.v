module pse_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_early_n,
    output wire rst_n
);

    // Assertion is synchronized as well, because every flop behind it uses a synchronous reset.
    reg sync_meta;
    reg sync_out;
    reg sync_delay;

    always @(posedge clk) begin
        sync_meta <= rst_in_n;
        sync_out <= sync_meta;
        sync_delay <= sync_out;
    end

    assign rst_early_n = sync_out | scan_mode;
    assign rst_n = sync_delay | scan_mode;

endmodule
