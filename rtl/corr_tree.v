// Element correction tree for one sample phase

// PHASE only labels the instance, because every phase has the same logic
/* verilator lint_off UNUSEDPARAM */
module corr_tree #(
    parameter PHASE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] sel,
    input  wire [7:0]  tag_in,
    input  wire        bc_valid,
    input  wire [3:0]  bc_index,
    input  wire [11:0] bc_coef,
    input  wire        bc_commit,
    output reg  [16:0] y,
    output reg  [7:0]  tag_out
);
/* verilator lint_on UNUSEDPARAM */

    // The correction is rewritten as y = sum_e m_e - 16368 with
    // m_e = 2047 - c_e for a selected element and 1023 otherwise, so that every
    // operand is an unsigned 12-bit value and no element count is needed.
    localparam [16:0] OFFSET = 17'd114704;

    // Clock the coefficient copies only while the broadcast loads or commits
    wire coef_clk;

    clock_gate u_coef_gate (
        .clk      (clk),
        .enable   (bc_valid | bc_commit),
        .gated_clk(coef_clk)
    );

    // Operands m_e
    wire [191:0] operands;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_element
            reg [11:0] shadow;
            reg [11:0] active;

            // Load the shadow copy from the broadcast bus
            always @(posedge coef_clk or negedge rst_n)
                if (!rst_n)
                    shadow <= 12'd0;
                else if (bc_valid && bc_index == e)
                    shadow <= bc_coef;

            // Switch every element at the commit pulse
            always @(posedge coef_clk or negedge rst_n)
                if (!rst_n)
                    active <= 12'd0;
                else if (bc_commit)
                    active <= shadow;

            assign operands[12*e +: 12] = sel[e] ? {active[11], ~active[10:0]} : 12'd1023;
        end
    endgenerate

    // Stage 1: carry-save reduction of the 16 operands to two
    localparam WIDTH = 17;
    localparam LAYERS = 6;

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

    genvar l;
    genvar g;
    generate
        for (l = 0; l <= LAYERS; l = l + 1) begin : g_layer
            localparam COUNT = count_after(16, l);
            wire [WIDTH*COUNT-1:0] bus;

            if (l == 0) begin : g_load
                for (g = 0; g < 16; g = g + 1) begin : g_operand
                    assign bus[WIDTH*g +: WIDTH] = {5'd0, operands[12*g +: 12]};
                end
            end else begin : g_reduce
                localparam PREVIOUS = count_after(16, l - 1);
                localparam TRIPLES = (PREVIOUS > 2) ? PREVIOUS / 3 : 0;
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

    reg [WIDTH-1:0] partial_sum;
    reg [WIDTH-1:0] partial_carry;
    reg [7:0]       tag_1;

    // Reset to the sum of 16 unselected operands, so that y starts at zero
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            partial_sum <= 17'd16368;
            partial_carry <= 17'd0;
            tag_1 <= 8'd0;
        end else begin
            partial_sum <= g_layer[LAYERS].bus[0 +: WIDTH];
            partial_carry <= g_layer[LAYERS].bus[WIDTH +: WIDTH];
            tag_1 <= tag_in;
        end

    // Stage 2: resolve the carries and remove the offset
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            y <= 17'd0;
            tag_out <= 8'd0;
        end else begin
            y <= partial_sum + partial_carry + OFFSET;
            tag_out <= tag_1;
        end

endmodule
