`timescale 1ns/1ps
module tb_square_rows;
    // both sizes used by pse_moments, every magnitude with and without round_up
    wire [(11/2+2)*24-1:0] rows11;
    wire [(12/2+2)*26-1:0] rows12;
    reg  [11:0] magnitude = 0;
    reg         round_up = 0;
    integer     errors = 0;
    integer     value;
    integer     r;
    reg  [25:0] total11;
    reg  [25:0] total12;

    pse_square_rows #(.MAG(11), .WIDTH(24)) u_square11 (
        .magnitude (magnitude[10:0]),
        .round_up  (round_up),
        .rows      (rows11)
    );

    pse_square_rows #(.MAG(12), .WIDTH(26)) u_square12 (
        .magnitude (magnitude),
        .round_up  (round_up),
        .rows      (rows12)
    );

    initial begin
        for (value = 0; value < 8192; value = value + 1) begin
            {round_up, magnitude} = value;
            #1;
            total11 = 0;
            total12 = 0;
            for (r = 0; r < 7; r = r + 1) total11 = total11 + rows11[24*r +: 24];
            for (r = 0; r < 8; r = r + 1) total12 = total12 + rows12[26*r +: 26];
            if (magnitude < 2048 && total11 !== (magnitude + round_up) * (magnitude + round_up)) begin
                errors = errors + 1;
                if (errors < 5) $display("ERROR 11 bits: %0d + %0d gives %0d", magnitude, round_up, total11);
            end
            if (total12 !== (magnitude + round_up) * (magnitude + round_up)) begin
                errors = errors + 1;
                if (errors < 5) $display("ERROR 12 bits: %0d + %0d gives %0d", magnitude, round_up, total12);
            end
        end
        if (errors == 0) $display("PASS square_rows");
        else $display("FAIL square_rows: %0d errors", errors);
        $finish;
    end
endmodule
