// Reset copy for the other domain

module reset_sync #(
    parameter STAGES = 2,
    parameter [3:0] HOLD_CYCLES = 4'd15
) (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire source_rst_n,
    output wire sync_rst_n
);

    // Catch an assertion of any width
    // Both flops are cleared by the source reset, so the caught level stays low
    // for at least one full cycle and the next stage cannot miss it.
    reg [1:0] catch_stage;

    always @(posedge clk or negedge source_rst_n)
        if (!source_rst_n)
            catch_stage <= 2'b00;
        else
            catch_stage <= {catch_stage[0], 1'b1};

    // Synchronise assertion and release
    wire caught_rst_n;

    sync_2ff #(
        .STAGES(STAGES)
    ) u_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (catch_stage[1]),
        .q    (caught_rst_n)
    );

    // Hold asserted after the own reset
    // The other side needs up to three of its cycles to see this side's reset
    // and flush; this side must not resume before that. Fifteen cycles cover
    // clock ratios up to 3.5 to 1 in either direction.
    reg [3:0] hold_count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hold_count <= HOLD_CYCLES;
        else if (hold_count != 4'd0)
            hold_count <= hold_count - 4'd1;

    // Bypass in test mode
    // A source pulse of any width keeps the output asserted for at least one
    // full cycle, and the own reset for HOLD_CYCLES cycles after its release.
    assign sync_rst_n = test_mode ? source_rst_n : (caught_rst_n & (hold_count == 4'd0));

endmodule
