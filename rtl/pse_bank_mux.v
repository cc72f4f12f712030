module pse_bank_mux (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,

    input  wire [2:0]    buf_state_a,
    input  wire [2:0]    buf_state_b,
    input  wire          fill_buf,

    input  wire [3:0]    ing_bank_ce,
    input  wire [3:0]    ing_bank_we,
    input  wire [31:0]   ing_bank_addr,
    input  wire [511:0]  ing_bank_wdata,
    output wire [511:0]  ing_bank_rdata,
    input  wire          ing_index_ce,
    input  wire          ing_index_we,
    input  wire [7:0]    ing_index_addr,
    input  wire [127:0]  ing_index_wdata,
    output wire [127:0]  ing_index_rdata,

    input  wire [3:0]    core_bank_ce,
    input  wire          core_bank_we,
    input  wire [7:0]    core_bank_addr,
    input  wire [511:0]  core_bank_wdata,
    output wire [511:0]  core_bank_rdata,
    input  wire          core_index_ce,
    input  wire [7:0]    core_index_addr,
    output wire [127:0]  core_index_rdata,

    input  wire          out_bank_ce,
    input  wire [7:0]    out_bank_addr,
    output wire [511:0]  out_bank_rdata,

    output reg  [7:0]    bank_ce,
    output reg  [7:0]    bank_we,
    output wire [63:0]   bank_addr,
    output wire [1023:0] bank_wdata,
    input  wire [1023:0] bank_rdata,
    output reg  [1:0]    index_ce,
    output reg  [1:0]    index_we,
    output wire [15:0]   index_addr,
    output wire [255:0]  index_wdata,
    input  wire [255:0]  index_rdata
);

    localparam EMPTY      = 3'd0;
    localparam FILLING    = 3'd1;
    localparam INDEXING   = 3'd2;
    localparam PROCESSING = 3'd4;
    localparam DRAINING   = 3'd5;

    // owner of each buffer, bit 0 A and bit 1 B
    wire [1:0] own_ingest;
    wire [1:0] own_core;
    wire [1:0] own_output;

    // the ingest may write in the cycle its fill_start is seen, so its
    // buffer is routed to it while still EMPTY
    assign own_ingest[0] = ~fill_buf & ((buf_state_a == EMPTY) | (buf_state_a == FILLING) | (buf_state_a == INDEXING));
    assign own_ingest[1] = fill_buf & ((buf_state_b == EMPTY) | (buf_state_b == FILLING) | (buf_state_b == INDEXING));
    assign own_core[0] = (buf_state_a == PROCESSING);
    assign own_core[1] = (buf_state_b == PROCESSING);
    assign own_output[0] = (buf_state_a == DRAINING);
    assign own_output[1] = (buf_state_b == DRAINING);

    // request select
    // Write data loads only for a write and the addresses only for an access
    // of their buffer, because the SRAM ignores both while its chip select is low.
    wire [7:0]    bank_ce_next;
    wire [7:0]    bank_we_next;
    wire [63:0]   bank_addr_next;
    wire [1023:0] bank_wdata_next;
    wire [1:0]    index_ce_next;
    wire [1:0]    index_we_next;
    wire [15:0]   index_addr_next;
    wire [255:0]  index_wdata_next;

    genvar buffer;
    genvar bank;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                assign bank_ce_next[4 * buffer + bank] = (own_ingest[buffer] & ing_bank_ce[bank])
                                                       | (own_core[buffer] & core_bank_ce[bank])
                                                       | (own_output[buffer] & out_bank_ce);
                assign bank_we_next[4 * buffer + bank] = (own_ingest[buffer] & ing_bank_we[bank])
                                                       | (own_core[buffer] & core_bank_we);
                assign bank_addr_next[32 * buffer + 8 * bank +: 8] = ({8{own_ingest[buffer]}} & ing_bank_addr[8 * bank +: 8])
                                                                   | ({8{own_core[buffer]}} & core_bank_addr)
                                                                   | ({8{own_output[buffer]}} & out_bank_addr);
                assign bank_wdata_next[512 * buffer + 128 * bank +: 128] = ({128{own_ingest[buffer]}} & ing_bank_wdata[128 * bank +: 128])
                                                                         | ({128{own_core[buffer]}} & core_bank_wdata[128 * bank +: 128]);

                // write data of one bank
                wire        write_clk;
                reg [127:0] write_data;

                pse_clock_gate u_write_gate (
                    .clk         (clk),
                    .enable      (reset | (bank_ce_next[4 * buffer + bank] & bank_we_next[4 * buffer + bank])),
                    .test_enable (scan_en),
                    .gclk        (write_clk)
                );

                always @(posedge write_clk) begin
                    write_data <= bank_wdata_next[512 * buffer + 128 * bank +: 128];
                end

                assign bank_wdata[512 * buffer + 128 * bank +: 128] = write_data;
            end

            assign index_ce_next[buffer] = (own_ingest[buffer] & ing_index_ce) | (own_core[buffer] & core_index_ce);
            assign index_we_next[buffer] = own_ingest[buffer] & ing_index_we;
            assign index_addr_next[8 * buffer +: 8] = ({8{own_ingest[buffer]}} & ing_index_addr)
                                                    | ({8{own_core[buffer]}} & core_index_addr);
            assign index_wdata_next[128 * buffer +: 128] = {128{own_ingest[buffer]}} & ing_index_wdata;

            // addresses of the buffer's five memories
            wire        address_clk;
            reg  [31:0] bank_address;
            reg  [7:0]  index_address;

            pse_clock_gate u_address_gate (
                .clk         (clk),
                .enable      (reset | ((|bank_ce_next[4 * buffer +: 4]) | index_ce_next[buffer])),
                .test_enable (scan_en),
                .gclk        (address_clk)
            );

            always @(posedge address_clk) begin
                bank_address <= bank_addr_next[32 * buffer +: 32];
                index_address <= index_addr_next[8 * buffer +: 8];
            end

            assign bank_addr[32 * buffer +: 32] = bank_address;
            assign index_addr[8 * buffer +: 8] = index_address;

            // index write data
            wire         index_write_clk;
            reg  [127:0] index_data;

            pse_clock_gate u_index_write_gate (
                .clk         (clk),
                .enable      (reset | (index_ce_next[buffer] & index_we_next[buffer])),
                .test_enable (scan_en),
                .gclk        (index_write_clk)
            );

            always @(posedge index_write_clk) begin
                index_data <= index_wdata_next[128 * buffer +: 128];
            end

            assign index_wdata[128 * buffer +: 128] = index_data;
        end
    endgenerate

    // memory input registers
    always @(posedge clk) begin
        if (reset) begin
            bank_ce <= 8'd0;
            bank_we <= 8'd0;
            index_ce <= 2'd0;
            index_we <= 2'd0;
        end else begin
            bank_ce <= bank_ce_next;
            bank_we <= bank_we_next;
            index_ce <= index_ce_next;
            index_we <= index_we_next;
        end
    end

    // read data returns to the unit that owned the buffer when the read was
    // issued, two cycles earlier, because ownership can move in between
    reg [1:0] ingest_select;
    reg [1:0] core_select;
    reg [1:0] output_select;

    always @(posedge clk) begin
        if (reset) begin
            ingest_select <= 2'd0;
            core_select <= 2'd0;
            output_select <= 2'd0;
        end else begin
            ingest_select <= {ingest_select[0], own_ingest[1]};
            core_select <= {core_select[0], own_core[1]};
            output_select <= {output_select[0], own_output[1]};
        end
    end

    assign ing_bank_rdata = ingest_select[1] ? bank_rdata[1023:512] : bank_rdata[511:0];
    assign ing_index_rdata = ingest_select[1] ? index_rdata[255:128] : index_rdata[127:0];
    assign core_bank_rdata = core_select[1] ? bank_rdata[1023:512] : bank_rdata[511:0];
    assign core_index_rdata = core_select[1] ? index_rdata[255:128] : index_rdata[127:0];
    assign out_bank_rdata = output_select[1] ? bank_rdata[1023:512] : bank_rdata[511:0];

endmodule
