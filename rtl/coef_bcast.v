// Coefficient broadcast to the correction trees

module coef_bcast #(
    parameter DEPTH = 3
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        est_valid,
    input  wire [3:0]  est_index,
    input  wire [11:0] est_coef,
    input  wire        est_commit,
    output wire [7:0]  bc_valid,
    output wire [31:0] bc_index,
    output wire [95:0] bc_coef,
    output wire [7:0]  bc_commit
);

    // Pass the bus through shared stages along the strip, then one register at each
    // tree, so every tree sees the load and the commit through DEPTH registers
    wire [17:0] stage [0:DEPTH-1];

    assign stage[0] = {est_commit, est_valid, est_index, est_coef};

    genvar s;
    generate
        for (s = 1; s < DEPTH; s = s + 1) begin : g_trunk
            reg [17:0] bus;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    bus <= 18'd0;
                else
                    bus <= stage[s-1];

            assign stage[s] = bus;
        end
    endgenerate

    // Keep the per-tree copies apart; merging them would leave one register
    // driving all eight trees across the strip
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tree
            reg [17:0] bus;

            (* keep *)
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    bus <= 18'd0;
                else
                    bus <= stage[DEPTH-1];

            assign bc_commit[t] = bus[17];
            assign bc_valid[t] = bus[16];
            assign bc_index[4*t +: 4] = bus[15:12];
            assign bc_coef[12*t +: 12] = bus[11:0];
        end
    endgenerate

endmodule
