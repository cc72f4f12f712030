module pse_hyp_plane_tb;

    reg clk = 1'b0;

    always #1 clk = ~clk;

    reg          reset = 1'b1;
    reg          start = 1'b0;
    reg  [107:0] points = 108'd0;
    wire         mult_issue;
    wire [16:0]  mult_a;
    wire [12:0]  mult_b;
    wire [29:0]  product;
    wire         done;
    wire [50:0]  normal;
    wire [29:0]  offset;
    wire         degenerate;

    pse_hyp_plane dut (
        .clk        (clk),
        .reset      (reset),
        .cancel     (1'b0),
        .start      (start),
        .points     (points),
        .mult_issue (mult_issue),
        .mult_a     (mult_a),
        .mult_b     (mult_b),
        .product    (product),
        .done       (done),
        .normal     (normal),
        .offset     (offset),
        .degenerate (degenerate)
    );

    pse_hyp_mult u_mult (
        .clk     (clk),
        .issue   (mult_issue),
        .a       (mult_a),
        .b       (mult_b),
        .product (product)
    );

    // case: p0 35:0, p1 71:36, p2 107:72, normal 158:108, offset 188:159, degenerate 189
    reg [31:0]  count [0:0];
    reg [191:0] cases [0:199999];
    reg [191:0] expected;

    integer number;
    integer cycles;
    integer worst = 0;
    integer errors = 0;

    initial begin
        $readmemh("plane_count.hex", count);
        $readmemh("plane_cases.hex", cases, 0, count[0] - 1);

        // a deliberate error, to see the bench fail
        if ($test$plusargs("corrupt")) begin
            cases[count[0] / 2][120] = ~cases[count[0] / 2][120];
        end

        repeat (3) @(posedge clk);
        reset <= 1'b0;
        for (number = 0; number < count[0]; number = number + 1) begin
            expected = cases[number];
            @(posedge clk);
            points <= expected[107:0];
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 0;
            while (!done) begin
                @(posedge clk);
                cycles = cycles + 1;
                if (cycles > 120) begin
                    $display("ERROR case %0d: no done", number);
                    $display("FAIL");
                    $finish;
                end
            end
            if (cycles > worst) begin
                worst = cycles;
            end
            if (normal !== expected[158:108] || offset !== expected[188:159] || degenerate !== expected[189]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("ERROR case %0d: normal %h, expected %h, offset %h, expected %h", number, normal, expected[158:108], offset, expected[188:159]);
                end
            end
        end
        $display("plane bench: %0d cases, %0d errors, at most %0d cycles from start to done", count[0], errors, worst);
        if (errors == 0 && count[0] > 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
