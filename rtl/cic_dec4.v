// CIC decimator, order 4, decimation 4

module cic_dec4 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [135:0] x_in,
    input  wire [7:0]   tag_in,
    output reg  [37:0]  w_out,
    output reg  [7:0]   tag_out
);

    // The response (1 + z^-1 + z^-2 + z^-3)^4 equals (1 + z^-1)^4 (1 + z^-2)^4,
    // so it is built as two [1 4 6 4 1] sections, each decimating by two. Each
    // section reduces its weighted operands to a sum and carry pair, and the pair
    // is added in the next cycle.

    // Operand count after a number of 3:2 layers
    function integer count_after;
        input integer count;
        input integer layers;
        integer layer;
        begin
            count_after = count;
            for (layer = 0; layer < layers; layer = layer + 1)
                if (count_after > 2)
                    count_after = count_after - count_after / 3;
        end
    endfunction

    // Phases 5 to 7 of the previous cycle
    reg [50:0] x_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            x_last <= 51'd0;
        else
            x_last <= x_in[135:85];

    // Samples 8t-3 to 8t+7
    wire [186:0] x_all = {x_in, x_last};

    // Stage 1: first section, outputs at samples 8t+1, 8t+3, 8t+5 and 8t+7
    wire [83:0] first;
    reg  [7:0]  tag_1;

    genvar k;
    genvar l;
    genvar g;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_first
            wire [16:0] a = x_all[17*(2*k) +: 17];
            wire [16:0] b = x_all[17*(2*k+1) +: 17];
            wire [16:0] c = x_all[17*(2*k+2) +: 17];
            wire [16:0] d = x_all[17*(2*k+3) +: 17];
            wire [16:0] e = x_all[17*(2*k+4) +: 17];

            // Weights 1, 4, 6 (as 4 + 2), 4, 1
            wire [125:0] operands = {{{3{c[16]}}, c, 1'b0},
                                     {{2{c[16]}}, c, 2'b00},
                                     {{2{d[16]}}, d, 2'b00},
                                     {{2{b[16]}}, b, 2'b00},
                                     {{4{e[16]}}, e},
                                     {{4{a[16]}}, a}};

            for (l = 0; l <= 3; l = l + 1) begin : g_layer
                localparam COUNT = count_after(6, l);
                wire [21*COUNT-1:0] bus;

                if (l == 0) begin : g_load
                    assign bus = operands;
                end else begin : g_reduce
                    localparam PREVIOUS = count_after(6, l - 1);
                    localparam TRIPLES = PREVIOUS / 3;
                    localparam REST = PREVIOUS - 3 * TRIPLES;
                    wire [21*PREVIOUS-1:0] last = g_layer[l-1].bus;

                    for (g = 0; g < TRIPLES; g = g + 1) begin : g_adder
                        wire [20:0] p = last[21*(3*g) +: 21];
                        wire [20:0] q = last[21*(3*g+1) +: 21];
                        wire [20:0] r = last[21*(3*g+2) +: 21];
                        wire [19:0] carry = (p[19:0] & q[19:0]) | (p[19:0] & r[19:0]) | (q[19:0] & r[19:0]);

                        assign bus[21*(2*g) +: 21] = p ^ q ^ r;
                        assign bus[21*(2*g+1) +: 21] = {carry, 1'b0};
                    end

                    if (REST > 0) begin : g_pass
                        assign bus[21*(2*TRIPLES) +: 21*REST] = last[21*(3*TRIPLES) +: 21*REST];
                    end
                end
            end

            reg [41:0] pair;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    pair <= 42'd0;
                else
                    pair <= g_layer[3].bus;

            assign first[21*k +: 21] = pair[20:0] + pair[41:21];
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tag_1 <= 8'd0;
        else
            tag_1 <= tag_in;

    // First-section outputs 8t-5, 8t-3 and 8t-1 of the previous cycle
    reg [62:0] first_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            first_last <= 63'd0;
        else
            first_last <= first[83:21];

    // First-section outputs 8t-5 to 8t+7
    wire [146:0] first_all = {first, first_last};

    // Stage 2: second section with rounding, w[2t] and w[2t+1]
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_second
            wire [20:0] a = first_all[21*(2*k) +: 21];
            wire [20:0] b = first_all[21*(2*k+1) +: 21];
            wire [20:0] c = first_all[21*(2*k+2) +: 21];
            wire [20:0] d = first_all[21*(2*k+3) +: 21];
            wire [20:0] e = first_all[21*(2*k+4) +: 21];

            // Weights 1, 4, 6 (as 4 + 2), 4, 1 and the rounding constant last
            wire [174:0] operands = {25'd32,
                                     {{3{c[20]}}, c, 1'b0},
                                     {{2{c[20]}}, c, 2'b00},
                                     {{2{d[20]}}, d, 2'b00},
                                     {{2{b[20]}}, b, 2'b00},
                                     {{4{e[20]}}, e},
                                     {{4{a[20]}}, a}};

            for (l = 0; l <= 4; l = l + 1) begin : g_layer
                localparam COUNT = count_after(7, l);
                wire [25*COUNT-1:0] bus;

                if (l == 0) begin : g_load
                    assign bus = operands;
                end else begin : g_reduce
                    localparam PREVIOUS = count_after(7, l - 1);
                    localparam TRIPLES = PREVIOUS / 3;
                    localparam REST = PREVIOUS - 3 * TRIPLES;
                    wire [25*PREVIOUS-1:0] last = g_layer[l-1].bus;

                    for (g = 0; g < TRIPLES; g = g + 1) begin : g_adder
                        wire [24:0] p = last[25*(3*g) +: 25];
                        wire [24:0] q = last[25*(3*g+1) +: 25];
                        wire [24:0] r = last[25*(3*g+2) +: 25];
                        wire [23:0] carry = (p[23:0] & q[23:0]) | (p[23:0] & r[23:0]) | (q[23:0] & r[23:0]);

                        assign bus[25*(2*g) +: 25] = p ^ q ^ r;
                        assign bus[25*(2*g+1) +: 25] = {carry, 1'b0};
                    end

                    if (REST > 0) begin : g_pass
                        assign bus[25*(2*TRIPLES) +: 25*REST] = last[25*(3*TRIPLES) +: 25*REST];
                    end
                end
            end

            // Reset to the pair of zero data, which holds the rounding constant
            reg [49:0] pair;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    pair <= 50'd32;
                else
                    pair <= g_layer[4].bus;

            // Stage 3: bits 5:0 are rounded away
            /* verilator lint_off UNUSEDSIGNAL */
            wire [24:0] sum = pair[24:0] + pair[49:25];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    w_out[19*k +: 19] <= 19'd0;
                else
                    w_out[19*k +: 19] <= sum[24:6];
        end
    endgenerate

    reg [7:0] tag_2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_2 <= 8'd0;
            tag_out <= 8'd0;
        end else begin
            tag_2 <= tag_1;
            tag_out <= tag_2;
        end

endmodule
