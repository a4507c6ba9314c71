// Synchroniser chain

module sync_2ff #(
    parameter WIDTH = 1,
    parameter STAGES = 2,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // Stage 0 (bits WIDTH-1:0) takes the foreign signal
    reg [WIDTH*STAGES-1:0] stage;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[WIDTH*(STAGES-1)-1:0], d};

    assign q = stage[WIDTH*STAGES-1 -: WIDTH];

endmodule
