// Status crossing, clk_mod to hclk

module stat_sync (
    input  wire         clk_mod,
    input  wire         rst_mod_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         test_mode,
    input  wire [191:0] m_coef,
    input  wire [15:0]  m_windows,
    input  wire [7:0]   m_drops,
    input  wire         m_locked,
    input  wire         m_cal_running,
    input  wire         h_drops_clear,
    output wire         m_drops_clear,
    output reg  [191:0] h_coef,
    output reg  [15:0]  h_windows,
    output reg  [7:0]   h_drops,
    output reg          h_locked,
    output reg          h_cal_running
);

    // clk_mod side

    // Copy of hresetn
    wire h_ready_m;

    reset_sync u_h_reset_sync (
        .clk         (clk_mod),
        .rst_n       (rst_mod_n),
        .test_mode   (test_mode),
        .source_rst_n(hresetn),
        .sync_rst_n  (h_ready_m)
    );

    // Synchronise the acknowledge
    reg  ack;
    wire ack_m;

    sync_2ff #(
        .STAGES(3)
    ) u_ack_sync (
        .clk  (clk_mod),
        .rst_n(rst_mod_n),
        .d    (ack),
        .q    (ack_m)
    );

    // Send a fresh snapshot after every acknowledge
    // The request is held at 0 while the hclk side is in reset, as the
    // acknowledge is there, so a snapshot in flight when hresetn falls is
    // never taken and a fresh one is sent after the release.
    reg  request;
    wire send = h_ready_m & (ack_m == request);

    always @(posedge clk_mod or negedge rst_mod_n)
        if (!rst_mod_n)
            request <= 1'b0;
        else
            request <= h_ready_m & (request ^ send);

    // Hold the snapshot while it crosses
    // No reset here: a reset would change the word at an arbitrary time while
    // the hclk side may be taking it.
    reg [217:0] held;
    wire        held_clk;

    clock_gate u_held_gate (
        .clk      (clk_mod),
        .enable   (send),
        .gated_clk(held_clk)
    );

    always @(posedge held_clk)
        held <= {m_cal_running, m_locked, m_drops, m_windows, m_coef};

    // Synchronise the clear request
    wire clear_request_m;
    reg  clear_request;

    sync_2ff #(
        .STAGES(3)
    ) u_clear_request_sync (
        .clk  (clk_mod),
        .rst_n(rst_mod_n),
        .d    (clear_request),
        .q    (clear_request_m)
    );

    // Take each new clear request for one cycle
    // The acknowledge is held at 0 while the hclk side is in reset, as the
    // request is there.
    reg clear_ack;

    assign m_drops_clear = h_ready_m & (clear_request_m != clear_ack);

    always @(posedge clk_mod or negedge rst_mod_n)
        if (!rst_mod_n)
            clear_ack <= 1'b0;
        else
            clear_ack <= h_ready_m & clear_request_m;

    // hclk side

    // Copy of rst_mod_n
    wire mod_ready_h;

    reset_sync u_mod_reset_sync (
        .clk         (hclk),
        .rst_n       (hresetn),
        .test_mode   (test_mode),
        .source_rst_n(rst_mod_n),
        .sync_rst_n  (mod_ready_h)
    );

    // Synchronise the request
    wire request_h;

    sync_2ff #(
        .STAGES(3)
    ) u_request_sync (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (request),
        .q    (request_h)
    );

    // Acknowledge each snapshot taken
    // The acknowledge is held at 0 while the clk_mod side is in reset, as the
    // request is there. While the copy of rst_mod_n is high, request_h equals
    // ack except in the cycle of a take, so this loads request_h at a take.
    always @(posedge hclk or negedge hresetn)
        if (!hresetn)
            ack <= 1'b0;
        else
            ack <= mod_ready_h & request_h;

    // Take the snapshot
    wire take = mod_ready_h & (request_h != ack);
    wire take_clk;

    clock_gate u_take_gate (
        .clk      (hclk),
        .enable   (take),
        .gated_clk(take_clk)
    );

    always @(posedge take_clk or negedge hresetn)
        if (!hresetn) begin
            h_coef <= 192'd0;
            h_windows <= 16'd0;
            h_drops <= 8'd0;
            h_locked <= 1'b0;
            h_cal_running <= 1'b0;
        end else begin
            h_coef <= held[191:0];
            h_windows <= held[207:192];
            h_drops <= held[215:208];
            h_locked <= held[216];
            h_cal_running <= held[217];
        end

    // Synchronise the clear acknowledge
    wire clear_ack_h;

    sync_2ff #(
        .STAGES(3)
    ) u_clear_ack_sync (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (clear_ack),
        .q    (clear_ack_h)
    );

    // Send a clear for every STATUS write
    // A write that comes while a request is in flight, or while the clk_mod
    // side is in reset, waits as pending and is sent afterwards. The request
    // is held at 0 while the clk_mod side is in reset, as the acknowledge is.
    reg  clear_pending;
    wire clear_idle = (clear_request == clear_ack_h);
    wire clear_send = mod_ready_h & clear_idle & (clear_pending | h_drops_clear);

    always @(posedge hclk or negedge hresetn)
        if (!hresetn) begin
            clear_request <= 1'b0;
            clear_pending <= 1'b0;
        end else begin
            clear_request <= mod_ready_h & (clear_request ^ clear_send);
            clear_pending <= (clear_pending | h_drops_clear) & ~clear_send;
        end

endmodule
