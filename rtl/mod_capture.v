// Modulator bus capture

module mod_capture (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] mod_sel,
    input  wire         mod_frame,
    output reg  [127:0] sel_q,
    output wire [7:0]   tag_q
);

    reg       frame_q;
    reg       locked;
    reg [6:0] count;

    // Pin registers
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sel_q <= 128'd0;
            frame_q <= 1'b0;
        end else begin
            sel_q <= mod_sel;
            frame_q <= mod_frame;
        end

    // Lock on the first strobe and count from it
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            locked <= 1'b0;
            count <= 7'd0;
        end else if (locked || frame_q) begin
            locked <= 1'b1;
            count <= count + 7'd1;
        end

    // Tag of the vector in sel_q
    assign tag_q = {locked | frame_q, count};

endmodule
