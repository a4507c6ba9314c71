// On-chip clock controller

module occ #(
    parameter SYNC_START = 0
) (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire scan_en,
    input  wire start,
    output wire clk_out,
    output reg  done
);

    localparam [1:0] ARMED    = 2'd0;
    localparam [1:0] FIRST    = 2'd1;
    localparam [1:0] SECOND   = 2'd2;
    localparam [1:0] FINISHED = 2'd3;

    // The registers here run on the free-running functional clock and are
    // held cleared while test_mode is 0, so they stay still in functional mode.

    // Synchronise scan_en
    wire scan_en_synced;

    sync_2ff u_scan_en_sync (
        .clk  (func_clk),
        .rst_n(test_mode),
        .d    (scan_en),
        .q    (scan_en_synced)
    );

    // Qualify start
    wire start_ok;

    generate
        if (SYNC_START != 0) begin : g_start_sync
            wire start_synced;
            reg  start_low_seen;

            sync_2ff u_start_sync (
                .clk  (func_clk),
                .rst_n(test_mode),
                .d    (start),
                .q    (start_synced)
            );

            // Require a fresh start
            // A done left over from the previous capture must not fire this
            // controller early, so start counts only after it was low in shift.
            always @(posedge func_clk or negedge test_mode)
                if (!test_mode)
                    start_low_seen <= 1'b0;
                else if (scan_en_synced && !start_synced)
                    start_low_seen <= 1'b1;
                else if (!scan_en_synced && start_synced)
                    start_low_seen <= 1'b0;

            assign start_ok = start_synced & start_low_seen;
        end else begin : g_start_direct
            assign start_ok = start;
        end
    endgenerate

    // Count the two capture pulses
    reg [1:0] state;
    reg       gate_enable;

    always @(posedge func_clk or negedge test_mode)
        if (!test_mode) begin
            state <= FINISHED;
            gate_enable <= 1'b0;
            done <= 1'b0;
        end else if (scan_en_synced) begin
            state <= ARMED;
            gate_enable <= 1'b0;
            done <= 1'b0;
        end else begin
            case (state)
                ARMED:
                    if (start_ok) begin
                        state <= FIRST;
                        gate_enable <= 1'b1;
                    end
                FIRST:
                    state <= SECOND;
                SECOND: begin
                    state <= FINISHED;
                    gate_enable <= 1'b0;
                end
                default:
                    done <= 1'b1;
            endcase
        end

    // Build the test clock
    wire gated_clk;
    wire test_clk;

    clock_gate u_gate (
        .clk      (func_clk),
        .enable   (gate_enable),
        .gated_clk(gated_clk)
    );

    clock_or u_test_or (
        .clk_a  (scan_clk),
        .clk_b  (gated_clk),
        .clk_out(test_clk)
    );

    // Select the clock by mode
    clock_mux u_mode_mux (
        .clk0   (func_clk),
        .clk1   (test_clk),
        .select (test_mode),
        .clk_out(clk_out)
    );

endmodule
