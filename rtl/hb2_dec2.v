// Second halfband decimator

module hb2_dec2 #(
    parameter HB2_TAPS = 63
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] u_in,
    input  wire [7:0]  tag_in,
    output reg  [19:0] s_out,
    output reg         s_valid,
    output reg  [7:0]  s_tag
);

    `include "hb2_coefficients.vh"

    localparam CENTRE = (HB2_TAPS - 1) / 2;
    localparam WIDTH = 37;

    // Pairs up to the outermost nonzero one; zero outer taps are left out
    function integer pairs_used;
        input integer unused;
        integer pair;
        begin
            pairs_used = 0;
            for (pair = 0; pair < (CENTRE + 1) / 2; pair = pair + 1)
                if (hb2_coef(HB2_TAPS, CENTRE + 2 * pair + 1) != 0)
                    pairs_used = pair + 1;
        end
    endfunction

    localparam PAIRS = pairs_used(0);
    localparam UNITS = (PAIRS + 1) / 2;
    localparam LENGTH = CENTRE + 2 * PAIRS;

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

    // An output interval takes two inputs. Pairs are numbered from the centre out.
    // Unit i folds pair 2i+1 in the second cycle of the interval (odd tag) and pair 2i
    // in the first, so that its two coefficients are of similar size. With an odd
    // number of pairs the last unit has no first-cycle pair, because the outermost
    // pair needs the newest input. Unit UNITS is the centre tap, taken in the second
    // cycle.
    function integer late_pair;
        input integer unit;
        begin
            late_pair = (PAIRS % 2 == 1 && unit == UNITS - 1) ? PAIRS - 1 : 2 * unit + 1;
        end
    endfunction

    function integer late_coef;
        input integer unit;
        begin
            if (unit < UNITS)
                late_coef = hb2_coef(HB2_TAPS, CENTRE + 2 * late_pair(unit) + 1);
            else
                late_coef = hb2_coef(HB2_TAPS, CENTRE);
        end
    endfunction

    function integer early_coef;
        input integer unit;
        begin
            if (unit < UNITS && 2 * unit + 1 < PAIRS)
                early_coef = hb2_coef(HB2_TAPS, CENTRE + 4 * unit + 1);
            else
                early_coef = 0;
        end
    endfunction

    // Product terms of a unit: one per digit of the longer of its two coefficients
    function integer unit_terms;
        input integer unit;
        integer late;
        integer early;
        begin
            late = digit_count(late_coef(unit));
            early = digit_count(early_coef(unit));
            unit_terms = (late > early) ? late : early;
        end
    endfunction

    function integer terms_before;
        input integer unit;
        integer u;
        begin
            terms_before = 0;
            for (u = 0; u < unit; u = u + 1)
                terms_before = terms_before + unit_terms(u);
        end
    endfunction

    function integer term_unit;
        input integer term;
        integer u;
        begin
            term_unit = 0;
            for (u = 0; u <= UNITS; u = u + 1)
                if (term >= terms_before(u))
                    term_unit = u;
        end
    endfunction

    // Each term is a 21-bit operand with its sign bit flipped, which makes it an
    // unsigned number 2^20 above its signed value; the sum of these offsets,
    // negated, is added as a constant in the same cycle.
    function [WIDTH-1:0] sign_offset;
        input integer late;
        integer u;
        integer rank;
        integer coef;
        begin
            sign_offset = {WIDTH{1'b0}};
            for (u = 0; u <= UNITS; u = u + 1) begin
                coef = (late != 0) ? late_coef(u) : early_coef(u);
                for (rank = 0; rank < digit_count(coef); rank = rank + 1) begin
                    sign_offset = sign_offset - ({{(WIDTH-1){1'b0}}, 1'b1} << (20 + digit_position(coef, rank)));
                    if (digit_negative(coef, rank) != 0)
                        sign_offset = sign_offset + ({{(WIDTH-1){1'b0}}, 1'b1} << digit_position(coef, rank));
                end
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

    localparam TERMS = terms_before(UNITS + 1);
    localparam OPERANDS = TERMS + 3;
    localparam LAYERS = layers_to(OPERANDS, 2);
    localparam [WIDTH-1:0] EARLY_OFFSET = sign_offset(0);
    localparam [WIDTH-1:0] LATE_OFFSET = sign_offset(1);

    // Register the input, because the unit is placed away from the first halfband
    reg [19:0] u_q;
    reg [7:0]  tag_0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_q <= 20'd0;
            tag_0 <= 8'd0;
        end else begin
            u_q <= u_in;
            tag_0 <= tag_in;
        end

    // Delay line, position 0 is the newest input
    wire [20*LENGTH-1:0]     line;
    reg  [20*(LENGTH-1)-1:0] delay;

    assign line = {delay, u_q};

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            delay <= {20*(LENGTH-1){1'b0}};
        else
            delay <= line[20*(LENGTH-1)-1:0];

    wire late = tag_0[0];

    // Stage 1: fold one pair per unit
    wire [21*UNITS-1:0] folded;
    reg  [7:0]          tag_1;

    genvar i;
    generate
        for (i = 0; i < UNITS; i = i + 1) begin : g_fold
            localparam LATE_OFFSET_TAP = 2 * late_pair(i) + 1;
            localparam EARLY_OFFSET_TAP = 4 * i + 1;

            // Skip a unit whose coefficients are both zero
            if (late_coef(i) == 0 && early_coef(i) == 0) begin : g_zero
                assign folded[21*i +: 21] = 21'd0;
            end else begin : g_sum
                wire [19:0] late_near = line[20*(CENTRE-LATE_OFFSET_TAP) +: 20];
                wire [19:0] late_far = line[20*(CENTRE+LATE_OFFSET_TAP) +: 20];
                wire [19:0] near;
                wire [19:0] far;
                reg  [20:0] sum;

                if (2 * i + 1 < PAIRS) begin : g_shared
                    wire [19:0] early_near = line[20*(CENTRE-1-EARLY_OFFSET_TAP) +: 20];
                    wire [19:0] early_far = line[20*(CENTRE-1+EARLY_OFFSET_TAP) +: 20];

                    assign near = late ? late_near : early_near;
                    assign far = late ? late_far : early_far;
                end else begin : g_late
                    assign near = late_near;
                    assign far = late_far;
                end

                always @(posedge clk or negedge rst_n)
                    if (!rst_n)
                        sum <= 21'd0;
                    else
                        sum <= {near[19], near} + {far[19], far};

                assign folded[21*i +: 21] = sum;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tag_1 <= 8'd0;
        else
            tag_1 <= tag_0;

    // Centre sample of the second cycle, one position further on
    wire [19:0] centre = line[20*(CENTRE+1) +: 20];

    wire [21*(UNITS+1)-1:0] operands = {centre[19], centre, folded};

    // Stage 2: shifted partial products of the cycle's coefficients, their sign
    // constant, and either the pair held from the first cycle or the rounding
    // constant, reduced to one sum and carry pair. A term takes the digits of the
    // same rank, counted from the most significant one, so that both shifts are close.
    reg [WIDTH-1:0] held_sum;
    reg [WIDTH-1:0] held_carry;

    wire [WIDTH*OPERANDS-1:0] terms;

    assign terms[WIDTH*TERMS +: WIDTH] = tag_1[0] ? LATE_OFFSET : EARLY_OFFSET;
    assign terms[WIDTH*(TERMS+1) +: WIDTH] = tag_1[0] ? held_sum : {{(WIDTH-1){1'b0}}, 1'b1} << 16;
    assign terms[WIDTH*(TERMS+2) +: WIDTH] = tag_1[0] ? held_carry : {WIDTH{1'b0}};

    genvar k;
    generate
        for (k = 0; k < TERMS; k = k + 1) begin : g_term
            localparam UNIT = term_unit(k);
            localparam RANK = k - terms_before(UNIT);
            localparam integer LATE_COEF = late_coef(UNIT);
            localparam integer EARLY_COEF = early_coef(UNIT);
            localparam LATE_RANK = digit_count(LATE_COEF) - 1 - RANK;
            localparam EARLY_RANK = digit_count(EARLY_COEF) - 1 - RANK;
            localparam LATE_POSITION = digit_position(LATE_COEF, LATE_RANK);
            localparam EARLY_POSITION = digit_position(EARLY_COEF, EARLY_RANK);
            wire [20:0] value = operands[21*UNIT +: 21];
            wire [WIDTH-1:0] late_term;
            wire [WIDTH-1:0] early_term;

            if (LATE_POSITION < 0) begin : g_late_none
                assign late_term = {WIDTH{1'b0}};
            end else if (digit_negative(LATE_COEF, LATE_RANK) != 0) begin : g_late_minus
                assign late_term = {{(WIDTH-21){1'b0}}, value[20], ~value[19:0]} << LATE_POSITION;
            end else begin : g_late_plus
                assign late_term = {{(WIDTH-21){1'b0}}, ~value[20], value[19:0]} << LATE_POSITION;
            end

            if (EARLY_POSITION < 0) begin : g_early_none
                assign early_term = {WIDTH{1'b0}};
            end else if (digit_negative(EARLY_COEF, EARLY_RANK) != 0) begin : g_early_minus
                assign early_term = {{(WIDTH-21){1'b0}}, value[20], ~value[19:0]} << EARLY_POSITION;
            end else begin : g_early_plus
                assign early_term = {{(WIDTH-21){1'b0}}, ~value[20], value[19:0]} << EARLY_POSITION;
            end

            assign terms[WIDTH*k +: WIDTH] = tag_1[0] ? late_term : early_term;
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

    // The pair is taken every cycle. After a first cycle it waits for the second,
    // and after a second cycle it is the interval's result.
    reg [7:0] tag_2;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            held_sum <= {WIDTH{1'b0}};
            held_carry <= {WIDTH{1'b0}};
            tag_2 <= 8'd0;
        end else begin
            held_sum <= g_layer[LAYERS].bus[0 +: WIDTH];
            held_carry <= g_layer[LAYERS].bus[WIDTH +: WIDTH];
            tag_2 <= tag_1;
        end

    // Stage 3: resolve the carries; bits 16:0 only carry into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH-1:0] total = held_sum + held_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s_out <= 20'd0;
            s_valid <= 1'b0;
            s_tag <= 8'd0;
        end else begin
            s_out <= total[36:17];
            s_valid <= tag_2[0] & tag_2[7];
            s_tag <= {tag_2[7:1], 1'b0};
        end

endmodule
