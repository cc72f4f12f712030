module pse_square_rows #(
    parameter MAG = 11,
    parameter WIDTH = 24
) (
    input  wire [MAG-1:0]                    magnitude,
    input  wire                              round_up,
    output wire [(MAG/2+2)*WIDTH-1:0]        rows
);

    // rows whose sum is (magnitude + round_up)^2, all bits non-negative so
    // that carry-save results need no sign extension. A negative coordinate
    // arrives as its one's complement with round_up set, and
    // (m + 1)^2 = m^2 + 2m + 1 adds the row 2m + 1.
    localparam CROSS = MAG / 2;

    function integer low_index;
        input integer column;
        begin
            low_index = (column > MAG) ? column - MAG : 0;
        end
    endfunction

    genvar r;
    genvar c;
    generate
        // cross terms m_i m_j (i < j) at column i + j + 1, packed by column
        for (r = 0; r < CROSS; r = r + 1) begin : cross_row
            wire [WIDTH-1:0] bits;
            for (c = 0; c < WIDTH; c = c + 1) begin : column
                if ((c >= 2) && (c <= 2 * MAG - 2) && (low_index(c) + r <= (c - 2) / 2)) begin : term
                    assign bits[c] = magnitude[low_index(c) + r] & magnitude[c - 1 - low_index(c) - r];
                end else begin : empty
                    assign bits[c] = 1'b0;
                end
            end
            assign rows[r*WIDTH +: WIDTH] = bits;
        end

        // squares m_i at column 2i, with the odd columns of 2m + 1
        wire [WIDTH-1:0] diagonal;
        for (c = 0; c < WIDTH; c = c + 1) begin : diagonal_column
            if ((c % 2 == 0) && (c / 2 < MAG)) begin : square
                assign diagonal[c] = magnitude[c / 2];
            end else if ((c % 2 == 1) && (c <= MAG)) begin : odd_round
                assign diagonal[c] = round_up & magnitude[c - 1];
            end else begin : empty
                assign diagonal[c] = 1'b0;
            end
        end
        assign rows[CROSS*WIDTH +: WIDTH] = diagonal;

        // even columns of 2m + 1
        wire [WIDTH-1:0] even_round;
        for (c = 0; c < WIDTH; c = c + 1) begin : round_column
            if (c == 0) begin : unit
                assign even_round[c] = round_up;
            end else if ((c % 2 == 0) && (c <= MAG)) begin : term
                assign even_round[c] = round_up & magnitude[c - 1];
            end else begin : empty
                assign even_round[c] = 1'b0;
            end
        end
        assign rows[(CROSS+1)*WIDTH +: WIDTH] = even_round;
    endgenerate

endmodule
