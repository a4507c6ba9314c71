// First halfband decimator

module hb1_dec2 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [37:0] w_in,
    input  wire [7:0]  tag_in,
    output reg  [19:0] u_out,
    output reg  [7:0]  tag_out
);

    `include "hb2_coefficients.vh"

    localparam TAPS = 19;
    localparam CENTRE = (TAPS - 1) / 2;
    localparam PAIRS = (CENTRE + 1) / 2;
    localparam WIDTH = 37;

    // Canonical signed digits of a constant: count, position of one digit, its sign
    function integer digit_count;
        input integer value;
        integer rest;
        integer position;
        begin
            rest = value;
            digit_count = 0;
            for (position = 0; position < 40; position = position + 1) begin
                if ((rest & 1) != 0) begin
                    digit_count = digit_count + 1;
                    rest = ((rest & 3) == 1) ? rest - 1 : rest + 1;
                end
                rest = rest >>> 1;
            end
        end
    endfunction

    function integer digit_position;
        input integer value;
        input integer rank;
        integer rest;
        integer position;
        integer found;
        begin
            rest = value;
            found = 0;
            digit_position = -1;
            for (position = 0; position < 40; position = position + 1) begin
                if ((rest & 1) != 0) begin
                    if (found == rank)
                        digit_position = position;
                    found = found + 1;
                    rest = ((rest & 3) == 1) ? rest - 1 : rest + 1;
                end
                rest = rest >>> 1;
            end
        end
    endfunction

    function integer digit_negative;
        input integer value;
        input integer rank;
        integer rest;
        integer position;
        integer found;
        begin
            rest = value;
            found = 0;
            digit_negative = 0;
            for (position = 0; position < 40; position = position + 1) begin
                if ((rest & 1) != 0) begin
                    if (found == rank && (rest & 3) == 3)
                        digit_negative = 1;
                    found = found + 1;
                    rest = ((rest & 3) == 1) ? rest - 1 : rest + 1;
                end
                rest = rest >>> 1;
            end
        end
    endfunction

    // Coefficient of a unit; unit PAIRS is the centre tap
    function integer unit_coef;
        input integer unit;
        begin
            if (unit < PAIRS)
                unit_coef = hb1_coef(CENTRE + 2 * unit + 1);
            else
                unit_coef = hb1_coef(CENTRE);
        end
    endfunction

    // Product terms of the units before a given one
    function integer terms_before;
        input integer unit;
        integer u;
        begin
            terms_before = 0;
            for (u = 0; u < unit; u = u + 1)
                terms_before = terms_before + digit_count(unit_coef(u));
        end
    endfunction

    // Unit and digit rank of a product term
    function integer term_unit;
        input integer term;
        integer u;
        begin
            term_unit = 0;
            for (u = 0; u <= PAIRS; u = u + 1)
                if (term >= terms_before(u))
                    term_unit = u;
        end
    endfunction

    // Each term is a 20-bit operand with its sign bit flipped, which makes it an
    // unsigned number 2^19 above its signed value. The sum of these offsets is
    // taken off, and the rounding constant added, by one constant operand.
    function [WIDTH-1:0] sign_offset;
        input integer unused;
        integer u;
        integer rank;
        begin
            sign_offset = {{(WIDTH-1){1'b0}}, 1'b1} << 16;
            for (u = 0; u <= PAIRS; u = u + 1)
                for (rank = 0; rank < digit_count(unit_coef(u)); rank = rank + 1) begin
                    sign_offset = sign_offset - ({{(WIDTH-1){1'b0}}, 1'b1} << (19 + digit_position(unit_coef(u), rank)));
                    if (digit_negative(unit_coef(u), rank) != 0)
                        sign_offset = sign_offset + ({{(WIDTH-1){1'b0}}, 1'b1} << digit_position(unit_coef(u), rank));
                end
        end
    endfunction

    // Operand count after a number of 3:2 layers, and the layers needed to reach a target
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

    function integer layers_to;
        input integer count;
        input integer target;
        begin
            layers_to = 0;
            while (count_after(count, layers_to) > target)
                layers_to = layers_to + 1;
        end
    endfunction

    localparam TERMS = terms_before(PAIRS + 1);
    localparam OPERANDS = TERMS + 1;
    localparam LAYERS = layers_to(OPERANDS, 2);
    localparam [WIDTH-1:0] OFFSET = sign_offset(0);

    // Odd samples w[2t+1] back to w[2t-2*CENTRE+1]
    wire [19*(CENTRE+1)-1:0] odd_line;
    reg  [19*CENTRE-1:0]     odd_delay;

    assign odd_line = {odd_delay, w_in[37:19]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            odd_delay <= {19*CENTRE{1'b0}};
        else
            odd_delay <= odd_line[19*CENTRE-1:0];

    // Even samples for the centre tap, read one cycle after the pairs are folded
    reg [19*PAIRS-1:0] even_delay;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            even_delay <= {19*PAIRS{1'b0}};
        else
            even_delay <= {even_delay[19*(PAIRS-1)-1:0], w_in[18:0]};

    wire [18:0] centre = even_delay[19*(PAIRS-1) +: 19];

    // Stage 1: fold the symmetric pairs
    reg [20*PAIRS-1:0] folded;
    reg [7:0]          tag_1;

    genvar j;
    generate
        for (j = 0; j < PAIRS; j = j + 1) begin : g_fold
            wire [18:0] near = odd_line[19*(PAIRS-1-j) +: 19];
            wire [18:0] far = odd_line[19*(PAIRS+j) +: 19];

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    folded[20*j +: 20] <= 20'd0;
                else
                    folded[20*j +: 20] <= {near[18], near} + {far[18], far};
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tag_1 <= 8'd0;
        else
            tag_1 <= tag_in;

    // Folded pairs and the centre sample as 20-bit operands
    wire [20*(PAIRS+1)-1:0] operands = {centre[18], centre, folded};

    // Stage 2: shifted partial products and the constant, reduced to a sum and carry pair
    wire [WIDTH*OPERANDS-1:0] terms;

    assign terms[WIDTH*TERMS +: WIDTH] = OFFSET;

    generate
        for (j = 0; j < TERMS; j = j + 1) begin : g_term
            localparam UNIT = term_unit(j);
            localparam integer COEF = unit_coef(UNIT);
            localparam RANK = j - terms_before(UNIT);
            localparam POSITION = digit_position(COEF, RANK);
            wire [19:0] value = operands[20*UNIT +: 20];

            if (digit_negative(COEF, RANK) != 0) begin : g_minus
                assign terms[WIDTH*j +: WIDTH] = {{(WIDTH-20){1'b0}}, value[19], ~value[18:0]} << POSITION;
            end else begin : g_plus
                assign terms[WIDTH*j +: WIDTH] = {{(WIDTH-20){1'b0}}, ~value[19], value[18:0]} << POSITION;
            end
        end
    endgenerate

    genvar l;
    genvar g;
    generate
        for (l = 0; l <= LAYERS; l = l + 1) begin : g_layer
            localparam COUNT = count_after(OPERANDS, l);
            wire [WIDTH*COUNT-1:0] bus;

            if (l == 0) begin : g_load
                assign bus = terms;
            end else begin : g_reduce
                localparam PREVIOUS = count_after(OPERANDS, l - 1);
                localparam TRIPLES = PREVIOUS / 3;
                localparam REST = PREVIOUS - 3 * TRIPLES;
                wire [WIDTH*PREVIOUS-1:0] last = g_layer[l-1].bus;

                for (g = 0; g < TRIPLES; g = g + 1) begin : g_adder
                    wire [WIDTH-1:0] a = last[WIDTH*(3*g) +: WIDTH];
                    wire [WIDTH-1:0] b = last[WIDTH*(3*g+1) +: WIDTH];
                    wire [WIDTH-1:0] c = last[WIDTH*(3*g+2) +: WIDTH];
                    wire [WIDTH-2:0] carry = (a[WIDTH-2:0] & b[WIDTH-2:0])
                                           | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                           | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                    assign bus[WIDTH*(2*g) +: WIDTH] = a ^ b ^ c;
                    assign bus[WIDTH*(2*g+1) +: WIDTH] = {carry, 1'b0};
                end

                if (REST > 0) begin : g_pass
                    assign bus[WIDTH*(2*TRIPLES) +: WIDTH*REST] = last[WIDTH*(3*TRIPLES) +: WIDTH*REST];
                end
            end
        end
    endgenerate

    // Reset to the pair of zero data, which holds the rounding constant
    reg [WIDTH-1:0] pair_sum;
    reg [WIDTH-1:0] pair_carry;
    reg [7:0]       tag_2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pair_sum <= {{(WIDTH-1){1'b0}}, 1'b1} << 16;
            pair_carry <= {WIDTH{1'b0}};
            tag_2 <= 8'd0;
        end else begin
            pair_sum <= g_layer[LAYERS].bus[0 +: WIDTH];
            pair_carry <= g_layer[LAYERS].bus[WIDTH +: WIDTH];
            tag_2 <= tag_1;
        end

    // Stage 3: resolve the carries; bits 16:0 only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH-1:0] total = pair_sum + pair_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_out <= 20'd0;
            tag_out <= 8'd0;
        end else begin
            u_out <= total[36:17];
            tag_out <= tag_2;
        end

endmodule
