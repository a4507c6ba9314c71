// Settings crossing, hclk to clk_mod

module cfg_sync #(
    parameter [7:0] DELAY_RESET = 8'd35
) (
    input  wire       clk_mod,
    input  wire       rst_mod_n,
    input  wire       hclk,
    input  wire       hresetn,
    input  wire       test_mode,
    input  wire       h_cal_en,
    input  wire [7:0] h_delay,
    input  wire [4:0] h_window,
    output reg        m_cal_en,
    output reg  [7:0] m_delay,
    output reg  [4:0] m_window
);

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

    // Synchronise the acknowledge
    reg  ack;
    wire ack_h;

    sync_2ff #(
        .STAGES(3)
    ) u_ack_sync (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (ack),
        .q    (ack_h)
    );

    // Send the settings again after every acknowledge
    // The request is held at 0 while the clk_mod side is in reset, as the
    // acknowledge is there, so a set in flight when rst_mod_n falls is never
    // taken and the registers' values are sent after the release.
    reg        request;
    wire       send = mod_ready_h & (ack_h == request);

    always @(posedge hclk or negedge hresetn)
        if (!hresetn)
            request <= 1'b0;
        else
            request <= mod_ready_h & (request ^ send);

    // Hold the settings while they cross
    // No reset here: a reset would change the word at an arbitrary time while
    // the clk_mod side may be taking it.
    reg [13:0] held;

    always @(posedge hclk)
        if (send)
            held <= {h_cal_en, h_delay, h_window};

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

    // Synchronise the request
    // One stage longer than the reset copy, so a request edge caused by
    // hresetn never arrives before the copy of hresetn itself.
    wire request_m;

    sync_2ff #(
        .STAGES(3)
    ) u_request_sync (
        .clk  (clk_mod),
        .rst_n(rst_mod_n),
        .d    (request),
        .q    (request_m)
    );

    // Acknowledge each set taken
    // The acknowledge is held at 0 while the hclk side is in reset, as the
    // request is there. While the copy of hresetn is high, request_m equals
    // ack except in the cycle of a take, so this loads request_m at a take.
    always @(posedge clk_mod or negedge rst_mod_n)
        if (!rst_mod_n)
            ack <= 1'b0;
        else
            ack <= h_ready_m & request_m;

    // Take the held settings
    wire take = h_ready_m & (request_m != ack);

    always @(posedge clk_mod or negedge rst_mod_n)
        if (!rst_mod_n) begin
            m_cal_en <= 1'b0;
            m_delay <= DELAY_RESET;
            m_window <= 5'd16;
        end else if (take) begin
            m_cal_en <= held[13];
            m_delay <= held[12:5];
            m_window <= held[4:0];
        end

endmodule
